History of the releases
=======================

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


Releases 1.1 and 1.2 at 1.0625 GHz
----------------------------------

The README's state of release 1.2 (commit 512a2df), kept here as it stood
when the 1.2 GHz grade began. Release 1.1's record is "Power recovery" and
release 1.2's is "Release 1.2: STAT_LOAD as an ECO".

Targets and results
~~~~~~~~~~~~~~~~~~~

Release 1.2 is commit 4f8b364, the signed-off release. It adds the
read-only register ``STAT_LOAD`` (the search load of the last complete CTU) as
an ECO on release 1.1's routed database, with release 1.1's RTL, bench and
flow scripts left as they are (record "Release 1.2: STAT_LOAD as an ECO").
Its figures are from run "release 1.2": one
``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of 4f8b364 in
an empty build folder, which rebuilt release 1.1, applied the ECO and ran the
own checks and the sign-off configuration of each
(runs/signoff/release-1.2.txt). The ECO configuration ended in SIGNOFF PASS,
31 passed (its ``record`` check applies to a release run). Release 1.1's configuration passed every check it ran, but read
``lock`` as not applicable, since the checkout's folder had no original of the
locked limits beside it (29 passed); its sign-off command was run again in
the same build folder with the original in place and ended in SIGNOFF PASS,
30 passed, ``lock`` 3 of 3. The run rebuilt release 1.1's layout, netlists
and views equal to those of run "release 1.1" (GDS apart from date stamps,
SPEF apart from its date), and the ECO's layout equal to that of record run
"release 1.2 ECO record 2" (GDS apart from date stamps, SPEF apart from its
date, final netlist byte for byte, patched synthesis apart from its source
paths), so the figures equal that record's (runs/signoff.csv). Each ECO
round routed in its first attempt. The record runs before it ("release 1.2
ECO record", which failed ``frozen``, a goal and ``electrical`` port buffers,
and "release 1.2 ECO record 2" and "record 3", which passed) are in the
record.

Release 1.1 is commit 2442909, the start of release 1.2, and stays buildable
at its commit; release 1.2's make rebuilds it before the ECO. It recovers
standard-cell power from release 1.0 at the same clock, outline, pins and
function (record "Power recovery"). Its figures are from run "release 1.1",
a release run of the same kind, which ended in SIGNOFF PASS (30 passed)
(runs/signoff/release-1.1.txt).

Release 1.0 is commit da0d4ad and stays buildable at its commit. Its figures
are from run "release 1.0 with the reset phase check", a release run of the
same kind.

