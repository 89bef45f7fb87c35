# gyongyos-ibc

gyongyos-ibc is the intra block copy search array of a screen-content video
encoder. For every 8x8 luma block of a 64x64 CTU it searches integer block
vectors over the left CTU and the reconstructed part of the current CTU, with
four SAD lanes that compare the block against one reference row at four
adjacent offsets each cycle, and returns the best vector and cost of the 8x8
block, both 8x4 and both 4x8 halves. It is one flat ASAP7 block with eight
256x64 SRAM macros, built for 1.0625 GHz at the slow corner.

![routed layout](runs/images/release-1.2-eco-record-2.png)

Routed layout of release 1.2 (record run "release 1.2 ECO record 2", whose
GDS the release run "release 1.2" rebuilt equal apart from date stamps),
cells only, with the power straps and signal wires hidden (release 1.1's is
runs/images/power-recovery.png and release 1.0's runs/images/final.png). The
reconstruction banks run along the north edge and the original banks along the south edge, with the four lanes
in bit-slice columns between them and the cost block in the east leg under
the notch.

## Targets and results

Release 1.2 is commit 4f8b364, the signed-off release. It adds the
read-only register `STAT_LOAD` (the search load of the last complete CTU) as
an ECO on release 1.1's routed database, with release 1.1's RTL, bench and
flow scripts left as they are (record "Release 1.2: STAT_LOAD as an ECO").
Its figures are from run "release 1.2": one
`make signoff SIGNOFF_FLAGS=--release` from a clean checkout of 4f8b364 in
an empty build folder, which rebuilt release 1.1, applied the ECO and ran the
own checks and the sign-off configuration of each
(runs/signoff/release-1.2.txt). The ECO configuration ended in SIGNOFF PASS,
31 passed (its `record` check applies to a release run). Release 1.1's configuration passed every check it ran, but read
`lock` as not applicable, since the checkout's folder had no original of the
locked limits beside it (29 passed); its sign-off command was run again in
the same build folder with the original in place and ended in SIGNOFF PASS,
30 passed, `lock` 3 of 3. The run rebuilt release 1.1's layout, netlists
and views equal to those of run "release 1.1" (GDS apart from date stamps,
SPEF apart from its date), and the ECO's layout equal to that of record run
"release 1.2 ECO record 2" (GDS apart from date stamps, SPEF apart from its
date, final netlist byte for byte, patched synthesis apart from its source
paths), so the figures equal that record's (runs/signoff.csv). Each ECO
round routed in its first attempt. The record runs before it ("release 1.2
ECO record", which failed `frozen`, a goal and `electrical` port buffers,
and "release 1.2 ECO record 2" and "record 3", which passed) are in the
record.

Release 1.1 is commit 2442909, the start of release 1.2, and stays buildable
at its commit; release 1.2's make rebuilds it before the ECO. It recovers
standard-cell power from release 1.0 at the same clock, outline, pins and
function (record "Power recovery"). Its figures are from run "release 1.1",
a release run of the same kind, which ended in SIGNOFF PASS (30 passed)
(runs/signoff/release-1.1.txt).

Release 1.0 is commit da0d4ad and stays buildable at its commit. Its figures
are from run "release 1.0 with the reset phase check", a release run of the
same kind.

| target | limit | release 1.0 | release 1.1 | release 1.2 | state |
|---|---|---|---|---|---|
| standard-cell power, TT, sustained workload | goal at most 21.4 mW (`power_mw` at most 69.4) | 23.39 mW (71.39) | 20.98 mW (68.96) | 21.08 mW (69.05) | goal met |
| core clock, setup at SS 0.63 V 100 C | 941 ps, 28 ps uncertainty, 5% OCV; project margin +10 ps | +51.2 ps (`func`), +113.9 ps (`shift`) | +21.2 ps (`func`), +57.8 ps (`shift`) | +20.2 ps (`func`), +50.7 ps (`shift`) | met |
| hold at SS, TT and FF, both modes | 8 ps uncertainty; project margin +6 ps at FF | +7.4 FF, +14.6 TT, +18.9 SS | +7.5 FF, +19.1 TT, +28.9 SS | +8.6 FF, +20.3 TT, +23.5 SS | met |
| AXI4-Lite clock | 1,883 ps, asynchronous | met | met | met | met |
| port-register skew at SS (`clk`) | 5% of the period, 47.1 ps | 17.6 ps | 42.5 ps | 43.1 ps | met |
| clock-pin slew at TT | 60 ps | 31.4 ps | 42.5 ps | 42.5 ps | met |
| signal slew | Liberty, 0.32 ns at SS | 0.277 ns | 0.304 ns | 0.305 ns | met |
| throughput, default window | at most 26,000 cycles per CTU | 24,175 | 24,175 | 24,175 | met |
| result latency after the last reference read | at most 19 cycles | 8 | 8 | 8 | met |
| reconstructed row visible to the search | within 5 cycles | 3 | 3 | 3 | met |
| SLVT share | at most 35% of cells | 17.86% | 13.44% of 58,838 | 13.51% of 59,307 | met |
| utilization at start | 53% | 53.12% | 52.74% (the gated registers lost their feedback muxes) | 52.23% (patched synthesis, floorplan check) | met by the floorplan check |
| size | about 50,000 cells, `LANES` 4 to 6 | 55,151 synthesized, 58,892 final | 54,233 synthesized, 58,838 final, `LANES` = 4 | 52,953 synthesized (patched RTL), 59,307 final, 630 added by the ECO | met |
| outline | die at most 29,423 um2 (locked goal) | 216.216 x 136.080 um, notched | the same | the same | met |
| signal routing | M1 to M7 | 0 opens, 0 shorts | 0 opens, 0 shorts, 416,623 um | 0 opens, 0 shorts, 424,902 um | met |
| static IR drop, fed at the M9 strap ends | 3% per rail | 1.74% VDD, 1.56% VSS | 1.66% VDD, 1.51% VSS | 1.66% VDD, 1.51% VSS | met |
| bit-slice registers at their slots | every one | 5,314 of 5,314 | 5,314 of 5,314 | 5,314 of 5,314 | met |
| scan | every chain shifts | 8 chains | 8 chains | 8 chains, the 128 new registers in chains 3 and 7 | met |
| ECO rounds | route without a hand-kept pin list | one attempt (with the list) | two rounds, each in one attempt, pins found by the round | both rounds in one attempt | met |
| ECO on the frozen database | pins, pin order, outline, placement and clock tree kept, exceptions only for what the patch adds, removes or resizes; added cells at most 904, moved minus resized at most 0 (goals) | | | `frozen` 6 of 6; 630 added, 161 removed, 5 resized, 1 moved, 4,481 nets rerouted | met |
| hand-off views | committed views equal the built ones | `rebuilt` 5 of 5 | `rebuilt` 5 of 5 | `rebuilt` 5 of 5 (eco/views/) | met |
| Liberty views against the flat block | within 3 ps at every port (`make view-check`) | within 0.3 ps | within 0.4 ps at all 533 ports | within 0.3 ps | met |
| DRC and LVS | no marker beyond a stock block's | passed, on samples | passed, on 13 draws of 62 of 308 windows | passed, on 13 draws of 62 of 308 windows | met, on samples |
| sign-off | SIGNOFF PASS, `--release` | SIGNOFF PASS, 30 passed | SIGNOFF PASS, 30 passed | SIGNOFF PASS: 31 passed in the ECO configuration, 30 in release 1.1's | met |

Four checks were not applicable in the release runs of release 1.0 and 1.1
and in release 1.1's configuration in run "release 1.2", for the reasons
that the command printed: frozen, antenna (the kit has no antenna rules),
levels and faults. In the ECO configuration, antenna, levels and faults were
not applicable, and `frozen` passed. The locked cell count of 100,000 is a ceiling that the size check
reads at 1.5 times, while the block is designed to the requirements' estimate
of about 50,000 cells.

## State

Release 1.2 (commit 4f8b364) is signed off: run "release 1.2" from an empty
build folder ended in SIGNOFF PASS in both sign-off configurations, release
1.1's (signoff/gyongyos_ibc.toml, with its sign-off command run a second
time for the lock) and the ECO's (signoff/gyongyos_ibc_eco.toml), with
`frozen` passing 6 of 6 on release 1.1's final database. Every target of
release 1.1 is still met with the project's margins, and standard-cell power
is 21.08 mW against the goal of 21.4 mW. The list of open items (tb/pending)
is empty.

