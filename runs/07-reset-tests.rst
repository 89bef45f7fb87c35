Reset tests and the release at commit 7e2f0d2
=============================================

The interface document's reset tests listed two gaps at release 8526360: no
run placed an AXI4-Lite write in the first cycle after a reset, and the
reset sweeps covered a handshake round only if the round was as long as the
documents stated, which the bench did not measure. This record closes both
in the bench and repeats the release sign-off at the new commit.

Bench changes (commit 7e2f0d2)
------------------------------

- **Handshake round, measured from the ports.** Each of the runs
  ``core_reset``, ``axil_reset`` and ``both_resets`` first offers a
  reconstructed row in every cycle with no CTU under way, so that each row
  is dropped and the drop count advances once a ``clk`` cycle, and reads
  ``STAT_DROPS`` back to back (at most 12 ``clk`` cycles apart, which the
  run checks). The count reaches that register once a round, so the step
  between two successive values is one round in ``clk`` cycles. The run
  fails with fewer than eight rounds, a round under 8 cycles, or a round
  longer than its sweep (32 ``clk`` cycles for ``core_reset``, 16
  ``axil_clk`` cycles for the other two).
- **First-cycle write.** After each of the 16 resets of ``axil_reset`` a
  read of ``WIN_SIZE`` and a write raise their valid in the first
  ``axil_clk`` cycle out of reset; all three channels must be ready then.
  The write moves one register off its default (``MODE`` to ``TILE_COL1`` in
  turn), answers OKAY and reads back; the defaults are written again before
  the next CTU. ``both_resets`` reads and writes ``MODE`` in that cycle, the
  write writing the default so that the CTU after it takes the defaults from
  either copy.

What the runs showed:

.. list-table::
   :header-rows: 1

   * - run
     - handshake round (``clk`` cycles)
     - rounds seen
   * - ``core_reset``
     - 16 to 17 (9 ``axil_clk`` cycles at most)
     - 22
   * - ``axil_reset``
     - 16 to 17 (9 ``axil_clk`` cycles at most)
     - 22
   * - ``both_resets``
     - 16 (8 ``axil_clk`` cycles)
     - 21

The same figures came out of the gate-level runs of sign-off's gatesim
check, on the synthesized and on the final netlist from each of its four
starts. The specification and the interface document had stated about 24
``clk`` cycles a round; both now give the measured 16 or 17.

The check that places the first-cycle access found, on its first run, that
the read after the reset in scan mode (round 7 of ``axil_reset``) came one
``axil_clk`` cycle after the first: the read task waits one edge before it
counts, and in scan mode the domain leaves reset at the next edge. The new
task drives at once when it is called just after that edge, and fails if it
is called later, so the access now comes in the first cycle of all 16
rounds.

Seen failing: a scratch copy of the bench with the sweeps set to 12 ``clk``
and 6 ``axil_clk`` cycles failed all three runs on the round check ("the
reset sweep of 12 clk cycles is shorter than a round of 17"). The placing
check failed on the scan-mode round as above before the task was fixed.

Before the release run, with the bench change alone: sign-off's design,
bench, coverage and mutants checks passed on the sources, gatesim passed 24
of 24 on the netlists of the build of commit 8526360 (whose flow inputs are
those of 7e2f0d2), and the model tests with the bench-log replay passed (57
tests).

Release run
-----------

``git clone`` of commit 7e2f0d2, a new empty build folder, then ``make
signoff SIGNOFF_FLAGS=--release``, 4 threads a stage and 8 in detailed
routing, 05:59 to 07:55 UTC (1 h 56 min). SIGNOFF PASS: 30 checks passed, 4
not applicable (frozen, antenna, levels, faults), record 19 of 19 within 2%
of runs/signoff.csv (output in runs/signoff/release-1.0-final.txt). The
ECO round routed in one attempt (one attempt log). The flow repeated the
release build of commit 8526360 byte for byte: the synthesized netlist, the
3_place, 4_cts, 5_1_grt, 5_2_route, 5_3_fill, 6_1_eco and 6_final
databases, the final netlist, and the hand-off LEF, both Liberty views, the
netlist and both SDC files are equal. So every figure of the release stands
as recorded in runs/signoff.csv and in the record "Reference rows per lane
and closure with margin", section "Release 1.0".

Left open
---------

- The ``axil_reset`` sweep places each reset by its distance from the end
  of the previous one, about 600 ``axil_clk`` cycles earlier. That the
  handshake's phase then moves by one cycle from round to round rests on
  the handshake running free at a fixed ratio of the two clocks; the bench
  measures the round's length, not that phase.
- The runs ``random`` and ``workload`` apply no reset after their start.
