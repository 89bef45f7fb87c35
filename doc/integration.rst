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
     - the abstract, with the notch as an obstruction on every layer over
       the notch's rectangle
   * - Liberty
     - one timing model for SS and one for FF, each written in a session
       that loads only its own corner, from an SDC without driving cells
   * - netlist
     - the final Verilog netlist, with the scan chains
   * - SPEF
     - parasitics for each corner, extracted from the final layout
   * - SDC
     - ``func`` and ``shift``, as signed off

Outline and pins
----------------

The block is a rectangle of about 1.6 to 1 with its northeast corner
notched by 30% of the width and 40% of the height, for the reconstruction
unit. The exact die and core polygons are given in the specification. Pins
sit by interface:

.. list-table::
   :header-rows: 1

   * - edge
     - ports
   * - notch, both inner edges
     - ``rec_*``
   * - west
     - ``org_*``, ``cmd_*``, ``clk``, ``rst_n``
   * - east, below the notch
     - ``res_*``
   * - south
     - ``axil_*``, ``scan_*``

Signals use M1 to M7 inside the block. M8 (horizontal) and M9 (vertical)
carry the block's power mesh. The chip grid is expected to continue the M9
straps at the block's north and south edges, where the block is fed; the
static IR drop was judged with the feed at the ends of the M9 straps only.
The drop limit of 3% per rail is shared between the block and the chip grid,
since the drops add.

Clocks and resets
-----------------

``clk`` (941 ps) and ``axil_clk`` (1,883 ps) are asynchronous, and each
reset is synchronized inside the block. The chip must hold ``rst_n`` low for
at least 8 ``clk`` cycles and ``axil_rst_n`` for at least 8 ``axil_clk``
cycles. Port budgets count from the mean clock arrival at the block's
registers, so the chip's clock tree must deliver ``clk`` to the block's pin
with the insertion the Liberty model states.

In function mode ``scan_en`` and ``scan_mode`` must be 0. Scan shift runs
both clocks at 10 ns with both at 1. Chains 0 to 6 are on ``clk`` and chain 7
on ``axil_clk``, and each chain's output is ``scan_out`` of the same index.

SRAM power
----------

The eight macros are ``fakeram_256x64`` of the ASAP7 platform, which has only
a typical Liberty view. Every figure on a macro path is therefore an
estimate, with a 10% derate on the macro in sign-off, and the IR drop
assumes 3 mW for each macro at full rate.
