Grid for the strap-end feed, far clock sinks and the clean rebuild
==================================================================

Three changes to the back end (commit fc3125b) after the first full sign-off
run (record "Integrated route and first full sign-off"), judged on the placed
and globally routed design, then one ``make signoff`` from a clean checkout.
The RTL and the outline are those of the freeze (commit b20f172).

Grid for the strap-end feed
---------------------------

The first full sign-off run read 6.89% static drop on VDD and 6.32% on VSS,
against 3%, with the block fed at both ends of its M9 straps only. Its
instance powers put 48 mW of the block's 71 mW in the eight SRAMs, which sit
along the north and south edges, close to the feed points.

The trials ran ``runs/grid-trials/ir_trial.tcl`` on the placed database of that
run (build/int/3_place.odb), with each grid of ``runs/grid-trials/variants/``
built anew by pdngen in place of the database's, the layer resistances and
instance powers of the sign-off run's ir check (its ir/VDD.tcl), and a feed
square of the strap's width at each end of every M9 strap. Instances that the
placed database lacks draw nothing, so the trials' total is 66.2 mW, 7% under
the sign-off run's. Each trial took 27 s on one thread.

.. list-table::
   :header-rows: 1

   * - variant
     - M7
     - M8 and M9
     - SRAM grid halo (um)
     - VDD drop
     - VSS drop
   * - v0 (grid of the first run)
     - 0.544 um, 21.6 um pitch
     - 1.6 um, 21.6 um pitch
     - 2
     - 6.37%
     - not run
   * - v2
     - 0.544 um, 5.4 um pitch
     - 1.6 um, 21.6 um pitch
     - 2
     - 5.09%
     - not run
   * - v3 (M6 and M7 over the SRAMs)
     - 0.544 um, 21.6 um pitch
     - 1.6 um, 21.6 um pitch
     - 2
     - 5.44%
     - not run
   * - v1
     - 0.544 um, 21.6 um pitch
     - 2.0 um, 6.0 um pitch
     - 2
     - 2.66%
     - not run
   * - v4
     - 0.544 um, 5.4 um pitch
     - 2.0 um, 6.0 um pitch
     - 2
     - 2.39%
     - not run
   * - v5 (v4 and M6, M7 over the SRAMs)
     - 0.544 um, 5.4 um pitch
     - 2.0 um, 6.0 um pitch
     - 2
     - 2.32%
     - not run
   * - v0h
     - 0.544 um, 21.6 um pitch
     - 1.6 um, 21.6 um pitch
     - 1
     - 5.81%
     - 5.98%
   * - v1h
     - 0.544 um, 21.6 um pitch
     - 2.0 um, 6.0 um pitch
     - 1
     - 1.40%
     - 1.57%
   * - v4h
     - 0.544 um, 5.4 um pitch
     - 2.0 um, 6.0 um pitch
     - 1
     - 0.81%
     - 0.86%

Two causes showed in the voltage maps. The straps themselves: 1.6 um of M9
at 0.401 ohm a square carries each strap's share over up to 65 um from either
end, and M8 and M9 at their largest width of 2 um on a 6 um pitch took most
of the drop away (v1). And single rows: with v4 the worst points, 17 mV, lay
on one row rail just above each SRAM's halo, where the core's M5 straps,
trimmed at the SRAM grid's halo, ended just short of the rail; that rail was
fed from 40 um away. With the SRAM grid's halo at 1 um, inside the placement
halo of 2 um, those rails get their vias and the worst point moved to the
general field (v1h, v4h).

The grid chosen is v1h with the wide straps' spacing raised from 1.0 to
1.2 um, above the deck's 1 um rule for wide M8 and M9 (M8.S.8, M9.S.8), on a
6.4 um pitch; M7 keeps its 21.6 um pitch, since v4h's denser M7 was not
needed for the limit. On the placed database of run "grid and leaves" below
(the new grid as pdngen drew it in the flow, no variant): 1.65% on VDD and
1.45% on VSS. The feed points of the sign-off configuration are written from
the layout's DEF by ``scripts/power_sources.py`` (``make power-sources``): 66
points a rail.

Before the rebuild, the grid of run "grid and leaves" was streamed from its
placed database (no signal wires) and read by the kit's DRC deck cut to its
M5 to M9 and V4 to V9 rules (KLayout, 65 s). It gave only the deck's
auxiliary via-shape markers (V7.M8.AUX.2 182, V6.M7.AUX.2 28, V4.M5.AUX.2 2,
V5.M6.AUX.2 2); the same cut of the deck on the first run's grid, which
passed sign-off's drc check, gave the same kinds (147, 28, 2, 6). The full
deck on that placed database was stopped unfinished after 65 minutes.

Far clock sinks
---------------

The first run's clocks check failed on three cost-block slice registers
(u_cost/bottom[0..2]) with 111.9 ps of clock-pin slew at TT against 60. The
cost block's pair clock has a leaf of 20 sinks: 17 registers near x = 150 um
and the three slice registers at x = 3 to 10 um, in lane 0's column. The tree
builder clusters a gated clock with few sinks into one leaf; the flow's step
that brings a leaf buffer to the middle of its sinks put it 120 um from those
three.

