// Two-entry skid buffer that drives the codestream pins, and the packet counters.
module lane_stream_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // WORDS FROM THE OUTPUT BUFFER
  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic [7:0]  in_keep,
  input  logic        in_last,
  input  logic [10:0] in_bytes,
  output logic        beat_taken,

  // EAST PINS
  output logic [63:0] cs_tdata,
  output logic [7:0]  cs_tkeep,
  output logic        cs_tlast,
  output logic        cs_tvalid,
  input  logic        cs_tready,

  // STATUS
  output logic [31:0] packets_out,
  output logic [31:0] bytes_out
);

  // SKID BUFFER
  // Two entries written in turn and read in turn. cs_tready moves only the
  // valid bits and the read pointer, never the data flops, and the pins see
  // one 2:1 mux after them. The output buffer sends a word only when an entry
  // is free.
  logic [1:0]  entry_valid;
  logic [63:0] entry_data  [2];
  logic [7:0]  entry_keep  [2];
  logic        entry_last  [2];
  logic [10:0] entry_bytes [2];
  logic        write_index;
  logic        read_index;
  logic        take;

  assign cs_tvalid = entry_valid[read_index];
  assign cs_tdata  = entry_data[read_index];
  assign cs_tkeep  = entry_keep[read_index];
  assign cs_tlast  = entry_last[read_index];
  assign take      = cs_tvalid && cs_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      write_index <= 1'b0;
      read_index  <= 1'b0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (in_valid && write_index == 1'(i))
          entry_valid[i] <= 1'b1;
        else if (take && read_index == 1'(i))
          entry_valid[i] <= 1'b0;
      end
      if (in_valid)
        write_index <= !write_index;
      if (take)
        read_index <= !read_index;
    end
  end

  // Keep and last are reset, so no control pin is unknown before the first beat
  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (!rst_n) begin
        entry_keep[i] <= 8'hFF;
        entry_last[i] <= 1'b0;
      end else if (in_valid && write_index == 1'(i)) begin
        entry_keep[i] <= in_keep;
        entry_last[i] <= in_last;
      end
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic        entry_clk;
    logic [63:0] data;
    logic [10:0] bytes;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (in_valid && write_index == 1'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data  <= in_data;
      bytes <= in_bytes;
    end

    assign entry_data[i]  = data;
    assign entry_bytes[i] = bytes;
  end

  // COUNTERS
  logic        taken_last;
  logic [10:0] taken_bytes;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_taken <= 1'b0;
      taken_last <= 1'b0;
    end else begin
      beat_taken <= take;
      taken_last <= take && cs_tlast;
    end
    taken_bytes <= entry_bytes[read_index];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packets_out <= '0;
      bytes_out   <= '0;
    end else if (taken_last) begin
      packets_out <= packets_out + 32'd1;
      bytes_out   <= bytes_out + {21'd0, taken_bytes};
    end
  end

endmodule
