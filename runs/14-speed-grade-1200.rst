Speed grade 1200
================

The 1.2 GHz grade is release 1.2 at 833 ps instead of 941 ps at SS 0.63 V
100 C, for the same slot: the same function, register map, port cycle
behaviour, pins, pin order and outline. The port budgets stay the
requirements' figures in picoseconds, so every data port keeps 363 to 503 ps
inside the block. The bench is release 1.2's, and it accepts a result from 8
to 19 cycles after the block's last reference read, where release 1.2 offers
it at 8. Its configuration is ``signoff/gyongyos_ibc_1200.toml``.

Sources
-------

Commit ce2807d folds release 1.2 into the sources. The ECO's patches are
applied to ``rtl/``, ``tb/``, ``model/`` and ``tests/``, the design file lists
``ibc_load_count``, and the ECO's stages, configuration and ``eco/`` leave
main. Release 1.2 stays buildable at commit 4f8b364. The grade's
configuration passed ``lock``, ``design``, ``bench`` (16 of 16, 24,175
cycles a CTU), ``coverage`` and ``mutants`` on the folded sources.

Two of the project's own bounds are shares of the period and move with it.
The ``scan_*`` budget in ``func`` is a fifth of the period (166.6 ps in the
SDC, 0.166 ns in the configuration). ``flow.sdc`` bounds the clock crossings,
the resets and the test controls to one core period, now 833 ps, and the
``shift`` mode keeps that bound while its clocks run at 10 ns.

Release 1.2 at 833 ps
---------------------

Run "release 1.2 at 833 ps" timed the final routed database of run "release
1.2" (its ECO flow folder) under the grade's configuration and SDC, with the
flow's extracted SPEF, at commit ce2807d::

    signoff run signoff/gyongyos_ibc_1200.toml --only timing -D flow=REL12/build/eco/flow ...
    make whatif WHATIF_FLOW=REL12/build/eco/flow

Sign-off's timing group read it as follows (excerpt)::

    fail setup/func/SS: -0.087778 ns (at least 0), u_seq/group_lambda[2]$_DFF_P_/QN to
         u_seq/tag2_rate[9]$_DFF_P_/D; 1683 of 17319 endpoints miss, by 65.51 ns in all
    fail output_setup/func/SS: -0.056594 ns (at least 0), u_core_reset/u_sync/q$_DFF_P_/QN
         to cmd_ready; 3 of 211 endpoints miss, by 0.08831 ns in all
    fail setup/shift/SS: -0.057272 ns (at least 0), rst_n to u_cmd/head_q[26]$_DFFE_PP_/D;
         159 of 17315 endpoints miss, by 5.03 ns in all
    pass hold/func/FF: 0.008647 ns (at least 0)
    fail port_skew/func/SS/clk: 0.043085 ns (at most 0.04165); 2 of 668 port registers over

Hold does not depend on the period and stays at +8.6 ps at FF. The port
registers of ``clk`` lie within 43.1 ps of the mean, over 5% of the new
period (41.6 ps).

The table groups every endpoint under the project's margins (+10 ps of setup
at SS, +6 ps of hold) by the unit of its endpoint and the class of its worst
path (runs/whatif/release-1.2-at-833.txt). Depth counts the cells between
the launching register or port and the endpoint, buffers included.

.. list-table::
   :header-rows: 1

   * - unit
     - path class
     - endpoints
     - worst (ps)
     - depth, median
     - depth, largest
   * - u_seq
     - control (rate multiply, read decision, block constants)
     - 101
     - -87.8
     - 13
     - 17
   * - u_cost
     - cost
     - 120
     - -86.3
     - 14
     - 16
   * - u_select
     - min-trees and running best
     - 123
     - -85.8
     - 12
     - 17
   * - lanes
     - reference-row fan-out
     - 794
     - -85.4
     - 14
     - 17
   * - u_ref_align
     - SRAM read, bank mux and aligner
     - 189
     - -83.1
     - 11
     - 13
   * - u_bitmap
     - clock-gate enables
     - 1
     - -80.6
     - 10
     - 10
   * - lanes
     - SAD adder trees
     - 74
     - -77.3
     - 14
     - 16
   * - u_result
     - ports
     - 4
     - -73.6
     - 5
     - 5
   * - u_result
     - min-trees and running best
     - 235
     - -69.6
     - 14
     - 18
   * - u_cmd
     - ports
     - 64
     - -65.9
     - 9
     - 11
   * - outputs
     - ports
     - 4
     - -56.6
     - 6
     - 7
   * - u_org_in
     - ports
     - 14
     - -53.5
     - 3
     - 9
   * - u_cmd
     - control
     - 1
     - -50.4
     - 15
     - 15
   * - u_bitmap
     - control (reconstructed row address into the bitmaps)
     - 128
     - -43.7
     - 12
     - 12
   * - u_select
     - clock-gate enables
     - 1
     - -42.3
     - 14
     - 14
   * - u_result
     - control
     - 4
     - -41.6
     - 16
     - 16
   * - u_seq
     - clock-gate enables
     - 1
     - -38.6
     - 8
     - 8
   * - u_cmd
     - clock-gate enables
     - 1
     - -19.9
     - 12
     - 12

