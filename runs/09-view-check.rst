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

What follows
------------

The views of release 1.0 stay as they are, and the check stays a listed
miss. The integration notes give the table, and say that hold at the top,
and setup into the block's inputs, must be read with the block flat (the
hand-off netlist and SPEF) or with these differences as margin. A view
with earliest-path arcs (a second Liberty file a corner, read with
``read_liberty -min``) was not built: ``write_timing_model`` writes only
the latest paths, and a table of earliest arrivals by load would have to be
written by a script of the project's.
