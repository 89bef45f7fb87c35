# gyongyos-ibc

gyongyos-ibc is the intra block copy search array of a screen-content video
encoder. For every 8x8 luma block of a 64x64 CTU it searches integer block
vectors over the left CTU and the reconstructed part of the current CTU, with
four SAD lanes that compare the block against one reference row at four
adjacent offsets each cycle, and returns the best vector and cost of the 8x8
block, both 8x4 and both 4x8 halves. It is one flat ASAP7 block with eight
256x64 SRAM macros.

Two speed grades share the function, register map, port cycle behaviour,
pins and outline. Release 1.2 (commit 4f8b364) is the 1.0625 GHz grade and
the signed-off release. The main branch builds the 1.2 GHz grade (833 ps at
SS 0.63 V 100 C), which is to become release 1.3; its configuration is
signoff/gyongyos_ibc_1200.toml. Main's RTL also fixes five faults that
release 1.2 still has (records "CTU starts and cells with dropped rows", "The
new_ctu bit and the left slot's validity" and "The new_ctu bit after skipped
CTUs"): a CTU tag that repeats after skipped CTUs, at another position or at
the same one, a cell whose first rows were dropped, rows of the left tag kept
after a CTU start that cleared both slots, and a CTU after skipped CTUs at the
right neighbour's position that kept the left slot. The command's `new_ctu`
bit marks a CTU that does not come straight after the one before. The layout
of the current RTL (run "skip bit", sources of commit 3ad7a46) passes every
own check of `make signoff` and `make flat-top`, and its sign-off command
ended in SIGNOFF PASS (`--record`, 29 checks passed). That is a record run
in the working build folder, not the release run from a clean clone, so the
1.2 GHz grade is not yet a release.

![routed layout](runs/images/skip-bit-record.png)

Routed layout of the 1.2 GHz grade (run "skip bit", record "The new_ctu bit
after skipped CTUs"), cells only. The reconstruction banks run along
the north edge and the original banks along the south edge, with the four
lanes in bit-slice columns between them and the cost block in the east leg
under the notch.

## Targets and results

The 1.2 GHz grade's targets, with release 1.2's figures from run "release
1.2", release 1.2's routed layout timed at 833 ps (run "release 1.2 at
833 ps", record "Speed grade 1200") and the grade's run on the current RTL
("skip bit": the flow of commit c5c509c on the sources of commit 3ad7a46,
record "The new_ctu bit after skipped CTUs"; figures from the sign-off
command of `make signoff` with `--record` unless noted,
runs/signoff/skip-bit-record.txt). "Met in the record run" is not a release:
only the release run's SIGNOFF PASS from a clean clone is.

| target | limit of the 1.2 GHz grade | release 1.2 at 1.0625 GHz | release 1.2's layout at 833 ps | 1.2 GHz grade, run "skip bit" | state |
|---|---|---|---|---|---|
| setup at SS, `func` | 833 ps, 28 ps uncertainty, 5% OCV; project margin +10 ps | +20.2 ps (941 ps) | -87.8 ps, 1,683 endpoints under 0 | +20.0 ps (`u_ref_align/ref_rows[232]` to `g_lane[3].u_lane/row_sum[50]`) | met in the record run |
| setup at SS, `shift` | crossings, resets and test controls bounded to 833 ps | +50.7 ps (941 ps bound) | -57.3 ps, 159 endpoints under 0 | +155.4 ps | met in the record run |
| port outputs at SS | 420 ps budgets | met | -56.6 ps (`cmd_ready`) | met, worst +35.9 ps (`cmd_ready`) | met in the record run |
| hold at FF, both modes | 8 ps uncertainty; project margin +6 ps | +8.6 ps | +8.6 ps | +8.6 ps (`rec_addr[10]`) | met in the record run |
| port-register skew at SS (`clk`) | 5% of the period, 41.6 ps | 43.1 ps | 43.1 ps | 26.2 ps | met in the record run |
| clock-pin slew | sign-off's limit, 60 ps at TT | 42.5 ps at TT |  | 44.3 ps at TT | met in the record run |
| standard-cell power, TT, sustained workload | goal at most 25.0 mW | 21.08 mW |  | 23.71 mW | met in the record run |
| SLVT share | at most 35% of cells | 13.51% |  | 9.45% | met in the record run |
| static IR drop | 3% per rail | 1.66% VDD, 1.51% VSS |  | 1.87% VDD, 1.66% VSS | met in the record run |
| signal routing | M1 to M7, no overflow, no DRC marker | met |  | no overflow, 0 router violations, deck passed on its default draw | met in the record run |
| outline, pins, pin order | release 1.2's (`make check-lef-pins`) | release 1.2's |  | equal (558 pins, views/gyongyos_ibc.lef) | met |
| utilization at start | 53% within one point | 52.23% |  | 53.82% | met |
| bit-slice registers at their slots | every one | 5,314 of 5,314 |  | 5,829 of 5,829 | met in the record run |
| scan | every chain shifts | 8 chains |  | 8 chains | met in the record run |
| throughput | at most 26,000 cycles per CTU | 24,175 |  | 24,176 | met |
| result latency after the last reference read | 8 to 19 cycles | 8 |  | 11 | met |
| reconstructed row visible to the search | within 5 cycles | 3 |  | 3 | met |
| hand-off views | rebuilt, `make view-check` and `make flat-top` at 833 ps | release 1.2's in views/ |  | rebuilt in views/; the view check passes (largest difference 0.3 ps); `make flat-top` passes, hold at FF +6.4 ps at the top against +10.1 ps alone | met in the record run |
| CI | within 20 minutes in a fresh clone with an empty HOME | 18 min 51 s |  | 14 min 18 s at bc6d098 | met |
| sign-off | SIGNOFF PASS in `gyongyos_ibc_1200`, `--release` | SIGNOFF PASS at 1.0625 GHz |  | `make signoff SIGNOFF_FLAGS=--record`: SIGNOFF PASS, 29 passed | open: the release run |

## State

Release 1.2 is signed off at 1.0625 GHz. The 1.2 GHz grade is not signed
off: only a release run from a clean clone in an empty build folder that
ends in SIGNOFF PASS would be. On the main branch:

- The sources are release 1.2's with the ECO folded in, and the RTL is
  changed for 833 ps (record "Speed grade 1200", "RTL changes"): the port
  units register their inputs at the pin within the schedule's cycles, the
  sequencer decides each read from registered terms, and the stages behind
  the lanes grow from four to seven, so results leave 11 cycles after the
  last read (design review H1 to H7).
- Commit abf3913 fixes two faults (record "CTU starts and cells with dropped
  rows", design review T1 and T2), commit c76b424 two more (record "The
  new_ctu bit and the left slot's validity", T3 and T4) and commit 3ad7a46 a
  fifth (record "The new_ctu bit after skipped CTUs", T5). A block starts a
  new CTU when its command's `new_ctu` bit is set or its tag or CTU position
  changes. The left slot is kept only at the start of a right neighbour with
  the next tag and `new_ctu` clear, and a row of the left tag is kept only
  while it is. A row 7 sets its cell only when the cell's row 0 was kept since
  the slot's last clear. The bench's `tags` run has a case for each fault,
  each seen to fail on the RTL before its fix.
- The bench's `core_reset` run resets the core inside a CTU of 400 beats once
  its 256th beat is taken, and the remaining beats must come out as one
  discarded short CTU in `STAT_DROPS`. The `serial` run begins with a scan
  shift before its first reset, in which `scan_out` must read 0 throughout
  where none of its bits moves, and every bit must move where one does
  (interface specification, "Ports" and "Reset tests"). Two planted faults
  (patches in tests/cases/, listed under `[[fault]]` in the sign-off
  configuration) show each case failing: the long-CTU flag of `ibc_org_in`
  without its reset fails `core_reset` on `STAT_DROPS`, and `scan_out` tied
  to 1 fails `serial`; `signoff run --only bench,faults` passes both
  (runs/signoff/long-ctu-scan-out-bench.txt). The
  shift's stitched case has run only outside the project's checks, on a
  netlist written from the placed database of this checkout (all eight bits
  moved, and all twelve runs passed on it). Sign-off's gatesim passed the new
  bench on the synthesized netlist; it has not run it on a final netlist,
  and run "skip bit"'s sign-off ran the bench before these cases.
- Lock, design, bench (16 of 16, 24,176 cycles a CTU), coverage (100% of
  lines and of branches, 672 and 210) and mutants (29 of 30) pass in
  `make signoff-fast` with the bench of these cases, and so do the model's
  tests, the bench-log replay and the reset phase check (89 tests).
- The reset sweeps are placed for the 833 ps handshake round, and the reset
  phase check passes in all three reset runs (record "Reset phase", "Reset
  sweeps at 833 ps").
- Commit 4c15665 fixes the views of the earliest paths, which had been timed
  at the template's loads and written one load off (record "The new_ctu bit
  and the left slot's validity").
- Commit 62023a4 fixes `make flat-top`: at the top the block's port nets had
  lost their parasitics, which made the hold miss at `u_org_in/taken_last` on
  run "new ctu bit". Commit 23726d3 gives the ECO rounds' hold repair the
  setup margin, whose lack made that run's setup miss, and adds delay cells
  for the hold it leaves. Commit c5c509c adds a hold stage after the Vt
  recovery for the hold that the rounds' rerouting moves (record "The new_ctu
  bit after skipped CTUs"). The commit after the record run's moves the
  placement and routing steps that the rounds and the hold stage share into
  flow/scripts/eco_route.tcl, with no command changed. Run "skip bit" ran
  the flow of c5c509c, before that move, and the moved flow has not been run
  to the end.
- Run "skip bit" built the current RTL from an empty folder with the flow of
  commit c5c509c. Every own check of `make signoff` passed on it, and its
  sign-off command (`--record`) ended in SIGNOFF PASS with 29 checks passed
  (runs/signoff/skip-bit-record.txt, runs/signoff.csv). `make flat-top`,
  check-lef-pins, check-views-lef and notch-access pass on its views, which
  views/ holds. Every target is met in that run (the table above), and its
  picture is above.
- CI passed in a fresh clone with an empty HOME in 858 seconds at commit
  bc6d098.
- Open: the release run of release 1.3, one `make signoff
  SIGNOFF_FLAGS=--release` from a clean clone in an empty build folder. The
  open items of the grade are the one row `*` of tb/pending.

## Release 1.2

Release 1.2's RTL has the five faults that main fixes (design review T1 to
T5): after a tag that repeats (a jump by four) it searches a CTU with the
originals of the CTU before it, it counts a cell as reconstructed when the
cell's first rows were dropped before their CTU started or before the first
CTU start after a core reset, it keeps rows of the left tag after a CTU
start that cleared both slots, also at `ctu_x` 0 after 63, and it keeps the
left slot for a CTU after skipped CTUs at the right neighbour's position. Its command has
no `new_ctu` bit (bit 53 is ignored). Release 1.2 stays buildable at its commit: `git checkout 4f8b364`, then
`make signoff` (`SIGNOFF_FLAGS=--release` for a release run). It rebuilds
release 1.1 and applies the ECO (record "Release 1.2: STAT_LOAD as an ECO").
Its figures, the release runs of 1.0 and 1.1 and the notes behind their weak
points are in runs/ ([History](runs/history.rst) and the records).

## Weak points

- DRC runs on samples. The command printed "the deck ran on 62 of the die's 308 windows; --seed draws others", and thirteen draws passed on release 1.2's layout. On run "skip bit" one draw (the default seed) ran. The full deck on the whole die was not run.
- ASAP7 has no LVS deck, so LVS traces metal and vias to the cells' pins and extracts no device.
- The SRAM timing and power views are typical only or stated figures, so paths through the macros, the power and the IR drop are estimates.
- Equivalence and the RTL comparison run with `scan_en` at 0 only and do not compare `scan_out`.
- The crossings check takes `rst_n` and `u_cfg_cdc/req` as listed with a reason, without verifying them, and the power leaves glitches out (activity from a run without cell delays).
- The LEF's size is the bounding rectangle, and the notch shows only as missing obstructions. How the chip grid shares M9 over the notch is for the chip to plan (integration notes, "Abutment at the notch").
- The reset phase check measures the RTL runs only and does not sort the resets by the phase of the two clocks.
- The completed Liberty views need a top that reads the `_min` models with `-min` and applies 5% OCV.
- One set of RC rules serves the slow and the fast corner, so one SPEF is shipped.
- The reset phase check (tests/test_reset_phase.py) passes at 833 ps (run "reset sweeps at 833 ps"): core_reset hits positions 1 to 18 of the 18-cycle core round, axil_reset 1 to 8 of the 8-cycle AXI4-Lite round, and both_resets 1 to 18 and 1 to 8. Each sweep places its resets after anchor resets that start at one phase of the two clocks, so the swept resets meet the clocks at that phase only, and core_reset hits positions 17 and 18 once each.
- A core reset shorter than the specified 8 cycles can leave the handshake with three transitions in flight. At 941 ps the one-cycle reset of core_reset did so (519 AXI4-Lite rounds of 2 or 3 cycles, until the 120-cycle reset), and the run passed. The reset runs at 833 ps showed no such round.
- With results at E + 11, the start rule's result term decides the start of blocks of 9 to 11 reads (one column group, a window 2 to 4 rows high): a 4 by 3 window starts 7% fewer blocks than release 1.2 and `cmd_ready` falls in cycles where release 1.2 kept it high (design review H1). The bench accepts it, and windows of 12 reads or more are unchanged.
- One mutant survives the mutant check (29 of 30 caught, the bar is 26): `rst` inverted in slot 0's clock gate enable in `ibc_bitmap`. By the reasoning in record "CTU starts and cells with dropped rows" it changes no output, since the first CTU start after a core reset clears both slots, but the check did not prove it, so it stays listed.
- A CTU at `ctu_x` 0 after one at `ctu_x` 63 keeps no left slot, but every left candidate at `ctu_x` 0 lies outside the picture anyway, so the bench sees that rule only in the drop count (`STAT_DROPS`).
- The sustained workload sends its first CTU's left rows after that CTU's start, and the core drops them, since the first CTU after a reset has no left slot (record "The new_ctu bit and the left slot's validity"). The power figure's activity comes from that run.
- The port units instantiate kit cells (AO21, AOI21, AO22, AO31, AND2, NAND3) so that each port stays one cell from its register; the project's simulations use behavioural models of them written here (tests/models/).
- The flow's synthesis script gives ABC no delay target, so a unit maps for delay against the design's worst path, not against 833 ps.
- Scan chain 0 has one ungated flop, so it ends on a command queue entry behind its clock gate; the port registers still lie within 26.2 ps at sign-off (run "skip bit").
- On run "skip bit" the flow's final report read setup at SS +20.0 ps and hold at FF +10.1 ps, against sign-off's +20.0 ps and +8.6 ps. The grade's margins still depend on how the ECO rounds fall: the run before ("new ctu bit") missed setup by 23.0 ps, and without the hold stage this run's hold at FF was +2.4 ps at sign-off.
- The ECO rounds repair setup and then hold, and no setup repair follows. The hold repair now keeps the round's setup margin on its own estimate, which gives new nets no wires until they are routed: on run "new ctu bit" such an estimate read 27.8 ps better than the routed path.
- The rounds and the hold stage reroute the nets beside their changes, which moves hold on the ports' long nets by a few ps (`org_tvalid` into `u_org_in/ready_other` from over +9.6 ps to +4.0 ps at FF on run "skip bit"). The hold stage after the Vt recovery mends what the rounds leave under 10 ps, and its own rerouting is not checked again before the final report.
- Each ECO round's detailed route can stop with DRT-1231 on a pin that the round did not touch. make reruns the round with those pins' nets, twice at most: run "skip bit"'s first round needed two attempts, run "new ctu bit"'s three.
- `make flat-top` reads hold at FF 3.8 ps worse at the top than the block alone (+6.4 against +10.1 ps on run "skip bit"), which the project's 6 ps margin at FF is for. Flat-top figures in the records before commit 62023a4 were taken without the parasitics of the block's port nets (record "The new_ctu bit after skipped CTUs").
- The global route's last repair (commit 925b47e) repairs no hold. On run "skip bit" the routed and extracted layout read hold at SS -15.0 ps and at FF -6.2 ps, which the first ECO round mended.
- The bench's scan shift checks only that every `scan_out` bit moves once the chains are stitched, not what it carries; scripts/scan_shift.py (`make scan-shift`) checks each chain's data and length.
- The scoreboard counts a long CTU as discarded at its `org_tlast`, where the core counts it at its 256th beat (interface specification, "Registers"). The bench compares `STAT_DROPS` only with no CTU under way, so it does not judge when within a long CTU the count moves.
- An encoder that sets `new_ctu` on a CTU that did follow its left neighbour loses that CTU's left search. The interface allows it, and the bench's `tags` run checks that such a CTU finds no left cell.
- The Vt recovery (`make vt`) judges setup at SS with the flow's SDC and checks slew; hold only gains from slower cells and is not rechecked in the stage, but it is in the final report and in sign-off.
- The what-if table times release 1.2's layout with the flow's extracted SPEF, which equals sign-off's in size and was not compared line by line.

## Commands

- `make test`: the test command that CI runs (`.ci/run`): sign-off's lock,
  design, bench, coverage and mutant checks, the model's tests, the
  bench-log replay and the reset phase check (in the background beside the
  rest, log in build/ci_model_tests.log), the flow through placement with the
  floorplan check and its failing case, the early sign-off run on the placed
  database, and the own checks that need no routed layout (Vt mix,
  four-state reset, scan, bit-slice slots, committed LEF, its pins against
  release 1.2's and its routing from the notch, hand-off SDC, feed points,
  what-if table), each with its failing case.
- `make synth`, `make floorplan`, `make pdn`, `make place`, `make place-report`: the flow stages, each redone when its inputs' content changes.
- `make cts`, `make grt`, `make route`, `make eco`, `make vt` (SLVT data cells to RVT where setup keeps its margin), `make hold` (delay cells where the rounds left hold under 10 ps), `make final`, `make gds`: the back end, to the routed GDS and the picture (6_final.png).
- `make handoff`: the hand-off views in build/handoff/ from the final database (GDS, LEF open at the notch, SS and FF Liberty with their `_min` models, netlist, one SPEF, and the `func` and `shift` SDC checked self-contained).
- `make lef-pins-bad`, `make lef-notch-blocked-bad`, `make check-sdc-bad`: the hand-off checks failing on bad inputs. `make check-views-lef` checks the committed LEF.
- `make notch-access`: routes the 77 `rec_*` pins of the committed LEF from ports across the notch. `make notch-access-bad` shows it failing with the notch obstructed.
- `make views`: copies the LEF and the four Liberty models into views/, which sign-off's `rebuilt` check compares with the views of every run.
- `make view-check`: compares each port's worst setup and hold slack through the Liberty models of views/ with the flat block's at SS and FF, at all 533 data and scan ports, and fails beyond 3 ps (`VIEW_LIBS`, `VIEW_FLOW`, `VIEW_HANDOFF`). `make view-check-bad` shows it failing on a view that is not completed.
- `make flat-top`: times four instances flat under a modelled chip clock tree at SS and FF against the block alone (`FLAT_HANDOFF`), with the block's port nets written as the top's nets, and fails on a negative slack, an instance with more drivers without parasitics than the block alone (inside it or on its ports) or an unknown SDC line. `make flat-top-bad` shows it failing on an instance read without its SPEF.
- `make clock-report`: the insertion delay and skew of `clk` and `axil_clk` at SS and FF (`CLOCK_ODB`, `CLOCK_SPEF`). `make clock-report-bad` shows it failing on a missing SPEF and on a clock without registers.
- `make signoff`: rebuilds to GDS and the views, runs the own checks on the final layout (Vt mix, four-state reset, bit-slice slots, scan shift, floorplan, feed points, view check) and then every sign-off check. `SIGNOFF_FLAGS=--record` writes the figures to runs/signoff.csv, and `SIGNOFF_FLAGS=--release` applies the release bars against that file in a separate run.
- `make whatif`: every endpoint under +10 ps of setup at SS and +6 ps of hold at FF and SS, both modes, on a routed database (`WHATIF_FLOW`, `WHATIF_SPEF_SS`) or a placed one (`WHATIF_ODB`, `WHATIF_SPEF_SS=placement`), grouped by unit and path class with count, worst slack and logic depth. `make whatif-bad` shows the table refusing a path list cut short.
- `make check-lef-pins`: compares an abstract's pins, pin order and outline with release 1.2's (`LEF_PINS_LEF`, by default views/); `make check-lef-pins-bad` shows it failing on a moved and a reordered pin.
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
| tb/ | the self-checking testbench, the project's SRAM overwrite model and the list of open items (tb/pending), the last two locked |
| model/ | the Python reference model |
| tests/ | model tests, the bench-log replay, the reset phase check with its handshake monitor, own checks and their failing cases |
| constraints/ | SDC for the flow, and for the `func` and `shift` sign-off modes |
| flow/ | synthesis settings, OpenROAD stage scripts, make rules |
| scripts/ | own checks (floorplan, scan chains and shift, bit-slice slots, Vt mix, four-state reset, LEF notch, supply feed points, Liberty views, clock insertion, flat timing of four instances), the power table and the power estimate of a placed database |
| signoff/ | the sign-off configuration of the 1.2 GHz grade, and the locked limits of both grades |
| views/ | the hand-off LEF and the SS and FF Liberty models (latest and earliest paths), generated by `make handoff` and copied by `make views` |
| runs/ | the table of runs, a record of each run that decided something, the history of release 1.0, the grid-trial harness |
