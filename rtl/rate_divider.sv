// Serial restoring division, one quotient bit a cycle.
module rate_divider (
  input  logic        clk,
  input  logic        rst_n,             // from the pin flop, copied here
  input  logic        start,
  input  logic [38:0] remainder_start,   // dividend shifted right by the quotient width, below the divisor
  input  logic [30:0] dividend_low,      // the other dividend bits, most significant at bit 30
  input  logic [4:0]  steps,             // quotient width, 1 to 31
  input  logic [38:0] divisor,
  output logic        busy,
  output logic        done,
  output logic [30:0] quotient
);

  // RESET COPY
  logic reset_n;

  (* keep *) always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // The dividend comes from registers that hold still until done. The divisor is taken at
  // the start, and the next dividend bit is read a cycle ahead, so that each step is one
  // subtraction between registers.
  logic [38:0] remainder;            // always below the divisor
  logic [38:0] divisor_held;
  logic [4:0]  left;
  logic        dividend_bit;
  logic [39:0] shifted;
  logic [40:0] difference;

  assign shifted = {remainder[38:0], dividend_bit};
  assign difference = {1'b0, shifted} - {2'b00, divisor_held};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      remainder <= '0;
      divisor_held <= '0;
      left <= '0;
      dividend_bit <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
      quotient <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        remainder <= remainder_start;
        divisor_held <= divisor;
        left <= steps;
        dividend_bit <= dividend_low[30];
        busy <= 1'b1;
        quotient <= '0;
      end else if (busy) begin
        remainder <= difference[40] ? shifted[38:0] : difference[38:0];
        quotient <= {quotient[29:0], !difference[40]};
        left <= left - 5'd1;
        dividend_bit <= (left == 5'd1) ? 1'b0 : dividend_low[5'd29 - (steps - left)];
        busy <= (left != 5'd1);
        done <= (left == 5'd1);
      end
    end
  end

endmodule
