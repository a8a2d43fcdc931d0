module points (clk, scan_en, test_mode, scan_in, scan_out);
  input clk;
  input scan_en;
  input test_mode;
  input [0:0] scan_in;
  output [0:0] scan_out;

  wire a0_qn, a1_qn, a2_qn, a3_qn, c0_qn, c1_qn;
  wire a0_d, a1_d, a2_d, a3_d, c0_d, c1_d;
  wire n_inv, n_buf, n_or;
  wire tpi_net_0, tpi_net_1, tpi_net_2, tpi_net_3;

  SDFHx1_ASAP7_75t_R a0 (.CLK(clk), .D(a0_d), .SE(scan_en), .SI(scan_in[0]), .QN(a0_qn));
  SDFHx1_ASAP7_75t_R a1 (.CLK(clk), .D(a1_d), .SE(scan_en), .SI(a0_qn), .QN(a1_qn));
  SDFHx1_ASAP7_75t_R a2 (.CLK(clk), .D(a2_d), .SE(scan_en), .SI(a1_qn), .QN(a2_qn));
  SDFHx1_ASAP7_75t_R a3 (.CLK(clk), .D(a3_d), .SE(scan_en), .SI(a2_qn), .QN(a3_qn));
  XOR2x1_ASAP7_75t_R a0_mix (.A(a1_qn), .B(c0_qn), .Y(a0_d));
  XOR2x1_ASAP7_75t_R a1_mix (.A(a2_qn), .B(c1_qn), .Y(a1_d));
  XOR2x1_ASAP7_75t_R a2_mix (.A(a3_qn), .B(scan_out[0]), .Y(a2_d));
  XOR2x1_ASAP7_75t_R a3_mix (.A(a0_qn), .B(a1_qn), .Y(a3_d));

  SDFHx1_ASAP7_75t_R tpi_ff_0 (.CLK(clk), .D(n_or), .SE(scan_en), .SI(scan_out[0]), .QN(tpi_net_0));
  AND2x2_ASAP7_75t_R tpi_ctl_0 (.A(test_mode), .B(tpi_net_0), .Y(tpi_net_1));
  AND2x2_ASAP7_75t_R tpi_ctl_1 (.A(test_mode), .B(tpi_net_0), .Y(tpi_net_2));
  NAND2x1_ASAP7_75t_R site_inv (.A(a0_qn), .B(tpi_net_1), .Y(n_inv));
  OR2x2_ASAP7_75t_R site_buf (.A(a1_qn), .B(tpi_net_2), .Y(n_buf));
  AND2x2_ASAP7_75t_R tpi_ctl_2 (.A(n_or), .B(tpi_net_1), .Y(tpi_net_3));
  OR2x2_ASAP7_75t_R site_or (.A(a2_qn), .B(a3_qn), .Y(n_or));
  AND2x2_ASAP7_75t_R c0_and (.A(n_inv), .B(a1_qn), .Y(c0_d));
  XOR2x1_ASAP7_75t_R c1_mix (.A(n_buf), .B(a2_qn), .Y(c1_d));

  SDFHx1_ASAP7_75t_R c0 (.CLK(clk), .D(c0_d), .SE(scan_en), .SI(a3_qn), .QN(c0_qn));
  SDFHx1_ASAP7_75t_R c1 (.CLK(clk), .D(c1_d), .SE(scan_en), .SI(c0_qn), .QN(c1_qn));
  SDFHx1_ASAP7_75t_R c2 (.CLK(clk), .D(tpi_net_3), .SE(scan_en), .SI(c1_qn), .QN(scan_out[0]));
endmodule
