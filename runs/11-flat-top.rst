Four instances timed flat under a modelled chip clock tree
==========================================================

The encoder SoC integrates four instances of the block, and a chip top that
times them flat reads hold inside a block a few ps worse than the block
alone. Until this record the README listed that as not run. This record
adds a flat timing run of four instances under a modelled chip clock tree
(``make flat-top``, scripts/flat_top.py with scripts/flat_top.tcl) and what
it showed. No chip top exists here, so the top's tree is a model, and the
figures hold for that model only.

The check
---------

Inputs: the hand-off folder of the release build of commit da0d4ad
(release 1.0; netlist, SPEF and ``func`` SDC, the same bytes as every
release build since f12723f, SPEF date line aside). The script writes:

- a top, ``gyongyos_ibc_x4``, with four instances ``ibc0`` to ``ibc3``.
  Each of ``clk`` and ``axil_clk`` enters at a top port (25 ps input slew)
  and drives a ``BUFx24_ASAP7_75t_L`` root with 40 fF of trunk wire, which
  drives one ``BUFx12f_ASAP7_75t_L`` leaf an instance with 10 fF of wire to
  the instance's clock port. Every other port of an instance is a top port
  of its own (``i0_cmd_valid`` and so on);
- the top's SDC: each instance's copy of the hand-off ``func`` SDC, its port
  and pin names prefixed, so that every port budget (``set_input_delay`` and
  ``set_output_delay`` with ``-reference_pin`` at a register clock pin of
  that instance), exception, load, driving cell and case analysis stays the
  block's; only the clocks are the top's, created once at the top ports
  with the block's uncertainties and the 5% OCV derates, and propagated
  through the modelled tree. A line of the SDC that the script does not
  know fails the check;
- each instance's nets take the hand-off SPEF (``read_spef -path``); the
  top's own nets have no parasitics but the set loads.

For each corner (SS and FF, one ``sta`` session each, 4 threads), one
session times the block alone with the hand-off SDC unchanged and one the
top. The check compares, for each instance, the worst setup and hold slack
over every endpoint inside it and at its output ports, and the worst setup
and hold slack of paths launched at a register (between registers). It
fails if a session fails, if an instance has another number of drivers
without parasitics than the block alone (208: its unread input ports and the
clock tree's dummy loads), if an instance is timed on fewer endpoints than
the block alone, or if any slack is negative.

Seen failing: ``make flat-top-bad`` reads ``ibc2`` without its SPEF. The
check failed on 59,404 drivers without parasitics in ``ibc2`` against 208,
and on hold at FF in ``ibc2`` (-29.8 ps), as it should
(runs/flat-top/no-spef-bad.txt).

Results
-------

Run "flat top" (``make flat-top``, the tree above, about 5 minutes on 4
threads; runs/flat-top/default-tree.txt) and run "flat top, slower tree"
(``--clock-slew 60 --trunk-cap 150 --leaf-cap 40``, about 6 minutes;
runs/flat-top/slower-tree.txt). The four instances gave the same figures
in each run, so one column stands for all four. Slack in ps; the block
alone is this script's own session on the hand-off SDC.

.. list-table::
   :header-rows: 1

   * - figure
     - block alone
     - top, run "flat top"
     - top, run "flat top, slower tree"
   * - clock arrival at the leaf output, FF (late / early, derated)
     - (a ``BUFx4`` driving cell, 0 ps input slew)
     - 43.6 / 39.0
     - 76.6 / 68.9
   * - hold at FF, all endpoints
     - +7.4 (``u_rec_in/r1_data[45]``, from ``rec_data[45]``)
     - +5.2 (same path)
     - +1.7 (same path)
   * - hold at FF, between registers
     - +7.4 (``u_result/status[15]``, a scan input)
     - +7.8
     - +7.5
   * - hold at SS, all endpoints and between registers
     - +18.9
     - +18.6
     - +18.9
   * - setup at SS, all endpoints
     - +56.4 (``u_cmd/head_q[11]``, from ``cmd_valid``)
     - +59.4 (``u_org_in`` write clock gate enable)
     - +53.2 (same endpoint)
   * - setup at SS, between registers
     - +80.3 (``u_select/best[100]``)
     - +80.3
     - +80.3
   * - setup at FF, all endpoints
     - +214.4
     - +212.5
     - +209.2

Between registers the modelled top changes hold by at most 0.3 ps and
setup not at all: the paths inside a block share the top's tree up to the
block's clock port, and the timer removes that common part's early and
late difference (clock reconvergence pessimism). The losses are on the
ports' budgets. The worst hold path at FF
(runs/flat-top/hold-path-ff.txt) enters at ``rec_data[45]``, whose input
delay counts from the clock arrival at ``u_select/best[108]``'s clock pin
(``-reference_pin``, the port budgets' reference in the hand-off SDC). The
launch side takes that arrival early and the capture side the register's
late, both through the top's root and leaf, and the report shows
``clock reconvergence pessimism 0.0``: the timer removes no common path
for an input delay given with ``-reference_pin``. The top's two buffers
then cost the early and late spread of their delay, 4.6 ps at the leaf in
run "flat top" and 7.7 ps in the slower tree, of which the slack lost 2.2
and 5.7 ps. On a chip tree with more latency above the block the loss
grows with it: the 5% derates put the early and late arrivals 10% of the
top's latency apart, and the two runs lost 48% and 74% of that spread.

What this means for the top: hold between the block's registers holds its
block-alone margin under a chip tree. The ports' hold, timed with the
block's own budgets under the chip's tree, loses the derated spread of the
chip's tree, because those budgets are constraints at the block's level
that carry no common path. A top that times the real neighbour (for
``rec_*``, the reconstruction unit's registers on the same tree) gets the
common part removed as for paths inside the block. The integration notes
say so under "Flat timing of four instances".

Not done: no chip top exists, so the modelled tree has no layout, no wire
resistance and no skew between the four leaves; the top's own nets have set
loads only; ``shift`` was not timed at the top; the SS/FF pair is the one of
sign-off (no TT session). The block-alone session of this script reads the
hand-off SDC, whose input budgets count from one register's clock pin each,
and gives +56.4 ps of setup at SS where sign-off, with the constraints of
the repository, gave +51.2 ps on the same path; between registers and for
hold the two agree (+80.3, +7.4, +18.9 ps).
