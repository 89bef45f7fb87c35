Power recovery
==============

Release 1.0 took 71.39 mW in sign-off's power check on the sustained
workload: 23.39 mW in the standard cells and 47.99 mW in the eight SRAMs
(their Liberty power plus the stated 3 mW a macro). The encoder carries four
instances. This record takes standard-cell power down at the same clock,
outline, pins and function, with every target of release 1.0 kept. The goal
is at most 21.4 mW in the standard cells, 2.0 mW under release 1.0, so at
most 69.4 mW for sign-off's ``power_mw``, which the sign-off configuration
now holds as a goal.

Where the power went
--------------------

``make power-table`` (scripts/power_table.py) reads a sign-off run's power
report, its activity and the final netlist, and splits the power by group,
by unit and by register clock. Its table of the release 1.0 build is
runs/power/release-1.0.txt. It fails on a missing or unreadable input, and
``make power-table-bad`` shows it failing on a report cut short in its last
row. The lines that the changes below answer:

- the clock tree: 956 cells, 5.08 mW, of which 686 ``BUFx12`` tree buffers
  took 4.38 mW. Every leaf was a ``BUFx12``, which takes 2.9 fJ a cycle
  inside the cell against 1.0 fJ for a ``BUFx4``, and 557 of the 699 tree
  buffers were leaves driving at most 20 clock pins;
- registers: 8,208 flops, 7.86 mW, 6.66 mW of it internal. 7,510 clock pins
  (91.5%) sat behind a gate, but 763 flops clocked in more than half the
  cycles had outputs that changed in under 1% of them (0.91 mW): all 273 of
  the command queue, all 128 of the bitmaps, 108 of the running best, 51 of
  the status counts and 116 in the sequencer;
- combinational cells 10.18 mW, hold buffers 0.22 mW (2,971 cells), clock
  gates 0.05 mW, leakage 0.14 mW in all.

Changes
-------

Clock gates (RTL). The command queue's four entries and its head, each
bitmap slot, each partition's running best and the three status counts got
clock gates that are open exactly in the cycles in which their registers
may load (specification, "Clock gating and scan"; review findings P1 to
P3). That is 601 registers behind 13 new gates, five of which replace the
running best's single gate, so the block has 53 gates against 41. The sequencer's tag registers were
left alone: their bits change in about 10% of the cycles and move with the
data. The bench and the model are unchanged, and every bench run passes.

Leaf buffers. The tree's leaves are ``BUFx4`` (``CTS_LEAF_BUFFER``), and
the trunk stays ``BUFx12``. A leaf whose clock pins see more than 55 ps of
slew at SS after placement is upsized one step a pass (``BUFx6f``,
``BUFx8``, ``BUFx12``): 94 and then 45 of them on the final layout's tree.

Far sinks. A leaf's far sinks get a buffer of their own, as before, but it
is now driven from the leaf buffer's input instead of its output. Driven
from the leaf net it put its registers a buffer's delay behind the rest, and
one of them (``u_org_in/write_data[43]``) became the latest port register,
51 ps after the mean at SS against the limit of 47.

Downsizing. After the global route's setup repair, ``repair_timing
-recover_power 100`` downsizes cells and moves them to higher threshold
voltages wherever a path keeps 35 ps of setup slack (``RECOVER_MARGIN``),
on the global route's parasitics. It resized 12,965 cells. The step runs
ahead of detailed routing: on the routed database the same number of
resized cells would send most nets back to the router in the ECO round.

ECO pins. The ECO round no longer reads a hand-kept list of pins. When the
router stops it with DRT-1231, make runs it again with the pins that the
router named, twice at most, and the report 6_1_eco_attempts.rpt gives the
attempt that routed.

The SRAMs' clocks and enables are unchanged.

Judged at the clock tree
------------------------

``make power-estimate`` runs sign-off's power check on a placed database for
the activity of the workload on that netlist, and reports the power at TT
with the placement's parasitics. The figures read about 1 mW under
sign-off's on a routed database (22.31 against 23.39 mW for release 1.0's
tree), so only the differences count. Standard cells after the tree, in mW:

.. list-table::
   :header-rows: 1

   * - tree
     - standard cells
     - port registers within (SS)
     - hold buffers of the tree stage
   * - release 1.0
     - 22.31
     - 24.5 ps
     - 591
   * - release 1.0 RTL, ``BUFx4`` leaves
     - 21.56
     - 38.1 ps
     - 1,030
   * - new gates, ``BUFx12`` leaves
     - 21.05
     - 50.9 ps
     - 3,292
   * - new gates, ``BUFx6f`` leaves
     - 20.57
     - 56.0 ps
     - 3,256
   * - new gates, ``BUFx4`` leaves, clusters of 12 within 30 um
     - 20.55
     - 51.5 ps
     - 3,060
   * - new gates, ``BUFx4`` leaves
     - 20.37
     - 51.0 ps
     - 3,418
   * - the same, far sinks beside their leaf, leaves sized by slew
     - 20.40
     - 32.8 ps
     - 3,333
   * - the same, after downsizing (global route)
     - 20.08
     - 37.3 ps
     - 3,333 and 54

Gating alone took 1.26 mW off the tree-stage figure and the ``BUFx4``
leaves alone 0.75 mW, and together 1.94 mW. The gates moved 601 registers
behind a gate and the tree builder put delay buffers ahead of some gates,
so the spread of the port registers grew (the requirements' limit is 47 ps,
5% of the period) and the tree stage inserted 3,333 hold buffers against 591.
The far-sink change brought the spread back to 32.8 ps. The hold buffers
stay: the stage's own table puts them at a small share of the power (0.22 mW
for 2,971 of them in release 1.0), and no clock-structure change for them
was tried.

Attempts
--------

Attempt 1 (commit a181a52's changes without the far-sink change, the leaf
sizing and the downsizing) reached global route with the port registers
within 52.4 ps of the mean and 75.8 ps of clock-pin slew at SS, both over
what the limits leave once routed. Its detailed route, run on in case those
figures improved once extracted, was lost: route.tcl was edited while the
run was still reading it, and the tool stopped on a garbled line at the end
of detailed routing. The changes above answer both figures, so the attempt
was not run again.

Attempt 2 (build folder flow2, commit a181a52) is this record's layout.
After the downsizing at global route, setup at SS read -7.4 ps on one input
path and +9.4 ps between registers. Extracted after detailed routing, with
no DRC marker, it read -28.8 ps (5 endpoints) and hold -3.0 ps at FF. The
ECO round found 200 nets over the slew limit, most of them driven by cells
that the downsizing had made smaller, inserted 275 buffers and resized 109
cells, and routed in its first attempt. It judged setup at +9.1 ps on
estimated wires, but its final database read -34.3 ps at SS once extracted
(the reference rows' bank select, an ``INVx1`` driving 15 loads at 270 ps of
slew) and +5.4 ps of hold at FF. Sign-off's power check on that database
read 68.96 mW, so 20.97 mW in the standard cells.

A second ECO round now starts from the first round's extracted database
(make rule ``6_2_eco``, the same script). With the first round's setup
margin of 5 ps it found 4 endpoints, resized 21 cells, routed 512 nets again
in one attempt, and ended at +6.1 ps at SS, the same as its own estimate,
short of the project's 10 ps. With a margin of 20 ps (``ECO2_SETUP_MARGIN``)
it resized 46 cells and routed 1,149 nets again in one attempt, and the
flow's final report reads +21.2 ps at SS and +7.5 ps of hold at FF. That
database is the one of run "power recovery" below. The layout was built
through the tree in build folder flow2 and through the rounds in flow3, from
the same files.

Run "power recovery"
--------------------