In ``func`` 1,859 endpoints lie under +10 ps and every class misses by 20 to
90 ps. In ``shift`` 202 endpoints lie under +10 ps (worst -56.8 ps), all of
them from ``rst_n`` through the scan-mode reset bypass into the registers of
u_cmd, u_load_count, u_bitmap, u_result, u_org_in, u_seq, u_rec_in, u_cfg_cdc
and u_cur_load. No endpoint lies under +6 ps of hold in either mode, at SS or
FF.

The misses are spread evenly because release 1.1's power recovery downsized
every path at global route until it had 35 ps left at 941 ps, so no path has
more than about 20 ps to give at sign-off. Closing 833 ps by sizing alone
would undo that recovery, while the power goal at 1.2 GHz (25.0 mW) is
release 1.2's 21.08 mW scaled with the clock plus 5%. The work therefore
starts in the RTL, with every class above, and takes 3 to 4 levels of logic
(about 100 ps at SS) off each.

Release 1.2's RTL through the flow at 833 ps
--------------------------------------------

Run "flow baseline at 833 ps" took the folded sources of commit ce2807d
through synthesis, placement and the clock tree with the flow's settings of
release 1.2 and the grade's SDC. The flow's repair after the tree closes
almost every internal path on the placement's wire estimates, at 19.3% SLVT,
and leaves the ports and the scan-mode reset::

    4_cts.rpt:  cells 57888  8339.7 um2   utilization 57.23 %   SLVT 19.3 %
                ss setup  WNS -71.5 ps (path delay), -38.2 ps (clk)   TNS -1992.6 ps
                ss hold   +17.6 ps     ff hold +7.2 ps
                clock clk ss  latency min 318.8 mean 357.0 max 410.2 ps
                          port registers 667 within 53.2 ps
                clock pin slew at the slow corner at most 98.6 ps (u_seq/cur_load)

The what-if table of that database (placement parasitics, propagated clocks)
has 44 endpoints under +10 ps in ``func``, all on port paths (``res_ready``
into the result queue's clock gates -64.2 ps, ``org_*`` into u_org_in -62.9
ps, ``cmd_*`` into u_cmd -29.1 ps), and 124 in ``shift`` (``rst_n`` through
the reset bypass into u_cmd, -93.1 ps). The standard-cell power of the same
database at TT with the workload's activity (``make power-estimate``) is
22.95 mW (sequential 8.22, combinational 11.2, clock 3.53 mW), before
routing and before the power recovery at global route.

Three findings follow for the flow.

- Hold repair after the tree inserted 2,925 buffers, and 2,627 of the pins
  they drive are scan inputs. The chains were stitched by position alone,
  so consecutive flops sat on different branches of the tree (different
  clock gates) at almost every step.
- The port registers spread 53.2 ps around the mean at SS against 41.6 ps.
  The late ones are the 212 command queue entries, each behind its entry's
  clock gate (up to +53 ps); the early ones are the result registers (-24 ps).
- One ungated control flop (u_seq/cur_load) sees 98.6 ps of clock slew at SS
  on the placement estimate.

Scan chains by clock group
--------------------------

The stitch now orders each chain by clock group: flops that share a clock
net follow each other as a serpentine of their own, and the groups follow
each other as a serpentine over their centres. Each chain keeps its strip of
flops and its ports. Run "grouped chains" repeated the flow baseline with
only this change (the sources of ce2807d and the new stitch script):

