module capgate (clk, scan_en, test_mode, scan_in, scan_out);
  input clk;
  input scan_en;
  input test_mode;
  input [1:0] scan_in;
  output [1:0] scan_out;

  wire late0, late1, late2, late3, late4, clk_late, gclk;
  wire e0_qn, e1_qn, e2_qn, e3_qn, e4_qn, e5_qn, e6_qn, e7_qn, e8_qn, e9_qn, e10_qn, e11_qn, e12_qn, e13_qn, e14_qn;
  wire e0_d, e1_d, e2_d, e3_d, e4_d, e5_d, e6_d, e7_d, e8_d, e9_d, e10_d, e11_d, e12_d, e13_d, e14_d, e15_d;
  wire g0_qn, g1_qn, g2_qn, g3_qn, g4_qn, g5_qn, g6_qn;
  wire g0_d, g1_d, g2_d, g3_d, g4_d, g5_d, g6_d, g7_d;
  wire quarter0, quarter1, quarter2, quarter3, low_half, high_half, enable;

  // a clock branch six buffers deep, as a clock tree would leave it
  BUFx2_ASAP7_75t_R branch0 (.A(clk), .Y(late0));
  BUFx2_ASAP7_75t_R branch1 (.A(late0), .Y(late1));
  BUFx2_ASAP7_75t_R branch2 (.A(late1), .Y(late2));
  BUFx2_ASAP7_75t_R branch3 (.A(late2), .Y(late3));
  BUFx2_ASAP7_75t_R branch4 (.A(late3), .Y(late4));
  BUFx2_ASAP7_75t_R branch5 (.A(late4), .Y(clk_late));

  // enable sources on the late branch
  SDFHx1_ASAP7_75t_R e0 (.CLK(clk_late), .D(e0_d), .SE(scan_en), .SI(scan_in[0]), .QN(e0_qn));
  SDFHx1_ASAP7_75t_R e1 (.CLK(clk_late), .D(e1_d), .SE(scan_en), .SI(e0_qn), .QN(e1_qn));
  SDFHx1_ASAP7_75t_R e2 (.CLK(clk_late), .D(e2_d), .SE(scan_en), .SI(e1_qn), .QN(e2_qn));
  SDFHx1_ASAP7_75t_R e3 (.CLK(clk_late), .D(e3_d), .SE(scan_en), .SI(e2_qn), .QN(e3_qn));
  SDFHx1_ASAP7_75t_R e4 (.CLK(clk_late), .D(e4_d), .SE(scan_en), .SI(e3_qn), .QN(e4_qn));
  SDFHx1_ASAP7_75t_R e5 (.CLK(clk_late), .D(e5_d), .SE(scan_en), .SI(e4_qn), .QN(e5_qn));
  SDFHx1_ASAP7_75t_R e6 (.CLK(clk_late), .D(e6_d), .SE(scan_en), .SI(e5_qn), .QN(e6_qn));
  SDFHx1_ASAP7_75t_R e7 (.CLK(clk_late), .D(e7_d), .SE(scan_en), .SI(e6_qn), .QN(e7_qn));
  SDFHx1_ASAP7_75t_R e8 (.CLK(clk_late), .D(e8_d), .SE(scan_en), .SI(e7_qn), .QN(e8_qn));
  SDFHx1_ASAP7_75t_R e9 (.CLK(clk_late), .D(e9_d), .SE(scan_en), .SI(e8_qn), .QN(e9_qn));
  SDFHx1_ASAP7_75t_R e10 (.CLK(clk_late), .D(e10_d), .SE(scan_en), .SI(e9_qn), .QN(e10_qn));
  SDFHx1_ASAP7_75t_R e11 (.CLK(clk_late), .D(e11_d), .SE(scan_en), .SI(e10_qn), .QN(e11_qn));
  SDFHx1_ASAP7_75t_R e12 (.CLK(clk_late), .D(e12_d), .SE(scan_en), .SI(e11_qn), .QN(e12_qn));
  SDFHx1_ASAP7_75t_R e13 (.CLK(clk_late), .D(e13_d), .SE(scan_en), .SI(e12_qn), .QN(e13_qn));
  SDFHx1_ASAP7_75t_R e14 (.CLK(clk_late), .D(e14_d), .SE(scan_en), .SI(e13_qn), .QN(e14_qn));
  SDFHx1_ASAP7_75t_R e15 (.CLK(clk_late), .D(e15_d), .SE(scan_en), .SI(e14_qn), .QN(scan_out[0]));

  XOR2x1_ASAP7_75t_R e0_mix (.A(e1_qn), .B(e2_qn), .Y(e0_d));
  XOR2x1_ASAP7_75t_R e1_mix (.A(e2_qn), .B(e3_qn), .Y(e1_d));
  XOR2x1_ASAP7_75t_R e2_mix (.A(e3_qn), .B(e4_qn), .Y(e2_d));
  XOR2x1_ASAP7_75t_R e3_mix (.A(e4_qn), .B(e5_qn), .Y(e3_d));
  XOR2x1_ASAP7_75t_R e4_mix (.A(e5_qn), .B(e6_qn), .Y(e4_d));
  XOR2x1_ASAP7_75t_R e5_mix (.A(e6_qn), .B(e7_qn), .Y(e5_d));
  XOR2x1_ASAP7_75t_R e6_mix (.A(e7_qn), .B(e8_qn), .Y(e6_d));
  XOR2x1_ASAP7_75t_R e7_mix (.A(e8_qn), .B(e9_qn), .Y(e7_d));
  XOR2x1_ASAP7_75t_R e8_mix (.A(e9_qn), .B(e10_qn), .Y(e8_d));
  XOR2x1_ASAP7_75t_R e9_mix (.A(e10_qn), .B(e11_qn), .Y(e9_d));
  XOR2x1_ASAP7_75t_R e10_mix (.A(e11_qn), .B(e12_qn), .Y(e10_d));
  XOR2x1_ASAP7_75t_R e11_mix (.A(e12_qn), .B(e13_qn), .Y(e11_d));
  XOR2x1_ASAP7_75t_R e12_mix (.A(e13_qn), .B(e14_qn), .Y(e12_d));
  XOR2x1_ASAP7_75t_R e13_mix (.A(e14_qn), .B(scan_out[0]), .Y(e13_d));
  XOR2x1_ASAP7_75t_R e14_mix (.A(scan_out[0]), .B(e0_qn), .Y(e14_d));
  XNOR2x1_ASAP7_75t_R e15_mix (.A(e0_qn), .B(e1_qn), .Y(e15_d));

  // the gate opens in one capture in 65536
  AND4x1_ASAP7_75t_R quarter0_and (.A(e0_qn), .B(e1_qn), .C(e2_qn), .D(e3_qn), .Y(quarter0));
  AND4x1_ASAP7_75t_R quarter1_and (.A(e4_qn), .B(e5_qn), .C(e6_qn), .D(e7_qn), .Y(quarter1));
  AND4x1_ASAP7_75t_R quarter2_and (.A(e8_qn), .B(e9_qn), .C(e10_qn), .D(e11_qn), .Y(quarter2));
  AND4x1_ASAP7_75t_R quarter3_and (.A(e12_qn), .B(e13_qn), .C(e14_qn), .D(scan_out[0]), .Y(quarter3));
  AND2x2_ASAP7_75t_R low_and (.A(quarter0), .B(quarter1), .Y(low_half));
  AND2x2_ASAP7_75t_R high_and (.A(quarter2), .B(quarter3), .Y(high_half));
  AND2x2_ASAP7_75t_R enable_and (.A(low_half), .B(high_half), .Y(enable));
  ICGx1_ASAP7_75t_R cg (.CLK(clk_late), .ENA(enable), .SE(scan_en), .GCLK(gclk));

  // gated registers
  SDFHx1_ASAP7_75t_R g0 (.CLK(gclk), .D(g0_d), .SE(scan_en), .SI(scan_in[1]), .QN(g0_qn));
  SDFHx1_ASAP7_75t_R g1 (.CLK(gclk), .D(g1_d), .SE(scan_en), .SI(g0_qn), .QN(g1_qn));
  SDFHx1_ASAP7_75t_R g2 (.CLK(gclk), .D(g2_d), .SE(scan_en), .SI(g1_qn), .QN(g2_qn));
  SDFHx1_ASAP7_75t_R g3 (.CLK(gclk), .D(g3_d), .SE(scan_en), .SI(g2_qn), .QN(g3_qn));
  SDFHx1_ASAP7_75t_R g4 (.CLK(gclk), .D(g4_d), .SE(scan_en), .SI(g3_qn), .QN(g4_qn));
  SDFHx1_ASAP7_75t_R g5 (.CLK(gclk), .D(g5_d), .SE(scan_en), .SI(g4_qn), .QN(g5_qn));
  SDFHx1_ASAP7_75t_R g6 (.CLK(gclk), .D(g6_d), .SE(scan_en), .SI(g5_qn), .QN(g6_qn));
  SDFHx1_ASAP7_75t_R g7 (.CLK(gclk), .D(g7_d), .SE(scan_en), .SI(g6_qn), .QN(scan_out[1]));

  XOR2x1_ASAP7_75t_R g0_mix (.A(g1_qn), .B(e0_qn), .Y(g0_d));
  XOR2x1_ASAP7_75t_R g1_mix (.A(g2_qn), .B(e2_qn), .Y(g1_d));
  XOR2x1_ASAP7_75t_R g2_mix (.A(g3_qn), .B(e4_qn), .Y(g2_d));
  XOR2x1_ASAP7_75t_R g3_mix (.A(g4_qn), .B(e6_qn), .Y(g3_d));
  XOR2x1_ASAP7_75t_R g4_mix (.A(g5_qn), .B(e8_qn), .Y(g4_d));
  XOR2x1_ASAP7_75t_R g5_mix (.A(g6_qn), .B(e10_qn), .Y(g5_d));
  XOR2x1_ASAP7_75t_R g6_mix (.A(scan_out[1]), .B(e12_qn), .Y(g6_d));
  XOR2x1_ASAP7_75t_R g7_mix (.A(g0_qn), .B(e14_qn), .Y(g7_d));
endmodule
