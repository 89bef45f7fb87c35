gyongyos-ibc integration notes
==============================

These notes are for the chip team that places the four instances of
gyongyos-ibc, one per encode pipe. The ports, registers and port budgets are
in the gyongyos-ibc interface document, and the behaviour in the
specification.

Views
-----

``make handoff`` writes the views of the block into ``build/handoff/``:

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - the routed block, streamed from the final database with the
       platform's layer map, cells kept as instances
   * - LEF
     - the abstract: the bounding rectangle as its size, the notch free of
       obstructions on every layer, every pin on its edge, and the supply
       straps' ends on M9 open to the outline
   * - Liberty
     - two timing models a corner, for SS and for FF: ``gyongyos_ibc_ss.lib``
       with each output's latest clock-to-output paths, read with ``-max``,
       and ``gyongyos_ibc_ss_min.lib`` with its earliest, read with
       ``-min`` (FF likewise); the inputs' setup and hold constraints in
       both carry the block's 5% OCV derates. Each corner's models are
       written in a session that loads only that corner, from an SDC
       without driving cells
   * - netlist
     - the final Verilog netlist, with the scan chains
   * - SPEF
     - one parasitics file, ``gyongyos_ibc.spef``, extracted from the final
       layout
   * - SDC
     - ``func`` and ``shift``, as signed off

The ASAP7 platform of the flow has one set of extraction rules, so a single
SPEF, ``gyongyos_ibc.spef``, serves both the SS and the FF corner.

