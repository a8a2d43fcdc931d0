module clocktree (clk, scan_en, test_mode, scan_in, scan_out);
  input clk;
  input scan_en;
  input test_mode;
  input [0:0] scan_in;
  output [0:0] scan_out;
  wire cb;
  wire cbn;
  wire lclk;
  wire nf1;
  wire nl;
  wire nd;

  BUFx2_ASAP7_75t_R u_cb (.A(clk), .Y(cb));
  INVx1_ASAP7_75t_R u_ci (.A(cb), .Y(cbn));
  BUFx2_ASAP7_75t_R u_lb (.A(clk), .Y(lclk));

  SDFHx1_ASAP7_75t_R f1 (.CLK(cbn), .D(scan_out[0]), .SE(scan_en), .SI(scan_in[0]), .QN(nf1));
  DLLx1_ASAP7_75t_R lk (.CLK(lclk), .D(nf1), .Q(nl));
  SDFHx1_ASAP7_75t_R f2 (.CLK(cb), .D(nd), .SE(scan_en), .SI(nl), .QN(scan_out[0]));
  NAND2xp33_ASAP7_75t_R u_nd (.A(nf1), .B(scan_out[0]), .Y(nd));
endmodule