::

  | target | limit | release 1.0 | release 1.1 | release 1.2 | state |
  |---|---|---|---|---|---|
  | standard-cell power, TT, sustained workload | goal at most 21.4 mW (``power_mw`` at most 69.4) | 23.39 mW (71.39) | 20.98 mW (68.96) | 21.08 mW (69.05) | goal met |
  | core clock, setup at SS 0.63 V 100 C | 941 ps, 28 ps uncertainty, 5% OCV; project margin +10 ps | +51.2 ps (``func``), +113.9 ps (``shift``) | +21.2 ps (``func``), +57.8 ps (``shift``) | +20.2 ps (``func``), +50.7 ps (``shift``) | met |
  | hold at SS, TT and FF, both modes | 8 ps uncertainty; project margin +6 ps at FF | +7.4 FF, +14.6 TT, +18.9 SS | +7.5 FF, +19.1 TT, +28.9 SS | +8.6 FF, +20.3 TT, +23.5 SS | met |
  | AXI4-Lite clock | 1,883 ps, asynchronous | met | met | met | met |
  | port-register skew at SS (``clk``) | 5% of the period, 47.1 ps | 17.6 ps | 42.5 ps | 43.1 ps | met |
  | clock-pin slew at TT | 60 ps | 31.4 ps | 42.5 ps | 42.5 ps | met |
  | signal slew | Liberty, 0.32 ns at SS | 0.277 ns | 0.304 ns | 0.305 ns | met |
  | throughput, default window | at most 26,000 cycles per CTU | 24,175 | 24,175 | 24,175 | met |
  | result latency after the last reference read | at most 19 cycles | 8 | 8 | 8 | met |
  | reconstructed row visible to the search | within 5 cycles | 3 | 3 | 3 | met |
  | SLVT share | at most 35% of cells | 17.86% | 13.44% of 58,838 | 13.51% of 59,307 | met |
  | utilization at start | 53% | 53.12% | 52.74% (the gated registers lost their feedback muxes) | 52.23% (patched synthesis, floorplan check) | met by the floorplan check |
  | size | about 50,000 cells, ``LANES`` 4 to 6 | 55,151 synthesized, 58,892 final | 54,233 synthesized, 58,838 final, ``LANES`` = 4 | 52,953 synthesized (patched RTL), 59,307 final, 630 added by the ECO | met |
  | outline | die at most 29,423 um2 (locked goal) | 216.216 x 136.080 um, notched | the same | the same | met |
  | signal routing | M1 to M7 | 0 opens, 0 shorts | 0 opens, 0 shorts, 416,623 um | 0 opens, 0 shorts, 424,902 um | met |
  | static IR drop, fed at the M9 strap ends | 3% per rail | 1.74% VDD, 1.56% VSS | 1.66% VDD, 1.51% VSS | 1.66% VDD, 1.51% VSS | met |
  | bit-slice registers at their slots | every one | 5,314 of 5,314 | 5,314 of 5,314 | 5,314 of 5,314 | met |
  | scan | every chain shifts | 8 chains | 8 chains | 8 chains, the 128 new registers in chains 3 and 7 | met |
  | ECO rounds | route without a hand-kept pin list | one attempt (with the list) | two rounds, each in one attempt, pins found by the round | both rounds in one attempt | met |
  | ECO on the frozen database | pins, pin order, outline, placement and clock tree kept, exceptions only for what the patch adds, removes or resizes; added cells at most 904, moved minus resized at most 0 (goals) | | | ``frozen`` 6 of 6; 630 added, 161 removed, 5 resized, 1 moved, 4,481 nets rerouted | met |
  | hand-off views | committed views equal the built ones | ``rebuilt`` 5 of 5 | ``rebuilt`` 5 of 5 | ``rebuilt`` 5 of 5 (eco/views/) | met |
  | Liberty views against the flat block | within 3 ps at every port (``make view-check``) | within 0.3 ps | within 0.4 ps at all 533 ports | within 0.3 ps | met |
  | DRC and LVS | no marker beyond a stock block's | passed, on samples | passed, on 13 draws of 62 of 308 windows | passed, on 13 draws of 62 of 308 windows | met, on samples |
  | sign-off | SIGNOFF PASS, ``--release`` | SIGNOFF PASS, 30 passed | SIGNOFF PASS, 30 passed | SIGNOFF PASS: 31 passed in the ECO configuration, 30 in release 1.1's | met |


Four checks were not applicable in the release runs of release 1.0 and 1.1
and in release 1.1's configuration in run "release 1.2", for the reasons
that the command printed: frozen, antenna (the kit has no antenna rules),
levels and faults. In the ECO configuration, antenna, levels and faults were
not applicable, and ``frozen`` passed. The locked cell count of 100,000 is a ceiling that the size check
reads at 1.5 times, while the block is designed to the requirements' estimate
of about 50,000 cells.

State
~~~~~

Release 1.2 (commit 4f8b364) is signed off: run "release 1.2" from an empty
build folder ended in SIGNOFF PASS in both sign-off configurations, release
1.1's (signoff/gyongyos_ibc.toml, with its sign-off command run a second
time for the lock) and the ECO's (signoff/gyongyos_ibc_eco.toml), with
``frozen`` passing 6 of 6 on release 1.1's final database. Every target of
release 1.1 is still met with the project's margins, and standard-cell power
is 21.08 mW against the goal of 21.4 mW. The list of open items (tb/pending)
is empty.

Release 1.1 (commit 2442909) stays signed off at its own commit as the start
of release 1.2.

The release commits of 1.0 and the notes behind the weak points are in
[History of release 1.0](runs/history.rst); the power recovery and its
release run are in record "Power recovery"; release 1.2, its record runs and
its release run are in record "Release 1.2: STAT_LOAD as an ECO".

Weak points
~~~~~~~~~~~

