// Checks the estimator's per-plane counts against expected values.
module estimator_count_tb;
  import matane_pkg::*;

  localparam int DEPTH = 1 << 16;
  localparam int BLOCKS = 1 << 10;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic in_valid;
  logic in_first;
  logic in_last;
  logic [63:0] in_data;
  logic [4:0] in_width;
  logic [4:0] in_height;
  logic count_end;
  logic count_valid = 1'b0;
  logic [3:0] count_top;
  logic [MAG_PLANES*3-1:0] count_step;
  logic [MAG_PLANES*10-1:0] count_sig;
  logic [(MAG_PLANES-1)*10-1:0] count_nbr;
  logic [(MAG_PLANES-1)*10-1:0] count_sign;

  logic [79:0] stimulus [DEPTH];
  logic [479:0] expected [BLOCKS];
  logic [479:0] seen;
  int lines;
  int blocks;
  int checked;
  int errors;
  string path;

  estimator_count dut (.*);

  always #5 clk = ~clk;

  assign seen = {50'd0, count_sign, count_nbr, count_sig};

  always @(posedge clk) begin
    count_valid <= rst_n && count_end;
    if (rst_n && count_valid) begin
      if (seen !== expected[checked]) begin
        errors++;
        $display("block %0d: counts %h, expected %h", checked, seen, expected[checked]);
      end
      checked++;
    end
  end

  initial begin
    if (!$value$plusargs("lines=%d", lines)) lines = 0;
    if (!$value$plusargs("blocks=%d", blocks)) blocks = 0;
    if ($value$plusargs("stimulus=%s", path)) $readmemh(path, stimulus);
    if ($value$plusargs("expected=%s", path)) $readmemh(path, expected);
    checked = 0;
    errors = 0;
    {in_valid, in_first, in_last, in_height, in_width, in_data} = '0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    for (int i = 0; i < lines; i++) begin
      @(posedge clk);
      {in_valid, in_first, in_last, in_height, in_width, in_data} <= stimulus[i][76:0];
    end
    @(posedge clk);
    in_valid <= 1'b0;
    repeat (20) @(posedge clk);
    if (checked != blocks || errors != 0 || blocks == 0) begin
      $display("FAIL %0d of %0d blocks checked, %0d wrong", checked, blocks, errors);
      $fatal(1, "estimator counts differ");
    end
    $display("PASS %0d blocks", checked);
    $finish;
  end

endmodule
