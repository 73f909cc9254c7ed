// Functional models of the kit cells in the RTL, for the standalone bench build.

module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule

module DFFHQNx1_ASAP7_75t_R (output logic QN, input logic D, input logic CLK);
  always_ff @(posedge CLK) QN <= ~D;
endmodule

module AND2x2_ASAP7_75t_R (output logic Y, input logic A, input logic B);
  assign Y = A & B;
endmodule

module INVx1_ASAP7_75t_R (output logic Y, input logic A);
  assign Y = ~A;
endmodule

module AO22x2_ASAP7_75t_R (output logic Y, input logic A1, input logic A2, input logic B1, input logic B2);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule

module HB4xp67_ASAP7_75t_R (output logic Y, input logic A);
  assign Y = A;
endmodule
