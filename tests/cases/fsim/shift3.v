module shift3 (clk, scan_en, test_mode, scan_in, scan_out);
  input clk;
  input scan_en;
  input test_mode;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire \r0.q ;
  wire q1;
  wire q2;

  assign scan_out[0] = q1;
  assign scan_out[1] = q2;

  SDFHx1_ASAP7_75t_R r0 (.CLK(clk), .D(q2), .SE(scan_en), .SI(scan_in[0]), .QN(\r0.q ));
  SDFHx1_ASAP7_75t_R r1 (.CLK(clk), .D(\r0.q ), .SE(scan_en), .SI(\r0.q ), .QN(q1));
  SDFHx1_ASAP7_75t_R r2 (.CLK(clk), .D(q1), .SE(scan_en), .SI(scan_in[1]), .QN(q2));
endmodule
