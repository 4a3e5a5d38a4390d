// Two-stage synchroniser of an asynchronous active-low reset pin.
module sync_reset (
  input  logic clk,
  input  logic rst_n,
  output logic rst_sync_n
);

  logic meta;

  // The pin is sampled like any other asynchronous input, so the reset both
  // asserts and releases on a clock edge.
  always_ff @(posedge clk) begin
    meta       <= rst_n;
    rst_sync_n <= meta;
  end

endmodule
