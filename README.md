# gyongyos-ibc

gyongyos-ibc is the intra block copy search array of a screen-content video
encoder. For every 8x8 luma block of a 64x64 CTU it searches integer block
vectors over the left CTU and the reconstructed part of the current CTU, with
four SAD lanes that compare the block against one reference row at four
adjacent offsets each cycle, and returns the best vector and cost of the 8x8
block, both 8x4 and both 4x8 halves. It is one flat ASAP7 block with eight
256x64 SRAM macros, built for 1.0625 GHz at the slow corner.

![routed layout](runs/images/final.png)

Routed layout of run "release 1.0" (built at commit bed7056; the release
builds of commits 7e2f0d2, 218bda5, f12723f and da0d4ad drew the same file
byte for byte), cells only,
with the power straps and signal wires hidden: the reconstruction banks
along the north edge, the original banks along the south edge, the four
lanes in bit-slice columns between them, the cost block in the east leg
under the notch. The picture is the flow's final stage output (6_final.png).

## Release 1.0

Release 1.0 is commit da0d4ad. One `make signoff SIGNOFF_FLAGS=--release`
from a clean checkout of da0d4ad in an empty build folder, 14:57 to 17:09
UTC on 2026-12-25 (run "release 1.0 with the reset phase check"), ended in
SIGNOFF PASS: 30 checks passed, 4 not applicable (frozen, antenna, levels,
faults), `rebuilt` 5 of 5, the view check among the own checks, and the
record's 19 figures within 2% of runs/signoff.csv (output in
runs/signoff/release-1.0-phase.txt; record "Where the resets fall in the
handshake's round"). The ECO round routed in one attempt. The run took
2 h 12 min with a peak of 26.4 GB.

Commit da0d4ad changes the bench and adds the reset phase check
(`tests/test_reset_phase.py`): a monitor bound into the register copy's
handshake, compiled only by that check, measures where each reset of the
three reset runs falls in the handshake's round. It found the sweeps of the
earlier release commits short: no `axil_rst_n` reset in the cycle after
the hold register's load, and the `both_resets` core resets in odd `clk`
cycles only. The bench now hits every cycle of the round in each swept
domain. The flow's inputs are unchanged: the release
build repeated that of commit f12723f byte for byte, from the synthesized
netlist through every database to the final netlist, the picture, the LEF
and the four Liberty models (the SPEF differs in its date line only).