Release 1.1 (commit 2442909) stays signed off at its own commit as the start
of release 1.2.

The release commits of 1.0 and the notes behind the weak points are in
[History of release 1.0](runs/history.rst); the power recovery and its
release run are in record "Power recovery"; release 1.2, its record runs and
its release run are in record "Release 1.2: STAT_LOAD as an ECO".

## Weak points

- The mutant check of run "release 1.1" passed 29 of 30 and 20 of 20; the survivor (bit 15 of the command queue's entry 1, `ctu_y[1]`, stuck at 0) needs a command through that entry whose search window crosses the picture's bottom in a CTU row with that bit set. Release 1.1's bench stays as it is; release 1.2's patched bench has that case in its `edges` run, and the ECO configuration's mutant check caught 30 of 30 (the same mutant among them, caught by `edges`) and 20 of 20.
- A mutant of release 1.2's RTL that drops the clear of the load figures in a core reset passed the bench until the `core_reset` run gained a reset of one cycle in mid-CTU: the counts are cleared in the first cycle of a reset and taken into the figures while the gate is open, so after any reset of two cycles or more the figures read 0 either way. With the one-cycle reset, followed by 300 idle cycles, the run failed on that mutant (`STAT_LOAD` read busy 222, held 15 against 0) and passed on the RTL, in a Verilator build of the patched bench outside sign-off. Three core resets of the bench now clear figures that are not 0, all in `core_reset`, and the one-cycle reset is the only one that tells the mutant apart.
- The ECO's cone step picks the changed registers by random simulation (2,048 patterns) of the two synthesized netlists; sign-off's `equiv` proves the final netlist against the patched one. The patch builds its own copy of the core reset's scan bypass (four gates from `scan_mode`) rather than reading the start's reset net, and its worst path before the second round ran from `scan_mode` into the load counts.
- The make rule that runs release 1.1's ECO rounds again after DRT-1231 (flow/backend.mk) runs them again after any failure, since `grep | cut` returns `cut`'s status. The rule is release 1.1's and stays as it is; the patch round's own rule stops unless the router named a pin.
- The port registers of `clk` lie within 42.5 ps of the mean at SS against 47.1 ps (release 1.0: 17.6 ps). The new gates put 601 registers behind a gate, and the earliest port register is in the register copy.
- The downsizing runs on the global route's parasitics, ahead of detailed routing, not on the routed database; it left 200 nets over the slew limit for the ECO rounds, which needed two rounds to reach +21.2 ps of setup at SS.
- The ECO round can stop with DRT-1231 when the router loses the access point of an untouched scan pin in a late pass, for a cause in the router that is not fixed. The round now finds the pins it must reroute from the router's own message instead of a hand-kept list, and the record of each release run says how many attempts its round took. In release 1.2's first record run the second round stopped once on it, at a new register's scan input; in its second record run and in run "release 1.2" no round did (release 1.1's two rounds and the ECO's two, each routed in its first attempt).
- CI (`.ci/run`) took 20 minutes 43 seconds in a fresh clone at commit 20aaf78, once the ECO configuration's checks and the patched model's tests were added, over the requirements' aim of 20 minutes. With the model tests of both copies in the background it took 18 minutes 16 seconds in a fresh clone with an empty HOME at commit 8938629, 14 minutes 18 seconds at commit 4b83172 and 18 minutes 51 seconds at commit 63a0ce2 (which changed only records and the README; the cause of the spread was not looked into), on this machine; CI's own machine may be slower.
- DRC runs on samples. The command printed "the deck ran on 62 of the die's 308 windows; --seed draws others", and thirteen draws passed on the layout of release 1.1 (the draw without a seed in runs "power recovery", "release 1.1" and "release 1.2", and seeds 1 to 12), as fifteen did on release 1.0's and thirteen on release 1.2's layout (the draw without a seed in runs "release 1.2 ECO record 2" and "release 1.2", and seeds 1 to 12 on the record's layout, which the release run rebuilt). The number of distinct windows reached was not counted, and the full deck on the whole die was not run.
- ASAP7 has no LVS deck, so LVS traces metal and vias to the cells' pins and extracts no device.
- The SRAM timing and power views are typical only or stated figures, so paths through the macros, the power and the IR drop are estimates.
- Equivalence and the RTL comparison run with `scan_en` at 0 only and do not compare `scan_out`.
- The crossings check takes `rst_n` and `u_cfg_cdc/req` as listed with a reason, without verifying them, and the power leaves glitches out (activity from a run without cell delays).
- Sign-off adds the stated 3 mW a macro to the SRAMs' Liberty power (71.39 mW in all, 47.4 mW with the stated figure alone), and which of the two describes the macro is not known.
- The LEF's size is the bounding rectangle, and the notch shows only as missing obstructions. How the chip grid shares M9 over the notch is for the chip to plan (integration notes, "Abutment at the notch"), and the notch routing check places no cell there and routes no supply.
- Releases before commit 218bda5 carry a LEF that obstructs the notch and buries the east leg's M9 strap ends.
- The reset phase check measures the RTL runs only and does not sort the resets by the phase of the two clocks. The 17th cycle of a 17-cycle core round is neither hit nor required, `random` and `workload` apply no reset after their start, and the RTL runs start from the simulator's initial values.
- The completed Liberty views need a top that reads the `_min` models with `-min` and applies 5% OCV, and their input constraints are at an ideal input slew and at 5% OCV whatever the top's derate. Release commits 218bda5 and earlier carry the writer's optimistic views.
- The hold margin at FF (+7.4 ps) is the block's own. Timed flat under a modelled chip clock tree, hold at FF from `rec_data[45]` fell to +5.2 ps (+1.7 ps in a slower tree), so a top should time the ports from the neighbours' registers.
- One set of RC rules serves the slow and the fast corner, so one SPEF is shipped.

## Commands

- `make test`: the test command that CI runs (`.ci/run`): sign-off's lock,
  design, bench, coverage and mutant checks (and the ECO configuration's
  lock, design and bench checks with the patched model's tests), the model's tests, the
  bench-log replay and the reset phase check (the model tests of both copies run in the
  background beside the rest, log in build/ci_model_tests.log), the flow through placement with the floorplan check and
  its failing case, the early sign-off run on the placed database, and the
  own checks that need no routed layout (Vt mix, four-state reset, scan,
  bit-slice slots, committed LEF and its routing from the notch, hand-off
  SDC, feed points), each with its failing case.
- `make synth`, `make floorplan`, `make pdn`, `make place`, `make place-report`: the flow stages, each redone when its inputs' content changes.
- `make cts`, `make grt`, `make route`, `make eco`, `make final`, `make gds`: the back end, to the routed GDS and the picture (6_final.png).
- `make handoff`: the hand-off views in build/handoff/ from the final database (GDS, LEF open at the notch, SS and FF Liberty with their `_min` models, netlist, one SPEF, and the `func` and `shift` SDC checked self-contained).
- `make lef-pins-bad`, `make lef-notch-blocked-bad`, `make check-sdc-bad`: the hand-off checks failing on bad inputs. `make check-views-lef` checks the committed LEF.
- `make notch-access`: routes the 77 `rec_*` pins of the committed LEF from ports across the notch. `make notch-access-bad` shows it failing with the notch obstructed.
- `make views`: copies the LEF and the four Liberty models into views/, which sign-off's `rebuilt` check compares with the views of every run.
- `make view-check`: compares each port's worst setup and hold slack through the Liberty models of views/ with the flat block's at SS and FF, at all 533 data and scan ports, and fails beyond 3 ps (`VIEW_LIBS`, `VIEW_FLOW`, `VIEW_HANDOFF`). `make view-check-bad` shows it failing on a view that is not completed.
- `make flat-top`: times four instances flat under a modelled chip clock tree at SS and FF against the block alone (`FLAT_HANDOFF`), and fails on a negative slack, an instance without its parasitics or an unknown SDC line. `make flat-top-bad` shows it failing on an instance read without its SPEF.
- `make clock-report`: the insertion delay and skew of `clk` and `axil_clk` at SS and FF (`CLOCK_ODB`, `CLOCK_SPEF`). `make clock-report-bad` shows it failing on a missing SPEF and on a clock without registers.
- `make signoff`: rebuilds to GDS and the views, runs the own checks on the final layout (Vt mix, four-state reset, bit-slice slots, scan shift, floorplan, feed points, view check) and then every sign-off check. `SIGNOFF_FLAGS=--record` writes the figures to runs/signoff.csv, and `SIGNOFF_FLAGS=--release` applies the release bars against that file in a separate run.
- `make eco`: release 1.2 on top of release 1.1's final database: the patched copy of the RTL, bench, model and tests (`make eco-src`), the patched RTL's synthesis (`make eco-synth`), the cone and patch steps, the patch round and release 1.1's second round, then the final, GDS and hand-off stages in build/eco/. `make eco-signoff` adds the own checks on the ECO's layout and the ECO configuration's sign-off, which `make signoff` runs after release 1.1's. `make eco-views` copies the ECO's views into eco/views/, and `make eco-frozen-except` writes the configuration's [frozen] exceptions from the patch and the databases.
- `make eco-ci`: the ECO configuration's lock, design and bench checks (`make eco-ci-checks`) and the patched copy's model tests (`make eco-model-test`), both part of `make test`.
- `make power-table`: standard-cell power by group, unit and register clock from a sign-off run's power report and activity (`POWER_RUN`); `make power-table-bad` shows it failing on a report cut short.
- `make power-estimate`: standard-cell power of a placed database (`POWER_ODB`) at TT with the workload's activity, to judge a change before routing.
- `make power-sources`: writes the sign-off configuration's feed points from the final layout's DEF.
- `make check-vt`, `make xcheck`: the SLVT share and the four-state reset simulation on the synthesized netlist.

## Tools

The machine's `signoff` command is the project's sign-off and a tool that
the project needs. Only SIGNOFF PASS is signed off. The project also needs
OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, OpenROAD,
Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, GNU make, and
Python 3.11 with pytest and numpy.

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | specification, interface, integration notes, design review |
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | the self-checking testbench and the project's SRAM overwrite model, both locked, and the list of open items (tb/pending) |
| model/ | the Python reference model |
| tests/ | model tests, the bench-log replay, the reset phase check with its handshake monitor, own checks and their failing cases |
| constraints/ | SDC for the flow, and for the `func` and `shift` sign-off modes |
| flow/ | synthesis settings, OpenROAD stage scripts, make rules |
| scripts/ | own checks (floorplan, scan chains and shift, bit-slice slots, Vt mix, four-state reset, LEF notch, supply feed points, Liberty views, clock insertion, flat timing of four instances), the power table and the power estimate of a placed database |
| signoff/ | the sign-off configurations of release 1.1 and of the ECO of release 1.2, and the locked limits |
| eco/ | release 1.2's patches to the RTL, bench, model and tests, its design file and its hand-off views |
| views/ | the hand-off LEF and the SS and FF Liberty models (latest and earliest paths), generated by `make handoff` and copied by `make views` |
| runs/ | the table of runs, a record of each run that decided something, the history of release 1.0, the grid-trial harness |
