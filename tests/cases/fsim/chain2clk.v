module chain2clk (clkA, clkB, scan_en, test_mode, scan_in, scan_out);
  input clkA;
  input clkB;
  input scan_en;
  input test_mode;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire na1;
  wire na1_n;
  wire nb1;
  wire nb2;
  wire nl0;
  wire nl2;
  wire nd;
  wire nx;

  SDFHx1_ASAP7_75t_R a1 (.CLK(clkA), .D(nb1), .SE(scan_en), .SI(scan_in[0]), .QN(na1));
  DLLx1_ASAP7_75t_R lk0 (.CLK(clkA), .D(na1), .Q(nl0));
  INVx1_ASAP7_75t_R u_inv (.A(na1), .Y(na1_n));
  SDFHx1_ASAP7_75t_R b1 (.CLK(clkB), .D(na1_n), .SE(scan_en), .SI(nl0), .QN(nb1));
  DLLx1_ASAP7_75t_R lk1 (.CLK(clkB), .D(nb1), .Q(scan_out[0]));

  SDFLx1_ASAP7_75t_R b2 (.CLK(clkB), .D(nd), .SE(scan_en), .SI(scan_in[1]), .QN(nb2));
  DLLx1_ASAP7_75t_R lk2 (.CLK(clkB), .D(nb2), .Q(nl2));
  SDFHx1_ASAP7_75t_R a2 (.CLK(clkA), .D(nx), .SE(scan_en), .SI(nl2), .QN(scan_out[1]));
  NAND2xp33_ASAP7_75t_R u_nand (.A(scan_out[1]), .B(nb1), .Y(nd));
  XOR2xp5_ASAP7_75t_R u_xor (.A(nb2), .B(nb1), .Y(nx));
endmodule
