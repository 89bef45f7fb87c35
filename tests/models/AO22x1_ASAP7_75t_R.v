// Behavioural model of the ASAP7 two-pair AND-OR cell, for the project's own simulations.
module AO22x1_ASAP7_75t_R (
  output Y,
  input  A1,
  input  A2,
  input  B1,
  input  B2
);

  assign Y = (A1 & A2) | (B1 & B2);

endmodule
