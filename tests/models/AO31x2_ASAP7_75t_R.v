// Behavioural model of the ASAP7 three-input AND-OR cell, for the project's own simulations.
module AO31x2_ASAP7_75t_R (
  output Y,
  input  A1,
  input  A2,
  input  A3,
  input  B
);

  assign Y = (A1 & A2 & A3) | B;

endmodule
