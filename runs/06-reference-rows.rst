Reference rows per lane and closure with margin
===============================================

The block passed sign-off at commit 456134a with +0.053 ps of setup at SS
and +5.0 ps of hold at FF. Extracted setup had fallen 26 ps between the
first integrated route (+12.6 ps, no ECO round) and the clean rebuild
(-14.0 ps before its round), and the worst paths ran from
``u_ref_align/ref_rows`` into the lanes' row sums. This record traces that
swing, fixes it at its cause and closes the block with margin.

Trace of the swing
------------------

``runs/reference-trace/trace.tcl`` reads one extracted database with the SS
corner alone, ``func``'s constraints and propagated clocks, and reports the
worst paths through the reference registers, the worst of them into each
lane, and for every reference register its loads (buffers followed to the
logic behind them), their spread and the buffer levels. It was run on the
final database of run "integrated route" (build of commit b00ee68) and on
the routed, extracted database of the clean rebuild before its ECO round
(5_3_fill, byte-equal to run "sign-off from empty"'s). Excerpts are in
``runs/reference-trace/``.

.. list-table::
   :header-rows: 1

   * - worst path through the reference registers
     - integrated route
     - clean rebuild
   * - launch register, capture register
     - ref_rows[220] to g_lane[0] row_sum[14]
     - ref_rows[219] to g_lane[0] row_carry[86]
   * - clock at the reference gate's CLK pin (ps)
     - 222.7
     - 264.2
   * - clock at the launch register (ps)
     - 371.2
     - 415.9
   * - launch clock to data arrival (ps)
     - 842.5
     - 818.1
   * - clock at the capture register (ps)
     - 1,254.3
     - 1,253.8
   * - slack (ps)
     - +12.6
     - -14.0

The capture clock did not move, and the data path got 24 ps shorter. The
launch clock came 44.7 ps later, because the far-sink rule of the clock tree
stage (commit fc3125b) split the reference row's clock gate off its leaf
(``delaybuf_12_clk``) onto a buffer of its own, ``clksplit_25``, which added
32 ps of cell and 9 ps of wire ahead of the gate. That buffer is the swing.

The thin margin itself comes from the reference row's fan-out. Synthesis had
merged the four lanes' copies into one flop per pixel (88 in all), because
neighbouring lanes read the same pixels. Each such flop drove 45 to 152
loads spread over 150 to 160 um across all four strips and 45 to 80 um down
the lane rows, through two or three buffer levels. On the clean rebuild's
worst path the data took 278 ps from the flop's output to the first lane
gate, 30% of the period.

Fixes
-----

- RTL (review finding I1): every lane keeps its own register copy of its
  eight pixels, clocked by a clock gate of its own (``g_ref[l].u_ref_gate``),
  so that synthesis cannot merge the copies. The cycle behaviour is
  unchanged. The bit-slice specification places each copy in four rows
  across the middle of its lane's strip, between lane rows 3 and 4, on the
  column of its pixel and bit. The reference row group grows from 88 to 256
  registers (5,314 slice registers in all).
- Clock tree: a clock gate is no longer split off its leaf by the far-sink
  rule, since its own tree follows it and a split buffer delays every
  register behind it.
- Margins: the stages repair setup to 15 ps (was 5), because on the clean
  rebuild extracted setup read 19 ps below the global route's. The ECO round
  repairs setup to 5 ps (was 0) and hold to 8 ps (was 5), for the project's
  own margins of +10 ps setup at SS and +6 ps hold at FF.

ECO round and DRT-1231
----------------------

On every earlier run the round's first attempt stopped in its third router
pass with DRT-1231 on ``u_seq/blk_dyp[0]$_DFF_P_/SI``, a pin that the round
did not touch, 18 um from the nearest changed cell. A probe on the clean
rebuild's routed database ran the round's repair, placement and wire
removal, recorded the preferred access point of each of the 210,708 pins on
routed nets, ran ``pin_access`` and compared: no pin's access point changed,
the named pin's included. The pin's cell, its orientation and its neighbours
are the same before and after the round. The pin loses its access point
inside the router's third pass, so the cause lies in the router, and was not
found further without its source. Routing the nets of the named pin's cell
again from the first pass cured it on the earlier runs.

The round now reads ``flow/eco_pins.txt``, the pins that DRT-1231 named on
earlier runs, and routes their cells' nets again from its first pass. The
make rule's second attempt stays as a guard, and a pin that it has to list
belongs in that file.

Run "reference rows per lane"
-----------------------------

The first run with the fixes, from an rsync copy of the working tree that
became commit 52aae88, in a build folder of its own (``make signoff``, 4
threads a stage, 8 in detailed routing). It was stopped by a restart of the
machine during its ECO round, so it reached no sign-off; its figures are
from the flow's reports.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis
     - 55,159 cells, 12,909.8 um2
   * - clock tree
     - setup repair to +17.0 ps; 591 hold buffers (the clean rebuild: 1,308)
   * - global route
     - setup at SS +16.0 ps (the worst path group: ``scan_mode`` into
       ``u_cmd/head_q``; the ``clk`` group +50.4 ps, was +5.1), hold at FF
       +8.5 ps, overflow 0; 58,870 cells, 8,472.5 um2, 57.77%, 17.9% SLVT
   * - detailed route (8 threads)
     - 42 min, 23.6 GB peak; 15,704 markers after the first pass, 0 at the
       end
   * - extracted route, before the ECO round
     - setup at SS +55.4 ps, hold -0.6 ps at SS and -3.6 ps at FF; worst
       reference path +120.7 ps (per lane 120.7, 131.8, 128.5 and 164.1 ps;
       ``runs/reference-trace/per-lane-copies.txt``), one buffer level a
       copy, its loads within about 10 um across
   * - ECO round
     - 2 slew buffers, 20 hold buffers (22 cells). The first attempt stopped
       with DRT-1231 on ``u_cur_load/next_rows[321]$_DFF_P_/SI`` and
       ``u_select/min_cost[17]$_DFF_P_/SE`` in the third pass, the second on
       ``u_result/res_data[70]$_DFF_P_/SE`` in the fourth; the third
       attempt, with all four pins, was cut off by the restart

The three pins that it named, all SI or SE pins of untouched scan flops, and
``u_seq/blk_dyp[0]$_DFF_P_/SI`` went into ``flow/eco_pins.txt`` (commit
52aae88), in the order of that third attempt.

Run "views" and the ECO round in one attempt
---------------------------------------------

The machine came back with an empty cache, so the next run started from an
empty build folder: ``git clone`` of commit 5f609c5 (52aae88 with a
paragraph of the specification), ``make signoff``, 22:13 to 00:27 UTC.
Synthesis to the extracted route repeated the dev run exactly (the same
5_1_grt and 6_1_eco_before reports). The ECO round routed clean in its
first attempt, with the four listed pins' cells rerouted from the first
pass: 1 attempt log, no DRT-1231.

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - result
   * - synthesis
     - 3 min
     - 55,151 cells
   * - floorplan, grid, placement
     - 9 min
     - 53.12% at the start, 56.07% placed
   * - clock tree
     - 4 min
     -
   * - global route
     - 12 min
     - setup at SS +16.0 ps, hold at FF +8.5 ps, overflow 0
   * - detailed route (8 threads)
     - 45 min (router 42 min), 23.9 GB peak
     - 0 markers at the end
   * - fill and extraction
     - 1 min
     - setup at SS +55.4 ps, hold at FF -3.6 ps
   * - ECO round, one attempt
     - 37 min (router 30 min), 26.2 GB peak
     - 2 slew buffers, 20 hold buffers; 0 markers after the fourth pass;
       flow report: setup at SS +56.4 ps, hold at FF +7.4 ps
   * - final report, GDS, picture, hand-off views, own checks
     - 10 min
     - 17.86% SLVT of 58,892 cells; four-state reset, 0 unknown; 5,314 of
       5,314 slice registers at their slots; scan shift through 8 chains;
       556 signal pins on their edges; both hand-off SDC self-contained
   * - sign-off run (``-j 8``)
     - 13.5 min
     - 28 checks passed; failed ``rebuilt`` (the committed views did not
       exist yet) and ``record`` (setup, timed endpoints and wire length
       moved from runs/signoff.csv, as expected after the change)

The LEF and both Liberty views of this run were committed as ``views/``
(commit bed7056), and the release run below repeated the run from an empty
folder at that commit.

Before and after
----------------

Sign-off figures of run "sign-off from empty" (commit 456134a) and of run
"views" (commit 5f609c5), whose databases the release run repeats:

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off from empty
     - views
   * - setup at SS, ``func`` (ps)
     - +0.053
     - +51.2
   * - worst setup path at SS
     - ``u_ref_align/ref_rows[203]`` to ``g_lane[3]`` ``row_sum[97]``
     - ``cmd_valid`` to ``u_cmd/head_q[11]`` (an input at its budget);
       worst between registers +80.3 ps (``u_select/min_first`` to
       ``best[100]``), worst reference path +120.4 ps
       (``ref_rows[14]`` to ``g_lane[0]`` ``row_sum[79]``)
   * - setup at SS, ``shift`` (ps)
     - +73.4
     - +113.9
   * - hold at FF (ps)
     - +5.0 (``g_lane[1]`` ``top_right0[3]`` to ``u_cur_load/next_rows[44]``)
     - +7.4 (``u_cfg_cdc/status_hold[15]`` to ``u_result/status[15]``, a
       scan input)
   * - hold at TT and SS (ps)
     - +11.9, +14.6
     - +14.6, +18.9
   * - extracted setup at SS before the ECO round (ps)
     - -14.0
     - +55.4
   * - ECO round
     - 19 cells; two attempts (DRT-1231 on the first)
     - 22 cells; one attempt
   * - cells, final
     - 59,223
     - 58,892
   * - cell area (um2)
     - 8,468
     - 8,474
   * - SLVT share
     - 19.45%
     - 17.86%
   * - hold buffers from the clock tree stage
     - 1,308
     - 591
   * - clock-pin slew at TT, worst (ps)
     - 32.4
     - 31.4
   * - port-register skew at SS, ``clk`` (ps)
     - 35.9
     - 17.6
   * - static drop VDD / VSS
     - 1.69% / 1.59%
     - 1.74% / 1.56%
   * - power at TT (mW)
     - 71.35
     - 71.39
   * - wire length (um)
     - 441,830
     - 420,649
   * - detailed route, wall time and peak
     - 47 min with fill and extraction, 23.4 GB
     - 45 min, 23.9 GB
   * - ECO round, wall time and peak
     - 62 min (two attempts), 25.9 GB
     - 37 min, 26.2 GB
   * - ``make signoff`` from empty, wall time
     - 2 h 37 min
     - 2 h 14 min

The project's margins are met: +51.2 ps of setup at SS in ``func`` (at
least +10), reached before the ECO round (+55.4 ps on the extracted route),
with the round's setup margin at 5 ps; and +7.4 ps of hold at FF (at least
+6), from the round's hold margin of 8 ps. The setup figure is now set by
the ports' budgets (``cmd_valid``, ``org_tvalid``, ``res_ready`` into
enables), not by the reference row.

