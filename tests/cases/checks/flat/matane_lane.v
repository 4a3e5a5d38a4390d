module matane_lane (clk,
    din,
    dout);
 input clk;
 input din;
 output dout;

 wire to_nw;
 wire nw_to_ne;
 wire ne_to_sw;
 wire sw_to_se;
 wire se_to_rate;
 wire from_rate;

 DFFHQNx1_ASAP7_75t_R r_in (.CLK(clk),
    .D(din),
    .QN(to_nw));
 coder_part u_coder_nw (.clk(clk),
    .d(to_nw),
    .q(nw_to_ne));
 coder_part u_coder_ne (.clk(clk),
    .d(nw_to_ne),
    .q(ne_to_sw));
 coder_part u_coder_sw (.clk(clk),
    .d(ne_to_sw),
    .q(sw_to_se));
 coder_part u_coder_se (.clk(clk),
    .d(sw_to_se),
    .q(se_to_rate));
 rate_part u_rate (.clk(clk),
    .d(se_to_rate),
    .q(from_rate));
 DFFHQNx1_ASAP7_75t_R r_out (.CLK(clk),
    .D(from_rate),
    .QN(dout));
endmodule
