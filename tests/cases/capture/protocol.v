module protocol (clk_a, clk_b, d, q_b, q_a);
  input clk_a, clk_b, d;
  output q_b, q_a;
  wire a_q, tp_q, b_clk1, b_clk2, b_clk3, b_leaf, a_clk1, a_clk2, a_clk3, a_leaf;

  // clk_b reaches its flop late
  BUFx2_ASAP7_75t_R b_buf1 (.A(clk_b), .Y(b_clk1));
  BUFx2_ASAP7_75t_R b_buf2 (.A(b_clk1), .Y(b_clk2));
  BUFx2_ASAP7_75t_R b_buf3 (.A(b_clk2), .Y(b_clk3));
  BUFx2_ASAP7_75t_R b_buf4 (.A(b_clk3), .Y(b_leaf));

  // one clk_a leaf is late as well
  BUFx2_ASAP7_75t_R a_buf1 (.A(clk_a), .Y(a_clk1));
  BUFx2_ASAP7_75t_R a_buf2 (.A(a_clk1), .Y(a_clk2));
  BUFx2_ASAP7_75t_R a_buf3 (.A(a_clk2), .Y(a_clk3));
  BUFx2_ASAP7_75t_R a_buf4 (.A(a_clk3), .Y(a_leaf));

  // launch of clk_a into the clk_b flop
  DFFHQNx1_ASAP7_75t_R launch_a (.D(d), .CLK(clk_a), .QN(a_q));
  DFFHQNx1_ASAP7_75t_R capture_b (.D(a_q), .CLK(b_leaf), .QN(q_b));

  // a test flop of clk_a into a late clk_a flop
  DFFHQNx1_ASAP7_75t_R tpi_tpff_0 (.D(d), .CLK(clk_a), .QN(tp_q));
  DFFHQNx1_ASAP7_75t_R capture_a (.D(tp_q), .CLK(a_leaf), .QN(q_a));
endmodule
