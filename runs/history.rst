History of release 1.0
======================

Release 1.0 is commit da0d4ad. Its layout was first built at commit bed7056
and has not changed since. Release 1.0 was first signed off at commit
8526360, and four later commits took the name in turn, each for a change of
the bench, the abstract or the Liberty views. Each was signed off again with
``--release`` from a clean checkout in an empty folder. These notes give the
order of those commits and the longer explanations behind the README's weak
points. The figures of each run are in its run record.

Freeze and the change after it
------------------------------

The RTL was frozen at commit b20f172 (specification, "RTL freeze") with the
outline: a die of 216.216 by 136.080 um with its northeast corner notched,
and a core of 211.896 by 131.760 um less a notch of 63.558 by 52.650 um
(24,573 um2). One change followed for a timing report's reason (review
finding I1): each lane keeps its own copy of the reference row register,
with its own clock gate, placed across the middle of its strip. The cycle
behaviour is unchanged.

Release runs
------------

Every release run below ended in SIGNOFF PASS with 30 checks passed, 4 not
applicable (frozen, antenna, levels, faults) and the record's 19 figures
within 2% of runs/signoff.csv. The ECO round routed in one attempt in each
of them.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - change
     - how it was run
     - record
   * - release 1.0
     - bed7056 (build), 8526360 (release)
     - first release, the figures recorded
     - build from an empty folder at bed7056, ``--record`` on it, then
       ``--release`` at 8526360; a second ``make signoff`` from a clean
       checkout of 8526360 in an empty folder (03:05 to 05:25 UTC) passed
       with the same figures
     - Reference rows per lane and closure with margin
   * - release 1.0 with reset tests
     - 7e2f0d2
     - bench measures the handshake round, first-cycle write
     - clean checkout, empty folder, 05:59 to 07:55 UTC
     - Reset tests and the release at commit 7e2f0d2
   * - release 1.0 with the open notch
     - 218bda5
     - hand-off LEF open at the notch
     - clean checkout, empty folder, 08:34 to 10:43 UTC, ``rebuilt`` 3 of 3
     - Open notch in the abstract
   * - release 1.0 with the completed views
     - f12723f
     - completed Liberty views, view check in ``make signoff``
     - clean checkout, empty folder, 12:12 to 14:18 UTC, ``rebuilt`` 5 of 5
     - Liberty views against the flat block
   * - release 1.0 with the reset phase check
     - da0d4ad
     - bench sweeps and the reset phase check
     - clean checkout, empty folder, 14:57 to 17:09 UTC (2 h 12 min, peak
       26.4 GB), ``rebuilt`` 5 of 5
     - Where the resets fall in the handshake's round

Run "completed views" at f12723f (SIGNOFF PASS, ``rebuilt`` 5 of 5) is not a
release run, since it used a copy of an earlier build folder.

The sign-off command refuses ``--record`` and ``--release`` in one run, so a
release takes a recorded, committed run first. The figures of
runs/signoff.csv were written by ``signoff run --record`` on the build of
bed7056 and committed as 8526360. Commit 8526360 differs from bed7056 only
in files that the flow does not read.

One layout
----------

Each release build repeated the one before it byte for byte, from the
synthesized netlist through every database to the final netlist and the
picture (compared with ``cmp``). The hand-off views changed where intended:
the LEF at 218bda5 and the four Liberty models at f12723f. The build of
da0d4ad repeated that of f12723f byte for byte, the LEF and the four Liberty
models included, and its SPEF differs in the date line only. The picture in
the README is the output of run "release 1.0" (6_final.png of bed7056), and
every later release build drew the same file.

The commits after da0d4ad change the README, the integration notes and the
run records, and add ``make flat-top``, which reads the hand-off folder and
changes no view. A comment of scripts/view_session.tcl, an input of ``make
handoff``, changed with it, so a build at a later commit redoes the hand-off
step.

Reset tests
-----------

Commit 7e2f0d2 made each reset run measure the handshake round from the
ports (16 to 17 ``clk`` cycles, where the documents had stated about 24) and
fail if its sweep is shorter. It also placed a read and a write in the first
``axil_clk`` cycle out of every AXI4-Lite reset. The check that places that
access found the scan-mode round's read one cycle late, which was fixed.

Commit da0d4ad added the reset phase check (tests/test_reset_phase.py, in
``make test``). A monitor bound into the register copy's handshake, compiled
only by that check, measures where each reset of ``core_reset``,
``axil_reset`` and ``both_resets`` falls in the handshake's round. It found
the sweeps of the earlier release commits short:

- no ``axil_rst_n`` reset fell in the cycle after the hold register's load
- the core resets of ``both_resets`` fell in odd ``clk`` cycles of the round
  only

