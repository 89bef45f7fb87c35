// Behavioural model of the ASAP7 AND-OR cell, for the project's own simulations.
module AO21x1_ASAP7_75t_R (
  output Y,
  input  A1,
  input  A2,
  input  B
);

  assign Y = (A1 & A2) | B;

endmodule
