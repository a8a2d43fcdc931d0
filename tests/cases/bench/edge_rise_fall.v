module edge_rise_fall (clk_a, clk_b, scan_en, test_mode, d, scan_in, scan_out);
  input clk_a;
  input clk_b;
  input scan_en;
  input test_mode;
  input d;
  input [2:0] scan_in;
  output [2:0] scan_out;
  wire a00, a01, b00, b01, a10, a11, b10, b11, l10, a20, a21, b20, b21, l20;

  // rising clk_a to falling clk_b without a latch
  SDFHx1_ASAP7_75t_R ra00 (.CLK(clk_a), .D(d), .SE(scan_en), .SI(scan_in[0]), .QN(a00));
  SDFHx1_ASAP7_75t_R ra01 (.CLK(clk_a), .D(d), .SE(scan_en), .SI(a00), .QN(a01));
  SDFLx1_ASAP7_75t_R fb00 (.CLK(clk_b), .D(d), .SE(scan_en), .SI(a01), .QN(b00));
  SDFLx1_ASAP7_75t_R fb01 (.CLK(clk_b), .D(d), .SE(scan_en), .SI(b00), .QN(b01));
  assign scan_out[0] = b01;

  // the same through a DHLx1, open while clk_a is high
  SDFHx1_ASAP7_75t_R ra10 (.CLK(clk_a), .D(d), .SE(scan_en), .SI(scan_in[1]), .QN(a10));
  SDFHx1_ASAP7_75t_R ra11 (.CLK(clk_a), .D(d), .SE(scan_en), .SI(a10), .QN(a11));
  DHLx1_ASAP7_75t_R lockup10 (.CLK(clk_a), .D(a11), .Q(l10));
  SDFLx1_ASAP7_75t_R fb10 (.CLK(clk_b), .D(d), .SE(scan_en), .SI(l10), .QN(b10));
  SDFLx1_ASAP7_75t_R fb11 (.CLK(clk_b), .D(d), .SE(scan_en), .SI(b10), .QN(b11));
  assign scan_out[1] = b11;

  // the same through a DLLx1, open while clk_a is low
  SDFHx1_ASAP7_75t_R ra20 (.CLK(clk_a), .D(d), .SE(scan_en), .SI(scan_in[2]), .QN(a20));
  SDFHx1_ASAP7_75t_R ra21 (.CLK(clk_a), .D(d), .SE(scan_en), .SI(a20), .QN(a21));
  DLLx1_ASAP7_75t_R lockup20 (.CLK(clk_a), .D(a21), .Q(l20));
  SDFLx1_ASAP7_75t_R fb20 (.CLK(clk_b), .D(d), .SE(scan_en), .SI(l20), .QN(b20));
  SDFLx1_ASAP7_75t_R fb21 (.CLK(clk_b), .D(d), .SE(scan_en), .SI(b20), .QN(b21));
  DLLx1_ASAP7_75t_R lockup21 (.CLK(clk_b), .D(b21), .Q(scan_out[2]));
endmodule
