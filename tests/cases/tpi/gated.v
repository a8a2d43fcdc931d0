module gated (clk, scan_en, test_mode, scan_in, scan_out);
  input clk;
  input scan_en;
  input test_mode;
  input [1:0] scan_in;
  output [1:0] scan_out;

  wire gclk, enable;
  wire u0_qn, u1_qn, u2_qn, u3_qn, u4_qn;
  wire u0_d, u1_d, u2_d, u3_d, u4_d, u5_d;
  wire g0_qn, g1_qn, g2_qn;
  wire g0_d, g1_d, g2_d, g3_d;

  // ungated registers
  SDFHx1_ASAP7_75t_R u0 (.CLK(clk), .D(u0_d), .SE(scan_en), .SI(scan_in[0]), .QN(u0_qn));
  SDFHx1_ASAP7_75t_R u1 (.CLK(clk), .D(u1_d), .SE(scan_en), .SI(u0_qn), .QN(u1_qn));
  SDFHx1_ASAP7_75t_R u2 (.CLK(clk), .D(u2_d), .SE(scan_en), .SI(u1_qn), .QN(u2_qn));
  SDFHx1_ASAP7_75t_R u3 (.CLK(clk), .D(u3_d), .SE(scan_en), .SI(u2_qn), .QN(u3_qn));
  SDFHx1_ASAP7_75t_R u4 (.CLK(clk), .D(u4_d), .SE(scan_en), .SI(u3_qn), .QN(u4_qn));
  SDFHx1_ASAP7_75t_R u5 (.CLK(clk), .D(u5_d), .SE(scan_en), .SI(u4_qn), .QN(scan_out[0]));

  XOR2x1_ASAP7_75t_R u0_mix (.A(u1_qn), .B(u2_qn), .Y(u0_d));
  XOR2x1_ASAP7_75t_R u1_mix (.A(u2_qn), .B(u3_qn), .Y(u1_d));
  XOR2x1_ASAP7_75t_R u2_mix (.A(u3_qn), .B(u4_qn), .Y(u2_d));
  XOR2x1_ASAP7_75t_R u3_mix (.A(u4_qn), .B(scan_out[0]), .Y(u3_d));
  XOR2x1_ASAP7_75t_R u4_mix (.A(scan_out[0]), .B(u0_qn), .Y(u4_d));
  XNOR2x1_ASAP7_75t_R u5_mix (.A(u0_qn), .B(u1_qn), .Y(u5_d));

  // clock gate, SE on scan_en as in the stock flow
  AND2x2_ASAP7_75t_R enable_and (.A(u0_qn), .B(u1_qn), .Y(enable));
  ICGx1_ASAP7_75t_R cg (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gclk));

  // gated registers
  SDFHx1_ASAP7_75t_R g0 (.CLK(gclk), .D(g0_d), .SE(scan_en), .SI(scan_in[1]), .QN(g0_qn));
  SDFHx1_ASAP7_75t_R g1 (.CLK(gclk), .D(g1_d), .SE(scan_en), .SI(g0_qn), .QN(g1_qn));
  SDFHx1_ASAP7_75t_R g2 (.CLK(gclk), .D(g2_d), .SE(scan_en), .SI(g1_qn), .QN(g2_qn));
  SDFHx1_ASAP7_75t_R g3 (.CLK(gclk), .D(g3_d), .SE(scan_en), .SI(g2_qn), .QN(scan_out[1]));

  XOR2x1_ASAP7_75t_R g0_mix (.A(g1_qn), .B(u2_qn), .Y(g0_d));
  XOR2x1_ASAP7_75t_R g1_mix (.A(g2_qn), .B(u3_qn), .Y(g1_d));
  XOR2x1_ASAP7_75t_R g2_mix (.A(scan_out[1]), .B(u4_qn), .Y(g2_d));
  XOR2x1_ASAP7_75t_R g3_mix (.A(g0_qn), .B(u0_qn), .Y(g3_d));
endmodule
