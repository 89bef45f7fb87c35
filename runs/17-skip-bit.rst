The new_ctu bit after skipped CTUs
==================================

A CTU sent after skipped CTUs at its predecessor's right-neighbour position
still kept the left slot. The RTL of commit 3ad7a46 fixes that, commit
f4bd72d changes the interface, specification and design review (T5), and
commit ba963f0 the bench and the model's tests. The flat top's hold miss on
run "new ctu bit" came from the check's own model of the top, which lost the
parasitics of the block's port nets (commit 62023a4), and the setup miss at
sign-off from the ECO rounds' hold repair (commit 23726d3). The 1.2 GHz grade
was laid out again from synthesis (run "skip bit").

A right neighbour after skipped CTUs
------------------------------------

``ibc_seq`` kept the left slot when the new CTU's tag was the current one's
plus one and its position was the right neighbour's. Tags are the sequence
number modulo 4, so CTU n + 1 + 4k at the right neighbour's position passes
that test too. An encoder that searches only the CTUs that changed sends
such a CTU whenever the skipped CTUs fill whole pictures (one picture of
2,040 CTUs at 3840x2160), and the new CTU then searched the earlier picture's
CTU and the rows sent for it as its left CTU. Its command's ``new_ctu`` bit
did not enter the test.

The test is now ``left_follows = ctu_valid && !head.new_ctu && ...``, and the
interface asks the encoder to set ``new_ctu`` on the first command of every
CTU whose sequence number is not one more than that of the CTU before it. A
CTU with the bit keeps no left slot, so a bit on a CTU that did follow its
left neighbour costs that CTU its left search. Traffic without skipped CTUs
and with the bit clear is unchanged. The change is one gate in the clear and
``left_valid`` logic.

Cases
-----

``tags`` gained ``case_bit_after_skip``: CTU 0 at ``ctu_x`` 5 (pixels 0),
its cell (0,7) at 50, then five cycles later a tag 1 CTU at ``ctu_x`` 6
(pixels 200) with one candidate at (-8,0). Without the bit the CTU is the
right neighbour and finds the cell at 9600 (8x8) and 4800 (halves). With the
bit, after a core reset, every partition must be invalid, the cell sent again
after the start must be dropped (8 rows, ``STAT_DROPS`` read back), and one
left slot must be counted as cleared by the bit. On the RTL of commit 26db63a
with the new bench the case fails in all five partitions::

    ERROR cycle 18605: block 1 (session 8, tag 1, ctu 6,1, bx 0 by 0) partition 0: expected bv (0,0) cost 65535, seen bv (-8,0) cost 9600
    ERROR cycle 18605: block 1 (session 8, tag 1, ctu 6,1, bx 0 by 0) partition 1: expected bv (0,0) cost 65535, seen bv (-8,0) cost 4800

The scoreboard stops that run first. Run with a scoreboard that lacks the
bit's term, the case's own check fails the same way. On 3ad7a46 the case and
all twelve bench runs pass.

``case_bit_redundant`` set the bit on a right neighbour and expected its left
cell found. It is ``case_bit_marks`` now and expects every partition invalid,
as the interface says. ``workload`` had set the bit on the CTUs at ``ctu_x`` 2
and 4, which follow their left neighbours, and under the new rule they lost
their left search (99,997 valid candidates against 161,935). It now sets the
bit on its first CTU only, as an encoder that skips no CTU may, and keeps
161,935 valid candidates, so the power figure's activity is unchanged. The
model gained two tests, one on the core's start rule and one that replays
the bench case. Each fails on a scratch copy of the model without the bit's
term.

``lock``, ``design``, ``bench`` (16 of 16, 24,176 cycles a CTU),
``coverage`` (99.70% of lines, 99.52% of branches) and ``mutants`` (29 of
30) pass on ba963f0's bench (``make signoff-fast``). The survivor is still
``rtl/ibc_bitmap.sv:32``, ``rst`` inverted in slot 0's clock gate enable. The
model tests, the bench-log replay and the reset phase check pass (89 tests).

The flat top's port nets
------------------------

On run "new ctu bit" ``make flat-top`` failed hold at
``u_org_in/taken_last`` by 54.1 ps at SS, 78.7 ps under the block alone. The
path reported in the block alone (the hand-off netlist, SPEF and ``func`` SDC
in ``sta``) and in the top showed the cause::

    block alone   24.4 fF   86.9 ps slew   org_tlast (in) 54.4 ps, wire1922 59.5 ps   hold +32.9 ps
    top            1.5 fF   17.3 ps slew   org_tlast (in)  2.8 ps, wire1922 29.5 ps   hold -54.1 ps