- The mutant check of run "release 1.1" passed 29 of 30 and 20 of 20; the survivor (bit 15 of the command queue's entry 1, ``ctu_y[1]``, stuck at 0) needs a command through that entry whose search window crosses the picture's bottom in a CTU row with that bit set. Release 1.1's bench stays as it is; release 1.2's patched bench has that case in its ``edges`` run, and the ECO configuration's mutant check caught 30 of 30 (the same mutant among them, caught by ``edges``) and 20 of 20.
- A mutant of release 1.2's RTL that drops the clear of the load figures in a core reset passed the bench until the ``core_reset`` run gained a reset of one cycle in mid-CTU: the counts are cleared in the first cycle of a reset and taken into the figures while the gate is open, so after any reset of two cycles or more the figures read 0 either way. With the one-cycle reset, followed by 300 idle cycles, the run failed on that mutant (``STAT_LOAD`` read busy 222, held 15 against 0) and passed on the RTL, in a Verilator build of the patched bench outside sign-off. Three core resets of the bench now clear figures that are not 0, all in ``core_reset``, and the one-cycle reset is the only one that tells the mutant apart.
- The ECO's cone step picks the changed registers by random simulation (2,048 patterns) of the two synthesized netlists; sign-off's ``equiv`` proves the final netlist against the patched one. The patch builds its own copy of the core reset's scan bypass (four gates from ``scan_mode``) rather than reading the start's reset net, and its worst path before the second round ran from ``scan_mode`` into the load counts.
- The make rule that runs release 1.1's ECO rounds again after DRT-1231 (flow/backend.mk) runs them again after any failure, since ``grep | cut`` returns ``cut``'s status. The rule is release 1.1's and stays as it is; the patch round's own rule stops unless the router named a pin.
- The port registers of ``clk`` lie within 42.5 ps of the mean at SS against 47.1 ps (release 1.0: 17.6 ps). The new gates put 601 registers behind a gate, and the earliest port register is in the register copy.
- The downsizing runs on the global route's parasitics, ahead of detailed routing, not on the routed database; it left 200 nets over the slew limit for the ECO rounds, which needed two rounds to reach +21.2 ps of setup at SS.
- The ECO round can stop with DRT-1231 when the router loses the access point of an untouched scan pin in a late pass, for a cause in the router that is not fixed. The round now finds the pins it must reroute from the router's own message instead of a hand-kept list, and the record of each release run says how many attempts its round took. In release 1.2's first record run the second round stopped once on it, at a new register's scan input; in its second record run and in run "release 1.2" no round did (release 1.1's two rounds and the ECO's two, each routed in its first attempt).
- CI (``.ci/run``) took 20 minutes 43 seconds in a fresh clone at commit 20aaf78, once the ECO configuration's checks and the patched model's tests were added, over the requirements' aim of 20 minutes. With the model tests of both copies in the background it took 18 minutes 16 seconds in a fresh clone with an empty HOME at commit 8938629, 14 minutes 18 seconds at commit 4b83172 and 18 minutes 51 seconds at commit 63a0ce2 (which changed only records and the README; the cause of the spread was not looked into), on this machine; CI's own machine may be slower.
- DRC runs on samples. The command printed "the deck ran on 62 of the die's 308 windows; --seed draws others", and thirteen draws passed on the layout of release 1.1 (the draw without a seed in runs "power recovery", "release 1.1" and "release 1.2", and seeds 1 to 12), as fifteen did on release 1.0's and thirteen on release 1.2's layout (the draw without a seed in runs "release 1.2 ECO record 2" and "release 1.2", and seeds 1 to 12 on the record's layout, which the release run rebuilt). The number of distinct windows reached was not counted, and the full deck on the whole die was not run.
- ASAP7 has no LVS deck, so LVS traces metal and vias to the cells' pins and extracts no device.
- The SRAM timing and power views are typical only or stated figures, so paths through the macros, the power and the IR drop are estimates.
- Equivalence and the RTL comparison run with ``scan_en`` at 0 only and do not compare ``scan_out``.
- The crossings check takes ``rst_n`` and ``u_cfg_cdc/req`` as listed with a reason, without verifying them, and the power leaves glitches out (activity from a run without cell delays).
- Sign-off adds the stated 3 mW a macro to the SRAMs' Liberty power (71.39 mW in all, 47.4 mW with the stated figure alone), and which of the two describes the macro is not known.
- The LEF's size is the bounding rectangle, and the notch shows only as missing obstructions. How the chip grid shares M9 over the notch is for the chip to plan (integration notes, "Abutment at the notch"), and the notch routing check places no cell there and routes no supply.
- Releases before commit 218bda5 carry a LEF that obstructs the notch and buries the east leg's M9 strap ends.
- The reset phase check measures the RTL runs only and does not sort the resets by the phase of the two clocks. The 17th cycle of a 17-cycle core round is neither hit nor required, ``random`` and ``workload`` apply no reset after their start, and the RTL runs start from the simulator's initial values.
- The completed Liberty views need a top that reads the ``_min`` models with ``-min`` and applies 5% OCV, and their input constraints are at an ideal input slew and at 5% OCV whatever the top's derate. Release commits 218bda5 and earlier carry the writer's optimistic views.
- The hold margin at FF (+7.4 ps) is the block's own. Timed flat under a modelled chip clock tree, hold at FF from ``rec_data[45]`` fell to +5.2 ps (+1.7 ps in a slower tree), so a top should time the ports from the neighbours' registers.
- One set of RC rules serves the slow and the fast corner, so one SPEF is shipped.
