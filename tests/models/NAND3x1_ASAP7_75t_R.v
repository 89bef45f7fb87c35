// Behavioural model of the ASAP7 three-input NAND cell, for the project's own simulations.
module NAND3x1_ASAP7_75t_R (
  output Y,
  input  A,
  input  B,
  input  C
);

  assign Y = ~(A & B & C);

endmodule
