module SDFHx1_ASAP7_75t_R (input CLK, input D, input SE, input SI, output reg QN);
  always @(posedge CLK) QN <= SE ? ~SI : ~D;
endmodule

module SDFLx1_ASAP7_75t_R (input CLK, input D, input SE, input SI, output reg QN);
  always @(negedge CLK) QN <= SE ? ~SI : ~D;
endmodule

module DHLx1_ASAP7_75t_R (input CLK, input D, output reg Q);
  always @* if (CLK) Q = D;
endmodule

module DLLx1_ASAP7_75t_R (input CLK, input D, output reg Q);
  always @* if (!CLK) Q = D;
endmodule

module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  reg enable;
  always @* if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule

module INVx1_ASAP7_75t_R (input A, output Y);
  assign Y = ~A;
endmodule

module BUFx2_ASAP7_75t_R (input A, output Y);
  assign Y = A;
endmodule

module AND2x2_ASAP7_75t_R (input A, input B, output Y);
  assign Y = A & B;
endmodule

module AND4x1_ASAP7_75t_R (input A, input B, input C, input D, output Y);
  assign Y = A & B & C & D;
endmodule

module NAND2xp33_ASAP7_75t_R (input A, input B, output Y);
  assign Y = ~(A & B);
endmodule

module NOR2xp33_ASAP7_75t_R (input A, input B, output Y);
  assign Y = ~(A | B);
endmodule

module OR2x2_ASAP7_75t_R (input A, input B, output Y);
  assign Y = A | B;
endmodule

module XOR2xp5_ASAP7_75t_R (input A, input B, output Y);
  assign Y = A ^ B;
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
