// Truncation latency of every block and its largest value since the core reset.
module lane_latency
  import matane_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [15:0]              cycle,
  input  logic                     commit_valid,
  input  logic [LANE_CW-1:0]       commit_coder,
  input  logic [15:0]              commit_stamp,
  input  logic [PARTITIONS-1:0]    tp_valid,
  input  logic [PARTITIONS*CW-1:0] tp_coder,
  output logic [15:0]              latency_max
);

  localparam int C = CODERS_PER_PARTITION;

  // ACCEPTANCE TIMES
  // The stamp is the cycle in which the last column sat in the pin flops, one
  // after its acceptance on coef_.
  logic [15:0] stamp [CODERS];

  for (genvar c = 0; c < CODERS; c++) begin : g_stamp
    logic        stamp_clk;
    logic [15:0] stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (commit_valid && commit_coder == LANE_CW'(c)),
      .test_enable (scan_en),
      .gated_clk   (stamp_clk)
    );

    always_ff @(posedge stamp_clk) begin
      stored <= commit_stamp;
    end

    assign stamp[c] = stored;
  end

  // POINT ARRIVAL
  // These flops sample tp_ in the same cycle as the coder partition's input
  // flops, so the point has reached the coder in the cycle they hold it.
  logic [PARTITIONS-1:0]    tp_valid_q;
  logic [PARTITIONS*CW-1:0] tp_coder_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tp_valid_q <= '0;
    end else begin
      tp_valid_q <= tp_valid;
    end
    tp_coder_q <= tp_coder;
  end

  // LATENCY PER PARTITION
  logic [PARTITIONS-1:0]        latency_valid;
  logic [PARTITIONS-1:0] [15:0] latency;

  always_ff @(posedge clk) begin
    for (int p = 0; p < PARTITIONS; p++) begin
      logic [15:0] started;
      started = '0;
      for (int k = 0; k < C; k++) begin
        if (tp_coder_q[p*CW +: CW] == CW'(k))
          started = stamp[p*C + k];
      end
      if (!rst_n) begin
        latency_valid[p] <= 1'b0;
      end else begin
        latency_valid[p] <= tp_valid_q[p];
      end
      latency[p] <= cycle - started + 16'd1;
    end
  end

  // LARGEST
  // A partition without a point in this cycle counts as 0
  logic [15:0] pair_max [2];
  logic [15:0] both_max;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      logic [15:0] left;
      logic [15:0] right;
      left  = latency_valid[2*i] ? latency[2*i] : 16'd0;
      right = latency_valid[2*i+1] ? latency[2*i+1] : 16'd0;
      if (!rst_n)
        pair_max[i] <= '0;
      else
        pair_max[i] <= left > right ? left : right;
    end
  end

  assign both_max = pair_max[0] > pair_max[1] ? pair_max[0] : pair_max[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      latency_max <= '0;
    end else if (both_max > latency_max) begin
      latency_max <= both_max;
    end
  end

endmodule
