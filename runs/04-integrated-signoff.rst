Integrated route and first full sign-off
========================================

Run: ``make route final gds FLOW_DIR=build/int`` on the frozen RTL and outline
(RTL of commit b20f172, flow of commit b00ee68), with the scan swap,
the bit-slice slots and the chain stitching in, then
``signoff run signoff/gyongyos_ibc.toml -D flow=build/int`` with every check.
The final database came from the filled route, without the ECO stage.

.. list-table::
   :header-rows: 1

   * - stage
     - SS setup WNS (ps)
     - SS hold (ps)
     - FF hold (ps)
     - other
   * - 3_place (ideal clocks)
     - -24.4 (one endpoint, before the intake fix)
     - +12.4
     - -11.1
     - utilization 53.00% at the floorplan
   * - 4_cts
     - +6.2
     - +17.1
     - +8.1
     - port registers within 26.3 ps of the mean
   * - 5_1_grt
     - +5.3
     - +14.6
     - +10.0
     - overflow 0, M2 at 43.6%
   * - 5_2_route
     -
     -
     -
     - 16,324 router markers after the first pass, 0 after the last
   * - 6_final, extracted (flow report)
     - +12.6
     - -7.3
     - -4.9
     - 59,031 cells, 8,450 um2, SLVT 19.5%

Sign-off's own lines (the whole output is kept in runs/signoff/)::

    FAIL  slack        30 of 36 items passed, 221 s
            fail hold/func/SS: -0.005268 ns (at least 0), scan_in[2] to u_seq/tag2_rate[7]$_DFF_P_/SI; 2 of 16581 endpoints miss
    FAIL  clocks       14 of 16 items passed, 672 s
            fail slew/func/TT: 111.91 ps (at most 60), u_cost/bottom[0]$_DFF_P_/CLK; 3 of 8040 pins over
    FAIL  ir           0 of 2 items passed, 739 s
            fail drop/VDD: 6.8886 % (at most 3), 48.2 mV at _71818_ (84.78, 89.91)
            fail drop/VSS: 6.315 % (at most 3), 44.2 mV at u_rec_bank1/u_ram (80.666, 112.704)
    PASS  drc          3 of 3 items passed, 827 s
    PASS  lvs          7 of 7 items passed, 252 s
    figures: bench_cycles_per_ctu=24175 synth_cells=55096 cell_area_um2=8450.1 power_mw=71.189
             setup_slack_ns=0.012611 hold_slack_ns=-0.005268
    SIGNOFF FAIL gyongyos_ibc (not signed off): 23 passed; failed: crossings, ir, slack, clocks, electrical, record

Passed: lock, size, structure, placement, design, equiv, coverage, bench,
grid, macros, parasitics, corners, lvs, rtl, power, routing, exceptions,
constrained, sdc, gatesim, drc (on 62 of the die's 308 windows, with 28,643
markers in the 17 rules that stock blocks break too), mutants, goals.

Diagnosis and the fixes that followed:

- Hold: two endpoints, both scan inputs into SI pins, 3 to 5 ps short. The
  route's own repair had left them, and the ECO stage (hold repair on the
  routed database with extracted parasitics) had not been run. Fix: the ECO
  stage, now preceded by ``repair_design``.
- Slew: six pins 18 ps over the 320 ps Liberty limit at SS, the worst the
  enable of a lane's load gate. Fix: ``repair_design`` at the start of the
  ECO stage.
- Clock slew: three fixed slice registers at the east end of the cost block
  hang on a leaf buffer that the tree builder left far from them (112 ps at
  TT against 60). Not fixed; the tree needs a leaf cluster for the cost
  block's slots.
- IR drop: fed only at the two ends of the M9 straps, the 1.6 um straps at
  a 21.6 um pitch drop 48 mV (6.9%) at 71 mW. Not fixed; the grid needs wider
  and denser M8 and M9 straps, which reruns the back end.
- Crossings: a shift-mode entry for the held data matched nothing, because
  the sign-off does not search the shift mode. The entry was removed.
- Mutants passed with one survivor in the result queue (a new result pushed
  in the cycle the head leaves), which gets a directed test.

ECO round on this route (``make final gds FLOW_DIR=build/int`` with the ECO
stage as the final source): ``repair_design`` and hold repair gave 166 new or
resized cells and 331 nets to route again. The ECO's detailed route stood at
573 markers after its first pass and 284 after the second, about 24 minutes
in, and was stopped there for the session's time. Its database was not
written, so the figures above remain those of the layout without the ECO,
and the next run is that ECO round taken to completion, then the sign-off run
with ``--record``.
