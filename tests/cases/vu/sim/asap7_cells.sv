module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable;

  always_latch
    if (!CLK) enable = ENA || SE;

  assign GCLK = CLK && enable;

endmodule

module BUFx2_ASAP7_75t_R (
  input  logic A,
  output logic Y
);
  assign Y = A;
endmodule

module TIEHIx1_ASAP7_75t_R (
  output logic H
);
  assign H = 1'b1;
endmodule

module TIELOx1_ASAP7_75t_R (
  output logic L
);
  assign L = 1'b0;
endmodule
