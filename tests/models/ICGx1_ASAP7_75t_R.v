// Behavioural model of the ASAP7 integrated clock gate, for the project's own simulations.
module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable_latched;

  // The latch is open while the clock is low, so the enable settles before the rising edge.
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;

endmodule
