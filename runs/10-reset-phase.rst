Where the resets fall in the handshake's round
==============================================

The requirements ask for the resets "in each cycle of a transfer between
clocks". The bench places its reset sweeps from port events, and until this
record the documents said that the ``axil_reset`` sweep covered the
handshake's round only on the assumption that the handshake ran free at a
fixed clock ratio, which nothing measured. This record adds the
measurement, the gaps that it found in the bench of release 1.0, and the
bench change that closes them.

The measurement
---------------

``tests/test_reset_phase.py`` (in ``make test``) builds the bench with
``tests/probes/reset_phase_probe.sv``, a monitor bound into the register
copy's handshake (``ibc_cfg_cdc``) that drives nothing and that only this
check compiles; the sign-off bench does not reach inside the design. The
monitor numbers the rounds of each half of the handshake: the core's round
starts in the ``clk`` cycle that raises ``req``, the AXI4-Lite round in the
``axil_clk`` cycle that loads the hold register. At each reset's first active
cycle it prints that cycle's position in the round under way. The check runs
``core_reset``, ``axil_reset`` and ``both_resets`` at the specified periods
(941 and 1,883 ps, ``axil_clk`` 0.2 ns after ``clk``) and fails unless each
swept domain's resets hit every position from 1 to the round's length,
taken as the length that the run's rounds without a reset have most often.
It fails as well on a run that does not end in BENCH PASS, a monitor line
that does not parse, or a domain without a reset or without a clean round.

Seen failing: on the bench of release 1.0 (commit f12723f) the check failed
on two runs, and ``tests/cases/reset_phase_gap.log`` keeps the first of them
(``make reset-phase-gap-case`` makes it from that commit's bench; the
check's test requires the refusal), and a line with an unreadable position
is refused (``test_unparsed_line_is_refused``).

What the bench of release 1.0 showed
------------------------------------

.. list-table::
   :header-rows: 1

   * - run
     - domain
     - positions hit by the resets (position: count)
     - missing
   * - ``axil_reset``
     - ``axil_rst_n``, round of 8 ``axil_clk`` cycles
     - 2:2 3:2 4:2 5:2 6:2 7:4 8:3
     - 1
   * - ``both_resets``
     - ``rst_n``, round of 16 ``clk`` cycles
     - 1:2 3:2 5:2 7:2 9:1 11:3 13:2 14:1 15:2
     - 2, 4, 6, 8, 10, 12, 16
   * - ``both_resets``
     - ``axil_rst_n``
     - 1:2 2:2 3:2 4:1 5:3 6:2 7:3 8:2
     - none
   * - ``core_reset``
     - ``rst_n``
     - every position 1 to 16
     - none

Causes, read from the monitor's lines: in ``axil_reset`` the sweep counted
its distance from the previous reset's end and then left an access waiting
at 10 of its 16 resets before applying the reset, so the reset came later
by that access's length and the positions jumped (8, 3, 4, 7, 6, 7, 2, 7, 2,
5, 4, 5, 8, 7, 8, 3) instead of stepping by one. Every round after a
release was 8 ``axil_clk`` cycles long and the first hold-register load came
in the first cycle out of reset, so the handshake itself was as regular as
the documents assumed. In ``both_resets`` the two resets start together on
``axil_clk`` edges, which lie two ``clk`` cycles apart, so the core's
positions stepped by two; position 14 came from the reset from the random
start.

The bench change
----------------

- ``axil_reset``: the access left waiting starts 16 ``axil_clk`` cycles
  before the reset's cycle, and the reset port falls in that cycle whether
  or not an access was left waiting; the run fails if the access overruns
  its 16 cycles. The positions now step by one from round to round, except
  for the reset in scan mode (round 7), which acts two cycles earlier
  since the port drives the reset directly.
- ``both_resets``: 17 rounds instead of 16, and from round 10 on the core
  reset starts one ``clk`` cycle after the AXI4-Lite reset, so that rounds 2
  to 9 reach the core's round in its odd cycles and rounds 10 to 17 in its
  even ones.

Every other case of the runs is as before: the reset lengths, the accesses
left waiting and in the first cycle, the CTUs started inside the reset.

Result on the changed bench
---------------------------

.. list-table::
   :header-rows: 1

   * - run
     - domain
     - resets
     - clean rounds
     - positions hit
   * - ``core_reset``
     - ``rst_n``
     - 40
     - 456 of 16, 19 of 15, 5 of 17 ``clk`` cycles
     - 1 to 16 (1 to 4 times each)
   * - ``axil_reset``
     - ``axil_rst_n``
     - 17
     - 1,264 of 8 ``axil_clk`` cycles
     - 1 to 8 (1 to 3 times each)
   * - ``both_resets``
     - ``rst_n``
     - 18
     - 1,793 of 16, 16 of 17 ``clk`` cycles
     - 1 to 16 (once or twice each)
   * - ``both_resets``
     - ``axil_rst_n``
     - 18
     - 1,822 of 8 ``axil_clk`` cycles
     - 1 to 8 (2 or 3 times each)

