Runs
====

One row a run that decided something. WNS and TNS are setup at SS on clk, hold
is the worst of SS and FF, all in ps. Runs before the clock tree use ideal
clocks and estimated wires.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - first synthesis
     - 861b659
     - synthesis
     -
     -
     -
     -
     -
     - 7,107
     - First synthesis and the lane count
   * - first placement
     - 5edded1
     - detailed placement
     - +27.0
     - 0
     - -15.3 (FF)
     - not run
     - not run
     - 7,219
     - First placement
   * - trial route
     - ad9da2d
     - GDS and views (no scan, no slots)
     - +21.0
     - 0
     - +7.1 (FF)
     - 0
     - 0
     - 7,522
     - Trial route of the first placement
   * - integrated placement
     - b00ee68
     - detailed placement
     - -24.4
     - -24.4
     - -11.1 (FF)
     - not run
     - not run
     - 8,031
     - Integrated route and first full sign-off
   * - integrated route
     - b00ee68
     - GDS, full sign-off
     - +12.6
     - 0
     - -5.3 (SS, sign-off)
     - 0
     - 0 (router), DRC deck passed
     - 8,450
     - Integrated route and first full sign-off
   * - grid and leaves
     - fc3125b
     - global route
     - +5.1
     - 0
     - +8.5 (FF)
     - 0
     - not run
     - 8,467
     - Grid for the strap-end feed, far clock sinks and the clean rebuild
   * - clean rebuild
     - fc3125b, 7a87ae7 (ECO)
     - GDS, full sign-off (all checks pass but pending rows)
     - -14.0 (extracted route, before the ECO round)
     - -35.3
     - -3.5 (FF, before the ECO round)
     - 0
     - 0 (router)
     - 8,467
     - Grid for the strap-end feed, far clock sinks and the clean rebuild
   * - sign-off from empty
     - 456134a
     - GDS, hand-off views, full sign-off: SIGNOFF PASS
     - +0.053
     - 0
     - +5.0 (FF, sign-off)
     - 0
     - 0 (router), DRC deck passed on the sampled windows
     - 8,468
     - Grid for the strap-end feed, far clock sinks and the clean rebuild
   * - reference rows per lane
     - 52aae88 (working tree)
     - ECO round, cut off by a restart
     - +55.4 (extracted route, before the ECO round)
     - 0
     - -3.6 (FF, before the ECO round)
     - 0
     - 0 (router)
     - 8,473
     - Reference rows per lane and closure with margin
   * - views
     - 5f609c5
     - GDS, hand-off views, full sign-off (failed only rebuilt and record)
     - +51.2
     - 0
     - +7.4 (FF, sign-off)
     - 0
     - 0 (router), DRC deck passed on the sampled windows
     - 8,474
     - Reference rows per lane and closure with margin
   * - release 1.0
     - bed7056 (build), 8526360 (release sign-off)
     - GDS, hand-off views, full sign-off with --release: SIGNOFF PASS
     - +51.2
     - 0
     - +7.4 (FF, sign-off)
     - 0
     - 0 (router), DRC deck passed on the sampled windows and two more draws
     - 8,474
     - Reference rows per lane and closure with margin
   * - release 1.0 with reset tests
     - 7e2f0d2
     - GDS, hand-off views, full sign-off with --release from an empty folder: SIGNOFF PASS
     - +51.2
     - 0
     - +7.4 (FF, sign-off)
     - 0
     - 0 (router), DRC deck passed on the sampled windows
     - 8,474
     - Reset tests and the release at commit 7e2f0d2
   * - release 1.0 with the open notch
     - 218bda5
     - GDS, hand-off views, full sign-off with --release from an empty folder: SIGNOFF PASS
     - +51.2
     - 0
     - +7.4 (FF, sign-off)
     - 0
     - 0 (router), DRC deck passed on the sampled windows
     - 8,474
     - Open notch in the abstract
   * - view check
     - 218bda5 (database and views)
     - the Liberty views of release 1.0 against the flat block at SS and FF: failed
     -
     -
     -
     -
     -
     -
     - Liberty views against the flat block
   * - completed views
     - f12723f
     - hand-off views redone on a copy of the release build, own checks and full sign-off with --release (not from an empty folder): SIGNOFF PASS, view check passed
     - +51.2
     - 0
     - +7.4 (FF, sign-off)
     - 0
     - 0 (router), DRC deck passed on the sampled windows
     - 8,474
     - Liberty views against the flat block
   * - release 1.0 with the completed views
     - f12723f
     - GDS, hand-off views, full sign-off with --release from an empty folder: SIGNOFF PASS
     - +51.2
     - 0
     - +7.4 (FF, sign-off)
     - 0
     - 0 (router), DRC deck passed on the sampled windows
     - 8,474
     - Liberty views against the flat block
   * - reset phase
     - da0d4ad (bench and check); release build of f12723f for gatesim
     - RTL bench runs with a handshake monitor; sign-off's lock, design, bench, coverage, gatesim and mutants checks: passed
     -
     -
     -
     -
     -
     -
     - Where the resets fall in the handshake's round
   * - release 1.0 with the reset phase check
     - da0d4ad
     - GDS, hand-off views, full sign-off with --release from an empty folder: SIGNOFF PASS
     - +51.2
     - 0
     - +7.4 (FF, sign-off)
     - 0
     - 0 (router), DRC deck passed on the sampled windows
     - 8,474
     - Where the resets fall in the handshake's round
   * - DRC draws 3 to 14
     - f12723f (release build, same layout)
     - sign-off's drc check with seeds 3 to 14: 12 of 12 passed
     -
     -
     -
     -
     - 0 beyond the stock rules in each draw
     -
     - Where the resets fall in the handshake's round
   * - flat top
     - hand-off folder of the release build of da0d4ad; scripts at the commit that adds this row
     - four instances timed flat in sta under a modelled chip clock tree, SS and FF: passed; failing case (one instance without SPEF) failed
     - +59.4 (SS, top)
     -
     - +5.2 (FF, top; +7.8 between registers)
     -
     -
     -
     - Four instances timed flat under a modelled chip clock tree
   * - flat top, slower tree
     - as above
     - the same with 60 ps clock slew, 150 fF trunk and 40 fF leaf wire: passed
     - +53.2 (SS, top)
     -
     - +1.7 (FF, top; +7.5 between registers)
     -
     -
     -
     - Four instances timed flat under a modelled chip clock tree
   * - power recovery, attempt 1
     - a181a52 without the far-sink change, leaf sizing and downsizing
     - global route; detailed route lost (script edited under the run)
     - +15.2 (global route)
     - 0
     - +9.6 (FF)
     - 0
     - not run
     -
     - Power recovery
   * - power recovery, first ECO round
     - a181a52 (build folder flow2)
     - routed, one ECO round
     - -34.3
     - -51.5
     - +5.4 (FF)
     - 0
     - 0 (router)
     - 8,390
     - Power recovery
   * - power recovery, second round at 5 ps
     - flow2 with the second ECO round
     - routed, two ECO rounds
     - +6.1
     - 0
     - +7.5 (FF)
     - 0
     - 0 (router)
     - 8,391
     - Power recovery
   * - power recovery
     - 2442909 (build folders flow2 and flow3)
     - routed, two ECO rounds (second at 20 ps), GDS, views, sign-off with --record: SIGNOFF PASS; power 68.96 mW
     - +21.2
     - 0
     - +7.5 (FF, sign-off)
     - 0
     - 0 (router), DRC deck passed on the sampled windows
     - 8,392
     - Power recovery
   * - release 1.1
     - 2442909
     - GDS, hand-off views, full sign-off with --release from an empty folder: SIGNOFF PASS, 30 passed; power 68.96 mW
     - +21.2
     - 0
     - +7.5 (FF, sign-off)
     - 0
     - 0 (router), DRC deck passed on the sampled windows
     - 8,392
     - Power recovery
   * - DRC draws 1 to 12, release 1.1
     - 2442909 (build of run "release 1.1")
     - sign-off's drc check with seeds 1 to 12: 12 of 12 passed
     -
     -
     -
     -
     - 0 beyond the stock rules in each draw
     -
     - Power recovery
   * - release 1.2 ECO record
     - a5fe97e (ECO on the final database of run "release 1.1")
     - ECO to GDS and views, sign-off with --record: 27 passed, frozen, goals and electrical failed
     - +19.5
     - 0
     - +8.2
     - 0
     - 0 beyond the stock rules
     - 8,471
     - Release 1.2: STAT_LOAD as an ECO
   * - release 1.2 ECO record 2
     - 6a51c36 (ECO on the final database of run "release 1.1")
     - ECO rebuilt from the patch stage with the port-buffer and exception fixes, to GDS and views, sign-off with --record: SIGNOFF PASS, 30 passed; power 69.05 mW
     - +20.2
     - 0
     - +8.6 (FF, sign-off)
     - 0
     - 0 (router), DRC deck passed on the sampled windows
     - 8,471
     - Release 1.2: STAT_LOAD as an ECO
   * - DRC draws 1 to 12, release 1.2 ECO record 2
     - 6a51c36 (build of run "release 1.2 ECO record 2")
     - sign-off's drc check of the ECO configuration with seeds 1 to 12: 12 of 12 passed
     -
     -
     -
     -
     - 0 beyond the stock rules in each draw
     -
     - Release 1.2: STAT_LOAD as an ECO
   * - release 1.2 ECO record 3
     - the commit that adds this row, after 0411e5d (layout of run "release 1.2 ECO record 2")
     - the patched bench with a one-cycle core reset in ``core_reset``; own checks and the ECO configuration with --record, no flow stage run again: SIGNOFF PASS, 30 passed, figures unchanged
     - +20.2
     - 0
     - +8.6 (FF, sign-off)
     - 0
     - 0 beyond the stock rules
     - 8,471
     - Release 1.2: STAT_LOAD as an ECO
   * - release 1.2
     - 4f8b364 (clean clone, empty build folder)
     - make signoff --release: release 1.1 rebuilt (equal to run "release 1.1") and its configuration SIGNOFF PASS (29 passed, lock not applicable; 30 passed with lock when run again); ECO rebuilt (equal to record 2) and its configuration SIGNOFF PASS, 31 passed
     - +20.2
     - 0
     - +8.6 (FF, sign-off)
     - 0
     - 0 beyond the stock rules
     - 8,471
     - Release 1.2: STAT_LOAD as an ECO
   * - release 1.2 at 833 ps
     - ce2807d (release 1.2's final database of run "release 1.2")
     - timing only, grade configuration and what-if table
     - -87.8
     - -65,510 (1,683 endpoints under 0)
     - +8.6 (FF, sign-off)
     - 0
     - not run
     - 8,471
     - Speed grade 1200
   * - flow baseline at 833 ps
     - ce2807d
     - clock tree
     - -38.2 (clk), -71.5 (path delay)
     - -1,992.6
     - +7.2 (FF)
     - not routed
     - not run
     - 8,339.7
     - Speed grade 1200
   * - grouped chains
     - ce2807d with the grouped stitch, 5b56b57's route script
     - global route
     - -73.2 (clk), -100.2 (path delay)
     - -4,183.0
     - +2.1 (FF)
     - 0
     - not run
     - 8,181.8
     - Speed grade 1200
   * - rtl 1
     - ea70b21
     - clock tree; global route stopped in repair
     - +24.6 (clk), +11.7 (path delay)
     - 0
     - +7.2 (FF)
     - not reached
     - not run
     - 8,560.4
     - Speed grade 1200
   * - rtl 3
     - e0ff9df
     - global route
     - +5.1 (clk), +1.1 (path delay)
     - 0
     - +12.1 (FF)
     - 0
     - not run
     - 8,515.0
     - Speed grade 1200
   * - speed grade 1200 record
     - run "rtl 3"'s routed layout, flow of 324255f
     - sign-off (record): SIGNOFF FAIL on rtl, 28 checks passed
     - +10.4 (output), +20.0 (clk, between registers)
     - 0
     - +6.2 (FF, sign-off)
     - 0
     - 0
     - 8,546.1
     - Speed grade 1200
   * - rebuild of the fixed RTL
     - d97d723
     - global route
     - +2.1 (clk), +3.7 (path delay)
     - 0
     - +8.9 (FF)
     - 0
     - not run
     - 8,353.3
     - Speed grade 1200
   * - ctu rules
     - abf3913
     - detailed route; ECO round 1 stopped while rerouting
     - -39.6 (clk, extracted)
     - -278.8
     - +11.9 (FF)
     - 0
     - 0 (router)
     - 8,395.1
     - CTU starts and cells with dropped rows
   * - ctu rules 2
     - 925b47e (sources of abf3913)
     - sign-off (record, command run by hand): SIGNOFF PASS, 29 checks passed; own view check failed
     - +13.0 (output), +20.0 (clk, between registers)
     - 0
     - +9.6 (FF, sign-off)
     - 0
     - 0
     - 8,501.1
     - CTU starts and cells with dropped rows
   * - new ctu bit
     - c76b424 (flow of 925b47e, views of 4c15665)
     - sign-off (record, make signoff): SIGNOFF FAIL, 27 checks passed; every own check passed
     - -23.0 (clk, ``res_ready`` to ``u_result/read_ptr[1]``), +26.9 (output)
     - -42.9
     - +5.0 (FF, sign-off)
     - 0
     - 0
     - 8,711.4
     - The new_ctu bit and the left slot's validity
   * - skip bit
     - 3ad7a46 (flow of c5c509c)
     - sign-off (record, make signoff): SIGNOFF PASS, 29 checks passed; every own check passed
     - +20.0 (clk), +35.9 (output)
     - 0
     - +8.6 (FF, sign-off)
     - 0
     - 0
     - 8,625.1
     - The new_ctu bit after skipped CTUs