Commit f12723f completed the Liberty views in `make handoff`
(scripts/view_min.py): the inputs' setup and hold constraints carry the OCV
derates, and each corner gains a model of the earliest paths
(`gyongyos_ibc_ss_min.lib`, `gyongyos_ibc_ff_min.lib`, read with `-min`).
The view check had found the timing-model writer's views optimistic against
the flat block, by up to 33.6 ps on the inputs' constraints and up to
139.7 ps for hold at the outputs; through the completed models every port's
setup and hold slack is within 0.3 ps of the flat block's at SS and FF
(run "release 1.0 with the completed views", record "Liberty views against
the flat block"). Before it, commit 218bda5 opened the notch of the
hand-off abstract (run "release 1.0 with the open notch", record "Open
notch in the abstract"). The layout is that of runs "release 1.0 with reset
tests" (7e2f0d2), "release 1.0 with the open notch" and "release 1.0 with
the completed views", byte for byte from the synthesized netlist to the
final database and the picture. The figures below were recorded in
runs/signoff.csv by `signoff run --record` on the build of commit bed7056
(committed as 8526360), the same layout, and the release run's figures
equal them. The sign-off command refuses `--record` and `--release` in one
run, so a release takes a recorded run first. The commits after da0d4ad
change the README, the integration notes and the run records, and add
`make flat-top` (scripts/flat_top.py and flat_top.tcl, the flat timing of
four instances), which reads the hand-off folder and changes no view; a
comment of scripts/view_session.tcl, an input of `make handoff`, changed
with it, so a build at a later commit redoes the hand-off step.

## Targets and results

| target | limit | measured (run "release 1.0 with the reset phase check", commit da0d4ad) | state |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C | 941 ps, 28 ps uncertainty, 5% OCV | +51.2 ps (`func`, an input at its budget), +80.3 ps between registers, +113.9 ps (`shift`) | met, project margin of +10 ps met |
| hold at SS, TT and FF, both modes | 8 ps uncertainty | +7.4 ps at FF, +14.6 ps at TT, +18.9 ps at SS | met, project margin of +6 ps at FF met |
| AXI4-Lite clock | 1,883 ps, asynchronous | met (setup and hold) | met |
| port budgets and port-register skew | locked budgets, 5% of the period | 17.6 ps at SS against 47.1 (clk) | met |
| clock-pin slew at TT | 60 ps | 31.4 ps, none of 8,208 pins over | met |
| signal slew and capacitance | Liberty | 0.277 ns at SS against 0.32, none over | met |
| throughput, default window | at most 26,000 cycles per CTU | 24,175 | met |
| result latency after the last reference read | at most 19 cycles | 8 | met |
| reconstructed row visible to the search | within 5 cycles | 3 | met |
| SLVT share | at most 35% of cells | 17.86% of 58,892 (final netlist) | met |
| utilization at start | 53% | 53.12% on the notched core, 56.07% placed | met |
| size | about 50,000 cells, `LANES` 4 to 6 | 55,151 synthesized, 58,892 final, `LANES` = 4 | met |
| outline | die at most 29,423 um2 (locked goal) | 216.216 x 136.080 um, 29,423 um2, notched | met |
| signal routing | M1 to M7, M8 and M9 for power | 0 nets above M7, 0 opens, 0 shorts | met |
| static IR drop, fed at the M9 strap ends | 3% per rail | 1.74% VDD, 1.56% VSS | met |
| bit-slice registers at their slots | every one | 5,314 of 5,314 on the final database | met |
| scan | every chain shifts | 8 chains shifted on the final netlist | met |
| ECO round | routes in one attempt | one attempt, 22 cells | met |
| hand-off views | built from the final database, committed views equal | `make handoff`; `rebuilt` passed for the LEF and the four Liberty models (5 of 5); the 77 `rec_*` pins routed from the notch (`make notch-access`) | met |
| Liberty views against the flat block | the project's check: each port's setup and hold slack within 3 ps (`make view-check`) | the timing-model writer's views (commit 218bda5 and before): inputs up to 33.6 ps and hold at outputs up to 139.7 ps optimistic (SS); completed views (since f12723f): within 0.3 ps at all 533 ports, SS and FF | met |
| DRC and LVS | no marker beyond a stock block's | passed (DRC on the command's sample of 62 of 308 windows, and on 14 more draws of 62, seeds 1 to 14, on the same layout) | met, on samples |
| sign-off | SIGNOFF PASS, `--release` | SIGNOFF PASS | signed off |

The block is flat, so the flat timing across a hierarchy has nothing to
judge, and the levels check is not applicable. The SDC sets no clock-path
slew limit, so no own clock-slew script is needed; sign-off's clocks check
reads the slew at every clock pin. The locked cell count (100,000) is a
ceiling that sign-off's size check reads at 1.5 times; the size the project
designs to is the requirements' estimate of about 50,000 cells.

## State

Signed off and released: release 1.0 (commit da0d4ad), run "release 1.0
with the reset phase check".

RTL freeze: the RTL was frozen at commit b20f172 (the specification, section
"RTL freeze"), with the outline: a die of 216.216 by 136.080 um with its
northeast corner notched, a core of 211.896 by 131.760 um less a notch of
63.558 by 52.650 um (24,573 um2). One change followed for a timing report's
reason (review finding I1): each lane keeps its own copy of the reference
row register, with its own clock gate, placed across the middle of its
strip. The cycle behaviour is unchanged.

Closed: the specification, the interface document with its reset tests, the
integration notes with the measured clock, IR drop and power figures, and
the review table; the bit-exact reference model; the RTL of every unit at
full size; the self-checking testbench (twelve runs, 100% line and branch
coverage, in CI, mutants passed), whose event logs the model replays, and
whose reset sweeps hit every cycle of the handshake's round (reset phase
check); scan
insertion and stitching; the bit-slice placement and its report; the grid
for the strap-end feed with its feed points generated and checked; the
clock trees; the scripted ECO round on the routed database, in one attempt;
the flow to a routed GDS; the hand-off views with the committed LEF and
Liberty views compared at every sign-off run, the LEF open at the notch
and its 77 `rec_*` pins routed from there, the Liberty models completed and
checked against the flat block; a release sign-off from a clean
checkout in an empty folder.

Open and weak points:

- DRT-1231 in the ECO round: on earlier runs the router lost the access
  point of untouched scan pins (SI or SE of SDFH flops) in its third or
  fourth pass. A probe found no access point changed by the round's edits.
  The round reroutes the cells of the pins listed in `flow/eco_pins.txt`
  from its first pass, which makes this layout's round pass in one attempt;
  the cause in the router is not fixed, and a changed layout may name new
  pins (the make rule then retries and lists them).
