// Serial shift-and-add product, one multiplier bit a cycle from the least significant.
module rate_multiplier (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [30:0] multiplicand,
  input  logic [29:0] multiplier,
  output logic        busy,
  output logic        done,
  output logic [61:0] product
);

  logic [31:0] high;
  logic [29:0] bits;
  logic [29:0] low;
  logic [30:0] multiplicand_held;
  logic [4:0]  left;
  logic [32:0] sum;

  assign sum = {1'b0, high} + (bits[0] ? {2'b00, multiplicand_held} : 33'd0);
  assign product = {high, low};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      high <= '0;
      bits <= '0;
      low <= '0;
      multiplicand_held <= '0;
      left <= '0;
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        high <= '0;
        low <= '0;
        bits <= multiplier;
        multiplicand_held <= multiplicand;
        left <= 5'd30;
        busy <= 1'b1;
      end else if (busy) begin
        high <= sum[32:1];
        low <= {sum[0], low[29:1]};
        bits <= {1'b0, bits[29:1]};
        left <= left - 5'd1;
        busy <= (left != 5'd1);
        done <= (left == 5'd1);
      end
    end
  end

endmodule