The views in ``views/`` are the 1.2 GHz grade's, from the record run that the
README names, and the first line of each names its source. Release 1.2 was built as an ECO on release 1.1's layout, with the
pins, pin order, outline and port budgets of release 1.1, and the 1.2 GHz
grade keeps the same pins, pin order and outline (``make check-lef-pins``
compares a hand-off abstract with release 1.2's).

Each Liberty model is written by its own OpenROAD process with one corner's
libraries loaded (``make handoff``; logs ``7_handoff_ss.log`` and
``7_handoff_ff.log``), since a session with several corners gives the fast
model the slow corner's delays and hides hold misses at the top. In the
committed views, ``res_valid``'s clock-to-output at the smallest load
(1.44 fF) is 390.5 ps in ``gyongyos_ibc_ff.lib`` and 656.2 ps in
``gyongyos_ibc_ss.lib`` (295.1 and 501.3 ps in the ``_min`` models).

Accuracy of the Liberty views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

OpenROAD's ``write_timing_model`` writes each output's latest
clock-to-output path only, and each input's setup and hold constraint at
nominal delay. A top then reads hold at the outputs against the latest
path, and its ``set_timing_derate -cell_delay`` does not reach constraint
arcs. ``make handoff`` therefore completes the models
(scripts/view_min.py): it times the flat block at each corner and writes
the inputs' constraints with the block's OCV derates (5%), and a second
model a corner whose output arcs are the earliest clock-to-output paths at
nominal delay, at each load of the table. A top reads both of a corner:

.. code-block:: tcl

   read_liberty -corner ss -max gyongyos_ibc_ss.lib
   read_liberty -corner ss -min gyongyos_ibc_ss_min.lib

and applies the same 5% OCV derate as the block's SDC to cells and nets. A
top with a different derate gets the inputs' constraints at 5% all the same.

``make view-check`` (scripts/view_check.py, and part of ``make
signoff``) compares the models with the flat block at SS and at FF: one
session times the final database with its SPEF, another the two models in
a wrapper, both with the clocks at their ports, every data port at 0 ps
against its clock, 4 fF on every output, scan off and the 5% derates, and
it compares the worst setup and hold slack at each of the 533 data and
scan ports within 3 ps. View minus flat, in ps (positive: the view is
optimistic), on the final database of run "release 1.0 with the open
notch":

.. list-table::
   :header-rows: 1

   * - models
     - setup, SS
     - hold, SS
     - setup, FF
     - hold, FF
   * - as written by ``write_timing_model`` (commit 218bda5;
       517 ports, the scan ports not compared)
     - +0.2 to +33.6
     - +8.0 to +139.7 (``res_valid``)
     - +0.2 to +20.5
     - +3.8 to +90.8 (``res_valid``)
   * - completed, with the models of the earliest paths (commit f12723f,
       the views of release 1.0;
       533 ports)
     - 0.0 to +0.3
     - -0.3 to 0.0
     - 0.0 to +0.3
     - -0.3 to 0.0

``res_valid`` shows the gap that the completed models close: at SS it
changes 482.7 ps after the ``clk`` edge on its earliest path
(``u_result/offer`` through three gates and the output buffer), while the
model of the latest paths gives 622.4 ps under the early derate. The
models' input constraints are computed at an ideal input slew, as the
writer's were. ``make view-check-bad`` runs the check on a model written
from the SDC with driving cells and not completed, which fails (run
records, "Liberty views against the flat block").

Outline and pins
----------------

The block is a rectangle of about 1.6 to 1 with its northeast corner
notched by 30% of the width and 40% of the height, for the reconstruction
unit. The exact die and core polygons are given in the specification
(section "Floorplan, power and clock"). Every input is budgeted for a
``BUFx4_ASAP7_75t_R`` driver and every output for a 4 fF load. The delays
outside the block count from the mean clock arrival at the block's
registers (see the clock section below).

Pin positions and counts are from the final layout of run "release 1.0"
(built at commit bed7056). Release 1.0 is commit da0d4ad, whose release
build (run "release 1.0 with the reset phase check") is byte for byte the
same layout, as were those of commit f12723f (run "release 1.0 with the
completed views") and earlier, so every figure of these notes from run
"release 1.0" or run "views" holds for it. The pins of run "power
recovery" lie at the same places, since the floorplan stage is unchanged:

.. list-table::
   :header-rows: 1
   :widths: 16 30 16 8 30

   * - interface
     - ports
     - edge, layer
     - pins
     - budget outside the block (``func``)
   * - original stream
     - ``org_tdata``, ``org_tvalid``, ``org_tlast``, ``org_tready``
     - west, M4
     - 131
     - 470 ps input delay, 420 ps output delay
   * - commands
     - ``cmd_data``, ``cmd_valid``, ``cmd_ready``
     - west, M4
     - 66
     - 380 ps input delay, 420 ps output delay
   * - core clock and reset
     - ``clk``, ``rst_n``
     - west, M4
     - 2
     - ``rst_n``: at most 833 ps to the registers, no clock budget
   * - reconstructed rows
     - ``rec_addr``, ``rec_data[23:0]``
     - notch, west inner edge, M4
     - 35
     - 330 ps input delay
   * - reconstructed rows
     - ``rec_data[63:24]``, ``rec_valid``, ``rec_ready``
     - notch, south inner edge, M5
     - 42
     - 330 ps input delay, 420 ps output delay
   * - results
     - ``res_data``, ``res_valid``, ``res_ready``
     - east, below the notch, M4
     - 162
     - 420 ps output delay, 470 ps input delay
   * - AXI4-Lite
     - ``axil_*``, with ``axil_clk`` and ``axil_rst_n``
     - south, M5
     - 100
     - 940 ps input and output delay on ``axil_clk``, and ``axil_rst_n``
       as ``rst_n``
   * - scan
     - ``scan_in``, ``scan_out``, ``scan_en``, ``scan_mode``
     - south, M5
     - 18
     - a fifth of the clock's period as input and output delay: 166.6 ps in
       ``func`` (376.6 ps for chain 7 on ``axil_clk``), 2,000 ps in
       ``shift`` (10 ns)

Signals use M1 to M7 inside the block, and M8 (horizontal) and M9
(vertical) carry its power mesh.

Abutment at the notch
~~~~~~~~~~~~~~~~~~~~~

The reconstruction unit sits in the notch, a rectangle from (152.658,
83.430) to (216.216, 136.080) um of the die. The ``rec_*`` pins lie on the
notch's two inner edges, 35 on the west inner edge between y = 85.6 and
133.4 um and 42 on the south inner edge between x = 155.9 and 213.5 um.
The layout draws nothing inside the notch on any layer, and the abstract
obstructs nothing there: its first line under the macro records the notch's
rectangle, and the neighbour's wires reach the ``rec_*`` pins on M4 and M5
from inside the notch. The 330 ps input budget is the tightest of the
block's inputs, because the reconstruction unit abuts. ``rec_ready`` is a
flop of the block, gated by the core reset, with a 420 ps output budget.

``make notch-access`` routes the 77 ``rec_*`` pins of the committed
abstract from the notch, as a chip router would: a top of the block's
outline holds the block and one port for each pin on the die edge across
the notch from it, and global and detailed routing must connect all 77
nets with no violation (scripts/notch_access.tcl). On the abstract of
release 1.0 (unchanged since commit 218bda5) it routed all 77 with 0
violations. The abstract that
OpenROAD's writer gives, with the notch obstructed on every layer and 89%
of M4 and 44% of M5 inside the notch still obstructed beside the pins,
failed global routing (GRT-0116) in the same script (run record "Open
notch in the abstract").

The abstract's size is the bounding rectangle, 216.216 by 136.080 um,
because LEF gives a block one rectangle and the kit's technology LEF
defines no OVERLAP layer for a rectilinear outline. The notch shows only
as the absence of obstructions. A placer that takes a block's size as its
footprint sees the reconstruction unit overlap the block; the top must
place the neighbour in the notch itself, as fixed.

The block's M9 straps end 1 um short of the outline: at y = 2.151 um on
the south edge, at y = 133.929 um on the north edge west of the notch, and
at y = 82.430 um in the east leg, 1 um below the notch's south edge. The
abstract leaves M9 free between each strap's end and its edge, so the chip
grid continues every strap at its end, the east leg's through the notch
over the reconstruction unit. How the chip grid and the reconstruction
unit share M9 over the notch is the chip's to plan.

Clocks
------

``clk`` (833 ps) and ``axil_clk`` (1,883 ps) are asynchronous, and each has
one tree inside the block. The SRAM clock pins hang on the register tree.
The port budgets count from the mean arrival at the block's registers, so
the chip's tree must be balanced to the block's insertion delay, not to its
clock pin.

``make clock-report`` measures the insertion delay on the final database
and its SPEF with ``func`` and propagated clocks, in one session for SS and
one for FF. The figures are nominal (the SDC's OCV derates are removed) and
count every flip-flop's clock pin, with the eight SRAM clock pins apart.
Sign-off's clock figures count the registers of this level only, which is
why they are given here. From the final database of run "power recovery":

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - registers
     - earliest
     - latest
     - skew
     - SRAM clock pins
   * - ``clk``
     - SS
     - 7,833
     - 303.4 ps
     - 393.5 ps
     - 90.1 ps
     - 253.3 to 303.1 ps
   * - ``clk``
     - FF
     - 7,833
     - 180.1 ps
     - 235.0 ps
     - 54.9 ps
     - 154.0 to 182.6 ps
   * - ``axil_clk``
     - SS
     - 375
     - 174.5 ps
     - 184.5 ps
     - 10.0 ps
     - none
   * - ``axil_clk``
     - FF
     - 375
     - 98.9 ps
     - 106.1 ps
     - 7.2 ps
     - none

At SS the earliest ``clk`` register is in the register copy
(``u_cfg_cdc/shadow[64]``) and the latest in the bitmaps
(``u_bitmap/bitmap[110]``), behind one of the gates added for power. At FF
they are a lane's row sum and ``u_cost/bottom[6]`` in the cost block. The
mean arrivals that the port budgets count from are sign-off's, from the same
run:

.. list-table::
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 341.9 ps
     - 252.0 ps
     - 201.9 ps
   * - ``axil_clk``
     - 174.8 ps
     - 126.9 ps
     - 100.5 ps

Sign-off measured the skew at the port registers at 42.5 ps (SS, ``clk``,
the register copy's ``u_cfg_cdc/shadow[31]`` early) against 47.1 ps, 5% of
the period, and 23.2 ps at FF. Release 1.0 had 17.6 ps at SS.

Flat timing of four instances
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make flat-top`` (scripts/flat_top.py) times four instances flat in
``sta`` under a modelled chip tree: for each clock a ``BUFx24`` root and
one ``BUFx12f`` leaf an instance, set wire loads, no layout. Each instance
keeps the hand-off ``func`` SDC with its names prefixed and takes the
hand-off SPEF. ``sta`` takes a net's parasitics at its driver's net, which
for a net that enters an instance is the top's, so the block's port nets are
read again as nets of the top.

- Between registers, hold and setup inside each instance equal the block
  alone.
- The ports' budgets lose the early and late spread of the chip's tree
  above the block. The hand-off SDC gives each input delay with
  ``-reference_pin`` at a register clock pin of the block, and the timer
  removes no common clock path for such a delay, so the loss grows with
  the chip's latency above the block.

On run "skip bit"'s hand-off folder (runs/flat-top/skip-bit.txt) hold at FF
reads +6.4 ps at the top against +10.1 ps for the block alone, at
``u_rec_in/r1_addr[10]``, and setup at SS +20.0 ps in both.

A top should therefore time the ports from the neighbours' own registers
(for the ``rec_*`` pins, the reconstruction unit's), where the common part
of the tree is removed as it is inside the block, and not place the
block's port budgets under its tree unchanged. The model has no skew
between the leaves and no wire resistance; a real top's figures are the
chip's to measure.

Resets
------

Each reset port may fall and rise at any time: a two-flop synchronizer in
its own domain carries both edges (in scan mode the port drives the reset
directly). A domain is in reset from the second edge of its clock after the
port falls to the second edge after it rises, and none of its ports accepts
a transfer meanwhile.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - alone
   * - ``rst_n``
     - 8 ``clk`` cycles
     - empties the core (queued commands, originals, results in flight are
       lost) and keeps the register file. The core takes a fresh register
       copy, and ``cmd_ready`` rises within 40 ``clk`` cycles, or within 40
       ``clk`` cycles of the AXI4-Lite domain leaving reset, if that is
       later
   * - ``axil_rst_n``
     - 8 ``axil_clk`` cycles
     - returns the registers to their defaults and leaves the core on its
       copy. The first CTU that starts 48 ``clk`` cycles or more after the
       reset ends takes the defaults

The resets may come in any order, alone or together. The lengths count
cycles of the domain's own clock, which must run during the reset because
every register but the synchronizers clears synchronously. After power-up both resets are needed once, and commands
are accepted only after the first register copy, so ``cmd_ready`` waits for
the AXI4-Lite domain to leave reset. The reset tests are listed in the
interface document (section "Reset tests"), with the measurement that the
swept resets fall in every cycle of the register copy's handshake.

Scan and clock gating
---------------------

The block has full scan with the ASAP7 scan flop, whose output is QN only.
A chain of odd length therefore returns its pattern inverted. The four first
stages of the synchronizers (``u_core_reset``, ``u_axil_reset``, and the
request and acknowledge of the register copy) are on no chain. From the
final netlists of run "release 1.0" and run "power recovery", which have
the same chains:

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
     - ports
   * - 0 to 6
     - ``clk``
     - 1,118 (chains 0 and 3) or 1,119
     - ``scan_in[0]`` to ``scan_in[6]``, ``scan_out[0]`` to ``scan_out[6]``
   * - 7
     - ``axil_clk``
     - 373
     - ``scan_in[7]``, ``scan_out[7]``

The shift is signed off at 10 ns on both clocks (100 MHz, mode ``shift``)
with ``scan_en`` and ``scan_mode`` at 1. No chain crosses a clock, so no
lockup latch is needed, and the two clocks may shift together. In
``func`` both must be 0.

- ``scan_en`` selects the scan input of every flop and is also the test
  enable of every clock gate, so gated registers shift.
- ``scan_mode`` bypasses both reset synchronizers, so each reset port then
  drives its domain directly in the same cycle. It may only fall once the
  reset ports have been high for two edges of each clock, or the domains
  drop back into reset.
- In capture (``scan_en`` at 0) every clock gate opens on its functional
  enable.

Clock gates are explicit in the RTL, one ``ICGx`` cell for every register
group with a common enable. The final netlist of run "power recovery" has
53 of them (each lane's copy of the reference row has its own, and so have
the command queue's entries, the bitmap slots and the running best's
partitions), and synthesis inserted none of its own.

Power grid and IR drop
----------------------

The block's grid has M1 and M2 rails, M5 and M6 straps, a macro grid on M5
for the SRAM pins, and a top mesh of 2 um straps on M8 and M9 at a 6.4 um
pitch. The block is fed at both ends of each of its 33 M9 straps a rail (66
points a rail), 1 um inside each strap's end: at y = 3.151 um in the south,
and at y = 132.929 um west of the notch and y = 81.430 um in the east leg
in the north. The chip grid must continue the M9 straps at these ends. The
feed points of the
sign-off configuration are generated from the layout (``make
power-sources``).

The 3% limit applies to the sum of the chip grid's drop and the block's.
Sign-off's static analysis at TT (0.7 V), with ideal supplies at the 66
points and the power of the sustained workload below, gives the block's own
share. From run "power recovery":

.. list-table::
   :header-rows: 1

   * - rail
     - block's drop
     - worst place
     - left to the chip grid
   * - VDD
     - 1.66% (11.6 mV)
     - at ``u_rec_bank1``, (80.7, 113.1) um
     - 1.34% (9.4 mV)
   * - VSS
     - 1.51% (10.6 mV)
     - a macro clock buffer, at (69.8, 43.7) um
     - 1.49% (10.4 mV)

The figures hold only where every feed point is reached. A strap end left
unfed raises the drop of its region, most in the east leg, whose straps are
fed from the notch side and the south edge only.

Power
-----

Sign-off computes the power at TT in mode ``func`` from the activity of the
sustained workload (``+test=workload``, 89,945 ns at release 1.2's 941 ps) in a
simulation without cell delays, so glitch power is left out. Each SRAM
counts with its Liberty power (typical view, about 3.0 mW at the workload's
activity) plus the 3 mW stated for it in the sign-off limits, which is added
to every macro instance. From run "power recovery" (release 1.0 in
brackets):

.. list-table::
   :header-rows: 1

   * - part
     - power
   * - standard cells (clock tree 4.01, sequential 6.87, combinational
       10.10 mW by sign-off's groups)
     - 20.98 mW (23.39)
   * - eight SRAMs, from their Liberty
     - 23.98 mW (23.99)
   * - eight SRAMs, stated 3 mW each
     - 24.00 mW
   * - total, sign-off's figure
     - 68.96 mW (71.39)
   * - four instances
     - 275.8 mW (285.6)

Whether the Liberty power and the stated 3 mW describe the same current is
not known. With the SRAMs at the stated 3 mW alone the block takes 45.0 mW.
The IR drop above was computed with the total of 68.96 mW.

What rests on estimates
-----------------------

- The eight macros are ``fakeram_256x64`` of the ASAP7 platform, which has
  only a typical Liberty view. Sign-off times the macro paths at every corner
  with that view under a 10% derate, so every figure on a macro path is an
  estimate, and so are the power and the IR drop.
- Sign-off's drc check runs the deck on a sample of the die's windows. In
  run "release 1.0 with the reset phase check" it printed:

  ::

     PASS  drc          3 of 3 items passed, 704 s
             note: black boxes with no layout, taken as their LEF pins: fakeram_256x64
             note: the deck ran on 62 of the die's 308 windows; --seed draws others
             note: 41413 markers lie in 16 rules that stock blocks break too, and are not judged

  The following draws were run on this layout. Each printed the same window
  count, passed 3 of 3 items and had no marker outside the rules that stock
  blocks break too:

  - the draw without ``--seed`` in run "views" and in every sign-off run
    since, from run "release 1.0" to run "release 1.0 with the reset phase
    check" (41,413 markers in 16 such rules each time)
  - ``signoff run --only drc --seed 1`` and ``--seed 2`` on the GDS of run
    "views" (record "Reference rows per lane and closure with margin")
  - seeds 3 to 14 on the release build of commit f12723f (record "Where the
    resets fall in the handshake's round", section "More DRC draws")

  On the layout of release 1.1 (commit 2442909), the draws below were run,
  with the same window count, 3 of 3 items passed each time and no marker
  outside the rules that stock blocks break too:

  - the draw without ``--seed`` in run "power recovery" and in run
    "release 1.1" (42,077 markers in 16 such rules each time)
  - seeds 1 to 12 on the build of run "release 1.1"
    (runs/signoff/drc-seeds-1-12-release-1.1.txt; 39,222 to 42,384 markers
    in 16 or 17 such rules)

  The number of distinct windows that the draws on either layout reached
  was not counted, and the full deck was not run on the whole die. The SRAMs are
  black boxes in the deck's runs, taken as their LEF pins.
- ASAP7 has no LVS deck. Sign-off's LVS traced the GDS's metal and vias to
  the cells' pins and extracted no device.
- Equivalence and the RTL comparison were run with ``scan_en`` at 0 only.
- One set of RC rules serves the slow and the fast corner.
