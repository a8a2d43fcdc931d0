module halfcycle (clk, scan_en, test_mode, scan_in, scan_out);
  input clk;
  input scan_en;
  input test_mode;
  input [0:0] scan_in;
  output [0:0] scan_out;
  wire nf;
  wire nr_n;

  SDFLx1_ASAP7_75t_R f1 (.CLK(clk), .D(nr_n), .SE(scan_en), .SI(scan_in[0]), .QN(nf));
  SDFHx1_ASAP7_75t_R r1 (.CLK(clk), .D(nf), .SE(scan_en), .SI(nf), .QN(scan_out[0]));
  INVx1_ASAP7_75t_R u_inv (.A(scan_out[0]), .Y(nr_n));
endmodule
