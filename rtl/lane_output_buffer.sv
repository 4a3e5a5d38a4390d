// Output buffer: two SRAMs with SEC-DED, packet descriptors and the read pipeline.
module lane_output_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // WRITES FROM THE PACKER
  input  logic        wr_valid,
  input  logic [63:0] wr_data,
  input  logic        wr_header_target,
  input  logic        wr_segment_target,
  output logic [11:0] free_words,
  input  logic        desc_push,
  input  logic [7:0]  desc_words,
  input  logic [10:0] desc_bytes,
  output logic        desc_room,

  // ERROR INJECTION
  input  logic        inject_enable,
  input  logic [15:0] inject,

  // READ WORDS TO THE STREAM
  output logic        out_valid,
  output logic [63:0] out_data,
  output logic [7:0]  out_keep,
  output logic        out_last,
  output logic [10:0] out_bytes,
  input  logic        beat_taken,

  // STATUS
  output logic [31:0] sec_corrected,
  output logic [31:0] ded_detected,
  output logic        ded_seen
);

  localparam int DESC_DEPTH = 16;
  localparam int WORDS = 2048;
  localparam logic [1:0] STREAM_SLOTS = 2'd2;   // skid buffer entries

  // DESCRIPTOR FIFO
  // Packet length and last-beat bytes live here and never in the SRAM, so an
  // error in a stored word cannot move a packet boundary. Sixteen of the
  // longest packets (140 words) fill the 2048 words.
  logic [18:0] desc_entries [DESC_DEPTH];
  logic [3:0]  desc_write;
  logic [3:0]  desc_read;
  logic [4:0]  desc_count;
  logic        desc_pop;
  logic [7:0]  head_words;
  logic [10:0] head_bytes;

  for (genvar i = 0; i < DESC_DEPTH; i++) begin : g_desc
    logic        entry_clk;
    logic [18:0] entry;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (desc_push && desc_write == 4'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {desc_bytes, desc_words};
    end

    assign desc_entries[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_write <= '0;
      desc_read  <= '0;
      desc_count <= '0;
      desc_room  <= 1'b1;
    end else begin
      if (desc_push)
        desc_write <= desc_write + 4'd1;
      if (desc_pop)
        desc_read <= desc_read + 4'd1;
      desc_count <= desc_count + {4'd0, desc_push} - {4'd0, desc_pop};
      desc_room  <= desc_count + {4'd0, desc_push} - {4'd0, desc_pop} < 5'(DESC_DEPTH);
    end
  end

  assign {head_bytes, head_words} = desc_entries[desc_read];

  // WRITE ENCODING AND INJECTION
  logic [6:0]  check_low;
  logic [6:0]  check_high;
  logic [38:0] flip_mask;
  logic        inject_here;
  logic [38:0] word_low;
  logic [38:0] word_high;

  lane_secded_encode u_encode_low (
    .data  (wr_data[31:0]),
    .check (check_low)
  );

  lane_secded_encode u_encode_high (
    .data  (wr_data[63:32]),
    .check (check_high)
  );

  // Bit numbers above 38 name no stored bit and flip nothing
  always_comb begin
    for (int i = 0; i < 39; i++) begin
      flip_mask[i] = (inject[6] && inject[5:0] == 6'(i)) || (inject[13] && inject[12:7] == 6'(i));
    end
  end

  assign inject_here = inject_enable && (inject[15] ? wr_segment_target : wr_header_target);
  assign word_low    = {check_low, wr_data[31:0]} ^ (inject_here && !inject[14] ? flip_mask : 39'd0);
  assign word_high   = {check_high, wr_data[63:32]} ^ (inject_here && inject[14] ? flip_mask : 39'd0);

  // SRAM PORT
  // One port serves both sides. A write always wins, and reads fill the
  // other cycles while the stream has room for what is in flight.
  logic [11:0] write_pointer;
  logic [11:0] read_pointer;
  logic        reading;
  logic [7:0]  words_left;
  logic [1:0]  in_flight;
  logic        read_issue;
  logic        read_last;
  logic [7:0]  last_keep;
  logic        port_ce;
  logic        port_we;
  logic [10:0] port_addr;
  logic [38:0] port_low;
  logic [38:0] port_high;
  logic        port_read;
  logic        port_last;
  logic [7:0]  port_keep;
  logic [10:0] port_bytes;

  assign read_issue = !wr_valid && in_flight != STREAM_SLOTS && (reading || desc_count != '0);
  assign read_last  = reading ? words_left == 8'd1 : head_words == 8'd1;
  assign desc_pop   = read_issue && !reading;
  assign free_words = 12'(WORDS) - (write_pointer - read_pointer);

  always_comb begin
    last_keep = 8'hFF;
    if (head_bytes[2:0] != 3'd0) begin
      for (int b = 0; b < 8; b++) begin
        last_keep[b] = 3'(b) < head_bytes[2:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      reading       <= 1'b0;
      in_flight     <= '0;
      port_ce       <= 1'b0;
      port_we       <= 1'b0;
      port_read     <= 1'b0;
    end else begin
      if (wr_valid)
        write_pointer <= write_pointer + 12'd1;
      if (read_issue) begin
        read_pointer <= read_pointer + 12'd1;
        reading      <= !read_last;
      end
      in_flight <= in_flight + {1'b0, read_issue} - {1'b0, beat_taken};
      port_ce   <= wr_valid || read_issue;
      port_we   <= wr_valid;
      port_read <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (desc_pop)
      words_left <= head_words - 8'd1;
    else if (read_issue)
      words_left <= words_left - 8'd1;
  end

  // The tail of a packet takes its keep and byte count from the descriptor
  // latched at the packet's first read.
  logic [7:0]  packet_keep;
  logic [10:0] packet_bytes;

  always_ff @(posedge clk) begin
    if (desc_pop) begin
      packet_keep  <= last_keep;
      packet_bytes <= head_bytes;
    end
  end

  always_ff @(posedge clk) begin
    port_addr  <= wr_valid ? write_pointer[10:0] : read_pointer[10:0];
    port_low   <= word_low;
    port_high  <= word_high;
    port_last  <= read_last;
    port_keep  <= !read_last ? 8'hFF : reading ? packet_keep : last_keep;
    port_bytes <= reading ? packet_bytes : head_bytes;
  end

  // SRAMS
  logic [38:0] sram_low;
  logic [38:0] sram_high;

  sram_2048x39 u_sram_low (
    .clk   (clk),
    .ce    (port_ce),
    .we    (port_we),
    .addr  (port_addr),
    .wdata (port_low),
    .rdata (sram_low)
  );

  sram_2048x39 u_sram_high (
    .clk   (clk),
    .ce    (port_ce),
    .we    (port_we),
    .addr  (port_addr),
    .wdata (port_high),
    .rdata (sram_high)
  );

  // READ DATA FLOPS
  // The macro's output is slow at the slow corner, so it goes straight into flops.
  logic        array_read;
  logic        array_last;
  logic [7:0]  array_keep;
  logic [10:0] array_bytes;
  logic        data_valid;
  logic [38:0] data_low;
  logic [38:0] data_high;
  logic        data_last;
  logic [7:0]  data_keep;
  logic [10:0] data_bytes;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      array_read <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      array_read <= port_read;
      data_valid <= array_read;
    end
  end

  always_ff @(posedge clk) begin
    array_last  <= port_last;
    array_keep  <= port_keep;
    array_bytes <= port_bytes;
    data_low    <= sram_low;
    data_high   <= sram_high;
    data_last   <= array_last;
    data_keep   <= array_keep;
    data_bytes  <= array_bytes;
  end

  // CORRECTION
  logic [31:0] fixed_low;
  logic [31:0] fixed_high;
  logic        corrected_low;
  logic        corrected_high;
  logic        bad_low;
  logic        bad_high;

  lane_secded_decode u_decode_low (
    .word          (data_low),
    .data          (fixed_low),
    .corrected     (corrected_low),
    .uncorrectable (bad_low)
  );

  lane_secded_decode u_decode_high (
    .word          (data_high),
    .data          (fixed_high),
    .corrected     (corrected_high),
    .uncorrectable (bad_high)
  );

  // The flags are counted a cycle later, to keep the adders off the decode path
  logic [1:0] count_corrected;
  logic [1:0] count_bad;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid       <= 1'b0;
      count_corrected <= '0;
      count_bad       <= '0;
      sec_corrected   <= '0;
      ded_detected    <= '0;
      ded_seen        <= 1'b0;
    end else begin
      out_valid       <= data_valid;
      count_corrected <= data_valid ? {1'b0, corrected_low} + {1'b0, corrected_high} : 2'd0;
      count_bad       <= data_valid ? {1'b0, bad_low} + {1'b0, bad_high} : 2'd0;
      sec_corrected   <= sec_corrected + {30'd0, count_corrected};
      ded_detected    <= ded_detected + {30'd0, count_bad};
      if (count_bad != 2'd0)
        ded_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    out_data  <= {fixed_high, fixed_low};
    out_last  <= data_last;
    out_keep  <= data_keep;
    out_bytes <= data_bytes;
  end

endmodule
