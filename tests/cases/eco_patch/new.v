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
 wire stop0_d;
 wire stop1_d;
 wire stop0_n;
 wire stop1_n;
 wire late;
 wire eligible0;
 wire eligible1;
 wire eligible0_n;
 wire eligible1_n;
 wire last_n;
 wire last;
 wire idle0;
 wire idle1;
 wire grant0_d;
 wire grant1_d;
 wire grant0_n;
 wire grant1_n;
 wire knot_wait;
 wire rdata3_n;
 wire zero;

 DFFHQNx1_ASAP7_75t_L \u_arbiter/pend[0]$_DFF_P_  (.CLK(clk),
    .D(pend0_d),
    .QN(pend0_n));
 DFFHQNx1_ASAP7_75t_L \u_arbiter/pend[1]$_DFF_P_  (.CLK(clk),
    .D(pend1_d),
    .QN(pend1_n));
 DFFHQNx1_ASAP7_75t_L \u_arbiter/stop[0]$_DFF_P_  (.CLK(clk),
    .D(stop0_d),
    .QN(stop0_n));
 DFFHQNx1_ASAP7_75t_L \u_arbiter/stop[1]$_DFF_P_  (.CLK(clk),
    .D(stop1_d),
    .QN(stop1_n));
 DFFHQNx1_ASAP7_75t_L \u_arbiter/last$_DFF_P_  (.CLK(clk),
    .D(grant1_d),
    .QN(last_n));
 DFFHQNx1_ASAP7_75t_L \u_arbiter/grant[0]$_DFF_P_  (.CLK(clk),
    .D(grant0_d),
    .QN(grant0_n));
 DFFHQNx1_ASAP7_75t_L \u_arbiter/grant[1]$_DFF_P_  (.CLK(clk),
    .D(grant1_d),
    .QN(grant1_n));
 DFFHQNx1_ASAP7_75t_L \u_ring/read_data[3]$_DFF_P_  (.CLK(clk),
    .D(knot_wait),
    .QN(rdata3_n));
 AND2x2_ASAP7_75t_L \u_arbiter/_10_  (.A(req[0]),
    .B(knot_valid),
    .Y(pend0_d));
 AND2x2_ASAP7_75t_L \u_arbiter/_11_  (.A(req[1]),
    .B(knot_valid),
    .Y(pend1_d));
 INVx1_ASAP7_75t_L \u_arbiter/_12_  (.A(knot_valid),
    .Y(late));
 AND2x2_ASAP7_75t_L \u_arbiter/_13_  (.A(req[0]),
    .B(late),
    .Y(stop0_d));
 AND2x2_ASAP7_75t_L \u_arbiter/_14_  (.A(req[1]),
    .B(late),
    .Y(stop1_d));
 INVx1_ASAP7_75t_L \u_arbiter/_15_  (.A(pend0_n),
    .Y(pend0));
 INVx1_ASAP7_75t_L \u_arbiter/_16_  (.A(pend1_n),
    .Y(pend1));
 AND2x2_ASAP7_75t_L \u_arbiter/_17_  (.A(pend0),
    .B(stop0_n),
    .Y(eligible0));
 AND2x2_ASAP7_75t_L \u_arbiter/_18_  (.A(pend1),
    .B(stop1_n),
    .Y(eligible1));
 INVx1_ASAP7_75t_L \u_arbiter/_19_  (.A(eligible0),
    .Y(eligible0_n));
 INVx1_ASAP7_75t_L \u_arbiter/_20_  (.A(eligible1),
    .Y(eligible1_n));
 INVx1_ASAP7_75t_L \u_arbiter/_21_  (.A(last_n),
    .Y(last));
 OR2x2_ASAP7_75t_L \u_arbiter/_22_  (.A(eligible1_n),
    .B(last),
    .Y(idle1));
 AND2x2_ASAP7_75t_L \u_arbiter/_23_  (.A(eligible0),
    .B(idle1),
    .Y(grant0_d));
 OR2x2_ASAP7_75t_L \u_arbiter/_24_  (.A(eligible0_n),
    .B(last_n),
    .Y(idle0));
 AND2x2_ASAP7_75t_L \u_arbiter/_25_  (.A(eligible1),
    .B(idle0),
    .Y(grant1_d));
 INVx1_ASAP7_75t_L \u_arbiter/_26_  (.A(grant0_n),
    .Y(grant[0]));
 INVx1_ASAP7_75t_L \u_arbiter/_27_  (.A(grant1_n),
    .Y(grant[1]));
 NAND2xp5_ASAP7_75t_L \u_arbiter/_28_  (.A(grant0_n),
    .B(grant1_n),
    .Y(busy));
 NAND2xp5_ASAP7_75t_L \u_ring/_30_  (.A(stop0_n),
    .B(stop1_n),
    .Y(knot_wait));
 INVx1_ASAP7_75t_L \u_ring/_31_  (.A(rdata3_n),
    .Y(rdata));
 TIELOx1_ASAP7_75t_L \u_ring/_32_  (.L(zero));
 assign scan_out = zero;
endmodule
