module SDFHx1_ASAP7_75t_R (input CLK, input D, input SE, input SI, output reg QN);
  wire clk = CLK, d = D, se = SE, si = SI;
  always @(posedge clk) QN <= se ? ~si : ~d;
endmodule

module SDFLx1_ASAP7_75t_R (input CLK, input D, input SE, input SI, output reg QN);
  wire clk = CLK, d = D, se = SE, si = SI;
  always @(negedge clk) QN <= se ? ~si : ~d;
endmodule

module DHLx1_ASAP7_75t_R (input CLK, input D, output reg Q);
  wire clk = CLK, d = D;
  always @* if (clk) Q = d;
endmodule

module DLLx1_ASAP7_75t_R (input CLK, input D, output reg Q);
  wire clk = CLK, d = D;
  always @* if (!clk) Q = d;
endmodule

module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  wire clk = CLK, ena = ENA, se = SE;
  reg enable;
  always @* if (!clk) enable = ena | se;
  assign GCLK = clk & enable;
endmodule

module INVx1_ASAP7_75t_R (input A, output Y);
  wire a = A;
  assign Y = ~a;
endmodule

module BUFx2_ASAP7_75t_R (input A, output Y);
  wire a = A;
  assign Y = a;
endmodule

module AND2x2_ASAP7_75t_R (input A, input B, output Y);
  wire a = A, b = B;
  assign Y = a & b;
endmodule

module AND4x1_ASAP7_75t_R (input A, input B, input C, input D, output Y);
  wire a = A, b = B, c = C, d = D;
  assign Y = a & b & c & d;
endmodule

module NAND2xp33_ASAP7_75t_R (input A, input B, output Y);
  wire a = A, b = B;
  assign Y = ~(a & b);
endmodule

module NOR2xp33_ASAP7_75t_R (input A, input B, output Y);
  wire a = A, b = B;
  assign Y = ~(a | b);
endmodule

module OR2x2_ASAP7_75t_R (input A, input B, output Y);
  wire a = A, b = B;
  assign Y = a | b;
endmodule

module XOR2xp5_ASAP7_75t_R (input A, input B, output Y);
  wire a = A, b = B;
  assign Y = a ^ b;
endmodule

module TIEHIx1_ASAP7_75t_R (output H);
  assign H = 1'b1;
endmodule

module TIELOx1_ASAP7_75t_R (output L);
  assign L = 1'b0;
endmodule

module fakeram7_64x21 (input clk, output [20:0] rd_out, input we_in, input ce_in,
                       input [5:0] addr_in, input [20:0] wd_in);
  assign rd_out = 21'bx;
endmodule