``signoff run signoff/gyongyos_ibc.toml -D flow=<flow3> -D handoff=<handoff3>
-j 8 --record`` on that layout, with the views of its hand-off folder in
views/, ended in SIGNOFF PASS (29 passed; frozen, antenna, levels, faults
and record not applicable) and wrote runs/signoff.csv
(runs/signoff/power-recovery.txt). The project's own checks on the final
database passed: Vt mix, four-state reset, bit-slice slots (5,314 of
5,314), scan shift through 8 chains, floorplan (52.74% at the start), feed
points, ``make view-check`` (within 0.4 ps at 533 ports,
runs/view-check/power-recovery.txt) and ``make flat-top``
(runs/flat-top/power-recovery.txt). The power table of the run is
runs/power/power-recovery.txt.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - power recovery
   * - standard cells (sign-off's power report)
     - 23.39 mW
     - 20.98 mW
   * - clock tree (power table)
     - 5.08 mW, 956 cells
     - 3.96 mW, 1,022 cells
   * - registers
     - 7.86 mW
     - 6.87 mW
   * - combinational cells
     - 10.18 mW
     - 9.84 mW
   * - hold buffers
     - 0.22 mW, 2,971
     - 0.26 mW, 3,410
   * - clock gates
     - 0.05 mW, 41
     - 0.05 mW, 53
   * - leakage
     - 0.14 mW
     - 0.09 mW
   * - flops behind a gate
     - 7,510 of 8,208 (91.5%)
     - 7,951 of 8,208 (96.9%)
   * - sign-off ``power_mw``
     - 71.39 mW
     - 68.96 mW
   * - cells, synthesized and final
     - 55,151 and 58,892
     - 54,233 and 58,838
   * - SLVT share of the final cells
     - 17.86%
     - 13.44%
   * - setup at SS (``func``)
     - +51.2 ps
     - +21.2 ps
   * - hold at FF
     - +7.4 ps
     - +7.5 ps
   * - port registers at SS (``clk``)
     - 17.6 ps
     - 42.5 ps
   * - clock-pin slew at TT
     - 31.4 ps
     - 42.5 ps
   * - IR drop, VDD and VSS
     - 1.74% and 1.56%
     - 1.66% and 1.51%
   * - wire length
     - 420,649 um
     - 416,623 um

Standard-cell power is 2.41 mW (10.3%) under release 1.0, so the goal of
21.4 mW is met with 0.42 mW to spare. Setup at SS kept +21.2 ps against the
project's +10 ps, and every other target of release 1.0 holds.

Release 1.1
-----------

Run "release 1.1": ``make signoff SIGNOFF_FLAGS=--release`` from a clean
checkout of commit 2442909 in an empty build folder, at the pinned thread
counts (four for the flow, eight for detailed routing and for sign-off),
2026-12-26 from 03:24 to 06:52 UTC (3 h 27 min of wall time, 26.6 GB of peak
memory). It ended in SIGNOFF PASS with 30 passed and frozen, antenna, levels
and faults not applicable, the lock equal, and the record check passing
against runs/signoff.csv (runs/signoff/release-1.1.txt).

The run rebuilt the layout of run "power recovery" in one folder. Compared
with the two build folders of that run: the synthesized netlist and the
placed and clock-tree databases are equal byte for byte; the flow's logs of
global and detailed routing and of the first ECO round are equal apart from
times and memory; each SPEF differs only in its date line; the final GDS's
records are equal apart from the date stamps of the library and its
structures; the hand-off LEF and the four Liberty views equal the committed
views/; the layout picture is equal byte for byte. Each ECO round routed in
attempt 1 of 3. Every item of the two sign-off reports (report.json) is
equal apart from the run times, the paths, the release flag and the record
check, which the record run does not apply. The project's own checks in the
run passed: Vt mix (13.44% SLVT of 58,838 cells), four-state reset (267 core
and 139 AXI4-Lite cycles, no unknown), bit-slice slots (5,314 of 5,314),
scan shift through 8 chains, floorplan (52.74% at the start), feed points
(66 a rail) and ``make view-check`` (within 0.4 ps at 533 ports).
Twelve more DRC draws (``signoff run --only drc --seed N`` for N = 1 to 12,
on this build) passed, each on 62 of the die's 308 windows with no marker
outside the rules that stock blocks break too
(runs/signoff/drc-seeds-1-12-release-1.1.txt).
``make flat-top`` was not run again on this folder: the files of its hand-off
folder equal those of the record run's, apart from the SPEF's date line and
the GDS's date stamps.

Not done
--------

- The mutant check kept one survivor, bit 15 of the command queue's entry 1
  (``ctu_y[1]``) stuck at 0. The bench is locked for this job; no seed of
  the ``random`` run from 1 to 80 caught it on a hand-made copy of the
  mutant, and no extra bench was written.
- The downsizing runs at global route. Downsizing on the routed database,
  as a stage of its own, was not tried: at the tree it resized 12,957 cells.
- The extra hold buffers that the gates brought (3,410 against 2,971 at the
  end) were not reduced through the clock structure.
- ``make clock-report`` and the power estimates of this record were run
  once each; the estimates are placement figures, about 1 mW under
  sign-off's.
