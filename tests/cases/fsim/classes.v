module classes (clk, scan_en, test_mode, mode, cfg, scan_in, scan_out, obs);
  input clk;
  input scan_en;
  input test_mode;
  input mode;
  input cfg;
  input [1:0] scan_in;
  output [1:0] scan_out;
  output obs;
  wire na0;
  wire na1;
  wire na2;
  wire na3;
  wire na4;
  wire na5;
  wire na6;
  wire na7;
  wire na8;
  wire na9;
  wire na10;
  wire na11;
  wire na12;
  wire na13;
  wire na14;
  wire w0;
  wire w1;
  wire w2;
  wire w3;
  wire ntop;
  wire nc0;
  wire nc1;
  wire ncx;
  wire nh0;
  wire nh1;
  wire nt0;
  wire nm0;
  wire nm1;
  wire ncmb;
  wire nh;
  wire ncfg;
  wire nt;
  wire ng0;
  wire ng1;
  wire nmi;
  wire ntm;
  wire nhi;
  wire nlo;
  wire naddr;
  wire [20:0] rd;

  SDFHx1_ASAP7_75t_R a0 (.CLK(clk), .D(na1), .SE(scan_en), .SI(scan_in[0]), .QN(na0));
  SDFHx1_ASAP7_75t_R a1 (.CLK(clk), .D(na2), .SE(scan_en), .SI(na0), .QN(na1));
  SDFHx1_ASAP7_75t_R a2 (.CLK(clk), .D(na3), .SE(scan_en), .SI(na1), .QN(na2));
  SDFHx1_ASAP7_75t_R a3 (.CLK(clk), .D(na4), .SE(scan_en), .SI(na2), .QN(na3));
  SDFHx1_ASAP7_75t_R a4 (.CLK(clk), .D(na5), .SE(scan_en), .SI(na3), .QN(na4));
  SDFHx1_ASAP7_75t_R a5 (.CLK(clk), .D(na6), .SE(scan_en), .SI(na4), .QN(na5));
  SDFHx1_ASAP7_75t_R a6 (.CLK(clk), .D(na7), .SE(scan_en), .SI(na5), .QN(na6));
  SDFHx1_ASAP7_75t_R a7 (.CLK(clk), .D(na8), .SE(scan_en), .SI(na6), .QN(na7));
  SDFHx1_ASAP7_75t_R a8 (.CLK(clk), .D(na9), .SE(scan_en), .SI(na7), .QN(na8));
  SDFHx1_ASAP7_75t_R a9 (.CLK(clk), .D(na10), .SE(scan_en), .SI(na8), .QN(na9));
  SDFHx1_ASAP7_75t_R a10 (.CLK(clk), .D(na11), .SE(scan_en), .SI(na9), .QN(na10));
  SDFHx1_ASAP7_75t_R a11 (.CLK(clk), .D(na12), .SE(scan_en), .SI(na10), .QN(na11));
  SDFHx1_ASAP7_75t_R a12 (.CLK(clk), .D(na13), .SE(scan_en), .SI(na11), .QN(na12));
  SDFHx1_ASAP7_75t_R a13 (.CLK(clk), .D(na14), .SE(scan_en), .SI(na12), .QN(na13));
  SDFHx1_ASAP7_75t_R a14 (.CLK(clk), .D(scan_out[0]), .SE(scan_en), .SI(na13), .QN(na14));
  SDFHx1_ASAP7_75t_R a15 (.CLK(clk), .D(scan_out[1]), .SE(scan_en), .SI(na14), .QN(scan_out[0]));
  AND4x1_ASAP7_75t_R u_and0 (.A(na0), .B(na1), .C(na2), .D(na3), .Y(w0));
  AND4x1_ASAP7_75t_R u_and1 (.A(na4), .B(na5), .C(na6), .D(na7), .Y(w1));
  AND4x1_ASAP7_75t_R u_and2 (.A(na8), .B(na9), .C(na10), .D(na11), .Y(w2));
  AND4x1_ASAP7_75t_R u_and3 (.A(na12), .B(na13), .C(na14), .D(scan_out[0]), .Y(w3));
  AND4x1_ASAP7_75t_R u_top (.A(w0), .B(w1), .C(w2), .D(w3), .Y(ntop));

  SDFHx1_ASAP7_75t_R c0 (.CLK(clk), .D(nm0), .SE(scan_en), .SI(scan_in[1]), .QN(nc0));
  SDFHx1_ASAP7_75t_R c1 (.CLK(clk), .D(nm1), .SE(scan_en), .SI(nc0), .QN(nc1));
  SDFHx1_ASAP7_75t_R cx (.CLK(clk), .D(ncmb), .SE(scan_en), .SI(nc1), .QN(ncx));
  SDFHx1_ASAP7_75t_R h0 (.CLK(clk), .D(nh), .SE(scan_en), .SI(ncx), .QN(nh0));
  SDFHx1_ASAP7_75t_R h1 (.CLK(clk), .D(ncfg), .SE(scan_en), .SI(nh0), .QN(nh1));
  SDFHx1_ASAP7_75t_R t0 (.CLK(clk), .D(nt), .SE(scan_en), .SI(nh1), .QN(nt0));
  SDFHx1_ASAP7_75t_R m0 (.CLK(clk), .D(ng0), .SE(scan_en), .SI(nt0), .QN(nm0));
  SDFHx1_ASAP7_75t_R m1 (.CLK(clk), .D(ng1), .SE(scan_en), .SI(nm0), .QN(nm1));
  SDFHx1_ASAP7_75t_R r (.CLK(clk), .D(ntop), .SE(scan_en), .SI(nm1), .QN(scan_out[1]));

  AND2x2_ASAP7_75t_R u_cmb (.A(nc0), .B(nc1), .Y(ncmb));

  INVx1_ASAP7_75t_R u_mi (.A(mode), .Y(nmi));
  AND2x2_ASAP7_75t_R u_held (.A(nmi), .B(nc0), .Y(nh));
  NAND2xp33_ASAP7_75t_R u_cfg (.A(cfg), .B(nc1), .Y(ncfg));

  TIEHIx1_ASAP7_75t_R u_hi (.H(nhi));
  AND2x2_ASAP7_75t_R u_tie (.A(nc1), .B(nhi), .Y(nt));

  INVx1_ASAP7_75t_R u_tm (.A(test_mode), .Y(ntm));
  AND2x2_ASAP7_75t_R u_gate0 (.A(rd[0]), .B(ntm), .Y(ng0));
  AND2x2_ASAP7_75t_R u_gate1 (.A(rd[1]), .B(ntm), .Y(ng1));

  TIELOx1_ASAP7_75t_R u_lo (.L(nlo));
  XOR2xp5_ASAP7_75t_R u_addr (.A(nc0), .B(nc1), .Y(naddr));
  fakeram7_64x21 ram (.clk(clk), .rd_out(rd), .we_in(nlo), .ce_in(nlo),
    .addr_in({nlo, nlo, nlo, nlo, nlo, naddr}),
    .wd_in({nlo, nlo, nlo, nlo, nlo, nlo, nlo, nlo, nlo, nlo, nlo, nlo, nlo, nlo, nlo, nlo, nlo, nlo, nlo, nlo, nlo}));

  NAND2xp33_ASAP7_75t_R u_obs (.A(nc0), .B(nc1), .Y(obs));
endmodule