The resets counted include each run's reset from a random start. Not hit
and not required: the 17th cycle of the occasional 17-cycle core round,
which the 1 ps a cycle of drift between ``clk`` (941 ps) and half of
``axil_clk`` (1,883 ps) brings now and then.

With the bench change alone, ``signoff run --only
lock,design,bench,coverage,gatesim,mutants`` passed all six checks (bench
16 of 16, coverage 3 of 3, gatesim 24 of 24 on the synthesized and final
netlists of the release build of commit f12723f, whose flow inputs are
unchanged, mutants 2 of 2; 2 min 36 s), and ``make model-test`` passed its
62 tests, the reset phase check among them.

Run "release 1.0 with the reset phase check"
---------------------------------------------

``git clone`` of commit da0d4ad, a new empty build folder, then ``make
signoff SIGNOFF_FLAGS=--release``, 4 threads a stage and 8 in detailed
routing, 14:57 to 17:09 UTC (2 h 12 min, peak 26.4 GB). SIGNOFF PASS: 30
checks passed, 4 not applicable (frozen, antenna, levels, faults),
``rebuilt`` 5 of 5, the record's 19 figures within 2% of runs/signoff.csv
and equal to the earlier release runs' (runs/signoff/release-1.0-phase.txt);
the own checks passed, the view check among them (533 ports within 0.3 ps
at SS and FF). The ECO round routed in one attempt (one round log). The
flow repeated the release build of commit f12723f byte for byte: the
synthesized netlist, the 3_place, 4_cts, 5_1_grt, 5_2_route, 5_3_fill,
6_1_eco and 6_final databases, the final netlist, the picture, the LEF and
the four Liberty models are equal (compared with ``cmp``); the SPEF differs
in its date line only.

More DRC draws
--------------

While the release run went on, ``signoff run --only drc --seed N`` ran for
N = 3 to 14 on the release build of commit f12723f, the same layout, one
after the other on 4 cores (about 10 min each). All twelve passed: 0
markers beyond the stock rules, 37,886 to 42,781 markers in the 16 or 17
rules that stock blocks break (runs/signoff/drc-seeds-3-14.txt). With the
release run's own draw and seeds 1 and 2 of the record "Reference rows per
lane and closure with margin", fifteen draws of 62 windows have passed on
this layout. Each draw printed that the deck ran on 62 of the die's 308
windows. Which windows a draw takes was not examined. A script that named each drawn window from its
GDS was tried and dropped: the files hold whole shapes and cells near the
window and a tap cell, and sparse windows could not be placed without
doubt, so the number of distinct windows reached was not counted.

Not done
--------

- The check measures the RTL runs only; the gate-level runs of sign-off's
  gatesim check run the same bench, whose placement of the resets depends
  on port events alone, but no monitor is bound there.
- Positions are counted in each domain's own cycles. Where in a ``clk``
  cycle the ``axil_clk`` edge falls starts at 0.2 ns in these runs and
  drifts by 1 ps an ``axil_clk`` cycle, a full ``clk`` period in 941
  cycles, so resets some 600 cycles apart meet different phases; the check
  does not sort them by that phase, and no run sets it on purpose (the
  second random run starts ``axil_clk`` at 0.7 ns but applies no reset
  after its start).

Reset sweeps at 833 ps
----------------------

At 833 ps the check failed in all three runs and was marked as an expected
failure. The cause is the round itself. ``clk`` and ``axil_clk`` come back
to the same phase every 119 ``axil_clk`` cycles (269 ``clk`` cycles), and
within that pattern the AXI4-Lite round is 7 or 8 cycles and the core round
16 or 18. The sweeps placed each reset at a distance from the previous
release (600 and 800 ``axil_clk`` cycles and one more each round in
``axil_reset`` and ``both_resets``) or from the rise of ``cmd_ready`` after
it (``core_reset``). At 941 ps, where the phase moves by 1 ps a cycle, the
rounds in between were all alike and the distance fixed the position. At
833 ps they follow the phase at the release, so the positions scattered:
the 16 rounds of ``axil_reset`` hit 1, 4, 8, 1, 7, 2, 2, 1, 3, 6, 6, 8, 2,
1, 2, 3.