The clock arrivals at the reference pin and at ``taken_last`` differed by
61.5 ps alone and 64.9 ps at the top, so the data path made the difference.
``sta`` looks a net's parasitics up at its driver's net. For a net that
enters an instance from a top port or a leaf buffer that is the top's net,
and ``read_spef -path`` puts the block's port net on the instance's side, so
at the top every input and clock port net of the block had no wire. The
check counted drivers without parasitics inside the instances only, and the
top ports are no such driver.

``scripts/flat_top.py`` now writes the block's port nets again as nets of the
top (the port node becomes the top port or the leaf buffer's output, the pins
and inner nodes the instance's, coupling goes to ground as ``sta`` does with
the block's SPEF, and the leaf wire of the modelled tree sits on the clock
nets in place of its ``set_load``). The check also counts drivers without
parasitics on an instance's ports and fails when either count differs from
the block alone. ``make flat-top-bad`` (``ibc2`` without SPEF) fails on both
counts (59,163 against 274 inside, 343 against 14 on the ports;
runs/flat-top/no-spef-bad-port-nets.txt).

On run "new ctu bit"'s hand-off folder (runs/flat-top/new-ctu-bit-port-nets.txt):

.. list-table::
   :header-rows: 1

   * - figure
     - block alone
     - top, before
     - top, commit 62023a4
   * - hold at SS
     - +24.6 ps (``write_data[114]``)
     - -54.1 ps (``taken_last``)
     - +19.0 ps (``write_data[114]``)
   * - hold at FF
     - +3.1 ps (``write_data[114]``)
     - -44.6 ps (``taken_last``)
     - -0.7 ps (``write_data[114]``)
   * - setup at SS
     - -26.2 ps (``read_ptr[1]``)
     - -25.2 ps
     - -31.8 ps

Between registers the top equals the block alone, as before. Every earlier
flat-top figure in the records was taken without the port nets' wires.

The ECO rounds' hold repair
---------------------------

Run "new ctu bit" missed setup at SS by 23.0 ps on ``res_ready`` into
``u_result/read_ptr[1]``. Replayed on that run's ``6_1_eco`` (a scratch
session, not committed), the second round's setup repair left the path at
+47.5 ps and its hold repair then put ``hold8614`` (HB2xp67) in front of
``res_ready`` for another endpoint, which left +4.8 ps on the round's own
estimate. The new nets have no wires until they are routed, and the path read
-26.2 ps extracted. The hold repair ran with no setup margin. With
``-setup_margin 25`` the same replay placed two buffers elsewhere and left the
path at +53.6 ps, so each round's hold repair now keeps the round's setup
margin.

The repair also left ``u_org_in/write_data[114]`` at +3.1 ps of hold at FF
(RSZ-0064) with 146.0 ps of setup at SS, and sign-off read +5.0 ps there,
under the project's 6 ps. After the repair each endpoint under the hold
margin now gets HB1xp67 delay cells of its own at its cell (``insert_buffer
-load_pins``), one at a time while its setup slack covers another cell and
the round's margin, three at most. Replayed on that run's ``6_final``, seven
``write_data`` pins at +3.1 to +9.9 ps went to +10.8 to +17.8 ps, with setup
+102.0 ps or more.

The hold stage
--------------

Run "skip bit" (below) showed what the rounds' rerouting does to the ports'
long nets. Its first round left every endpoint over +9.6 ps of hold at FF
once extracted. The second round changed 8 cells and rerouted 170 nets, and
``org_tvalid`` into ``u_org_in/ready_other`` then read +4.0 ps, with +41.5 ps
of setup at the D pin (``org_tlast``'s path), too little for a delay cell
there. The layout with the Vt recovery's database as final (a first pass of
``make signoff``, before the stage was in the flow) read hold +2.4 ps at FF at
sign-off, and the flat top +0.3 ps at ``ready_other``. So a stage after the
Vt recovery (``make hold``, flow/scripts/hold_eco.tcl, commit c5c509c) starts
from ``6_3_vt`` with its own extraction and gives each endpoint under the
hold margin (10 ps) HB1xp67 cells at the input pin of its hold path with the
most setup slack, while that slack covers a cell and 25 ps. It then places and
reroutes as a round does. On this run it put one cell at
``u_org_in/u_ready/A`` (+138.2 ps of setup there) and rerouted 11 nets in
one attempt.

