module bad_xflop (clk, scan_en, test_mode, scan_in, scan_out);
  input clk;
  input scan_en;
  input test_mode;
  input [0:0] scan_in;
  output [0:0] scan_out;
  wire q0;
  wire nlo;
  wire [20:0] rd;

  TIELOx1_ASAP7_75t_R u_lo (.L(nlo));
  fakeram7_64x21 ram (.clk(clk), .rd_out(rd), .we_in(nlo), .ce_in(nlo),
    .addr_in({nlo, nlo, nlo, nlo, nlo, q0}),
    .wd_in({nlo, nlo, nlo, nlo, nlo, nlo, nlo, nlo, nlo, nlo, nlo, nlo, nlo, nlo, nlo, nlo, nlo, nlo, nlo, nlo, nlo}));
  SDFHx1_ASAP7_75t_R r0 (.CLK(clk), .D(scan_out[0]), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
  SDFHx1_ASAP7_75t_R r_x (.CLK(clk), .D(rd[3]), .SE(scan_en), .SI(q0), .QN(scan_out[0]));
endmodule
