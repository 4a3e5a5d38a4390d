// Serial restoring division, one quotient bit a cycle.
module rate_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [38:0] remainder_start,   // dividend shifted right by the quotient width, below the divisor
  input  logic [30:0] dividend_low,      // the remaining dividend bits, most significant first from bit 30
  input  logic [4:0]  steps,             // quotient width, 1 to 31
  input  logic [38:0] divisor,
  output logic        busy,
  output logic        done,
  output logic [30:0] quotient
);

  logic [39:0] remainder;
  logic [30:0] low;
  logic [38:0] divisor_held;
  logic [4:0]  left;
  logic [39:0] shifted;
  logic [40:0] difference;

  assign shifted = {remainder[38:0], low[30]};
  assign difference = {1'b0, shifted} - {2'b00, divisor_held};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remainder <= '0;
      low <= '0;
      divisor_held <= '0;
      left <= '0;
      busy <= 1'b0;
      done <= 1'b0;
      quotient <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        remainder <= {1'b0, remainder_start};
        low <= dividend_low;
        divisor_held <= divisor;
        left <= steps;
        busy <= 1'b1;
        quotient <= '0;
      end else if (busy) begin
        remainder <= difference[40] ? shifted : difference[39:0];
        low <= {low[29:0], 1'b0};
        quotient <= {quotient[29:0], !difference[40]};
        left <= left - 5'd1;
        busy <= (left != 5'd1);
        done <= (left == 5'd1);
      end
    end
  end

endmodule
