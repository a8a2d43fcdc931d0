module tiny (clk, scan_en, test_mode, scan_in, scan_out);
  input clk;
  input scan_en;
  input test_mode;
  input [2:0] scan_in;
  output [2:0] scan_out;

  wire f0_d, f1_d;

  SDFHx1_ASAP7_75t_R f0 (.CLK(clk), .D(f0_d), .SE(scan_en), .SI(scan_in[0]), .QN(scan_out[0]));
  SDFHx1_ASAP7_75t_R f1 (.CLK(clk), .D(f1_d), .SE(scan_en), .SI(scan_in[1]), .QN(scan_out[1]));
  XOR2x1_ASAP7_75t_R f0_mix (.A(scan_out[0]), .B(scan_out[1]), .Y(f0_d));
  XNOR2x1_ASAP7_75t_R f1_mix (.A(scan_out[0]), .B(scan_out[1]), .Y(f1_d));

  // a third scan port pair with no flop between them
  BUFx2_ASAP7_75t_R pass (.A(scan_in[2]), .Y(scan_out[2]));
endmodule
