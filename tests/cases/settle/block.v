module block (core_clk, mem_clk, cfg_clk, rst_core, rst_mem, rst_cfg, scan_en, test_mode, in, scan_in, scan_out, out);
  input core_clk, mem_clk, cfg_clk;
  input rst_core, rst_mem, rst_cfg;
  input scan_en, test_mode;
  input in;
  input scan_in;
  output scan_out;
  output out;

  wire se_left, se_right, gated_clock, enable;
  wire r0_q, r1_q, f0_q, g0_q, m0_q, m1_q, c0_q, c1_q;
  wire r0_d, r1_d, f0_d, g0_d, m0_d, m1_d, c0_d, c1_d;

  // scan_en tree
  BUFx2_ASAP7_75t_R se_buf_left (.A(scan_en), .Y(se_left));
  BUFx2_ASAP7_75t_R se_buf_right (.A(scan_en), .Y(se_right));

  // core_clk: rising, falling and gated
  SDFHx1_ASAP7_75t_R r0 (.CLK(core_clk), .D(r0_d), .SE(se_left), .SI(scan_in), .QN(r0_q));
  SDFHx1_ASAP7_75t_R r1 (.CLK(core_clk), .D(r1_d), .SE(se_left), .SI(r0_q), .QN(r1_q));
  SDFLx1_ASAP7_75t_R f0 (.CLK(core_clk), .D(f0_d), .SE(se_left), .SI(r1_q), .QN(f0_q));
  ICGx1_ASAP7_75t_R cg (.CLK(core_clk), .ENA(enable), .SE(scan_en), .GCLK(gated_clock));
  SDFHx1_ASAP7_75t_R g0 (.CLK(gated_clock), .D(g0_d), .SE(se_left), .SI(f0_q), .QN(g0_q));

  // mem_clk
  SDFLx1_ASAP7_75t_R m1 (.CLK(mem_clk), .D(m1_d), .SE(se_right), .SI(g0_q), .QN(m1_q));
  SDFHx1_ASAP7_75t_R m0 (.CLK(mem_clk), .D(m0_d), .SE(se_right), .SI(m1_q), .QN(m0_q));

  // cfg_clk
  SDFLx1_ASAP7_75t_R c1 (.CLK(cfg_clk), .D(c1_d), .SE(se_right), .SI(m0_q), .QN(c1_q));
  SDFHx1_ASAP7_75t_R c0 (.CLK(cfg_clk), .D(c0_d), .SE(se_right), .SI(c1_q), .QN(scan_out));

  // functional logic
  AND2x2_ASAP7_75t_R enable_and (.A(in), .B(test_mode), .Y(enable));
  XOR2x1_ASAP7_75t_R r0_mix (.A(in), .B(r1_q), .Y(r0_d));
  OR2x2_ASAP7_75t_R r1_mix (.A(r0_q), .B(rst_core), .Y(r1_d));
  XOR2x1_ASAP7_75t_R f0_mix (.A(r1_q), .B(g0_q), .Y(f0_d));
  XOR2x1_ASAP7_75t_R g0_mix (.A(r0_q), .B(f0_q), .Y(g0_d));
  OR2x2_ASAP7_75t_R m0_mix (.A(m1_q), .B(rst_mem), .Y(m0_d));
  XOR2x1_ASAP7_75t_R m1_mix (.A(m0_q), .B(r0_q), .Y(m1_d));
  OR2x2_ASAP7_75t_R c0_mix (.A(c1_q), .B(rst_cfg), .Y(c0_d));
  XOR2x1_ASAP7_75t_R c1_mix (.A(scan_out), .B(m0_q), .Y(c1_d));
  BUFx2_ASAP7_75t_R out_buf (.A(c1_q), .Y(out));
endmodule