.. list-table::
   :header-rows: 1

   * - figure after the tree
     - flow baseline
     - grouped chains
   * - hold buffers inserted
     - 2,925
     - 788
   * - cells
     - 57,888
     - 55,603
   * - cell area (um2)
     - 8,339.7
     - 8,173.7
   * - chain wire, seven clk chains and the AXI4-Lite chain (um, Manhattan estimate)
     - 14,600
     - 26,478
   * - setup WNS at SS, clk (ps)
     - -38.2
     - -39.3
   * - hold WNS at FF (ps)
     - +7.2
     - +6.2

The chains cross between branches 6 to 24 times each instead of at almost
every flop, and the chain wire grows by about 12 mm (3% of the block's
routing).

Registers on the trunk
----------------------

The tree builder had hung three registers straight on trunk nets beside the
leaf buffers that those nets drive, u_seq/cur_load among them, which read
98.6 ps of clock slew at SS on the placement estimate. The tree stage now
gives each group of such registers within 30 um a leaf buffer of its own,
driven from the trunk. Run "trunk leaves" repeated the tree stage of run
"grouped chains" on its placed database with this change, by hand and on 3
threads where the flow uses 4::

    trunk clknet_leaf_12_clk: 1 registers go to clktrunkleaf_0
    trunk clknet_1_1__leaf_clk_regs: 1 registers go to clktrunkleaf_1
    trunk clknet_1_0__leaf_clk_regs: 1 registers go to clktrunkleaf_2
    clock pin slew at the slow corner at most 55.5 ps (g_lane[2].u_lane/row_sum[48]$_DFF_P_/CLK)

The worst clock-pin slew at SS fell from 98.6 to 55.5 ps. Setup and the port
skew stayed as they were (-70.8 ps, 53.4 ps). Hold repair inserted 1,261
buffers in this run against 788 in run "grouped chains"; the thread count
differs, and the cause was not looked into, so the count is judged again on
the full build.

The flow baseline at global route
---------------------------------

Run "grouped chains" went on to global route (commit 5b56b57's route script
on the sources of ce2807d). The first incremental route after the slew
repair stopped with GRT-0116, and the stage now routes the whole design
again after each repair. With repair at 15 ps of margin and the power
recovery at 35 ps, the global route's estimate leaves::

    5_1_grt.rpt:  cells 55664  8181.8 um2   SLVT 20.2 %
                  ss setup  WNS -100.2 ps (path delay), -73.2 ps (clk)   TNS -4183.0 ps
                  ff hold   +2.1 ps
                  clock clk ss  latency mean 373.2 ps  port registers 669 within 54.9 ps
                  power recovery: 1,608 cells resized; hold repair: 31 buffers

The standard-cell power of that database at TT is 22.91 mW (sequential 8.29,
combinational 11.1, clock 3.52 mW) on the placement's wire estimate. Release
1.2's RTL therefore misses 833 ps by about 75 ps at global route even with
the repair's upsizing and 20% SLVT, which confirms that the long paths must
be cut in the RTL.

RTL changes
-----------

Commit ea70b21 changes three groups of units, each judged at placement
against the placement of release 1.2's RTL at 833 ps (ideal clocks, the
placement's wire estimates, slack in ps, logic depth in cells). The same RTL
placed twice moved single classes by up to 50 ps, so depth is the steadier
figure.

Ports and control. Every port input now reaches its first register through
at most one cell, inside the cycles that the schedule leaves: the command
queue writes the entry under its write pointer from the pin whenever the
queue has room, and the head takes the port when the queue holds one command
or none, so a command is still in the head two cycles after its acceptance
(L_k = A_k + 2). The original intake registers the port every cycle and runs
its beat count and buffers a cycle behind, with the SRAM write still in the
cycle after acceptance. The result queue has two entries with write and read
pointers, so ``res_ready`` reaches no clock gate. The reconstruction
bitmaps take their set and clear through the data input. Where a next value
needs the port and a term from state, the cell is instantiated (AO21, AOI21,
AO31, AND2, NAND3), so that synthesis keeps the port one cell deep.