Two more draws of the drc check's windows on the GDS of run "views",
``signoff run --only drc --seed 1`` and ``--seed 2`` (each 62 windows, 4
cores, 11 and 12 min), passed, with 39,835 and 38,594 markers in the 16
rules that stock blocks break too (the run's own draw: 41,413). How far the
three draws overlap was not measured, so at most 186 of the 308 windows have
been read.

``make clock-report`` on the final database and SPEF of run "views" gave the
insertion delays of the integration notes; ``make clock-report-bad`` failed
on both of its bad inputs (a missing SPEF, a clock without registers), as
it should.

Release 1.0
-----------

Run "release 1.0": ``git clone`` of commit bed7056 (5f609c5 with the views
of run "views" committed), a new empty build folder, then ``make signoff
SIGNOFF_FLAGS="--record --release"``, from 00:24 UTC. The flow repeated run
"views" byte for byte: 5_1_grt, 5_2_route, 5_3_fill, 6_1_eco and 6_final
databases, the final netlist, the hand-off LEF, both Liberty views, the
hand-off SDC and the picture are equal, and the SPEF and GDS differ only in
their date stamps. The ECO round again routed in one attempt. After the
own checks passed, the sign-off command stopped at 02:45 with "SIGNOFF
ERROR: CI and releases compare figures with the record; write it in a run
of your own": it takes ``--record`` and ``--release`` only in separate
runs. The release was then completed on that build folder, each run with
its own ``--out``:

.. list-table::
   :header-rows: 1

   * - step
     - commit
     - result
   * - ``signoff run --record``, 02:46 to 03:01
     - bed7056
     - SIGNOFF PASS, 29 checks passed (``rebuilt`` 3 of 3: the committed
       views equal the ones just built), 5 not applicable (the record only
       written); runs/signoff.csv renewed and committed as 8526360
   * - ``signoff run --release``, 03:05 to 03:19
     - 8526360
     - SIGNOFF PASS, 30 checks passed, 4 not applicable (frozen, antenna,
       levels, faults), record 19 of 19 within 2%
       (runs/signoff/release-1.0.txt)

Commit 8526360 differs from bed7056 in runs/signoff.csv, the run records
and a paragraph of the bit-slice document, none of which the flow reads, so
the build folder is the one a clean checkout of 8526360 makes. A full
``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of 8526360 in
another empty folder, 03:05 to 05:25 UTC, showed it in one run: SIGNOFF
PASS (30 checks passed, 4 not applicable), with the same figures (runs/signoff/release-1.0-clean.txt).

The figures of the release are those of run "views" in the table above:
setup +51.2 ps at SS (``func``), +113.9 ps (``shift``); hold +7.4 ps at FF,
+14.6 ps at TT, +18.9 ps at SS; clock-pin slew 31.4 ps at TT, none of 8,208
pins over 60 ps; port-register skew 17.6 ps at SS against 47.1; signal slew
0.277 ns at worst against 0.32; static drop 1.74% VDD, 1.56% VSS; power
71.39 mW at TT; 0 routing violations; the DRC deck's rules with no marker
outside the 16 rules that stock blocks break too.

What the release run left out or estimated, from its notes: the drc check
ran the deck on 62 of the die's 308 windows; ASAP7 has no LVS deck, so lvs
traced metal and vias to the cells' pins and extracted no device; equiv and
rtl compared with scan_en at 0 and did not compare scan_out; the SRAM timing
views are typical only, so paths through the macros are estimates; the
macros' power is what their Liberty and power.macro_mw state, so power and
IR drop are estimates; the crossings check takes rst_n and u_cfg_cdc/req as
listed with a reason, without verifying them; activity comes from a run
without cell delays, so glitch power is left out.
