// Rate partition: truncation points for every coder from the estimate streams.
module rate_part
  import matane_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [RATE_SCAN_CHAINS-1:0] scan_in,
  output logic [RATE_SCAN_CHAINS-1:0] scan_out,

  input  logic [3:0]                  est_valid,
  input  logic [3:0]                  est_first,
  input  logic [3:0]                  est_last,
  input  logic [4*CW-1:0]             est_coder,
  input  logic [4*EST_BITS-1:0]       est_data,

  output logic [3:0]                  tp_valid,
  output logic [4*CW-1:0]             tp_coder,
  output logic [4*6-1:0]              tp_passes,

  input  logic                        act_valid,
  input  logic [1:0]                  act_frame,
  input  logic [10:0]                 act_bytes,

  input  logic [23:0]                 cfg_frame_cap,
  input  logic [13:0]                 cfg_blocks_per_frame,
  input  logic [7:0]                  cfg_start_threshold
);

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

  // RESET TREE
  // rst_n lands in a flop at the pin and fans out to a second rank of copies, one or more in
  // every unit, each driving a few hundred flops. Every flop therefore sees the reset two
  // cycles after the pin. The copies are alike by design, so synthesis is told to keep them.
  logic reset_pin_n;
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_pin_n <= rst_n;
  end

  (* keep *) always_ff @(posedge clk) begin
    reset_n <= reset_pin_n;
  end

  // PORT FLOPS
  logic [3:0]            est_valid_q;
  logic [3:0]            est_first_q;
  logic [3:0]            est_last_q;
  logic [4*CW-1:0]       est_coder_q;
  logic [4*EST_BITS-1:0] est_data_q;
  logic                  act_valid_q;
  logic [1:0]            act_frame_q;
  logic [10:0]           act_bytes_q;
  logic [23:0]           cfg_frame_cap_q;
  logic [13:0]           cfg_blocks_per_frame_q;
  logic [7:0]            cfg_start_threshold_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      est_valid_q <= '0;
      est_first_q <= '0;
      est_last_q <= '0;
      est_coder_q <= '0;
      est_data_q <= '0;
      act_valid_q <= 1'b0;
      act_frame_q <= '0;
      act_bytes_q <= '0;
      cfg_frame_cap_q <= '0;
      cfg_blocks_per_frame_q <= '0;
      cfg_start_threshold_q <= '0;
    end else begin
      est_valid_q <= est_valid;
      est_first_q <= est_first;
      est_last_q <= est_last;
      est_coder_q <= est_coder;
      est_data_q <= est_data;
      act_valid_q <= act_valid;
      act_frame_q <= act_frame;
      act_bytes_q <= act_bytes;
      cfg_frame_cap_q <= cfg_frame_cap;
      cfg_blocks_per_frame_q <= cfg_blocks_per_frame;
      cfg_start_threshold_q <= cfg_start_threshold;
    end
  end

  // STREAM MERGE
  // Streams never overlap, because blocks finish loading at least 256 cycles apart and a
  // stream lasts at most 22 beats, so an AND-OR of the four ports is enough.
  logic                merge_valid;
  logic                merge_first;
  logic                merge_last;
  logic [EST_BITS-1:0] merge_data;
  logic [1:0]          merge_partition;
  logic [CW-1:0]       merge_coder;

  always_comb begin
    merge_valid = |est_valid_q;
    merge_first = |(est_valid_q & est_first_q);
    merge_last = |(est_valid_q & est_last_q);
    merge_data = '0;
    merge_partition = '0;
    merge_coder = '0;
    for (int p = 0; p < 4; p++) begin
      if (est_valid_q[p]) begin
        merge_data = merge_data | est_data_q[p*EST_BITS +: EST_BITS];
        merge_partition = merge_partition | 2'(p);
        merge_coder = merge_coder | est_coder_q[p*CW +: CW];
      end
    end
  end

  logic                beat_valid;
  logic                beat_first;
  logic                beat_last;
  logic [EST_BITS-1:0] beat_data;
  logic [1:0]          block_partition;
  logic [CW-1:0]       block_coder;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
      beat_first <= 1'b0;
      beat_last <= 1'b0;
      beat_data <= '0;
      block_partition <= '0;
      block_coder <= '0;
    end else begin
      beat_valid <= merge_valid;
      beat_first <= merge_first;
      beat_last <= merge_last;
      beat_data <= merge_data;
      if (merge_valid && merge_first) begin
        block_partition <= merge_partition;
        block_coder <= merge_coder;
      end
    end
  end

  // CONTROL
  logic        block_framed;
  logic [7:0]  threshold;
  logic [7:0]  reference;
  logic [12:0] limit;
  logic        finish;
  logic [5:0]  finish_passes;
  logic        done;
  logic [12:0] done_length;
  logic [12:0] done_predicted;
  logic [1:0]  search_add_valid;
  logic [7:0]  add_bin [2];
  logic [12:0] add_length [2];
  logic        histogram_idle;
  logic        swap;
  logic        scan_start;
  logic [29:0] scan_budget;
  logic        scan_done;
  logic        scan_hit;
  logic [7:0]  scan_bin;
  logic        entry_valid;
  logic [5:0]  entry_word;
  logic [29:0] entry_value;
  logic        curve_request;
  logic [5:0]  curve_word;
  logic        curve_ready;
  logic [29:0] curve_value;

  rate_control u_control (
    .clk                  (clk),
    .rst_n                (reset_pin_n),
    .block_start          (merge_valid && merge_first),
    .block_frame_start    (merge_data[0]),
    .cfg_frame_cap        (cfg_frame_cap_q),
    .cfg_blocks_per_frame (cfg_blocks_per_frame_q),
    .cfg_start_threshold  (cfg_start_threshold_q),
    .threshold            (threshold),
    .reference            (reference),
    .limit                (limit),
    .block_framed         (block_framed),
    .done                 (done),
    .done_length          (done_length),
    .done_predicted       (done_predicted),
    .act_valid            (act_valid_q),
    .act_frame            (act_frame_q),
    .act_bytes            (act_bytes_q),
    .swap                 (swap),
    .scan_start           (scan_start),
    .scan_budget          (scan_budget),
    .scan_done            (scan_done),
    .scan_hit             (scan_hit),
    .scan_bin             (scan_bin),
    .entry_valid          (entry_valid),
    .entry_word           (entry_word),
    .entry_value          (entry_value),
    .curve_request        (curve_request),
    .curve_word           (curve_word),
    .curve_ready          (curve_ready),
    .curve_value          (curve_value)
  );

  // SLOPE PIPELINE
  rate_search u_search (
    .clk            (clk),
    .rst_n          (reset_pin_n),
    .beat_valid     (beat_valid),
    .beat_first     (beat_first),
    .beat_last      (beat_last),
    .beat_data      (beat_data),
    .threshold      (threshold),
    .reference      (reference),
    .limit          (limit),
    .add_valid      (search_add_valid),
    .add_bin        (add_bin),
    .add_length     (add_length),
    .finish         (finish),
    .finish_passes  (finish_passes),
    .done           (done),
    .done_length    (done_length),
    .done_predicted (done_predicted)
  );

  // HISTOGRAM
  // Blocks ahead of the first frame start leave the histogram alone.
  rate_histogram u_histogram (
    .clk           (clk),
    .rst_n         (reset_pin_n),
    .add_valid     (search_add_valid & {2{block_framed}}),
    .add_bin       (add_bin),
    .add_length    (add_length),
    .entry_valid   (entry_valid),
    .entry_word    (entry_word),
    .entry_value   (entry_value),
    .idle          (histogram_idle),
    .swap          (swap),
    .scan_start    (scan_start),
    .scan_budget   (scan_budget),
    .scan_done     (scan_done),
    .scan_hit      (scan_hit),
    .scan_bin      (scan_bin),
    .curve_request (curve_request),
    .curve_word    (curve_word),
    .curve_ready   (curve_ready),
    .curve_value   (curve_value)
  );

  // The last block's additions are in before a frame start swaps the macros, since blocks
  // come 256 cycles apart and a block's additions take at most 90.
  always_ff @(posedge clk) begin
    if (reset_n && swap) begin
      assert (histogram_idle) else $error("frame start with histogram additions pending");
    end
  end

  // TRUNCATION POINTS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tp_valid <= '0;
      tp_coder <= '0;
      tp_passes <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        tp_valid[p] <= finish && (block_partition == 2'(p));
      end
      if (finish) begin
        tp_coder <= {4{block_coder}};
        tp_passes <= {4{finish_passes}};
      end
    end
  end

endmodule