The bench now places the ``axil_reset`` port at its cycle after the waiting
access, and delays the core reset of ``both_resets`` by one ``clk`` cycle
from round 10 of 17. Every position from 1 to 16 (``clk``) and from 1 to 8
(``axil_clk``) is hit. The 17th cycle of the occasional 17-cycle core round
(5 of 480 rounds in ``core_reset``) is hit by no reset and is not required.

The edges of the two clocks drift by 1 ps an ``axil_clk`` cycle against each
other (1,883 ps against two ``clk`` cycles of 941 ps). The resets of a run
lie about 600 ``axil_clk`` cycles apart and meet different phases. The check
counts cycles and does not sort the resets by that phase.

Open notch in the abstract
--------------------------

Until commit 218bda5 the hand-off LEF obstructed the notch: 89% of M4 and
44% of M5 beside the ``rec_*`` pins, and every other layer whole. It also
buried the feed ends of the east leg's M9 straps. The integration notes said
at the time that M4 and M5 were open, and the own LEF check tested only the
pins' edges. The layout itself draws nothing in the notch.

Since 218bda5, scripts/lef_notch.py cuts the obstructions from the notch on
every layer, opens the east leg's M9 strap ends to the notch edge, and
checks both, with a failing case. ``make notch-access`` routes the 77
``rec_*`` pins from ports across the notch (77 of 77 routed, 0 violations,
about a minute). It fails with GRT-0116 on the notch obstructed as the
writer's abstract had it. Releases before 218bda5 carry the old LEF.

The LEF gives the block its bounding rectangle as size, since LEF has one
rectangle a block and the kit defines no OVERLAP layer. A placer that takes
the size as the footprint sees the reconstruction unit overlap the block.
The east leg's M9 straps end 1 um below the notch, and the chip grid reaches
them through the notch over the reconstruction unit (integration notes,
"Abutment at the notch"). The routing check reaches the pins from ports on
the die edge. It places no cell in the notch and routes no supply.

Liberty views
-------------

The view check (``make view-check``) was added after the release run at
218bda5 and failed on the views of OpenROAD's timing-model writer.
Clock-to-output for setup was within 0.3 ps of the flat block, but the
writer gives one arc an output, the latest path, which a top also reads for
hold (``res_valid`` 139.7 ps optimistic at SS). The inputs' constraints
carried no OCV and were 4 to 34 ps optimistic (33.6 ps at worst).

Commit f12723f completed the views in ``make handoff`` with
scripts/view_min.py. Each model is written in a session with one corner
loaded, from the SDC without driving cells. The inputs' setup and hold
constraints then get the block's OCV derates, and each corner gains a model
of the outputs' earliest arcs (``gyongyos_ibc_ss_min.lib`` and
``gyongyos_ibc_ff_min.lib``, read with ``-min``). Through the completed
models every one of the 533 ports' setup and hold slack is within 0.3 ps of
the flat block's at SS and FF. Release commits 218bda5 and earlier carry the
writer's views.

ECO round and DRT-1231
----------------------

On earlier runs the router stopped the ECO round with DRT-1231, having lost
the access point of an untouched scan pin (SI or SE of an SDFH flop) in its
third or fourth pass. A probe on the routed database found no pin's access
point changed by the round's edits. The cause lies in the router and is not
fixed. Routing the nets of the named pin's cell again from the first pass
cured it.

Through release 1.0 the round read the pins from a hand-kept list
(flow/eco_pins.txt, four pins named on earlier runs) and, when it stopped
anyway, ran again with the pins the router had named, at most twice. The
round now finds the pins from the router's own DRT-1231 message alone. A
round that stops is run again with every pin named so far, at most twice,
and the flow reports the attempt that routed. In every release run of
release 1.0 the round routed in one attempt, as each run's record says, and
placed 22 cells, as in run "views" (record "Reference rows per lane and
closure with margin").

Four instances timed flat
-------------------------

No chip top exists here. ``make flat-top`` times four instances of the
hand-off netlist, SPEF and
``func`` SDC flat in ``sta`` at SS and FF under a modelled chip clock tree (a
root and a leaf buffer a clock, set wire loads, no layout). Between
registers, setup and hold stay within 0.3 ps of the block alone. The ports'
budgets lose the tree's early and late spread above the block, since the
hand-off SDC counts each input delay from a register clock pin
(``-reference_pin``) and the timer removes no common clock path for it. Hold
at FF from ``rec_data[45]`` fell from +7.4 to +5.2 ps, and to +1.7 ps in a
slower modelled tree. It falls further with more latency above the block.
The record "Four instances timed flat under a modelled chip clock tree" has
the runs.
