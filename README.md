# gyongyos-ibc

gyongyos-ibc is the intra block copy search array of a screen-content video
encoder. For every 8x8 luma block of a 64x64 CTU it searches integer block
vectors over the left CTU and the reconstructed part of the current CTU, with
four SAD lanes that compare the block against one reference row at four
adjacent offsets each cycle, and returns the best vector and cost of the 8x8
block, both 8x4 and both 4x8 halves. It is one flat ASAP7 block with eight
256x64 SRAM macros, built for 1.0625 GHz at the slow corner.

![routed layout](runs/images/final.png)

Routed layout of run "integrated route" (RTL of commit b20f172): the
reconstruction banks along the north edge, the original banks along the south
edge, the four lanes in bit-slice columns between them, the cost block in the
east leg under the notch.

## Targets and results

Figures come from the first full sign-off run, on the routed layout of the
frozen RTL without the ECO stage (record "Integrated route and first full
sign-off"), unless the row names another run.

| target | limit | measured | state |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C | 941 ps, 28 ps uncertainty, 5% OCV | +12.6 ps | met |
| hold at SS, TT and FF, both modes | 8 ps uncertainty | -5.3 ps at SS, -3.1 ps at FF, 2 endpoints (scan inputs) | open |
| AXI4-Lite clock | 1,883 ps, asynchronous | met (setup and hold) | met |
| port budgets and port-register skew | locked budgets, 5% of the period | met (clocks and sdc checks) | met |
| clock-pin slew at TT | 60 ps | 111.9 ps on 3 of 8,040 pins | open |
| signal slew | Liberty | 6 pins 18 ps over at SS | open |
| throughput, default window | at most 26,000 cycles per CTU | 24,175 | met |
| result latency after the last reference read | at most 19 cycles | 8 | met |
| reconstructed row visible to the search | within 5 cycles | 3 | met |
| SLVT share | at most 35% of cells | 19.5% (final netlist) | met |
| utilization at start | 53% | 53.00% on the notched core | met |
| size | about 50,000 cells, `LANES` 4 to 6 | 55,096 synthesized, 59,031 placed, `LANES` = 4 | met |
| signal routing | M1 to M7, M8 and M9 for power | routing check passed | met |
| static IR drop, fed at the M9 strap ends | 3% per rail | 6.89% VDD, 6.32% VSS | open |
| bit-slice registers at their slots | every one | 5,146 of 5,146 on the final database | met |
| scan | every chain shifts | 8 chains, shift simulated on a trial placement | partly run |
| DRC and LVS | no marker beyond a stock block's | passed | met |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL: crossings, ir, slack, clocks, electrical, record | not signed off |

The block is flat, so the flat timing across a hierarchy has nothing to
judge. The SDC sets no clock-path slew limit, so no own clock-slew script is
needed; sign-off's clocks check reads the slew at every clock pin.

## State

Closed: the specification, the interface document, the integration notes and
the review table; the bit-exact reference model; the RTL of every unit at
full size, frozen at commit b20f172 together with the outline; the
self-checking testbench (twelve runs, 100% line and branch coverage, mutants
passed), whose event logs the model replays; scan insertion and stitching;
the bit-slice placement and its report; the flow to a routed GDS and the
hand-off views; a full sign-off run.

Since that run (record "Grid for the strap-end feed, far clock sinks and the
clean rebuild"): the grid has 2 um M8 and M9 straps on a 6.4 um pitch, which
took the static drop on the placed design from 6.37% to 1.65% (VDD) and 1.45%
(VSS) in the grid trials, with the feed points generated from the layout and
checked by `make signoff`; far clock sinks get a leaf buffer of their own,
which took the worst clock-pin slew at SS after the tree from 142.9 to 37.9
ps; slew is repaired with a 10% margin; the ECO round has margins of its own
and reroutes the nets beside its changes. These figures are from placement
and the clock tree, not from a sign-off run.

Open: a `make signoff` from a clean checkout (commit fc3125b) reached the
routed, filled layout in one go (detailed route clean, 0 markers), and its
ECO round stopped twice with the router's DRT-1231 on one untouched pin; the
third attempt, with that pin's nets rerouted by the make rule (commit 7a87ae7), routed clean; its sign-off run (runs/signoff/clean-rebuild.txt) failed only on pending rows under which nothing failed any more: IR 1.69% VDD, 1.59% VSS; setup +0.05 ps at SS; hold +5.0 ps at FF; clock-pin slew 32.4 ps at TT; no slew pin over. Those rows are removed and only lock_cells stays. The Targets table above still shows the first run. No single make signoff has yet run from an empty folder at the landing commit.
No sign-off run has judged the new grid, the clock leaves or the ECO round
yet, so static IR, clock-pin slew, hold, slew and runs/signoff.csv stay open
in signoff/pending with the figures of the first full run. The design is not
signed off.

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
| scripts/ | own checks (floorplan, scan chains and shift, bit-slice slots, Vt mix, four-state reset, LEF notch, supply feed points) |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| runs/ | the table of runs, a record of each run that decided something, the grid-trial harness |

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
- `make cts`, `make grt`, `make route`, `make eco`, `make final`, `make gds`,
  `make handoff`: the back end and the hand-off views (GDS, LEF, SS and FF
  Liberty, netlist, SPEF, SDC) in build/handoff/.
- `make signoff`: rebuilds everything to GDS and the views, runs the project's
  own checks on the final layout (Vt mix, four-state reset, bit-slice slots,
  scan shift through every chain, floorplan, supply feed points at the M9
  strap ends) and then every sign-off check. `SIGNOFF_FLAGS=--record` writes
  the run's figures to runs/signoff.csv.
- `make power-sources`: writes the sign-off configuration's feed points from
  the final layout's DEF (scripts/power_sources.py).
- `make check-vt`, `make xcheck`: the SLVT share and the four-state reset
  simulation on the synthesized netlist.
