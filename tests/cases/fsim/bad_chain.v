module bad_chain (clk, scan_en, test_mode, scan_in, scan_out);
  input clk;
  input scan_en;
  input test_mode;
  input [0:0] scan_in;
  output [0:0] scan_out;
  wire q0;
  wire q1;

  SDFHx1_ASAP7_75t_R r0 (.CLK(clk), .D(q1), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
  SDFHx1_ASAP7_75t_R r1 (.CLK(clk), .D(q0), .SE(scan_en), .SI(q0), .QN(q1));
  TIELOx1_ASAP7_75t_R u_lo (.L(scan_out[0]));
endmodule
