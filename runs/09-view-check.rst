Liberty views against the flat block
====================================

The hand-off's SS and FF Liberty views are written by OpenROAD's
``write_timing_model``, each in a session of its own corner, from the SDC
without driving cells. Nothing had compared them with the block they model.
``make view-check`` (scripts/view_check.py and scripts/view_check.tcl,
added after release 1.0) does so at SS and at FF: one session times the
final database with its SPEF, another the view in a generated wrapper, each
with the same constraints written in the script (the clocks at their ports
and propagated, every data port at 0 ps against its clock, 4 fF on every
output, scan off, the block SDC's 5% OCV derates on every cell and net, as a
top applies them), and the worst setup and hold slack at each of the 517
data ports are compared. The tolerance is 3 ps, for the interpolation in
the views' tables.

Run on the views of release 1.0
-------------------------------

On the final database, SPEF and netlist of run "release 1.0 with the open
notch" and the committed views (output in runs/view-check/release-1.0.txt,
about 4 minutes, four sessions of one thread). The check failed. The view's
slack minus the flat block's, in ps:

.. list-table::
   :header-rows: 1

   * - ports
     - setup, SS
     - hold, SS
     - setup, FF
     - hold, FF
   * - data inputs
     - +7.0 to +33.6
     - +11.6 to +25.2
     - +3.9 to +20.5
     - +6.4 to +15.0
   * - data outputs (``res_data``, ``axil_rdata``, ``axil_bresp``,
       ``axil_rresp``)
     - +0.2 to +0.3
     - +8.0 to +20.6
     - +0.2 to +0.3
     - +3.8 to +10.0
   * - ready and valid outputs
     - +0.2 to +0.3
     - +22.8 to +139.7
     - +0.2 to +0.3
     - +12.4 to +90.8

What the figures show, read from the views and the flat paths:

- The clock-to-output arcs match the flat block's latest paths within
  0.3 ps once the top's derate is applied, so the views are right for setup
  at the outputs.
- Each output has one arc, the latest path, and the view has no separate
  earliest one, so a top reads hold against the latest path. The largest
  gap is ``res_valid``: its earliest path at SS runs from
  ``u_result/offer`` through an inverter, an AND gate, a buffer and the
  output buffer, 482.7 ps after the ``clk`` edge with the early derate,
  against 622.4 ps from the view under the same derate.
- The inputs' setup and hold constraints are optimistic by about 5% of the
  data path plus the clock latency: the view carries them without the OCV
  derates, and a top's ``-cell_delay`` derate does not reach constraint
  arcs.

Without the derates on the view's side (a first form of the script, run
the same day), the outputs' setup differences were 5% of their
clock-to-output (+33.5 ps at ``res_valid`` at SS), the outputs' hold
differences larger (+172.5 ps at ``res_valid``), and the inputs' figures
the same. So the views are written at nominal delay, and the derate does
not reach their constraint arcs.

A view from the SDC with driving cells
--------------------------------------

``make view-check-bad`` writes an FF view as the hand-off does but from the
SDC with ``set_driving_cell`` on every input (tests/cases/view_driven.tcl)
and runs the check at FF on it (runs/view-check/driven-view.txt). It fails
as well, with different figures: the driving cell on ``clk`` lengthens every
clock-to-output arc, so the outputs read 7.2 to 8.5 ps pessimistic for setup and
the ready and valid outputs up to 98.7 ps optimistic for hold (``res_valid``,
against 90.8 with the hand-off view).

Completed views (commit f12723f)
--------------------------------

``make handoff`` now completes each corner's model with
scripts/view_min.py, which times the flat block at that corner with the
constraints of the check (scripts/view_min.tcl, sharing
scripts/view_session.tcl with it):

- each input's setup and hold constraint, data rising and falling, from the
  port's worst slack with the 5% derates and the port at 0 ps: the setup
  constraint is the period less the setup slack, the hold constraint the
  negated hold slack; 1,288 constraints a corner (the 15 unread inputs have
  none);
- each output's earliest arrival, rising and falling, at nominal delay and
  at each of the table's seven loads (1.44 to 92.16 fF), written as the
  clock-to-output arcs of a second model, gyongyos_ibc_ss_min.lib and
  gyongyos_ibc_ff_min.lib, for the top to read with ``-min``; 211 outputs
  (the two constant outputs have no arc).

The script fails on a missing figure, on an arc against another clock than
the port's, and on an earliest arrival later than the latest. Scan chain 7
runs on ``axil_clk``, so ``scan_in[7]`` and ``scan_out[7]`` are taken
against that clock. The first form of the session read path objects after
changing the output load, and OpenROAD crashed in getProperty (signal 11)
at the seventh load; the session now reads the ports' slack properties.

The check now reads both models of a corner (``-max`` and ``-min``) and
compares all 533 data and scan ports. On the final database of run
"release 1.0 with the open notch", every port's setup and hold slack
through the completed models was within 0.3 ps of the flat block's at SS
and at FF: setup 0.0 to +0.3 ps, hold -0.3 to 0.0 ps. The hand-off step
took 6.5 minutes with the two completions (about 2 minutes each).

Run "completed views"
~~~~~~~~~~~~~~~~~~~~~

The build folder of run "release 1.0 with the open notch" was copied, and
``make handoff`` redid the hand-off views on the copy from the working tree
that became commit f12723f (6.5 minutes; no stage before the hand-off ran
again, since their inputs' content was unchanged). Its four Liberty models
were committed as views/ in f12723f. Then ``make signoff
SIGNOFF_FLAGS=--release`` from a clean checkout of f12723f on that folder,
11:51 to 12:08 UTC (17 minutes, 9.5 GB peak): the own checks passed, the
view check among them (runs/view-check/completed.txt: 533 ports, setup 0.0
to +0.3 ps and hold -0.3 to 0.0 ps at both corners), and sign-off ended in
SIGNOFF PASS, 30 checks passed, 4 not applicable, ``rebuilt`` 5 of 5, the
record's 19 figures within 2% and equal to the release's
(runs/signoff/views-completed.txt).

This run is not a release run: its build folder was not empty.

Run "release 1.0 with the completed views"
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``git clone`` of commit f12723f, a new empty build folder, then ``make
signoff SIGNOFF_FLAGS=--release``, 12:12 to 14:18 UTC. The flow repeated
run "release 1.0 with the open notch" byte for byte from the synthesized
netlist to the final database, the picture and the LEF; the ECO round
routed in one attempt; the hand-off's four Liberty models equal those of
run "completed views" and the committed ones. The own checks passed, the
view check among them, and sign-off ended in SIGNOFF PASS, 30 checks
passed, 4 not applicable, ``rebuilt`` 5 of 5, the record's 19 figures
within 2% and equal to the release's (runs/signoff/release-1.0-views.txt).

What was left out
-----------------

- The models' input constraints are computed at an ideal input slew, as the
  writer's were; the top's driver changes them a little.
- A top with another OCV derate than 5% gets the inputs' constraints at 5%.
- A top that reads only the model of the latest paths reads hold at the
  outputs optimistic by the figures of the first table.
