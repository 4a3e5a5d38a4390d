// Packer and output buffer framing, with errors injected into header and segment words.
`timescale 1ps/1ps
module packer_tb
  import matane_pkg::*;
;

  localparam int CLK_PS = 1111;
  localparam int BLOCKS = 60;
  localparam int READ_LATENCY = 3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(CLK_PS / 2) clk = !clk;

  // DESIGN UNDER TEST
  logic [PARTITIONS-1:0]    dn_valid;
  logic [PARTITIONS*CW-1:0] dn_coder;
  logic [PARTITIONS-1:0]    rd_valid;
  logic [CW-1:0]            rd_coder;
  logic [8:0]               rd_addr;
  logic [PARTITIONS-1:0]    rr_valid;
  logic [PARTITIONS*32-1:0] rr_data;
  logic [PARTITIONS-1:0]    fr_valid;
  logic [CW-1:0]            fr_coder;
  logic                     act_valid;
  logic [1:0]               act_frame;
  logic [10:0]              act_bytes;
  logic [LANE_CW-1:0]       table_coder;
  logic [23:0]              table_tag;
  logic [15:0]              table_frame;
  logic                     free_valid;
  logic [LANE_CW-1:0]       free_coder;
  logic                     wr_valid;
  logic [63:0]              wr_data;
  logic                     wr_header_target;
  logic                     wr_segment_target;
  logic [11:0]              free_words;
  logic                     desc_room;
  logic                     desc_push;
  logic [7:0]               desc_words;
  logic [10:0]              desc_bytes;
  logic                     inject_enable;
  logic [15:0]              inject;
  logic                     out_valid;
  logic [63:0]              out_data;
  logic [7:0]               out_keep;
  logic                     out_last;
  logic [10:0]              out_bytes;
  logic                     beat_taken;
  logic [31:0]              sec_corrected;
  logic [31:0]              ded_detected;
  logic                     ded_seen;
  logic [63:0]              cs_tdata;
  logic [7:0]               cs_tkeep;
  logic                     cs_tlast;
  logic                     cs_tvalid;
  logic                     cs_tready;
  logic [31:0]              packets_out;
  logic [31:0]              bytes_out;
  logic                     commit_valid;
  logic [LANE_CW-1:0]       commit_coder;
  logic [23:0]              commit_tag;
  logic [15:0]              commit_frame;
  logic                     stim_valid;
  logic [LANE_CW-1:0]       stim_coder;
  logic [23:0]              stim_tag;
  logic [15:0]              stim_frame;

  // The tag table's entries sit behind clock gates. A value that an initial
  // block changes on a clock edge reaches a gated flop as new on that same
  // edge, so commits pass through a flop here, as they do in the lane.
  always_ff @(posedge clk) begin
    commit_valid <= stim_valid;
    commit_coder <= stim_coder;
    commit_tag   <= stim_tag;
    commit_frame <= stim_frame;
  end

  lane_tag_table u_tag_table (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .commit_valid (commit_valid),
    .commit_coder (commit_coder),
    .commit_tag   (commit_tag),
    .commit_frame (commit_frame),
    .read_coder   (table_coder),
    .read_tag     (table_tag),
    .read_frame   (table_frame),
    .pop_valid    (free_valid),
    .pop_coder    (free_coder)
  );

  lane_packer u_packer (
    .clk               (clk),
    .rst_n             (rst_n),
    .dn_valid          (dn_valid),
    .dn_coder          (dn_coder),
    .rd_valid          (rd_valid),
    .rd_coder          (rd_coder),
    .rd_addr           (rd_addr),
    .rr_valid          (rr_valid),
    .rr_data           (rr_data),
    .fr_valid          (fr_valid),
    .fr_coder          (fr_coder),
    .act_valid         (act_valid),
    .act_frame         (act_frame),
    .act_bytes         (act_bytes),
    .table_coder       (table_coder),
    .table_tag         (table_tag),
    .table_frame       (table_frame),
    .free_valid        (free_valid),
    .free_coder        (free_coder),
    .wr_valid          (wr_valid),
    .wr_data           (wr_data),
    .wr_header_target  (wr_header_target),
    .wr_segment_target (wr_segment_target),
    .free_words        (free_words),
    .desc_room         (desc_room),
    .desc_push         (desc_push),
    .desc_words        (desc_words),
    .desc_bytes        (desc_bytes)
  );

  lane_output_buffer u_output_buffer (
    .clk               (clk),
    .rst_n             (rst_n),
    .wr_valid          (wr_valid),
    .wr_data           (wr_data),
    .wr_header_target  (wr_header_target),
    .wr_segment_target (wr_segment_target),
    .free_words        (free_words),
    .desc_push         (desc_push),
    .desc_words        (desc_words),
    .desc_bytes        (desc_bytes),
    .desc_room         (desc_room),
    .inject_enable     (inject_enable),
    .inject            (inject),
    .out_valid         (out_valid),
    .out_data          (out_data),
    .out_keep          (out_keep),
    .out_last          (out_last),
    .out_bytes         (out_bytes),
    .beat_taken        (beat_taken),
    .sec_corrected     (sec_corrected),
    .ded_detected      (ded_detected),
    .ded_seen          (ded_seen)
  );

  lane_stream_out u_stream_out (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (out_valid),
    .in_data     (out_data),
    .in_keep     (out_keep),
    .in_last     (out_last),
    .in_bytes    (out_bytes),
    .beat_taken  (beat_taken),
    .cs_tdata    (cs_tdata),
    .cs_tkeep    (cs_tkeep),
    .cs_tlast    (cs_tlast),
    .cs_tvalid   (cs_tvalid),
    .cs_tready   (cs_tready),
    .packets_out (packets_out),
    .bytes_out   (bytes_out)
  );

  // BLOCKS
  // Four blocks in a row go to coders of four partitions. Passes, length and
  // bytes follow from the block number, with a few fixed cases: empty, one
  // pass, one byte and the longest segment. The first 24 are long, to fill
  // the output buffer behind a stopped stream.
  int          block_passes [BLOCKS];
  int          block_bytes [BLOCKS];
  logic [3:0]  block_zero [BLOCKS];
  logic        block_flag [BLOCKS];
  logic [23:0] block_tag [BLOCKS];
  logic [15:0] block_frame [BLOCKS];

  function automatic logic [7:0] segment_byte(input int b, input int k);
    return 8'(b * 37 + k * 11 + 5);
  endfunction

  function automatic logic [15:0] pass_length(input int b, input int k);
    return 16'(b * 3 + k * 23 + 1);
  endfunction

  initial begin
    for (int b = 0; b < BLOCKS; b++) begin
      block_passes[b] = (b * 7) % 44;
      block_bytes[b]  = b < 24 ? 900 + (b * 29) % 117 : (b * 97 + 13) % 1017;
      block_zero[b]   = 4'(b % 16);
      block_flag[b]   = b % 9 == 4;
      block_tag[b]    = 24'(b * 65_537 + 3);
      block_frame[b]  = 16'(b / 5 + 65_533);
    end
    block_passes[5]  = 43;
    block_bytes[5]   = 1016;
    block_passes[27] = 0;
    block_bytes[27]  = 0;
    block_passes[28] = 1;
    block_bytes[28]  = 8;
    block_passes[29] = 2;
    block_bytes[29]  = 1;
    block_passes[52] = 0;
    block_bytes[52]  = 0;
  end

  // CODER READ PORTS
  int   coder_block [CODERS];
  logic pipe_valid [PARTITIONS][READ_LATENCY];
  logic [31:0] pipe_data [PARTITIONS][READ_LATENCY];

  function automatic logic [31:0] coder_word(input int b, input int address);
    logic [31:0] word;
    if (address == 'h100) begin
      word = {10'd0, block_flag[b], 11'(block_bytes[b]), 6'(block_passes[b]), block_zero[b]};
    end else if (address > 'h100) begin
      int k;
      k = 2 * (address - 'h101);
      // Entries past the pass count hold junk that must not reach the packet
      word = {k + 1 < block_passes[b] ? pass_length(b, k + 1) : 16'hDEAD,
              k < block_passes[b] ? pass_length(b, k) : 16'hBEEF};
    end else begin
      for (int i = 0; i < 4; i++)
        word[i*8 +: 8] = 4 * address + i < block_bytes[b] ? segment_byte(b, 4 * address + i) : 8'hA5;
    end
    return word;
  endfunction

  always_ff @(posedge clk) begin
    for (int p = 0; p < PARTITIONS; p++) begin
      pipe_valid[p][0] <= rd_valid[p];
      pipe_data[p][0]  <= coder_word(coder_block[p * CODERS_PER_PARTITION + int'(rd_coder)], int'(rd_addr));
      for (int s = 1; s < READ_LATENCY; s++) begin
        pipe_valid[p][s] <= pipe_valid[p][s-1];
        pipe_data[p][s]  <= pipe_data[p][s-1];
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      rr_valid[p]         = pipe_valid[p][READ_LATENCY-1];
      rr_data[p*32 +: 32] = pipe_data[p][READ_LATENCY-1];
    end
  end

  // EXPECTED PACKETS
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors < 20)
      $display("FAIL at %0t: %s", $time, message);
  endtask

  function automatic int coder_of(input int b);
    return (b % 4) * CODERS_PER_PARTITION + (b / 4) % CODERS_PER_PARTITION;
  endfunction

  function automatic int packet_words(input int b);
    return 2 + (block_passes[b] + 3) / 4 + (block_bytes[b] + 7) / 8;
  endfunction

  function automatic logic [63:0] packet_word(input int b, input int w);
    int passes;
    int bytes;
    int pass_words;
    logic [63:0] word;
    passes     = block_passes[b];
    bytes      = block_bytes[b];
    pass_words = (passes + 3) / 4;
    word       = '0;
    if (w == 0) begin
      word = {16'd0, block_frame[b], 32'h314D_90FF};
    end else if (w == 1) begin
      word = {7'd0, block_flag[b], 5'd0, 11'(bytes), 2'd0, 6'(passes), 4'd0, block_zero[b], block_tag[b]};
    end else if (w < 2 + pass_words) begin
      for (int e = 0; e < 4; e++) begin
        int k;
        k = 4 * (w - 2) + e;
        word[e*16 +: 16] = k < passes ? pass_length(b, k) : 16'd0;
      end
    end else begin
      for (int i = 0; i < 8; i++) begin
        int k;
        k = 8 * (w - 2 - pass_words) + i;
        word[i*8 +: 8] = k < bytes ? segment_byte(b, k) : 8'd0;
      end
    end
    return word;
  endfunction

  // Each injection phase flips these bits of the stored words that it targets
  logic [38:0] phase_flips;
  logic        phase_high;
  logic        phase_segment;
  logic        phase_double;
  int          packet_phase [BLOCKS];
  logic [38:0] flips_of [BLOCKS];
  logic        high_of [BLOCKS];
  logic        segment_of [BLOCKS];
  logic        double_of [BLOCKS];
  int          expected_ded = 0;
  int          expected_sec = 0;
  int          expected_bytes = 0;

  // OUTPUT MONITOR
  int finish_order [$];
  int beat = 0;
  int packets = 0;

  always_ff @(posedge clk) begin
    if (cs_tvalid && cs_tready) begin
      int b;
      logic [63:0] want;
      logic [7:0]  keep;
      int          words;
      if (finish_order.size() == 0) begin
        fail("beat with no packet expected");
      end else begin
        b     = finish_order[0];
        words = packet_words(b);
        want  = packet_word(b, beat);
        // A double error leaves its data flips in place, a single one is corrected
        if (double_of[b] && beat == (segment_of[b] ? 2 + (block_passes[b] + 3) / 4 : 1)) begin
          if (high_of[b])
            want[63:32] = want[63:32] ^ flips_of[b][31:0];
          else
            want[31:0] = want[31:0] ^ flips_of[b][31:0];
        end
        keep = 8'hFF;
        if (beat == words - 1 && block_bytes[b] % 8 != 0)
          keep = 8'((1 << (block_bytes[b] % 8)) - 1);
        if (cs_tdata !== want)
          fail($sformatf("block %0d beat %0d: %016h, expected %016h", b, beat, cs_tdata, want));
        if (cs_tkeep !== keep)
          fail($sformatf("block %0d beat %0d keep %02h, expected %02h", b, beat, cs_tkeep, keep));
        if (cs_tlast !== (beat == words - 1))
          fail($sformatf("block %0d beat %0d of %0d: tlast %b", b, beat, words, cs_tlast));
        if (beat == words - 1) begin
          beat = 0;
          packets++;
          void'(finish_order.pop_front());
        end else begin
          beat++;
        end
      end
    end
  end

  // Backpressure: long stops early on to fill the output buffer, then random
  int ready_draw;
  always_ff @(posedge clk) begin
    ready_draw <= $urandom_range(0, 3);
  end
  logic hold_low = 1'b1;
  assign cs_tready = !hold_low && ready_draw != 0;

  // ACTUAL LENGTH RETURNS AND FREES
  int act_seen = 0;
  int waiting_free [CODERS];

  always_ff @(posedge clk) begin
    if (act_valid)
      act_seen++;
    for (int p = 0; p < PARTITIONS; p++) begin
      if (fr_valid[p]) begin
        int c;
        c = p * CODERS_PER_PARTITION + int'(fr_coder);
        if (waiting_free[c] < 0)
          fail($sformatf("fr_ for coder %0d with no finished block", c));
        else if (!act_valid || int'(act_bytes) != block_bytes[waiting_free[c]]
                 || act_frame != block_frame[waiting_free[c]][1:0])
          fail($sformatf("act_ for block %0d", waiting_free[c]));
        waiting_free[c] = -1;
      end
    end
  end

  // STIMULUS
  task automatic finish_blocks(input int first, input int count);
    // Four at a time: commit the tags in block order, then the four coders,
    // one in each partition, finish in one cycle and queue in partition order
    for (int group = first; group < first + count; group += PARTITIONS) begin
      logic [PARTITIONS-1:0] valid;
      int                    by_partition [PARTITIONS];
      valid = '0;
      for (int b = group; b < group + PARTITIONS && b < first + count; b++) begin
        int c;
        c = coder_of(b);
        while (waiting_free[c] >= 0)
          @(posedge clk);
        coder_block[c]  = b;
        waiting_free[c] = b;
        flips_of[b]     = phase_flips;
        high_of[b]      = phase_high;
        segment_of[b]   = phase_segment;
        double_of[b]    = phase_double && (!phase_segment || block_bytes[b] > 0);
        if (!phase_segment || block_bytes[b] > 0) begin
          if (phase_double)
            expected_ded++;
          else if (phase_flips != '0)
            expected_sec++;
        end
        expected_bytes += block_bytes[b];
        stim_valid <= 1'b1;
        stim_coder <= LANE_CW'(c);
        stim_tag   <= block_tag[b];
        stim_frame <= block_frame[b];
        @(posedge clk);
        stim_valid <= 1'b0;
        valid[c / CODERS_PER_PARTITION] = 1'b1;
        dn_coder[(c / CODERS_PER_PARTITION)*CW +: CW] <= CW'(c % CODERS_PER_PARTITION);
        by_partition[c / CODERS_PER_PARTITION] = b;
      end
      for (int p = 0; p < PARTITIONS; p++) begin
        if (valid[p])
          finish_order.push_back(by_partition[p]);
      end
      dn_valid <= valid;
      @(posedge clk);
      dn_valid <= '0;
    end
  endtask

  task automatic set_phase(input logic enable, input logic [5:0] bit_a, input logic en_a, input logic [5:0] bit_b,
                           input logic en_b, input logic half, input logic target);
    while (finish_order.size() != 0)
      @(posedge clk);
    @(posedge clk);
    inject_enable = enable;
    inject        = {target, half, en_b, bit_b, en_a, bit_a};
    phase_flips   = '0;
    if (enable && en_a)
      phase_flips[bit_a] = 1'b1;
    if (enable && en_b)
      phase_flips[bit_b] = 1'b1;
    phase_high    = half;
    phase_segment = target;
    phase_double  = enable && en_a && en_b && bit_a != bit_b;
  endtask

  initial begin
    dn_valid      = '0;
    dn_coder      = '0;
    stim_valid    = 1'b0;
    inject_enable = 1'b0;
    inject        = '0;
    phase_flips   = '0;
    phase_high    = 1'b0;
    phase_segment = 1'b0;
    phase_double  = 1'b0;
    for (int c = 0; c < CODERS; c++) begin
      coder_block[c]  = 0;
      waiting_free[c] = -1;
    end
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    // Clean packets into a stopped stream until the buffer is full
    fork
      finish_blocks(0, 24);
      begin
        repeat (8000) @(posedge clk);
        if (free_words > 12'd140)
          fail($sformatf("output buffer not full while the stream is stopped: %0d words free", free_words));
        if (u_packer.state != u_packer.PACK_SPACE)
          fail("packer not waiting for space while the stream is stopped");
        hold_low = 1'b0;
      end
    join

    // Double error in header word 1, low half: tag bits 3 and 20
    set_phase(1'b1, 6'd3, 1'b1, 6'd20, 1'b1, 1'b0, 1'b0);
    finish_blocks(24, 10);

    // Double error in header word 1, high half, one data and one check bit
    set_phase(1'b1, 6'd7, 1'b1, 6'd36, 1'b1, 1'b1, 1'b0);
    finish_blocks(34, 8);

    // Single error in the first segment word
    set_phase(1'b1, 6'd30, 1'b1, 6'd0, 1'b0, 1'b1, 1'b1);
    finish_blocks(42, 8);

    // Double error in the first segment word
    set_phase(1'b1, 6'd1, 1'b1, 6'd31, 1'b1, 1'b0, 1'b1);
    finish_blocks(50, 10);

    set_phase(1'b0, 6'd0, 1'b0, 6'd0, 1'b0, 1'b0, 1'b0);
    repeat (200) @(posedge clk);

    if (packets != BLOCKS)
      fail($sformatf("%0d packets, expected %0d", packets, BLOCKS));
    if (act_seen != BLOCKS)
      fail($sformatf("%0d actual lengths, expected %0d", act_seen, BLOCKS));
    if (packets_out != 32'(BLOCKS) || bytes_out != 32'(expected_bytes))
      fail($sformatf("PACKETS_OUT %0d BYTES_OUT %0d", packets_out, bytes_out));
    if (ded_detected != 32'(expected_ded) || sec_corrected != 32'(expected_sec) || !ded_seen)
      fail($sformatf("DED_DETECTED %0d (expected %0d), SEC_CORRECTED %0d (expected %0d)", ded_detected,
                     expected_ded, sec_corrected, expected_sec));

    $display("packer: %0d packets, %0d double and %0d single errors, %0d failures", packets, ded_detected,
             sec_corrected, errors);
    if (errors != 0)
      $fatal(1, "TEST FAIL");
    $display("TEST PASS");
    $finish;
  end

  initial begin
    #200_000_000;
    $fatal(1, "TEST FAIL: watchdog");
  end

endmodule