.. list-table::
   :header-rows: 1

   * - class
     - release 1.2's RTL
     - commit ea70b21's port units
   * - ``cmd_valid`` into u_cmd
     - -99.6, 7 cells
     - +150, 1 cell
   * - ``org_tvalid``, ``org_tlast`` into u_org_in
     - -63.7, 6 to 8 cells
     - +130, 1 cell
   * - ``res_ready`` into u_result
     - clock-gate enables, 4 to 5 cells
     - flop inputs only, 2 to 3 cells, +120
   * - reconstructed row address into the bitmaps
     - 14 to 15 cells
     - 10 to 11 cells
   * - ``shift`` endpoints under +150 ps (scan-mode reset)
     - 53
     - 0
   * - ``cmd_ready``, ``org_tready``, ``res_valid``, ``rec_ready``
     - -13.8, -0.5, +5.4, +16.2
     - -83.2, -61.3, -38.1, -1.1

The ready outputs got worse. The bench expects a ready to fall in the cycle in
which ``rst_n`` is asserted in scan mode, so each ready is its register gated
by a reset-release term, now an instantiated AO22 of the reset synchronizer.
The synchronizer sits near the middle of the die and the readies leave on
the west and east edges, so the path is wire: across five placements
``cmd_ready`` read from +4 to -83 ps with the same logic. This is left to the
flow's repair and to the placement of the synchronizer.

Sequencer. ``row_end`` and ``group_end`` are registers, and for each way the
column can move (block start, next group, same group) the free bank, the
hold and the bank addresses are formed a cycle ahead, so ``go`` and the
group end only pick one. The head's tag compare, the slots to clear and the
row and bank terms of the head are registered while the next block's rows
load, and the block constants are formed in cycle S and S + 1. The rate
product is spread over the tag pipeline (lambda times the low two bits, then
the third bit and the shift, then the top two bits as a select, since the
length is at most 19). The u_seq endpoints under +150 ps at placement fell
from 98 to 5, the worst from +77.0 to +75.1 ps (``col_u`` into ``rd_en``,
wire to the flops beside the banks), and the largest depth from 19 to 14
cells.

Two changes to the array were tried and dropped: a second copy of the
reference row for lane rows 4 to 7 (256 flops) gained about 10 ps on the
row step and lost 40 ps on the SRAM path, and four copies of the aligner's
selects gave no gain beyond the run-to-run spread. The aligner (A1) and the
two lane steps (A2 and A3) are release 1.2's.

Stages behind the lanes. Release 1.2's A10 to A13 became A10 to A16, each
stage with one two-input add, one compare or one long wire (specification,
"Pipeline"). Compares are split at the byte, since synthesis maps a 16-bit
``<`` as one carry chain. Results leave at E_k + 11 instead of E_k + 8.

.. list-table::
   :header-rows: 1

   * - class (placement slack, depth)
     - release 1.2's RTL
     - commit ea70b21
   * - lanes into the pair sums
     - +122.0, 17
     - +192.5, 15 (A10)
   * - rate into the pair sums
     - +127.3, 17
     - +225.1, 14 (A11)
   * - pair and bottom into the costs
     - +97.8, 17
     - none under +450
   * - costs into the min-tree
     - +98.8, 16
     - +147.7, 14 (A13), +203.7, 16 (A14)
   * - running best into the result queue
     - +93.2, 18
     - none under +450

Synthesis maps for delay relative to the design's worst path: the flow's
speed script has no place for a delay target, so ``ABC_CLOCK_PERIOD_IN_PS``
does not reach the mapper, and a unit mapped alone at 833 and at 550 ps gave
the same netlist. A depth cut in one unit therefore shows fully only once the
other long paths are cut too.

The change adds 656 flops (8,342 to 8,998 in synthesis) and 10 clock gates
(55 to 65): about 550 in the stages behind the lanes, 98 in the sequencer and
10 in the port units. The bench passes 16 of 16 with 24,176 cycles a CTU (24,175 at
release 1.2: the figure runs to the last result, so it grows with the
latency, with the same reads), result latency 11, rows visible in 3 cycles.

Review of the change
--------------------

