# gyongyos-ibc

gyongyos-ibc is the intra block copy search array of a screen-content video
encoder. For every 8x8 luma block of a 64x64 CTU it searches integer block
vectors over the left CTU and the reconstructed part of the current CTU, with
four SAD lanes that compare the block against one reference row at four
adjacent offsets each cycle, and returns the best vector and cost of the 8x8
block, both 8x4 and both 4x8 halves. It is one flat ASAP7 block with eight
256x64 SRAM macros, built for 1.0625 GHz at the slow corner.

![routed layout](runs/images/final.png)

Routed layout of run "sign-off from empty" (commit 456134a, RTL of commit
b20f172): the reconstruction banks along the north edge, the original banks
along the south edge, the four lanes in bit-slice columns between them, the
cost block in the east leg under the notch.

## Targets and results

Figures come from run "sign-off from empty": one `make signoff` from a clean
checkout of commit 456134a in an empty build folder, which ended in SIGNOFF
PASS (record "Grid for the strap-end feed, far clock sinks and the clean
rebuild", section "Sign-off from an empty folder"; output in
runs/signoff/signoff-from-empty.txt).

| target | limit | measured | state |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C | 941 ps, 28 ps uncertainty, 5% OCV | +0.053 ps (`func`), +73.4 ps (`shift`) | met, with almost no margin |
| hold at SS, TT and FF, both modes | 8 ps uncertainty | +5.0 ps at FF, +11.9 ps at TT, +14.6 ps at SS | met |
| AXI4-Lite clock | 1,883 ps, asynchronous | met (setup and hold) | met |
| port budgets and port-register skew | locked budgets, 5% of the period | 35.9 ps at SS against 47.1 (clk) | met |
| clock-pin slew at TT | 60 ps | 32.4 ps, none of 8,040 pins over | met |
| signal slew and capacitance | Liberty | 0.287 ns at SS against 0.32, none over | met |
| throughput, default window | at most 26,000 cycles per CTU | 24,175 | met |
| result latency after the last reference read | at most 19 cycles | 8 | met |
| reconstructed row visible to the search | within 5 cycles | 3 | met |
| SLVT share | at most 35% of cells | 19.45% of 59,223 (final netlist) | met |
| utilization at start | 53% | 53.00% on the notched core, 55.97% placed | met |
| size | about 50,000 cells, `LANES` 4 to 6 | 55,096 synthesized, 59,223 final, `LANES` = 4 | met |
| signal routing | M1 to M7, M8 and M9 for power | 0 nets above M7, 0 opens, 0 shorts | met |
| static IR drop, fed at the M9 strap ends | 3% per rail | 1.69% VDD, 1.59% VSS | met |
| bit-slice registers at their slots | every one | 5,146 of 5,146 on the final database | met |
| scan | every chain shifts | 8 chains shifted on the final netlist | met |
| DRC and LVS | no marker beyond a stock block's | passed (DRC on the command's sample of 62 of 308 windows, and on two more draws) | met |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, 5 not applicable | signed off |

The block is flat, so the flat timing across a hierarchy has nothing to
judge, and the levels check is not applicable. The SDC sets no clock-path
slew limit, so no own clock-slew script is needed; sign-off's clocks check
reads the slew at every clock pin.

## State

Signed off: run "sign-off from empty" at commit 456134a; the commits after it
change only the README and the run records.

RTL freeze: the RTL is frozen at commit b20f172 (the specification, section
"RTL freeze"), and so is the outline: a die of 216.216 by 136.080 um with its
northeast corner notched, a core of 211.896 by 131.760 um less a notch of
63.558 by 52.650 um (24,573 um2), 53.00% utilization at the start (the
specification, section "Floorplan, power and clock", gives the polygons).

Closed: the specification, the interface document, the integration notes and
the review table; the bit-exact reference model; the RTL of every unit at
full size; the self-checking testbench (twelve runs, 100% line and branch
coverage, in CI, mutants passed), whose event logs the model replays; scan
insertion and stitching; the bit-slice placement and its report; the grid for
the strap-end feed (2 um M8 and M9 straps on a 6.4 um pitch) with its feed
points generated and checked; the clock trees with a leaf buffer of their own
for far sinks; the scripted ECO round on the routed database; the flow to a
routed GDS and the hand-off views; a full sign-off from a clean checkout.

Open and weak points:

- Setup at SS has 0.053 ps of margin. The ECO round's setup margin is 0 ps,
  so it mends what misses and no more; any change upstream may tip it, and
  the next run that changes the layout needs a setup margin in the round.
- The ECO round's first attempt stops with DRT-1231 on an untouched pin
  (u_seq/blk_dyp[0]$_DFF_P_/SI); the make rule lists the pin and the second
  attempt routes clean. The cause of the missing access point is not known.
- What sign-off leaves out or estimates (its notes): DRC runs on a sample of
  the die's windows; ASAP7 has no LVS deck, so no device is extracted; the
  SRAM timing and power views are typical or stated figures, so paths
  through the macros, power and IR drop are estimates; equiv and rtl compare
  with scan_en at 0 only.
- Locked limit that misstates the requirements: the locked cell count is
  100,000 against the requirements' about 50,000 (signoff/pending, row
  lock_cells).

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