The clock-tree step now gives each group of a leaf's sinks that lies farther
than 30 um from the leaf's median sink a tree buffer of its own, driven from
the leaf net and placed at the group's middle (flow/scripts/cts.tcl, "FAR
SINKS"). In run "grid and leaves" it split 28 leaves; the farthest group was
the three cost-block registers, 155 um from their leaf's median. The worst
clock-pin slew at SS after the tree, with the flow's placement estimate, fell
from 142.9 ps (the first run's 4_cts.odb) to 37.9 ps.

Run "grid and leaves"
---------------------

``make grt FLOW_DIR=build/b2`` from the first run's synthesis (unchanged), with
the new grid, the far-sink buffers, slew repair to 10% under the Liberty
limit after the tree and at global route, and the ECO round's own margins
(setup 0 ps, hold 5 ps).

.. list-table::
   :header-rows: 1

   * - stage
     - SS setup WNS (ps)
     - SS hold (ps)
     - FF hold (ps)
     - other
   * - 4_cts, first run
     - +6.2
     - +17.1
     - +8.1
     -
   * - 4_cts, this run
     - +7.6
     - +17.8
     - +7.9
     - 58,945 cells, utilization 57.67%
   * - 5_1_grt, first run
     - +5.3
     - +14.6
     - +10.0
     - overflow 0
   * - 5_1_grt, this run
     - +5.1
     - +18.3
     - +8.5
     - overflow 0; M2 43.2%, M7 0.2%

The run stopped at global route, as planned: the clean rebuild below repeats
it from an empty build folder.

Clean rebuild
-------------

``git clone`` of commit fc3125b into an empty folder, then
``make signoff SIGNOFF_FLAGS=--record`` (FLOW_DIR build/flow). Synthesis,
floorplan, grid, placement, clock tree and global route repeated run "grid
and leaves" exactly (the same 5_1_grt report, the same 3_pdn.odb checksum).

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - result
   * - synthesis to global route
     - 24 min (07:20 to 07:44)
     - as run "grid and leaves"
   * - detailed route (8 threads)
     - 41 min, 23.4 GB peak
     - 16,779 markers after the first pass, 0 after the seventh
   * - fill and extraction
     - 1 min
     - flow report on the extracted route: setup -14.0 ps at SS (TNS -35.3
       ps, 7 endpoints), hold -3.5 ps at FF (24 endpoints)
   * - ECO round, first attempt (commit fc3125b)
     - 26 min
     - repair: 2 slew buffers, 4 Vt swaps (setup +4.0 ps in the flow's view),
       13 hold buffers (hold +5.1 ps); 19 cells, 45 nets; the router
       stopped in its third pass with DRT-1231, u_seq/blk_dyp[0]$_DFF_P_/SI
       without an access point
   * - ECO round, second attempt (commit f10283c)
     - 33 min
     - new cells padded by a site, 155 neighbouring cells' signal nets
       rerouted too (280 nets); stopped again with DRT-1231 on the same pin,
       18 um from the nearest changed cell, on a net that kept its wires
   * - ECO round, third attempt (commit 7a87ae7)
     - about 50 min, 25.9 GB peak
     - access points computed again (``pin_access``) before the router; the
       cell of the pin that DRT-1231 named had its signal nets rerouted too
       (284 nets); 1,117 markers after the first pass, 0 after the fourth
   * - final report, GDS, hand-off views, own checks
     - about 20 min
     - own checks passed (Vt mix, four-state reset, bit-slice slots, scan
       shift through 8 chains, floorplan, feed points)
   * - sign-off run (``-j 8``)
     - 12 min
     - 22 checks passed; failed only "nothing fails under the pending row"
       for electrical, slack, crossings, clocks, ir and record

The sign-off run's figures (runs/signoff/clean-rebuild.txt, and the timing
reports of its slack check):

- Setup at SS, ``func``: +0.1 ps, from u_ref_align/ref_rows[203] to
  g_lane[3].u_lane/row_sum[97] (the reference row into a lane's row sum);
  the next two, +3.7 and +4.6 ps, have the same shape. At TT and FF the worst
  setup paths are port inputs (res_ready into the result block's clock gate,
  +151.7 and +220.6 ps). In ``shift`` at SS: +73.4 ps (rst_n into the command
  queue).
- Hold at FF, ``func``: +5.0 ps, from g_lane[1].u_lane/top_right0[3] to
  u_cur_load/next_rows[44]; then +5.1 ps (u_select/min_cost[37] to
  u_result/tail[84]). At SS: +14.6 ps, scan_in[7] into
  u_axil_regs/regs[1]. In ``shift`` at FF: +5.0 ps (the same path as in
  ``func``).
- Static drop fed at the M9 strap ends: 1.69% on VDD (worst at
  u_rec_bank1), 1.59% on VSS, against 3%.
- Clock-pin slew at TT: 32.4 ps at worst, none of 8,040 pins over 60 ps.
  Signal slew: worst 0.287 ns at SS, none over.
- Routing: 0 global-route overflow, 0 detailed-route markers, the DRC deck's
  258 rules passed.

Before and after, from the first full sign-off run (commit b00ee68) to the
clean rebuild's sign-off run:

.. list-table::
   :header-rows: 1

   * - figure
     - first full run
     - clean rebuild
   * - setup at SS (ps)
     - +12.6
     - +0.1
   * - hold, worst corner (ps)
     - -5.3 (SS)
     - +5.0 (FF)
   * - clock-pin slew at TT, worst (ps)
     - 111.9, 3 pins over
     - 32.4, none over
   * - signal slew
     - 6 pins over at SS
     - none over
   * - static drop VDD / VSS
     - 6.89% / 6.32%
     - 1.69% / 1.59%
   * - cell area (um2)
     - 8,450
     - 8,468
   * - power at TT (mW)
     - 71.19
     - 71.35
   * - sign-off
     - FAIL: crossings, ir, slack, clocks, electrical, record
     - FAIL only on pending rows with nothing under them (now removed)

Setup fell from +12.6 to +0.1 ps. The extracted route of this run read
-14.0 ps before the ECO round (the first run's +12.6 needed no round), and
the round's setup margin is 0 ps, so it mends what misses and no more. The
cause of the 26 ps between the two routes was not traced; the grid, the
far-sink buffers and the slew margin all changed placement and routing. The
margin is thin, and a change anywhere upstream can tip it.

Sign-off from an empty folder
-----------------------------

Run "sign-off from empty": ``git clone`` of commit 456134a (the clean
rebuild's fixes and its recorded runs/signoff.csv, with the pending rows that
had nothing under them removed), a new empty build folder, then one
``make signoff`` with no flags, 14:41 to 17:18 UTC (2 h 37 min).

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - result
   * - synthesis to global route
     - 31 min
     - 3_pdn.odb, 3_place.odb, 4_cts.odb and 5_1_grt.odb byte-equal to the
       clean rebuild's
   * - detailed route, fill, extraction
     - 47 min
     - 16,779 markers after the first pass, 0 at the end; 5_2_route.odb and
       5_3_fill.odb byte-equal to the clean rebuild's
   * - ECO round, first attempt
     - 30 min
     - 19 cells, 280 nets to route again; stopped with DRT-1231 on
       u_seq/blk_dyp[0]$_DFF_P_/SI, which the make rule then listed
   * - ECO round, second attempt
     - 32 min
     - that pin's cell rerouted too (284 nets); 1,117, 328, 300 and 0
       markers after the four passes; 6_1_eco.odb and 6_final.odb
       byte-equal to the clean rebuild's
   * - final report, GDS, hand-off views, own checks
     - about 4 min
     - Vt mix 19.45% SLVT of 59,223 cells; four-state reset, 0 unknown; 5,146
       of 5,146 slice registers at their slots; scan shift through 8 chains;
       floorplan 53.00% at the start, 55.97% placed; 66 feed points a rail
   * - sign-off run (``-j 8``)
     - 12 min
     - SIGNOFF PASS: 29 checks passed (lock included), 5 not applicable
       (frozen, antenna, rebuilt, levels, faults); the figures equal
       runs/signoff.csv (record, 19 of 19 items)

Its sign-off output is runs/signoff/signoff-from-empty.txt. The figures are
the clean rebuild's above: setup +0.053 ps at SS, hold +5.0 ps at FF (both
modes), +14.6 ps at SS; clock-pin slew 32.4 ps at TT, none of 8,040 pins
over 60 ps; port-register skew 35.9 ps at SS against 47.1; signal slew 0.287
ns at worst against 0.32; static drop 1.69% VDD, 1.59% VSS; 0 of 59,881
signal nets open, 0 routing violations, 0 shorts; the DRC deck's 258 rules
with no marker outside the rules that stock blocks break too (40,423 markers
in 17 such rules, not judged). The layout picture, runs/images/final.png, is
byte-equal to this run's.

What the sign-off run left out or estimated, from its notes: the drc check
ran the deck on 62 of the die's 308 windows of 10 um (the command samples a
die of this size); ASAP7 has no LVS deck, so lvs traced metal and vias to
the cells' pins and extracted no device; equiv and rtl compared with scan_en
at 0 and did not compare scan_out; the SRAM timing views are typical only,
so paths through the macros are estimates; the macros' power is what their
Liberty and power.macro_mw state, so power and IR drop are estimates; the
crossings check takes rst_n and u_cfg_cdc/req as listed with a reason,
without verifying them.

Two more draws of the drc check's windows on the same GDS, ``signoff run
--only drc --seed 1`` and ``--seed 2`` (each 62 windows, 4 cores, 11 min),
passed too, with 39,668 and 39,526 markers in the same 17 stock rules. How
far the three draws overlap was not measured, so at most 186 of the 308
windows have been read; the full deck on the whole die was not run.
