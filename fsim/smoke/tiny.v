module tiny (clk, scan_en, test_mode, scan_in, scan_out, a, y);
  input clk, scan_en, test_mode;
  input [0:0] scan_in;
  output [0:0] scan_out;
  input a;
  output y;
  wire q0n, q1n, d0, d1;
  SDFHx1_ASAP7_75t_R r0 (.CLK(clk), .D(d0), .SE(scan_en), .SI(scan_in[0]), .QN(q0n));
  SDFHx1_ASAP7_75t_R r1 (.CLK(clk), .D(d1), .SE(scan_en), .SI(q0n), .QN(q1n));
  NAND2xp33_ASAP7_75t_R g0 (.A(q0n), .B(q1n), .Y(d1));
  INVx1_ASAP7_75t_R g1 (.A(q1n), .Y(d0));
  assign scan_out[0] = q1n;
  assign y = d1;
endmodule