- What sign-off leaves out or estimates (its notes): DRC runs on a sample of
  the die's windows (62 of 308 a draw; 15 draws passed on this layout, the
  draw favouring windows with more signal wires, so those over the SRAMs
  and in the notch are the least read, and the distinct windows reached
  were not counted); ASAP7 has no LVS deck,
  so no device is extracted; the SRAM timing and power views are typical
  only or stated figures, so paths through the macros, power and IR drop
  are estimates; equiv and rtl compare with scan_en at 0 only.
- SRAM power: sign-off adds the stated 3 mW a macro on top of the macros'
  Liberty power, 71.39 mW in all; with the stated figure alone the block
  takes 47.4 mW. Which of the two describes the macro is not known.
- The LEF gives the block its bounding rectangle as size, since LEF has one
  rectangle a block and the kit defines no OVERLAP layer; the notch shows
  only as the absence of obstructions. A placer that takes the size as the
  footprint sees the reconstruction unit overlap the block. The east leg's
  M9 straps end 1 um below the notch, and the chip grid reaches them
  through the notch over the reconstruction unit: how the two share M9
  there is for the chip to plan (integration notes, "Abutment at the
  notch"). The routing check of the notch reaches the pins from ports on
  the die edge; it places no cell in the notch and routes no supply.
- Until commit 218bda5 the hand-off LEF obstructed the notch (89% of M4
  and 44% of M5 beside the `rec_*` pins, every other layer whole) and
  buried the east leg's M9 strap ends, while the integration notes said
  that M4 and M5 were open. The own LEF check then tested only the pins'
  edges. Releases before 218bda5 carry that LEF (run record "Open notch in
  the abstract").
- Reset tests: every case that the requirements list has a bench run
  (interface document, "Reset tests"), and the reset phase check
  (`tests/test_reset_phase.py`, in `make test`) measures with a monitor
  bound into the handshake that the swept resets of each domain fall in
  every cycle of the handshake's round (16 `clk`, 8 `axil_clk` cycles).
  That check found the sweeps of the bench before da0d4ad short: no
  `axil_rst_n` reset in the cycle after the hold register's load, and the
  `both_resets` core resets in the odd `clk` cycles of the round only; the
  bench now covers both. The 17th cycle of the occasional 17-cycle core
  round (5 of 480 rounds in `core_reset`) is hit by no reset and not
  required. The check measures the RTL runs only. Where the two clocks' edges
  fall against each other drifts by 1 ps an `axil_clk` cycle (1,883 ps
  against two `clk` cycles of 941 ps), so the resets of a run, about 600
  `axil_clk` cycles apart, meet different phases; the check counts cycles
  and does not sort the resets by that phase. The runs `random` and `workload` apply no reset after their
  start, and the RTL runs start from the simulator's initial register
  values (sign-off's gate-level runs start from random ones).
- The completed Liberty views need a top that reads the `_min` models with
  `-min` and applies the block's 5% OCV; their input constraints are at an
  ideal input slew and at 5% OCV whatever the top's derate (integration
  notes, "Accuracy of the Liberty views"). The earlier release commits
  (218bda5 and before) carry the timing-model writer's views, which are
  optimistic against the flat block (`res_valid` hold 139.7 ps at SS,
  inputs' constraints 4 to 34 ps).
- The hold margin at FF (+7.4 ps) is the block's own. No chip top exists
  here; `make flat-top` times four instances flat under a modelled chip
  clock tree (a root and a leaf buffer a clock, set wire loads, no layout;
  run record "Four instances timed flat under a modelled chip clock tree").
  Between registers hold and setup stay within 0.3 ps of the block alone.
  The ports' budgets lose the tree's early and late spread above the block,
  since the hand-off SDC counts each input delay from a register clock pin
  (`-reference_pin`) and the timer removes no common clock path for it:
  hold at FF from `rec_data[45]` fell from +7.4 to +5.2 ps, and to +1.7 ps
  in a slower modelled tree, and falls further with more latency above the
  block. A top should time the ports from the neighbours' registers
  (integration notes, "Flat timing of four instances").
- One set of RC rules serves the slow and the fast corner, so one SPEF is
  shipped.

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | specification, interface, integration notes, design review |
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | the self-checking testbench and the project's SRAM overwrite model |
| model/ | the Python reference model |
| tests/ | model tests, the bench-log replay, the reset phase check with its handshake monitor, own checks and their failing cases |
| constraints/ | SDC for the flow, and for the `func` and `shift` sign-off modes |
| flow/ | synthesis settings, OpenROAD stage scripts, make rules |
| scripts/ | own checks (floorplan, scan chains and shift, bit-slice slots, Vt mix, four-state reset, LEF notch, supply feed points, Liberty views, clock insertion, flat timing of four instances) |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| views/ | the hand-off LEF and the SS and FF Liberty models (latest and earliest paths), generated by `make handoff` and copied by `make views` |
| runs/ | the table of runs, a record of each run that decided something, the grid-trial harness |

## Tools

The project needs the machine's sign-off command `signoff` (the project's
sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, OpenROAD, Yosys with `read_slang`,
Verilator 5, Icarus Verilog, KLayout, GNU make, and Python 3.11 with pytest
and numpy.

## Commands

- `make test`: the test command that CI runs (`.ci/run`): sign-off's lock,
  design, bench, coverage and mutant checks, the model's tests, the
  bench-log replay and the reset phase check, the flow through placement with the floorplan check and
  its failing case, the early sign-off run on the placed database, and the
  own checks that need no routed layout (Vt mix, four-state reset, scan,
  bit-slice slots, committed LEF and its routing from the notch, hand-off
  SDC, feed points), each with its failing case.
- `make synth`, `make floorplan`, `make pdn`, `make place`,
  `make place-report`: the flow stages, each redone when its inputs' content
  changes.
- `make cts`, `make grt`, `make route`, `make eco`, `make final`, `make gds`:
  the back end, to the routed GDS and the picture (6_final.png).
- `make handoff`: the hand-off views in build/handoff/, from the final
  database: GDS; LEF with the notch free of obstructions on every layer,
  the M9 strap ends open to the outline and every pin on its edge (made and
  checked by scripts/lef_notch.py); SS and FF Liberty, each written in a
  session of its own corner from an SDC without driving cells and completed
  by scripts/view_min.py (inputs' constraints with the OCV derates, and a
  `_min` model a corner with the outputs' earliest arcs); the netlist; one SPEF (the
  platform has one set of RC rules); the SDC of `func` and of `shift`,
  checked self-contained by scripts/check_sdc.py. `make lef-pins-bad`,
  `make lef-notch-blocked-bad` and `make check-sdc-bad` show the checks
  failing on bad inputs; `make check-views-lef` checks the committed LEF.
- `make notch-access`: routes the 77 `rec_*` pins of the committed LEF from
  ports across the notch (global and detailed route, no violation);
  `make notch-access-bad` shows it failing with the notch obstructed.
- `make views`: copies the LEF and the four Liberty models into views/, where
  they are committed; sign-off's `rebuilt` check compares them with the
  views of every run.
- `make view-check`: compares the SS and FF Liberty models of views/
  (`VIEW_LIBS`) with the final database, SPEF and netlist (`VIEW_FLOW`,
  `VIEW_HANDOFF` point at another build): the worst setup and hold slack
  at each of the 533 data and scan ports, flat and through the models read
  with `-max` and `-min`; fails beyond 3 ps. `make signoff` runs it on the
  hand-off folder's models. `make view-check-bad` shows it failing on a
  model written from the SDC with driving cells and not completed.
- `make flat-top`: four instances of the block in a generated top under a
  modelled chip clock tree, timed flat in `sta` at SS and FF with the
  hand-off netlist, SPEF and `func` SDC (`FLAT_HANDOFF` points at another
  hand-off folder), against the block alone; fails on a negative slack, an
  instance without its parasitics or an SDC line it does not know.
  `make flat-top-bad` shows it failing on an instance read without its SPEF.
- `make clock-report`: the insertion delay and skew of `clk` and `axil_clk`
  at SS and FF on the final database and its SPEF (scripts/clock_insertion.tcl;
  `CLOCK_ODB`, `CLOCK_SPEF`), for the integration notes; `make
  clock-report-bad` shows it failing on a missing SPEF and on a clock
  without registers.
- `make signoff`: rebuilds everything to GDS and the views, runs the project's
  own checks on the final layout (Vt mix, four-state reset, bit-slice slots,
  scan shift through every chain, floorplan, supply feed points at the M9
  strap ends, the Liberty models against the flat block) and then every
  sign-off check. `SIGNOFF_FLAGS=--record` writes
  the run's figures to runs/signoff.csv; `SIGNOFF_FLAGS=--release` applies
  the release bars and compares the figures with that file, so a release
  follows a recorded, committed run.
- `make power-sources`: writes the sign-off configuration's feed points from
  the final layout's DEF (scripts/power_sources.py).
- `make check-vt`, `make xcheck`: the SLVT share and the four-state reset
  simulation on the synthesized netlist.
