module classes (clk, scan_en, test_mode, mode, cfg, scan_in, scan_out, obs);
  input clk;
  input scan_en;
  input test_mode;
  input mode;
  input cfg;
  input [1:0] scan_in;
  output [1:0] scan_out;
  output obs;
  wire a0_qn, a1_qn, a2_qn, a3_qn, a4_qn, a5_qn, a6_qn, a7_qn, a8_qn, a9_qn, a10_qn, a11_qn, a12_qn, a13_qn, a14_qn, b0_qn, b1_qn, h0_qn, t0_qn, m0_qn, m1_qn, g0_qn, b0_d, b1_d, n_w0, n_w1, n_w2, n_w3, n_all, n_mi, n_h, n_hi, n_t, n_tmi, n_m0, n_m1, n_lo, n_addr, n_ramen, n_ramclk, n_gclk, n_gd;
  wire ks_qn, kl_qn, n_lock, n_s0, n_s1, n_s2, n_s3, n_l21, n_l22, n_l23;
  wire o0_qn, n_hi2, n_oen, n_oclk, n_od;
  wire [20:0] n_l;
  wire [31:0] rd;

  // wide AND, random-pattern resistant
  SDFHx1_ASAP7_75t_R a0 (.CLK(clk), .D(a1_qn), .SE(scan_en), .SI(scan_in[0]), .QN(a0_qn));
  SDFHx1_ASAP7_75t_R a1 (.CLK(clk), .D(a2_qn), .SE(scan_en), .SI(a0_qn), .QN(a1_qn));
  SDFHx1_ASAP7_75t_R a2 (.CLK(clk), .D(a3_qn), .SE(scan_en), .SI(a1_qn), .QN(a2_qn));
  SDFHx1_ASAP7_75t_R a3 (.CLK(clk), .D(a4_qn), .SE(scan_en), .SI(a2_qn), .QN(a3_qn));
  SDFHx1_ASAP7_75t_R a4 (.CLK(clk), .D(a5_qn), .SE(scan_en), .SI(a3_qn), .QN(a4_qn));
  SDFHx1_ASAP7_75t_R a5 (.CLK(clk), .D(a6_qn), .SE(scan_en), .SI(a4_qn), .QN(a5_qn));
  SDFHx1_ASAP7_75t_R a6 (.CLK(clk), .D(a7_qn), .SE(scan_en), .SI(a5_qn), .QN(a6_qn));
  SDFHx1_ASAP7_75t_R a7 (.CLK(clk), .D(a8_qn), .SE(scan_en), .SI(a6_qn), .QN(a7_qn));
  SDFHx1_ASAP7_75t_R a8 (.CLK(clk), .D(a9_qn), .SE(scan_en), .SI(a7_qn), .QN(a8_qn));
  SDFHx1_ASAP7_75t_R a9 (.CLK(clk), .D(a10_qn), .SE(scan_en), .SI(a8_qn), .QN(a9_qn));
  SDFHx1_ASAP7_75t_R a10 (.CLK(clk), .D(a11_qn), .SE(scan_en), .SI(a9_qn), .QN(a10_qn));
  SDFHx1_ASAP7_75t_R a11 (.CLK(clk), .D(a12_qn), .SE(scan_en), .SI(a10_qn), .QN(a11_qn));
  SDFHx1_ASAP7_75t_R a12 (.CLK(clk), .D(a13_qn), .SE(scan_en), .SI(a11_qn), .QN(a12_qn));
  SDFHx1_ASAP7_75t_R a13 (.CLK(clk), .D(a14_qn), .SE(scan_en), .SI(a12_qn), .QN(a13_qn));
  SDFHx1_ASAP7_75t_R a14 (.CLK(clk), .D(scan_out[0]), .SE(scan_en), .SI(a13_qn), .QN(a14_qn));
  SDFHx1_ASAP7_75t_R a15 (.CLK(clk), .D(a0_qn), .SE(scan_en), .SI(a14_qn), .QN(scan_out[0]));
  AND4x1_ASAP7_75t_R u_and0 (.A(a0_qn), .B(a1_qn), .C(a2_qn), .D(a3_qn), .Y(n_w0));
  AND4x1_ASAP7_75t_R u_and1 (.A(a4_qn), .B(a5_qn), .C(a6_qn), .D(a7_qn), .Y(n_w1));
  AND4x1_ASAP7_75t_R u_and2 (.A(a8_qn), .B(a9_qn), .C(a10_qn), .D(a11_qn), .Y(n_w2));
  AND4x1_ASAP7_75t_R u_and3 (.A(a12_qn), .B(a13_qn), .C(a14_qn), .D(scan_out[0]), .Y(n_w3));
  AND4x1_ASAP7_75t_R u_top (.A(n_w0), .B(n_w1), .C(n_w2), .D(n_w3), .Y(n_all));

  // second chain
  SDFHx1_ASAP7_75t_R b0 (.CLK(clk), .D(b0_d), .SE(scan_en), .SI(scan_in[1]), .QN(b0_qn));
  SDFHx1_ASAP7_75t_R b1 (.CLK(clk), .D(b1_d), .SE(scan_en), .SI(b0_qn), .QN(b1_qn));
  SDFHx1_ASAP7_75t_R h0 (.CLK(clk), .D(n_h), .SE(scan_en), .SI(b1_qn), .QN(h0_qn));
  SDFHx1_ASAP7_75t_R t0 (.CLK(clk), .D(n_t), .SE(scan_en), .SI(h0_qn), .QN(t0_qn));
  SDFHx1_ASAP7_75t_R m0 (.CLK(clk), .D(n_m0), .SE(scan_en), .SI(t0_qn), .QN(m0_qn));
  SDFHx1_ASAP7_75t_R m1 (.CLK(clk), .D(n_m1), .SE(scan_en), .SI(m0_qn), .QN(m1_qn));
  DLLx1_ASAP7_75t_R u_lock (.CLK(clk), .D(m1_qn), .Q(n_lock));
  SDFHx1_ASAP7_75t_R g0 (.CLK(n_gclk), .D(n_gd), .SE(scan_en), .SI(n_lock), .QN(g0_qn));
  SDFHx1_ASAP7_75t_R ks (.CLK(clk), .D(n_s3), .SE(scan_en), .SI(g0_qn), .QN(ks_qn));
  SDFHx1_ASAP7_75t_R kl (.CLK(clk), .D(n_l23), .SE(scan_en), .SI(ks_qn), .QN(kl_qn));
  SDFHx1_ASAP7_75t_R o0 (.CLK(n_oclk), .D(n_od), .SE(scan_en), .SI(kl_qn), .QN(o0_qn));
  SDFHx1_ASAP7_75t_R r (.CLK(clk), .D(n_all), .SE(scan_en), .SI(o0_qn), .QN(scan_out[1]));
  XOR2xp5_ASAP7_75t_R u_b0mix (.A(b1_qn), .B(a0_qn), .Y(b0_d));
  XOR2xp5_ASAP7_75t_R u_b1mix (.A(b0_qn), .B(a1_qn), .Y(b1_d));

  // held input
  INVx1_ASAP7_75t_R u_mi (.A(mode), .Y(n_mi));
  AND2x2_ASAP7_75t_R u_held (.A(n_mi), .B(b0_qn), .Y(n_h));

  // tie cell
  TIEHIx1_ASAP7_75t_R u_hi (.H(n_hi));
  AND2x2_ASAP7_75t_R u_tie (.A(b1_qn), .B(n_hi), .Y(n_t));

  // read data gated in test mode
  INVx1_ASAP7_75t_R u_tmi (.A(test_mode), .Y(n_tmi));
  AND2x2_ASAP7_75t_R u_rg0 (.A(rd[0]), .B(n_tmi), .Y(n_m0));
  AND2x2_ASAP7_75t_R u_rg1 (.A(rd[1]), .B(n_tmi), .Y(n_m1));

  // output port that the compactor does not see
  NAND2xp33_ASAP7_75t_R u_obs (.A(b0_qn), .B(b1_qn), .Y(obs));

  // SRAM address, and its clock gate that clocks no flop
  XOR2xp5_ASAP7_75t_R u_addr (.A(b0_qn), .B(b1_qn), .Y(n_addr));
  AND2x2_ASAP7_75t_R u_ramen (.A(b0_qn), .B(b1_qn), .Y(n_ramen));
  ICGx1_ASAP7_75t_R u_ramcg (.CLK(clk), .ENA(n_ramen), .SE(scan_en), .GCLK(n_ramclk));
  TIELOx1_ASAP7_75t_R u_lo (.L(n_lo));
  fakeram7_256x32 ram (.clk(n_ramclk), .rd_out(rd), .we_in(n_lo), .ce_in(n_lo), .addr_in({n_lo, n_lo, n_lo, n_lo, n_lo, n_lo, n_lo, n_addr}),
    .wd_in({n_lo, n_lo, n_lo, n_lo, n_lo, n_lo, n_lo, n_lo, n_lo, n_lo, n_lo, n_lo, n_lo, n_lo, n_lo, n_lo, n_lo, n_lo, n_lo, n_lo, n_lo, n_lo, n_lo, n_lo, n_lo, n_lo, n_lo, n_lo, n_lo, n_lo, n_lo, n_lo}));

  // clock gate held shut in capture
  ICGx1_ASAP7_75t_R u_gcg (.CLK(clk), .ENA(cfg), .SE(scan_en), .GCLK(n_gclk));
  XOR2xp5_ASAP7_75t_R u_gmix (.A(b0_qn), .B(b1_qn), .Y(n_gd));

  // clock gate whose test enable is tied high, so its own enable is never seen
  TIEHIx1_ASAP7_75t_R u_hi2 (.H(n_hi2));
  AND2x2_ASAP7_75t_R u_oen (.A(b0_qn), .B(b1_qn), .Y(n_oen));
  ICGx1_ASAP7_75t_R u_ocg (.CLK(clk), .ENA(n_oen), .SE(n_hi2), .GCLK(n_oclk));
  XOR2xp5_ASAP7_75t_R u_omix (.A(b0_qn), .B(a2_qn), .Y(n_od));

  // held constants that a fault flips and that cancel again in an XOR, near and 23 levels deep
  INVx1_ASAP7_75t_R u_s0 (.A(mode), .Y(n_s0));
  OR2x2_ASAP7_75t_R u_s1 (.A(n_s0), .B(cfg), .Y(n_s1));
  OR2x2_ASAP7_75t_R u_s2 (.A(n_s0), .B(cfg), .Y(n_s2));
  XOR2xp5_ASAP7_75t_R u_s3 (.A(n_s1), .B(n_s2), .Y(n_s3));
  INVx1_ASAP7_75t_R u_l0 (.A(mode), .Y(n_l[0]));
  NAND2xp33_ASAP7_75t_R u_l1 (.A(n_l[0]), .B(mode), .Y(n_l[1]));
  NAND2xp33_ASAP7_75t_R u_l2 (.A(n_l[1]), .B(mode), .Y(n_l[2]));
  NAND2xp33_ASAP7_75t_R u_l3 (.A(n_l[2]), .B(mode), .Y(n_l[3]));
  NAND2xp33_ASAP7_75t_R u_l4 (.A(n_l[3]), .B(mode), .Y(n_l[4]));
  NAND2xp33_ASAP7_75t_R u_l5 (.A(n_l[4]), .B(mode), .Y(n_l[5]));
  NAND2xp33_ASAP7_75t_R u_l6 (.A(n_l[5]), .B(mode), .Y(n_l[6]));
  NAND2xp33_ASAP7_75t_R u_l7 (.A(n_l[6]), .B(mode), .Y(n_l[7]));
  NAND2xp33_ASAP7_75t_R u_l8 (.A(n_l[7]), .B(mode), .Y(n_l[8]));
  NAND2xp33_ASAP7_75t_R u_l9 (.A(n_l[8]), .B(mode), .Y(n_l[9]));
  NAND2xp33_ASAP7_75t_R u_l10 (.A(n_l[9]), .B(mode), .Y(n_l[10]));
  NAND2xp33_ASAP7_75t_R u_l11 (.A(n_l[10]), .B(mode), .Y(n_l[11]));
  NAND2xp33_ASAP7_75t_R u_l12 (.A(n_l[11]), .B(mode), .Y(n_l[12]));
  NAND2xp33_ASAP7_75t_R u_l13 (.A(n_l[12]), .B(mode), .Y(n_l[13]));
  NAND2xp33_ASAP7_75t_R u_l14 (.A(n_l[13]), .B(mode), .Y(n_l[14]));
  NAND2xp33_ASAP7_75t_R u_l15 (.A(n_l[14]), .B(mode), .Y(n_l[15]));
  NAND2xp33_ASAP7_75t_R u_l16 (.A(n_l[15]), .B(mode), .Y(n_l[16]));
  NAND2xp33_ASAP7_75t_R u_l17 (.A(n_l[16]), .B(mode), .Y(n_l[17]));
  NAND2xp33_ASAP7_75t_R u_l18 (.A(n_l[17]), .B(mode), .Y(n_l[18]));
  NAND2xp33_ASAP7_75t_R u_l19 (.A(n_l[18]), .B(mode), .Y(n_l[19]));
  NAND2xp33_ASAP7_75t_R u_l20 (.A(n_l[19]), .B(mode), .Y(n_l[20]));
  OR2x2_ASAP7_75t_R u_l21 (.A(n_l[20]), .B(cfg), .Y(n_l21));
  OR2x2_ASAP7_75t_R u_l22 (.A(n_l[20]), .B(cfg), .Y(n_l22));
  XOR2xp5_ASAP7_75t_R u_l23 (.A(n_l21), .B(n_l22), .Y(n_l23));
endmodule
