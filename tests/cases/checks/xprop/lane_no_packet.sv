// Stand-in for the lane, with its ports, that takes a block and sends no packet.
module matane_lane
  import matane_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   reg_clk,
  input  logic                   reg_rst_n,
  input  logic [63:0]            coef_data,
  input  logic [23:0]            coef_tag,
  input  logic                   coef_first,
  input  logic                   coef_valid,
  output logic                   coef_ready,
  output logic [63:0]            cs_tdata,
  output logic [7:0]             cs_tkeep,
  output logic                   cs_tlast,
  output logic                   cs_tvalid,
  input  logic                   cs_tready,
  input  logic                   reg_req,
  input  logic                   reg_write,
  input  logic [7:0]             reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  logic [8:0] columns;

  // BLOCK IN, NOTHING OUT
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      columns <= '0;
      coef_ready <= 1'b0;
      cs_tvalid <= 1'b0;
      cs_tlast <= 1'b0;
      cs_tkeep <= '0;
    end else if (cs_tvalid) begin
      if (cs_tready) begin
        columns <= '0;
        cs_tvalid <= 1'b0;
        cs_tlast <= 1'b0;
        cs_tkeep <= '0;
      end
    end else if (columns == 9'd256) begin
      coef_ready <= 1'b0;
    end else begin
      if (coef_valid && coef_ready)
        columns <= columns + 9'd1;
      coef_ready <= !(coef_valid && coef_ready && columns == 9'd255);
    end

  assign cs_tdata = '0;

  // REGISTER PORT
  always_ff @(posedge reg_clk or negedge reg_rst_n)
    if (!reg_rst_n)
      reg_ack <= 1'b0;
    else
      reg_ack <= reg_req && !reg_ack;

  assign reg_rdata = '0;
  assign scan_out = scan_in;

endmodule