Run "skip bit"
--------------

The flow ran on the sources of 3ad7a46 from an empty folder, at 4 threads
with detailed routing at 12. Synthesis to the Vt recovery took 2 h 56 min
with the flow of commit 23726d3, and the hold stage, final, GDS and views
another 45 min with that of c5c509c, which changes nothing before the hold
stage.

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - hold at FF (ps)
     - note
   * - synthesis
     -
     -
     - 55,560 cells, utilization 53.82% at the start
   * - tree
     - +17.5
     - +7.6
     -
   * - global route
     - +14.8
     - +6.8
     - no overflow
   * - detailed route, extracted
     - +16.0
     - -6.2 (SS -15.0)
     - 0 violations, 36 min
   * - ECO round 1, extracted
     - +16.3
     - +9.6
     - routed in attempt 2 of 3 (DRT-1231); 16 hold buffers, 6 delay cells
   * - ECO round 2, extracted
     - +28.0
     - +4.0
     - 8 cells changed, 1 delay cell (``write_data[119]``)
   * - Vt recovery
     - +20.1
     - +4.0
     - 3,766 cells to RVT
   * - hold stage, final report
     - +20.0
     - +10.1
     - 1 delay cell

``make signoff SIGNOFF_FLAGS=--record``, after ``make handoff`` and ``make
views``: every own check passed (runs/signoff/skip-bit-own-checks.txt; the
view check's largest difference 0.3 ps, runs/view-check/skip-bit.txt), and
the sign-off command ended in SIGNOFF PASS with 29 checks passed
(runs/signoff/skip-bit-record.txt)::

    slack setup/func/SS | 0.020037 ns (at least 0), u_ref_align/ref_rows[232]$_DFF_P_/QN to g_lane[3].u_lane/row_sum[50]$_DFF_P_/D
    slack output_setup/func/SS | 0.035862 ns (at least 0), u_core_reset/u_sync/q$_DFF_P_/QN to cmd_ready
    slack hold/func/FF | 0.008555 ns (at least 0), rec_addr[10] to u_rec_in/r1_addr[10]$_DFF_P_/D
    clocks port_skew/func/SS/clk | 0.026203 ns (at most 0.04165), u_cmd/entry[20]$_DFF_P_/CLK at 0.3932, mean 0.367
    clocks slew/func/TT | 44.289 ps (at most 60), g_lane[1].u_lane/row_sum[85]$_DFF_P_/CLK
    ir drop/VDD | 1.8711 % (at most 3)
    ir drop/VSS | 1.6609 % (at most 3)
    SIGNOFF PASS gyongyos_ibc_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record

Shift setup is +155.4 ps, standard-cell power 23.71 mW at TT on the workload
(77.85 mW with the macros' stated power), SLVT 9.45% of cells, cell area
8,625.1 um2. The DRC deck ran on its default draw of 62 of the 308 windows.
check-lef-pins (558 pins, pin order and outline of release 1.2) and
check-views-lef pass on the new views.

.. list-table::
   :header-rows: 1

   * - figure
     - run "new ctu bit"
     - run "skip bit", 6_3_vt as final
     - run "skip bit"
   * - setup at SS, sign-off
     - -23.0 ps
     - +20.1 ps
     - +20.0 ps
   * - hold at FF, sign-off
     - +5.0 ps
     - +2.4 ps
     - +8.6 ps
   * - flat top, hold at FF
     - -44.6 ps (port nets without wires)
     - +0.3 ps
     - +6.4 ps
   * - sign-off
     - SIGNOFF FAIL, 27 passed
     - SIGNOFF FAIL, 28 passed (``rebuilt``: views/ not yet copied)
     - SIGNOFF PASS, 29 passed

``make flat-top`` passes on the new views (runs/flat-top/skip-bit.txt). Hold
at FF reads +6.4 ps at the top against +10.1 ps for the block alone, at
``u_rec_in/r1_addr[10]``, hold at SS +18.7 against +24.3 ps, and setup at SS
+20.0 ps in both. ``make notch-access`` routes the 77 ``rec_*`` pins across
the notch with no violation.

Not checked: the DRC deck on the whole die (one draw of 62 windows), and
LVS with devices (the kit has no deck). Commit 80b29ff moved the steps that
the rounds and the hold stage share into one file after this run, and that
flow has not been run to the end. The release run of 1.3 from a clean clone
has not been started.
