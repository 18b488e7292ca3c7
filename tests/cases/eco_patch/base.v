module top (clk,
    knot_valid,
    req,
    grant,
    busy,
    rdata,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input knot_valid;
 input [1:0] req;
 output [1:0] grant;
 output busy;
 output rdata;
 input scan_en;
 input scan_in;
 output scan_out;

 wire pend0_d;
 wire pend1_d;
 wire pend0_n;
 wire pend1_n;
 wire pend0;
 wire pend1;
 wire last_n;
 wire last;
 wire idle0;
 wire idle1;
 wire grant0_d;
 wire grant1_d;
 wire grant0_n;
 wire grant1_n;
 wire zero;
 wire rdata3_n;

 SDFHx1_ASAP7_75t_L \u_arbiter/pend[0]$_DFF_P_  (.CLK(clk),
    .D(pend0_d),
    .QN(pend0_n),
    .SE(scan_en),
    .SI(scan_in));
 SDFHx1_ASAP7_75t_L \u_arbiter/pend[1]$_DFF_P_  (.CLK(clk),
    .D(pend1_d),
    .QN(pend1_n),
    .SE(scan_en),
    .SI(pend0_n));
 SDFHx1_ASAP7_75t_L \u_arbiter/last$_DFF_P_  (.CLK(clk),
    .D(grant1_d),
    .QN(last_n),
    .SE(scan_en),
    .SI(pend1_n));
 SDFHx1_ASAP7_75t_L \u_arbiter/grant[0]$_DFF_P_  (.CLK(clk),
    .D(grant0_d),
    .QN(grant0_n),
    .SE(scan_en),
    .SI(last_n));
 SDFHx1_ASAP7_75t_L \u_arbiter/grant[1]$_DFF_P_  (.CLK(clk),
    .D(grant1_d),
    .QN(grant1_n),
    .SE(scan_en),
    .SI(grant0_n));
 SDFHx1_ASAP7_75t_L \u_ring/read_data[3]$_DFF_P_  (.CLK(clk),
    .D(zero),
    .QN(rdata3_n),
    .SE(scan_en),
    .SI(grant1_n));
 AND2x2_ASAP7_75t_L \u_arbiter/_10_  (.A(req[0]),
    .B(knot_valid),
    .Y(pend0_d));
 AND2x2_ASAP7_75t_L \u_arbiter/_11_  (.A(req[1]),
    .B(knot_valid),
    .Y(pend1_d));
 INVx1_ASAP7_75t_L \u_arbiter/_12_  (.A(pend0_n),
    .Y(pend0));
 INVx1_ASAP7_75t_L \u_arbiter/_13_  (.A(pend1_n),
    .Y(pend1));
 INVx1_ASAP7_75t_L \u_arbiter/_14_  (.A(last_n),
    .Y(last));
 OR2x2_ASAP7_75t_L \u_arbiter/_15_  (.A(pend1_n),
    .B(last),
    .Y(idle1));
 AND2x2_ASAP7_75t_L \u_arbiter/_16_  (.A(pend0),
    .B(idle1),
    .Y(grant0_d));
 OR2x2_ASAP7_75t_R \u_arbiter/_17_  (.A(pend0_n),
    .B(last_n),
    .Y(idle0));
 AND2x2_ASAP7_75t_R \u_arbiter/_18_  (.A(pend1),
    .B(idle0),
    .Y(grant1_d));
 INVx1_ASAP7_75t_R \u_arbiter/_19_  (.A(grant0_n),
    .Y(grant[0]));
 INVx1_ASAP7_75t_R \u_arbiter/_20_  (.A(grant1_n),
    .Y(grant[1]));
 NAND2xp5_ASAP7_75t_L \u_arbiter/_21_  (.A(grant0_n),
    .B(grant1_n),
    .Y(busy));
 TIELOx1_ASAP7_75t_L \u_ring/_30_  (.L(zero));
 INVx1_ASAP7_75t_L \u_ring/_31_  (.A(rdata3_n),
    .Y(rdata));
 BUFx2_ASAP7_75t_L scan_out_buffer_0 (.A(rdata3_n),
    .Y(scan_out));
endmodule