A review read the requirements, the plan, the changed specification and the
RTL of commit ea70b21, and drove release 1.2's RTL and the grade's with the
same port traffic in a differential simulation outside the project (768 runs
of 100,000 to 150,000 cycles, windows from 1 by 1 to 128 by 64, random and
toggling ``res_ready``, forced cost ties, about 46,000 core resets, scan
mode), comparing every port, the read schedule, the bitmaps, the counts and
every result word each cycle. It found no functional fault. Its findings H1
to H7 are in the design review with the test or run that covers each: the
start rule limits blocks of 9 to 11 reads once the result comes at E + 11
(H1), the drop count moves a cycle later (H2), two documents overstated the
port structure (H3), the model assumed E + 8 (H5), and a mutant that takes
the block limits a read early passed all twelve bench runs (H4). The design
file now runs ``random`` with seed 4 in place of seed 1, which that mutant
fails; ``lock``, ``design``, ``bench`` (16 of 16), ``coverage`` and ``mutants``
pass with it.

Slots for the new stages
------------------------

The bit-slice table gives the registers of A10 and A11 slots in each lane's
tail and those of A12 to A16 slots in the cost block under the notch
(gyongyos-ibc bit-slice placement). The tail grows from half a lane row to
1.25 rows, so the lane rows shrink from 18 or 19 site rows to 17 or 18 in
lanes 0 to 2. A placement of commit ea70b21 with the new table put 5,829 of
5,829 slice registers at their slots, and the moved-register case still
fails the check.

First build of the 833 ps RTL
-----------------------------

Run "rtl 1" took commit ea70b21 (the RTL of the change, the old slot table,
chains by clock group) through the clock tree::

    4_cts.rpt:  cells 57771  8560.4 um2   utilization 58.13 %   SLVT 15.2 %
                ss setup  WNS +11.7 ps (path delay), +24.6 ps (clk)   TNS 0
                ss hold +21.6 ps   ff hold +7.2 ps
                clock clk ss  latency mean 382.6 ps  port registers 816 within 41.8 ps
                clock pin slew at the slow corner at most 55.5 ps
                hold repair: 1,136 buffers
    check_floorplan: utilization 53.60% at the start, 56.94% placed

Against the flow baseline at the same stage, ``clk`` went from -38.2 to
+24.6 ps with less SLVT (15.2% against 19.3%) and 220 um2 more cell area for
the 656 new flops. The standard-cell power of that database at TT is 24.41
mW (sequential 9.10, combinational 11.3, clock 4.01 mW) against 22.95 mW for
the baseline, before the power recovery at global route.

Two port registers lay outside 41.6 ps: the first flops of chains 2 and 3,
which the grouped stitch had taken from gated groups (``u_seq/blk_dyp[9]``
+41.8 ps, ``u_result/status[18]`` +39.5 ps). The stitch now puts the ungated
flops nearest the scan ports at both ends of every chain (commit 88a3ac9).

At global route the setup repair stalled. After 1,190 passes it still held
1,180 endpoints under its margin, every one a scan enable pin of a flop or
clock gate, with the worst at +5.0 ps against the 15 ps margin::

    1190* |  1 | 273 | 25 | 12 | 2 | +0.1% | 4.957 | -13643.6 | 0.0 | 1180 | u_seq/u_tag2_gate/u_icg/SE

The cause is in the flow's SDC. The test controls and the resets carry a
bound of one core period that ignores the capturing register's clock latency,
but their input delay was set at the mean clock arrival, so the launch
counted 410 ps of clock latency as data delay (``input external delay
409.9``), and the scan enable tree had 423 ps of the 833 for the port, four
buffer levels and the clock gate's 85 ps of setup. The same construct gave
release 1.2's ``shift`` misses from ``rst_n`` at 833 ps. The resets and the
test controls now take their input delay at the clock's source (commit
e0ff9df), so the bound is 833 ps of path delay from the pin, as its reason
says. Run "rtl 1" was stopped at global route.

Run "rtl 3"
-----------

