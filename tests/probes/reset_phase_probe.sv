// Reset phase probe: a monitor bound into the register copy's handshake (ibc_cfg_cdc) for the
// project's own measurement of where each reset falls in a handshake round
// (tests/test_reset_phase.py). It is compiled only into that measurement's build, never into the
// sign-off bench, and drives nothing.
//
// A round of the core half starts in the clk cycle that raises req (req_raise); a round of the
// AXI4-Lite half starts in the axil_clk cycle that loads the hold register (hold_load). Cycles
// are numbered from the first edge of each clock. At each reset's first active cycle the probe
// prints the cycle's position in the round under way (1 is the cycle after the round's first),
// and the length of the last round that ended before it:
//   PHASE core cycle=N theta=T round=R
//   PHASE axil  cycle=N theta=T round=R clk_theta=T
// clk_theta is the position of the same moment in the core half's round, in clk cycles.
// Every completed round prints ROUND core|axil length=L clean=C, C being 1 for a round in whose
// cycles neither reset was active.
// One half's rounds: a round starts in a cycle with start high; the reset rst is this half's.
module reset_phase_round #(
  parameter string DOMAIN = "core",
  parameter bit    OTHER  = 1'b0     // print the other half's position with each reset
) (
  input  logic clk,
  input  logic rst,
  input  logic other_rst,
  input  logic start,
  input  int   other_position,
  output int   position
);

  int cycle = 0;
  int last = -1;
  int round = 0;
  bit rst_prev = 1'b0;
  bit dirty = 1'b1;

  assign position = last < 0 ? -1 : cycle - last;

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (rst && !rst_prev) begin
      if (OTHER)
        $display("PHASE %s cycle=%0d theta=%0d round=%0d clk_theta=%0d", DOMAIN, cycle,
                 last < 0 ? -1 : cycle - last, round, other_position);
      else
        $display("PHASE %s cycle=%0d theta=%0d round=%0d", DOMAIN, cycle,
                 last < 0 ? -1 : cycle - last, round);
    end
    if (rst || other_rst)
      dirty = 1'b1;
    if (start) begin
      if (last >= 0) begin
        round = cycle - last;
        $display("ROUND %s length=%0d clean=%0d", DOMAIN, round, !dirty);
      end
      last = cycle;
      dirty = rst || other_rst;
    end
    rst_prev = rst;
  end

endmodule

module reset_phase_probe (
  input logic clk,
  input logic axil_clk,
  input logic rst,
  input logic axil_rst,
  input logic req_raise,
  input logic hold_load
);

  int core_position;
  int axil_position;

  reset_phase_round #(.DOMAIN("core")) u_core (
    .clk           (clk),
    .rst           (rst),
    .other_rst     (axil_rst),
    .start         (req_raise),
    .other_position(0),
    .position      (core_position)
  );

  reset_phase_round #(.DOMAIN("axil"), .OTHER(1'b1)) u_axil (
    .clk           (axil_clk),
    .rst           (axil_rst),
    .other_rst     (rst),
    .start         (hold_load),
    .other_position(core_position),
    .position      (axil_position)
  );

endmodule

bind ibc_cfg_cdc reset_phase_probe u_reset_phase_probe (
  .clk      (clk),
  .axil_clk (axil_clk),
  .rst      (rst),
  .axil_rst (axil_rst),
  .req_raise(req_raise),
  .hold_load(hold_load)
);
