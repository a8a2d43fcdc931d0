module fallchain (clkA, clkB, scan_en, test_mode, scan_in, scan_out);
  input clkA;
  input clkB;
  input scan_en;
  input test_mode;
  input [0:0] scan_in;
  output [0:0] scan_out;
  wire nfa;
  wire nl;
  wire nfb_n;

  SDFLx1_ASAP7_75t_R fa (.CLK(clkA), .D(nfb_n), .SE(scan_en), .SI(scan_in[0]), .QN(nfa));
  DHLx1_ASAP7_75t_R lk0 (.CLK(clkA), .D(nfa), .Q(nl));
  SDFLx1_ASAP7_75t_R fb (.CLK(clkB), .D(nfa), .SE(scan_en), .SI(nl), .QN(scan_out[0]));
  INVx1_ASAP7_75t_R u_inv (.A(scan_out[0]), .Y(nfb_n));
endmodule
