# gyongyos-ibc

gyongyos-ibc is the intra block copy search array of a screen-content video
encoder. For every 8x8 luma block of a 64x64 CTU it searches integer block
vectors over the left CTU and the reconstructed part of the current CTU, with
four SAD lanes that compare the block against one reference row at four
adjacent offsets each cycle, and returns the best vector and cost of the 8x8
block, both 8x4 and both 4x8 halves. It is one flat ASAP7 block with eight
256x64 SRAM macros, built for 1.0625 GHz at the slow corner.

![placed layout](runs/images/place.png)

Placed layout of run "first placement" (commit 5edded1): reconstruction
banks along the north edge, original banks along the south edge, the lanes
between them, the notch in the northeast corner.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS 0.63 V 100 C | 941 ps, 28 ps setup uncertainty, 5% OCV | setup +27.0 ps, ideal clocks | first placement |
| hold at SS and FF | 8 ps uncertainty | -15.3 ps at FF before hold repair | first placement |
| AXI4-Lite clock | 1883 ps, asynchronous | setup +445.7 ps, ideal clocks | first placement |
| throughput, default window | at most 26,000 cycles per CTU | 24,175 | bench `workload` |
| result latency after the last reference read | at most 19 cycles | 8 | bench, all runs |
| reconstructed row visible to the search | within 5 cycles | 3 | bench `r1` |
| SLVT share | at most 35% of cells | 23% (synthesized netlist) | first synthesis |
| utilization at start | 53% | 52.99% | first placement |
| size | about 50,000 cells, `LANES` 4 to 6 | 53,576 synthesized at `LANES` = 4 | first synthesis |
| signal routing | M1 to M7 | not routed yet | |
| static IR drop | 3% per rail | not run yet | |
| bit-slice registers at their slots | every one | not run yet | |
| sign-off | SIGNOFF PASS | not signed off | |

## State

Closed: the specification, the interface document and the review table;
the bit-exact reference model; the RTL of every unit at full size; the
self-checking testbench, whose twelve runs pass on the RTL and whose event
logs the model replays; the flow through detailed placement on the notched
floorplan; the early sign-off checks (constraints, exceptions, taps).

Open: scan insertion, the bit-slice placement, the clock tree, routing, GDS,
the full sign-off run and the hand-off views. The open sign-off items are
listed in signoff/pending.

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | specification, interface, design review |
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | the self-checking testbench and the project's SRAM overwrite model |
| model/ | the Python reference model |
| tests/ | model tests, the bench-log replay, own checks and their failing cases |
| constraints/ | SDC for the flow, and for the `func` and `shift` sign-off modes |
| flow/ | synthesis settings, OpenROAD stage scripts, make rules |
| scripts/ | own checks (floorplan, Vt mix, four-state reset) |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| runs/ | the table of runs and a record of each run that decided something |

## Tools

The project needs the machine's sign-off command `signoff` (the project's
sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, OpenROAD, Yosys with `read_slang`,
Verilator 5, Icarus Verilog, KLayout, GNU make, and Python 3.11 with pytest
and numpy.

## Commands

- `make test`: the test command that CI runs (`.ci/run`): sign-off's lock,
  design, bench, coverage and mutant checks, the model's tests and the
  bench-log replay, the flow through placement with the floorplan check and
  its failing case, and the early sign-off run on the placed database.
- `make synth`, `make floorplan`, `make pdn`, `make place`,
  `make place-report`: the flow stages, each redone when its inputs' content
  changes.
- `make check-vt`, `make xcheck`: the SLVT share and the four-state reset
  simulation on the synthesized netlist.
