// Checks the estimator's beats and their timing against the reference model's stream.
module estimator_tb;
  import matane_pkg::*;

  localparam int DEPTH = 1 << 17;
  localparam int BEATS = 1 << 14;
  localparam int LATENCY = 5;

  logic clk = 1'b0;
  logic rst_n;
  logic in_valid;
  logic in_first;
  logic in_last;
  logic [63:0] in_data;
  logic [4:0] in_width;
  logic [4:0] in_height;
  logic [9:0] in_weight;
  logic in_frame_start;
  logic est_valid;
  logic est_first;
  logic est_last;
  logic [EST_BITS-1:0] est_data;

  logic [95:0] stimulus [DEPTH];
  logic [59:0] expected [BEATS];
  int lines;
  int beats;
  int checked;
  int errors;
  int cycle;
  int last_cycle;
  int streaming;
  string path;

  estimator dut (.*);

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && in_valid && in_last) begin
      last_cycle <= cycle;
    end
    if (rst_n && est_valid) begin
      if ({est_first, est_last, est_data} !== expected[checked][57:0]) begin
        errors++;
        $display("beat %0d: first %b last %b data %h, expected %h", checked, est_first, est_last, est_data,
                 expected[checked][57:0]);
      end
      if (est_first && cycle - last_cycle != LATENCY) begin
        errors++;
        $display("beat %0d: first beat %0d cycles after the last column", checked, cycle - last_cycle);
      end
      checked++;
    end
    if (rst_n && streaming != 0 && !est_valid) begin
      errors++;
      $display("beat %0d: gap inside a stream", checked);
    end
    streaming <= rst_n && est_valid && !est_last;
  end

  initial begin
    if (!$value$plusargs("lines=%d", lines)) lines = 0;
    if (!$value$plusargs("beats=%d", beats)) beats = 0;
    if ($value$plusargs("stimulus=%s", path)) $readmemh(path, stimulus);
    if ($value$plusargs("expected=%s", path)) $readmemh(path, expected);
    checked = 0;
    errors = 0;
    cycle = 0;
    last_cycle = 0;
    streaming = 0;
    rst_n = 1'b0;
    {in_valid, in_first, in_last, in_height, in_width, in_weight, in_frame_start, in_data} = '0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    for (int i = 0; i < lines; i++) begin
      @(posedge clk);
      rst_n <= !stimulus[i][88];
      {in_valid, in_first, in_last, in_height, in_width, in_weight, in_frame_start, in_data} <= stimulus[i][87:0];
    end
    @(posedge clk);
    in_valid <= 1'b0;
    repeat (40) @(posedge clk);
    if (checked != beats || errors != 0 || beats == 0) begin
      $display("FAIL %0d of %0d beats checked, %0d wrong", checked, beats, errors);
      $fatal(1, "estimator stream differs");
    end
    $display("PASS %0d beats", checked);
    $finish;
  end

endmodule