Run "rtl 3" built commit e0ff9df (the RTL of ea70b21, the slot table of the
new stages, chains by clock group with ungated ends, leaf buffers for trunk
sinks, the SDC's bound from the pin) from the synthesis of run "rtl 1"::

    4_cts.rpt:  cells 57703  8546.7 um2   utilization 58.07 %   SLVT 14.9 %
                ss setup  WNS +7.5 ps (clk, res_ready into u_result/tail_valid)   TNS 0
                ss hold +14.5 ps
                clock clk ss  latency mean 366.1 ps  port registers 816 within 37.8 ps
                clock pin slew at the slow corner at most 55.1 ps
                hold repair: 564 buffers
    bitslice: 5829 of 5829 at their slots
    check_scan: PASS, 8 chains complete

The scan enable's bound no longer limits the tree stage (its worst path,
``scan_mode`` into a clock gate, has +125.9 ps). The worst ``clk`` paths are
the port inputs of the result queue. Chain 0 has a single ungated flop,
which starts it, so it still ends on a command queue entry; the port
registers lie within 37.8 ps of the mean all the same.

At global route the setup repair left 27 endpoints under its 15 ps margin
with the worst at +5.9 ps (``u_ref_align/ref_rows[248]``), and the power
recovery started from +20.3 ps.

Its global route, with the repair at 15 ps of margin, the power recovery at
35 ps (12,026 cells resized, ended after 500 tries without slack) and hold
repair (4 buffers), reads on the global route's estimate::

    5_1_grt.rpt:  cells 57711  8515.0 um2   SLVT 14.3 %
                  ss setup  WNS +1.1 ps (path delay), +5.1 ps (clk)   TNS 0
                  ff hold   +12.1 ps
                  clock clk ss  latency mean 387.8 ps  port registers 816 within 31.5 ps
                  clock pin slew at the slow corner at most 60.5 ps
                  overflow 0 on every layer, 532,258 um

The worst paths are the flow's own bound on ``scan_mode`` and ``scan_en``
into clock gates (+1.1 to +5.7 ps), which sign-off does not time since its
modes hold both by case analysis; the worst ``clk`` path has +5.1 ps. With no
overflow and timing nearly met, the database went on to detailed routing.

The standard-cell power of that database at TT with the workload's activity
is 23.99 mW (sequential 8.83, combinational 11.3, clock 3.86 mW) on the
placement's wire estimate, against the goal of 25.0 mW. On release 1.2's
RTL the same estimate read 22.91 mW at global route, where sign-off read
21.08 mW on release 1.2's routed layout at 1.0625 GHz, 23.8 mW scaled to
1.2 GHz, so routing may add about 4%, which would bring the grade to the
goal itself. The power is the figure to watch on the routed database.

Run "rtl 3" routed
------------------

Detailed routing of run "rtl 3"'s global route took 54 minutes on eight
threads (peak 24 GB) and ended with no violation (16,233 after the first
pass, 1,812 after the second). Extracted, the routed layout read::

    6_1_eco_before.rpt:  cells 57711  8515.0 um2   SLVT 14.3 %
                         ss setup  WNS +5.1 ps (clk)   +35.3 ps (path delay)
                         ss hold +39.2 ps   ff hold +10.2 ps
                         clock clk ss  port registers 816 within 35.2 ps
                         clock pin slew at the slow corner at most 57.3 ps

The worst ``clk`` path read +5.1 ps both on the global route's estimate and
extracted, so at this period the estimate held. Sign-off's power check on
that database, before any ECO, read 25.13 mW of standard-cell power at TT
(sequential 8.61, combinational 11.45, clock 5.07 mW) against the goal of
25.0 mW. The clock rose from 3.86 mW on the placement's estimate to 5.07 mW
once routed, which is where the estimate of run "rtl 3" at global route fell
short.

