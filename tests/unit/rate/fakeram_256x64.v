// Simulation model of the kit's fakeram_256x64 that overwrites on a write, starts with stale words and reads junk when idle.
module fakeram_256x64 (
  output reg [63:0] rd_out,
  input      [7:0]  addr_in,
  input             we_in,
  input      [63:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [63:0] mem [0:255];
  integer i;

  initial begin
    for (i = 0; i < 256; i = i + 1) begin
      mem[i] = {32'h5EED0000 | i, 32'h0BAD0000 | i};
    end
  end

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 64'hDEAD_BEEF_DEAD_BEEF;
    end
  end

endmodule
