// Serial shift-and-add product, one multiplier bit a cycle from the least significant.
module rate_multiplier (
  input  logic        clk,
  input  logic        rst_n,             // from the pin flop, copied here
  input  logic        start,
  input  logic [30:0] multiplicand,      // held still by the caller until done
  input  logic [29:0] multiplier,        // held still by the caller until done
  output logic        busy,
  output logic        done,
  output logic [61:0] product
);

  // RESET COPY
  logic reset_n;

  (* keep *) always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  logic [31:0] high;
  logic [29:0] low;
  logic [4:0]  step;
  logic        take;                 // multiplier bit of this step, read a cycle ahead
  logic [32:0] sum;

  assign sum = {1'b0, high} + (take ? {2'b00, multiplicand} : 33'd0);
  assign product = {high, low};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      high <= '0;
      low <= '0;
      step <= '0;
      take <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        high <= '0;
        low <= '0;
        step <= '0;
        take <= multiplier[0];
        busy <= 1'b1;
      end else if (busy) begin
        high <= sum[32:1];
        low <= {sum[0], low[29:1]};
        step <= step + 5'd1;
        take <= (step == 5'd29) ? 1'b0 : multiplier[step + 5'd1];
        busy <= (step != 5'd29);
        done <= (step == 5'd29);
      end
    end
  end

endmodule