Power by cell on that database (sign-off's instance report): the 8,993 scan
flops take 8.61 mW, the BUFx12, BUFx4 and BUFx6f (857 of their 906 on the
tree) 4.95 mW, and the 5,579 XNOR2x2 and 4,127 MAJx2 of the adders 3.83 mW. Three ways to lower
it without a new tree or a new route were timed on the routed database:

.. list-table::
   :header-rows: 1

   * - change on the routed database
     - standard-cell power (estimate)
     - timing
     - taken
   * - none
     - 25.28 mW
     - clk +5.1 ps
     -
   * - every SLVT data cell to RVT (8,265 cells)
     - -0.65 mW
     - not timed
     - no, an upper bound
   * - every LVT cell to RVT (3,152, the tree's buffers among them)
     - -0.24 mW
     - the tree in RVT alone: clk -32.6 ps, port registers within 55.1 ps, clock-pin slew 69.9 ps
     - no
   * - SLVT data cells to RVT where every path through them keeps 20 ps (3,506 cells)
     - -0.31 mW
     - clk +5.1 ps, no new slew violation
     - yes, as the flow's stage ``vt`` (commit 324255f)

The estimate here is scripts/power_estimate.tcl with sign-off's activity and
the flow's SPEF. It read 0.15 mW above sign-off's own figure on the same
database.

ECO rounds and the Vt recovery
------------------------------

The first ECO round (margins 5 ps setup, 8 ps hold) repaired 188 slew
violations with 262 buffers and 110 resized cells and found no setup or
hold endpoint under its margins; its routing of 5,593 nets took about 40
minutes and ended with no violation. The second round started from the
extracted first one at +4.7 ps and repaired the ten endpoints under 20 ps
with eight resized cells, and two hold endpoints with two buffers; it routed
700 nets clean. Extracted, it read +13.6 ps at SS (the estimate of the round
had +20.6 ps; the worst path is ``res_ready`` into ``u_result/tail_valid``
through two hold buffers), hold +8.7 ps at FF, port registers within 37.2
ps. The Vt recovery then turned 3,564 of 8,200 SLVT data cells to RVT at 20
ps, with setup at +13.6 ps as before and no pin over its slew limit, and
SLVT fell from 14.4% to 8.3% of the cells.

Hold buffers: the repair reported 564 insertions in the tree stage, 4 at
global route, none in the first ECO round and 2 in the second. The final
netlist holds 1,092 cells named ``hold`` (1,085 HB2xp67 and 7 BUFx2; the
tree stage's database already 1,086, so the message counts fewer cells than
it inserts, and the earlier counts in this record are the message's). By
the power table's count, cells named ``hold`` or of an HB master, release
1.1 had 3,410. The
cause of the fall is the stitch by clock group with ungated chain ends:
shift paths stay inside a branch of the tree, where the launch and capture
clocks share their buffers.

Record run of the grade
-----------------------

The record run is the layout above, built to the final database, the GDS
and the hand-off views by the flow of commit 324255f, with the own checks
and every sign-off check (``make signoff SIGNOFF_FLAGS=--record``). Its tree
stage, run again at commit 773fae5 (the split and trunk-leaf nets under run
"rtl 3"'s names), wrote a database byte for byte equal to run "rtl 3"'s, so
run "rtl 3"'s global and detailed route stand for it. Sign-off read:

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - record run
   * - setup at SS, ``func``
     - at least +10 ps
     - +10.4 ps (``rec_ready`` from the core reset synchronizer, an output
       budget); +20.0 ps between registers
   * - hold at FF, both modes
     - at least +6 ps
     - +6.2 ps (``scan_in[5]`` into ``u_select/best_done``)
   * - port-register skew at SS, ``clk``
     - at most 41.6 ps
     - 37.2 ps
   * - clock-pin slew at TT
     - at most 60 ps
     - 40.1 ps
   * - standard-cell power at TT
     - at most 25.0 mW
     - 24.84 mW (sequential 8.61, combinational 11.16, clock 5.07 mW)
   * - SLVT
     - at most 35% of cells
     - 8.27%
   * - static IR drop
     - 3% per rail
     - 1.88% VDD, 1.70% VSS
   * - routing and DRC
     - M1 to M7, no overflow, no marker
     - 0 router violations, 0 opens, 0 shorts, 0 deck violations
   * - throughput, latency, rows visible
     - 26,000, 8 to 19, 5
     - 24,176, 11, 3 cycles
   * - utilization at start
     - 53% within one point
     - 53.60%
   * - cells, cell area
     -
     - 57,995 placed, 8,546 um2, 1,092 hold cells

The own checks passed on the final layout: Vt mix (8.27% SLVT), four-state
reset, bit-slice slots (every slice register at its slot), scan shift (8
chains), floorplan, feed points, and the view check at 533 ports. ``make
check-lef-pins`` passed on the hand-off LEF (558 pins, pin order and
outline as release 1.2's), and ``make flat-top`` passed at 833 ps: hold at
FF read +1.8 ps at ``u_result/offer`` from ``res_ready`` in each of the four
instances under the modelled chip tree, 6.9 ps under the block alone, and
every other figure equalled the block's (runs/flat-top/speed-grade-1200-record.txt).

The record run does not pass sign-off: ``rtl`` fails, and every other check
passes (runs/signoff/speed-grade-1200-record.txt). The first sign-off run
failed two checks. ``rebuilt`` compared the committed views, still release
1.2's, with the new ones; ``make views`` copied the new ones. ``rtl`` found
20 registers whose next state differed from the RTL (``u_seq.blk_row_v``
and ``u_seq.row_v``), all fed by ``u_seq.blk_row_base[0]``, which had no
partner in the netlist: bit 0 of 8 by - 7 is always 1, so synthesis ties
the register off, and the comparison starts it free. Listed under
``[[retimed]]`` for the second run, the register was refused: the check's
random runs start no block, so nothing behind it moved ("nothing behind
[[retimed]] changed in the random cycles"). The entry is not kept.

The cause is in the RTL, which held three bits that never change. Commit
d97d723 keeps only bits 9 to 3 of ``blk_row_base`` (by - 1) and joins the
constant 001 in the sum that reads it. The function is the same, and lock,
design, bench, coverage and mutants pass on it, but synthesis of the
changed RTL gave a different netlist (about 1,700 fewer wires), so the grade
is built again from synthesis, and that build's record run comes before
the release run. The figures in runs/signoff.csv under
``gyongyos_ibc_1200`` are this record run's, written by its second sign-off
run; the committed views are its too.

Against release 1.2 (run "release 1.2", 941 ps): setup margin +10.4
against +20.2 ps, hold +6.2 against +8.6 ps, port skew 37.2 against 43.1
ps, standard-cell power 24.84 against 21.08 mW (23.81 mW scaled to the
clock), SLVT 8.27% against 13.51%, cell area 8,546 against 8,471 um2.

The rebuild of commit d97d723, its record run and the release run
(``--release`` from a clean clone in an empty build folder) are still to be
run; the grade is not signed off until the release run ends in SIGNOFF
PASS.

Rebuild of the fixed RTL
------------------------

The build of commit d97d723 (the RTL fix; the stages to global route are
unchanged up to commit 165b92a) started from an empty folder. Its synthesis
differs from run "rtl 1"'s beyond the changed register: 53,539 cells against
55,262 in the synthesis statistics; utilization at the start is 52.86%, and
every slice register is at its slot on the placement. The tree stage read::

    4_cts.rpt:  cells 56107  8377.9 um2   utilization 57.39 %   SLVT 20.6 %
                ss setup  WNS +33.2 ps   TNS 0
                ss hold +20.1 ps   ff hold +7.7 ps
                clock clk ss  latency mean 378.4 ps  port registers 815 within 48.5 ps
                clock pin slew at the slow corner at most 55.2 ps
                hold repair: 524 insertions reported

The port registers lay within 48.5 ps of the mean at the tree, over the
41.6 ps limit (``u_result/res_pop`` and ``u_seq/accum`` late). At global
route, before its repair, they lay within 39.7 ps,
setup read -4.1 ps and hold at FF -12.9 ps::

    5_1_grt_before_repair.rpt:  ss setup -4.1 ps (TNS -7.7)   ff hold -12.9 ps (TNS -352.0)
                                clock clk ss  port registers 815 within 39.7 ps
                                clock pin slew at the slow corner at most 61.3 ps

The repair at global route then met its 15 ps margin everywhere: the worst
setup endpoint read +16.6 ps (``g_lane[3].u_lane/row_sum[29]``) after three
cells were moved to a faster Vt, where run "rtl 3" had stopped at +5.1 ps.
The power recovery then resized 12,632 cells and ended after 500 tries
without slack, and the stage read, on the global route's estimate::

    5_1_grt.rpt:  cells 56183  8353.3 um2   SLVT 19.1 %
                  ss setup  WNS +2.1 ps (clk), +3.7 ps (path delay)   TNS 0
                  ss hold +23.6 ps   ff hold +8.9 ps
                  clock clk ss  latency mean 400.0 ps  port registers 815 within 38.6 ps
                  clock pin slew at the slow corner at most 61.4 ps
                  overflow 0 on every layer

As in run "rtl 3" (+20.3 to +5.1 ps), the recovery took about 15 ps off the
worst path although it keeps 35 ps on the paths it resizes; the cause was not
looked into. Detailed routing and the later stages of this build are still
to be run.
