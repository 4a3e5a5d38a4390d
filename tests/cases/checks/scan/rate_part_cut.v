module rate_part (clk,
    rst_n,
    scan_en,
    test_mode,
    scan_in,
    scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input test_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire gated_clk;
 wire chain0_1;
 wire chain0_cut;
 wire chain0_2;
 wire chain1_1;

 ICGx1_ASAP7_75t_R clock_gate (.CLK(clk),
    .ENA(1'b0),
    .SE(scan_en),
    .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_R chain0_stage0 (.CLK(clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(chain0_1));
 SDFHx1_ASAP7_75t_R chain0_stage1 (.CLK(clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain0_cut),
    .QN(chain0_2));
 SDFHx2_ASAP7_75t_SL chain0_stage2 (.CLK(gated_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain0_2),
    .QN(scan_out[0]));
 SDFHx1_ASAP7_75t_R chain1_stage0 (.CLK(clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[1]),
    .QN(chain1_1));
 SDFHx1_ASAP7_75t_R chain1_stage1 (.CLK(gated_clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(chain1_1),
    .QN(scan_out[1]));
endmodule
