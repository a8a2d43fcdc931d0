module chains (clk_a, clk_b, scan_en, test_mode, scan_in, scan_out);
  input clk_a;
  input clk_b;
  input scan_en;
  input test_mode;
  input [3:0] scan_in;
  output [3:0] scan_out;

  wire af0_qn, af1_qn, bf0_qn, ar0_qn, ar1_qn, br0_qn, br1_qn, br2_qn, br3_qn, br4_qn;
  wire bf1_qn, bf2_qn;
  wire lockup_0_q, lockup_1_q, lockup_2_q, lockup_4_q, lockup_6_q, bf3_qn;

  // chain 0: falling clk_a, falling clk_b, rising clk_a
  SDFLx1_ASAP7_75t_R af0 (.CLK(clk_a), .D(br4_qn), .SE(scan_en), .SI(scan_in[0]), .QN(af0_qn));
  SDFLx1_ASAP7_75t_R af1 (.CLK(clk_a), .D(af0_qn), .SE(scan_en), .SI(af0_qn), .QN(af1_qn));

  SDFLx1_ASAP7_75t_R bf0 (.CLK(clk_b), .D(af1_qn), .SE(scan_en), .SI(af1_qn), .QN(bf0_qn));
  DLLx1_ASAP7_75t_R lockup_1 (.CLK(clk_b), .D(bf0_qn), .Q(lockup_1_q));
  SDFHx1_ASAP7_75t_R ar0 (.CLK(clk_a), .D(bf0_qn), .SE(scan_en), .SI(lockup_1_q), .QN(scan_out[0]));

  // chain 1: rising clk_a, rising clk_b, tail latch
  SDFHx1_ASAP7_75t_R ar1 (.CLK(clk_a), .D(scan_out[0]), .SE(scan_en), .SI(scan_in[1]), .QN(ar1_qn));
  DLLx1_ASAP7_75t_R lockup_2 (.CLK(clk_a), .D(ar1_qn), .Q(lockup_2_q));
  SDFHx1_ASAP7_75t_R br0 (.CLK(clk_b), .D(ar1_qn), .SE(scan_en), .SI(lockup_2_q), .QN(br0_qn));
  SDFHx1_ASAP7_75t_R br1 (.CLK(clk_b), .D(br0_qn), .SE(scan_en), .SI(br0_qn), .QN(br1_qn));
  DLLx1_ASAP7_75t_R lockup_3 (.CLK(clk_b), .D(br1_qn), .Q(scan_out[1]));

  // chain 2: rising clk_b behind a head latch on the scan clock, tail latch
  DLLx1_ASAP7_75t_R lockup_4 (.CLK(clk_a), .D(scan_in[2]), .Q(lockup_4_q));
  SDFHx1_ASAP7_75t_R br2 (.CLK(clk_b), .D(br1_qn), .SE(scan_en), .SI(lockup_4_q), .QN(br2_qn));
  SDFHx1_ASAP7_75t_R br3 (.CLK(clk_b), .D(br2_qn), .SE(scan_en), .SI(br2_qn), .QN(br3_qn));
  SDFHx1_ASAP7_75t_R br4 (.CLK(clk_b), .D(br3_qn), .SE(scan_en), .SI(br3_qn), .QN(br4_qn));
  DLLx1_ASAP7_75t_R lockup_5 (.CLK(clk_b), .D(br4_qn), .Q(scan_out[2]));

  // chain 3: falling clk_b behind a head latch on the scan clock, tail latch
  DHLx1_ASAP7_75t_R lockup_6 (.CLK(clk_a), .D(scan_in[3]), .Q(lockup_6_q));
  SDFLx1_ASAP7_75t_R bf1 (.CLK(clk_b), .D(bf0_qn), .SE(scan_en), .SI(lockup_6_q), .QN(bf1_qn));
  SDFLx1_ASAP7_75t_R bf2 (.CLK(clk_b), .D(bf1_qn), .SE(scan_en), .SI(bf1_qn), .QN(bf2_qn));
  SDFLx1_ASAP7_75t_R bf3 (.CLK(clk_b), .D(bf2_qn), .SE(scan_en), .SI(bf2_qn), .QN(bf3_qn));
  DLLx1_ASAP7_75t_R lockup_7 (.CLK(clk_b), .D(bf3_qn), .Q(scan_out[3]));
endmodule
