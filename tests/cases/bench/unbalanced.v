module chain_unbalanced (core_clk, mem_clk, scan_en, test_mode, rst, din, scan_in, scan_out, dout);
  input core_clk;
  input mem_clk;
  input scan_en;
  input test_mode;
  input rst;
  input [1:0] din;
  input [2:0] scan_in;
  output [2:0] scan_out;
  output dout;
  wire q00, q01, q02, q03, q10, q11, q12, q13, q20, q21, q22, q23;
  wire h1;
  wire d00, d01, d02, d03, d10, d11, d12, d13, d20, d21, d22, d23;
  wire l0, l2, l3, l4, s13, gclk, enable;

  // chain 0: core_clk falling, then mem_clk rising
  SDFLx1_ASAP7_75t_R f00 (.CLK(core_clk), .D(d00), .SE(scan_en), .SI(scan_in[0]), .QN(q00));
  SDFLx1_ASAP7_75t_R f01 (.CLK(core_clk), .D(d01), .SE(scan_en), .SI(q00), .QN(q01));
  DLLx1_ASAP7_75t_R lockup0 (.CLK(core_clk), .D(q01), .Q(l0));
  SDFHx1_ASAP7_75t_R f02 (.CLK(mem_clk), .D(d02), .SE(scan_en), .SI(l0), .QN(q02));
  SDFHx1_ASAP7_75t_R f03 (.CLK(mem_clk), .D(d03), .SE(scan_en), .SI(q02), .QN(q03));
  DLLx1_ASAP7_75t_R lockup1 (.CLK(mem_clk), .D(q03), .Q(scan_out[0]));

  // chain 1: mem_clk falling, core_clk falling; f13 is stitched at the end of chain 2
  DHLx1_ASAP7_75t_R lockup_head1 (.CLK(core_clk), .D(scan_in[1]), .Q(h1));
  SDFLx1_ASAP7_75t_R f10 (.CLK(mem_clk), .D(d10), .SE(scan_en), .SI(h1), .QN(q10));
  SDFLx1_ASAP7_75t_R f11 (.CLK(mem_clk), .D(d11), .SE(scan_en), .SI(q10), .QN(q11));
  DHLx1_ASAP7_75t_R lockup2 (.CLK(mem_clk), .D(q11), .Q(l2));
  SDFLx1_ASAP7_75t_R f12 (.CLK(core_clk), .D(d12), .SE(scan_en), .SI(l2), .QN(q12));
  assign scan_out[1] = q12;
  SDFHx1_ASAP7_75t_R f13 (.CLK(gclk), .D(d13), .SE(scan_en), .SI(q23), .QN(q13));


  // chain 2: mem_clk rising, core_clk rising
  DLLx1_ASAP7_75t_R lockup3 (.CLK(core_clk), .D(scan_in[2]), .Q(l3));
  SDFHx1_ASAP7_75t_R f20 (.CLK(mem_clk), .D(d20), .SE(scan_en), .SI(l3), .QN(q20));
  SDFHx1_ASAP7_75t_R f21 (.CLK(mem_clk), .D(d21), .SE(scan_en), .SI(q20), .QN(q21));
  DLLx1_ASAP7_75t_R lockup4 (.CLK(mem_clk), .D(q21), .Q(l4));
  SDFHx1_ASAP7_75t_R f22 (.CLK(core_clk), .D(d22), .SE(scan_en), .SI(l4), .QN(q22));
  HB1xp67_ASAP7_75t_R hold23 (.A(q22), .Y(s23));
  SDFHx1_ASAP7_75t_R f23 (.CLK(core_clk), .D(d23), .SE(scan_en), .SI(s23), .QN(q23));
  assign scan_out[2] = q13;

  // clock gate of f13
  XOR2xp5_ASAP7_75t_R g_enable (.A(q00), .B(q20), .Y(enable));
  ICGx1_ASAP7_75t_R icg (.CLK(core_clk), .ENA(enable), .SE(scan_en), .GCLK(gclk));

  // functional logic
  XOR2xp5_ASAP7_75t_R g00 (.A(din[0]), .B(q23), .Y(d00));
  NAND2xp5_ASAP7_75t_R g01 (.A(q00), .B(q10), .Y(d01));
  XOR2xp5_ASAP7_75t_R g02 (.A(q01), .B(q02), .Y(d02));
  AND2x2_ASAP7_75t_R g03 (.A(q02), .B(din[1]), .Y(d03));
  NOR2xp33_ASAP7_75t_R g10 (.A(q03), .B(rst), .Y(d10));
  XOR2xp5_ASAP7_75t_R g11 (.A(q10), .B(q11), .Y(d11));
  AO21x1_ASAP7_75t_R g12 (.A1(q11), .A2(q22), .B(q12), .Y(d12));
  INVx1_ASAP7_75t_R g13 (.A(q12), .Y(d13));
  NAND2xp5_ASAP7_75t_R g20 (.A(q13), .B(q21), .Y(d20));
  XOR2xp5_ASAP7_75t_R g21 (.A(q20), .B(q03), .Y(d21));
  INVx1_ASAP7_75t_R g22 (.A(q21), .Y(d22));
  XNOR2xp5_ASAP7_75t_R g23 (.A(q22), .B(q01), .Y(d23));
  BUFx2_ASAP7_75t_R g_out (.A(q23), .Y(dout));
endmodule