The bench now sweeps in pairs. An anchor reset lets the handshake settle,
and a swept reset of the minimum length starts 0 to three rounds' worth of
cycles after the anchor's release. Every anchor starts in a cycle whose
count is a multiple of the clocks' common period (in each domain's cycles,
from ``+period_ns``), so every swept reset meets the same sequence of rounds
and the positions step by one. A round is taken as 8 ``axil_clk`` cycles,
19 ``clk`` cycles at 833 ps, and each run still fails if the round that it
measures is longer than its sweep.

.. list-table::
   :header-rows: 1

   * - run
     - anchor
     - swept reset
     - pairs
     - check after the sweep
   * - ``core_reset``
     - ``rst_n``, one round (19 cycles)
     - ``rst_n``, 8 cycles, 0 to 56 ``clk`` cycles after
     - 57, after the run's other resets
     - the CTU on the kept copy, as before
   * - ``axil_reset``
     - ``axil_rst_n``, 8 cycles
     - ``axil_rst_n``, 8 cycles, 0 to 23 ``axil_clk`` cycles after
     - 24, before the 16 rounds
     - ``STAT_LOAD`` 0 in the first cycle out, ``MODE`` at its default, CTU
       A of round 0 on the defaults (a copy off the defaults before)
   * - ``both_resets``
     - both, 8 cycles each
     - both, 8 cycles each, 0 to 23 ``axil_clk`` cycles after, the core
       reset 0, 1 or 2 ``clk`` cycles later
     - 72, before the 17 rounds
     - ``STAT_LOAD`` 0 in the first cycle out, ``MODE`` at its default, a
       CTU on the defaults (a copy off the defaults before)

The rounds of ``axil_reset`` and ``both_resets`` and the rest of
``core_reset`` are as before, with every check. In run "reset sweeps at
833 ps" (the RTL of commit abf3913 with this bench), ``python -m pytest -q
tests/test_reset_phase.py`` passed its 5 tests and printed::

  core: 122 resets; clean rounds of 6 x 14, 7 x 15, 460 x 16, 12 x 17, 912 x 18 clk cycles; positions hit 1:30 2:6 3:4 4:4 5:4 6:4 7:4 8:5 9:4 10:36 11:3 12:3 13:3 14:3 15:4 16:3 17:1 18:1; every position 1 to 18 hit
  axil: 65 resets; clean rounds of 2 x 6, 511 x 7, 1090 x 8 axil_clk cycles; positions hit 1:5 2:5 3:5 4:19 5:5 6:5 7:5 8:16; every position 1 to 8 hit

.. list-table::
   :header-rows: 1

   * - run
     - domain, round
     - before: resets, positions missing
     - after: resets, positions missing
   * - ``core_reset``
     - ``rst_n``, 18 ``clk`` cycles
     - 41, position 12
     - 122, none
   * - ``axil_reset``
     - ``axil_rst_n``, 8 ``axil_clk`` cycles
     - 17, position 5
     - 65, none
   * - ``both_resets``
     - ``rst_n``, 18 ``clk`` cycles
     - 18, positions 4, 5, 12, 14 and 18
     - 162, none
   * - ``both_resets``
     - ``axil_rst_n``, 8 ``axil_clk`` cycles
     - 18, none
     - 162, none

``signoff run signoff/gyongyos_ibc_1200.toml -j 4 --only
lock,design,bench,coverage,mutants`` passed all five checks in 5 min 19 s:
bench 16 of 16, coverage 99.70% of lines (667 of 669) and 99.52% of
branches (207 of 208), mutants 28 of 30 and 20 of 20 in control logic. The
two survivors (``rtl/ibc_rec_in.sv:99``, ``u_bitmap.top_valid`` stuck at 1,
and ``rtl/ibc_bitmap.sv:32``, ``u_bitmap.rst`` inverted in a slot clock
gate's enable) survive the bench of commit abf3913 as well, in the same
check on an export of that commit. The twelve runs of the design file took
5.6 s together, with the monitor built in, against 5.3 s before. gatesim
was not run.

Notes:

- The swept resets of a run all meet the clocks at the anchors' phase, and
  ``core_reset`` hits positions 17 and 18 once each: the rounds after its
  anchor are 16, 16 and 18 cycles long. Other phases come only from the
  resets outside the sweeps.
- At 941 and 900 ps (not required) the three runs passed and hit every
  position of their rounds as well.
- At 941 ps the one-cycle core reset of ``core_reset`` (round 5) left the
  handshake with three transitions in flight: 519 AXI4-Lite rounds of 2 or
  3 cycles and core rounds of 4 to 6, until the 120-cycle reset. The run
  passed. The reset is shorter than the specified 8 cycles, and the runs at
  833 ps showed no such round.
