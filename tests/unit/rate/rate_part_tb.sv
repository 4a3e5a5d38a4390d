// Checks the rate partition's truncation points and their latency against expected values.
module rate_part_tb;
  import matane_pkg::*;

  localparam int DEPTH = 1 << 20;
  localparam int POINTS = 1 << 12;
  localparam int LATENCY = 6;           // est_last at the pins to tp_valid at the pins

  logic clk = 1'b0;
  logic rst_n;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [RATE_SCAN_CHAINS-1:0] scan_in = '0;
  logic [RATE_SCAN_CHAINS-1:0] scan_out;
  logic [3:0] est_valid;
  logic [3:0] est_first;
  logic [3:0] est_last;
  logic [4*CW-1:0] est_coder;
  logic [4*EST_BITS-1:0] est_data;
  logic [3:0] tp_valid;
  logic [4*CW-1:0] tp_coder;
  logic [4*6-1:0] tp_passes;
  logic act_valid;
  logic [1:0] act_frame;
  logic [10:0] act_bytes;
  logic [23:0] cfg_frame_cap;
  logic [13:0] cfg_blocks_per_frame;
  logic [7:0] cfg_start_threshold;

  logic [127:0] stimulus [DEPTH];
  logic [11:0] expected [POINTS];
  int lines;
  int points;
  int checked;
  int errors;
  int cycle;
  int last_cycle;
  int latency_max;
  string path;

  rate_part dut (.*);

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && |(est_valid & est_last)) begin
      last_cycle <= cycle;
    end
    if (rst_n && tp_valid != '0) begin
      logic [1:0] partition;
      partition = '0;
      for (int p = 0; p < 4; p++) begin
        if (tp_valid[p]) partition = 2'(p);
      end
      if ($countones(tp_valid) != 1
          || {partition, tp_coder[partition*CW +: CW], tp_passes[partition*6 +: 6]} !== expected[checked][8:0]) begin
        errors++;
        $display("point %0d: valid %b coder %0d passes %0d, expected partition %0d coder %0d passes %0d",
                 checked, tp_valid, tp_coder[partition*CW +: CW], tp_passes[partition*6 +: 6],
                 expected[checked][8:7], expected[checked][6], expected[checked][5:0]);
      end
      if (cycle - last_cycle != LATENCY) begin
        errors++;
        $display("point %0d: %0d cycles after est_last", checked, cycle - last_cycle);
      end
      if (cycle - last_cycle > latency_max) latency_max = cycle - last_cycle;
      checked++;
    end
  end

  initial begin
    if (!$value$plusargs("lines=%d", lines)) lines = 0;
    if (!$value$plusargs("points=%d", points)) points = 0;
    if ($value$plusargs("stimulus=%s", path)) $readmemh(path, stimulus);
    if ($value$plusargs("expected=%s", path)) $readmemh(path, expected);
    checked = 0;
    errors = 0;
    cycle = 0;
    last_cycle = 0;
    latency_max = 0;
    rst_n = 1'b0;
    {est_valid, est_first, est_last, est_coder, est_data, act_valid, act_frame, act_bytes} = '0;
    {cfg_frame_cap, cfg_blocks_per_frame, cfg_start_threshold} = '0;
    repeat (4) @(posedge clk);
    for (int i = 0; i < lines; i++) begin
      logic [1:0] partition;
      @(posedge clk);
      partition = stimulus[i][5:4];
      rst_n <= !stimulus[i][0];
      est_valid <= 4'(stimulus[i][1]) << partition;
      est_first <= 4'(stimulus[i][2]) << partition;
      est_last <= 4'(stimulus[i][3]) << partition;
      est_coder <= (4*CW)'(stimulus[i][6 +: CW]) << (partition * CW);
      est_data <= (4*EST_BITS)'(stimulus[i][62:7]) << (partition * EST_BITS);
      act_valid <= stimulus[i][63];
      act_frame <= stimulus[i][65:64];
      act_bytes <= stimulus[i][76:66];
      cfg_frame_cap <= stimulus[i][100:77];
      cfg_blocks_per_frame <= stimulus[i][114:101];
      cfg_start_threshold <= stimulus[i][122:115];
    end
    repeat (20) @(posedge clk);
    $display("latency %0d cycles from est_last to tp_valid at the pins", latency_max);
    if (checked != points || errors != 0 || points == 0) begin
      $display("FAIL %0d of %0d points checked, %0d wrong", checked, points, errors);
      $fatal(1, "truncation points differ");
    end
    $display("PASS %0d points", checked);
    $finish;
  end

endmodule
