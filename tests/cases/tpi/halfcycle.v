module halfcycle (clk, scan_en, test_mode, scan_in, scan_out);
  input clk;
  input scan_en;
  input test_mode;
  input [1:0] scan_in;
  output [1:0] scan_out;

  wire a0_qn, a1_qn, a2_qn, a3_qn, b0_qn, b1_qn, b2_qn, b3_qn;
  wire a0_d, a1_d, a2_d, a3_d, b0_d, b1_d, b2_d, b3_d;
  wire r1_qn, r2_qn, r1_d, r2_d;
  wire f1_qn, f2_d, s1_d;
  wire half_d;

  // sources, rising edge
  SDFHx1_ASAP7_75t_R a0 (.CLK(clk), .D(a0_d), .SE(scan_en), .SI(scan_in[0]), .QN(a0_qn));
  SDFHx1_ASAP7_75t_R a1 (.CLK(clk), .D(a1_d), .SE(scan_en), .SI(a0_qn), .QN(a1_qn));
  SDFHx1_ASAP7_75t_R a2 (.CLK(clk), .D(a2_d), .SE(scan_en), .SI(a1_qn), .QN(a2_qn));
  SDFHx1_ASAP7_75t_R a3 (.CLK(clk), .D(a3_d), .SE(scan_en), .SI(a2_qn), .QN(a3_qn));
  SDFHx1_ASAP7_75t_R b0 (.CLK(clk), .D(b0_d), .SE(scan_en), .SI(a3_qn), .QN(b0_qn));
  SDFHx1_ASAP7_75t_R b1 (.CLK(clk), .D(b1_d), .SE(scan_en), .SI(b0_qn), .QN(b1_qn));
  SDFHx1_ASAP7_75t_R b2 (.CLK(clk), .D(b2_d), .SE(scan_en), .SI(b1_qn), .QN(b2_qn));
  SDFHx1_ASAP7_75t_R b3 (.CLK(clk), .D(b3_d), .SE(scan_en), .SI(b2_qn), .QN(b3_qn));

  XOR2x1_ASAP7_75t_R a0_mix (.A(a1_qn), .B(b2_qn), .Y(a0_d));
  XOR2x1_ASAP7_75t_R a1_mix (.A(a2_qn), .B(b3_qn), .Y(a1_d));
  XOR2x1_ASAP7_75t_R a2_mix (.A(a3_qn), .B(b0_qn), .Y(a2_d));
  XOR2x1_ASAP7_75t_R a3_mix (.A(b1_qn), .B(a0_qn), .Y(a3_d));
  XOR2x1_ASAP7_75t_R b0_mix (.A(b1_qn), .B(a2_qn), .Y(b0_d));
  XOR2x1_ASAP7_75t_R b1_mix (.A(b2_qn), .B(a3_qn), .Y(b1_d));
  XOR2x1_ASAP7_75t_R b2_mix (.A(b3_qn), .B(a0_qn), .Y(b2_d));
  XOR2x1_ASAP7_75t_R b3_mix (.A(a1_qn), .B(b0_qn), .Y(b3_d));

  // rising-edge registers behind wide ANDs
  AND4x1_ASAP7_75t_R r1_and (.A(a0_qn), .B(a1_qn), .C(a2_qn), .D(a3_qn), .Y(r1_d));
  AND4x1_ASAP7_75t_R r2_and (.A(b0_qn), .B(b1_qn), .C(b2_qn), .D(b3_qn), .Y(r2_d));
  SDFHx1_ASAP7_75t_R r1 (.CLK(clk), .D(r1_d), .SE(scan_en), .SI(b3_qn), .QN(r1_qn));
  SDFHx1_ASAP7_75t_R r2 (.CLK(clk), .D(r2_d), .SE(scan_en), .SI(r1_qn), .QN(r2_qn));

  // half-cycle path into the falling-edge register f1
  AND2x2_ASAP7_75t_R half_and (.A(r1_qn), .B(r2_qn), .Y(half_d));
  SDFLx1_ASAP7_75t_R f1 (.CLK(clk), .D(half_d), .SE(scan_en), .SI(scan_in[1]), .QN(f1_qn));
  XOR2x1_ASAP7_75t_R f2_mix (.A(a0_qn), .B(b0_qn), .Y(f2_d));
  SDFLx1_ASAP7_75t_R f2 (.CLK(clk), .D(f2_d), .SE(scan_en), .SI(f1_qn), .QN(scan_out[1]));

  XOR2x1_ASAP7_75t_R s1_mix (.A(f1_qn), .B(scan_out[1]), .Y(s1_d));
  SDFHx1_ASAP7_75t_R s1 (.CLK(clk), .D(s1_d), .SE(scan_en), .SI(r2_qn), .QN(scan_out[0]));
endmodule
