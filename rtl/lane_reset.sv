// Reset synchronisers of both domains and the core reset distribution.
module lane_reset
  import matane_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  reg_clk,
  input  logic                  reg_rst_n,
  output logic [PARTITIONS-1:0] coder_rst_n,
  output logic                  rate_rst_n,
  output logic                  west_rst_n,   // input stage and dispatcher
  output logic                  east_rst_n,   // packer, output buffer and configuration
  output logic                  reg_domain_rst_n
);

  logic core_sync_n;
  logic reg_sync_n;

  sync_reset u_sync_core (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_sync_n (core_sync_n)
  );

  sync_reset u_sync_reg (
    .clk        (reg_clk),
    .rst_n      (reg_rst_n),
    .rst_sync_n (reg_sync_n)
  );

  // DISTRIBUTION
  // One flop for each partition and each top region, all from the same
  // synchroniser, so every part of the lane leaves reset in the same cycle.
  always_ff @(posedge clk) begin
    coder_rst_n <= {PARTITIONS{core_sync_n}};
    rate_rst_n  <= core_sync_n;
    west_rst_n  <= core_sync_n;
    east_rst_n  <= core_sync_n;
  end

  always_ff @(posedge reg_clk) begin
    reg_domain_rst_n <= reg_sync_n;
  end

endmodule
