module gatedfall (clk, scan_en, test_mode, scan_in, scan_out);
  input clk;
  input scan_en;
  input test_mode;
  input [0:0] scan_in;
  output [0:0] scan_out;
  wire ng;
  wire n1;
  wire n1_n;
  wire n2;
  wire nx;
  wire en;
  wire nd;
  wire gclk;

  AND2x2_ASAP7_75t_R u_en (.A(n1), .B(n2), .Y(en));
  ICGx1_ASAP7_75t_R icg (.CLK(clk), .ENA(en), .SE(scan_en), .GCLK(gclk));
  NAND2xp33_ASAP7_75t_R u_nd (.A(scan_out[0]), .B(n1), .Y(nd));
  SDFLx1_ASAP7_75t_R g1 (.CLK(gclk), .D(nd), .SE(scan_en), .SI(scan_in[0]), .QN(ng));

  SDFHx1_ASAP7_75t_R q1 (.CLK(clk), .D(n2), .SE(scan_en), .SI(ng), .QN(n1));
  SDFHx1_ASAP7_75t_R q2 (.CLK(clk), .D(nx), .SE(scan_en), .SI(n1), .QN(n2));
  SDFHx1_ASAP7_75t_R q3 (.CLK(clk), .D(n1_n), .SE(scan_en), .SI(n2), .QN(scan_out[0]));
  XOR2xp5_ASAP7_75t_R u_xor (.A(n1), .B(ng), .Y(nx));
  INVx1_ASAP7_75t_R u_inv (.A(n1), .Y(n1_n));
endmodule
