First placement
===============

Run: ``make place place-report`` on commit 5edded1 (synthesis of 861b659's
RTL, 55,586 cells), ideal clocks, placement parasitics, both corners in one
session with the flow SDC (scan controls free).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - core
     - 208.9 by 131.8 um, notch 62.7 by 52.7 um, 24,227 um2
   * - utilization (cells, taps and macros over the notched core)
     - 52.99% at the floorplan, 53.42% placed
   * - placed cells
     - 53,204 (7,219 um2), 3,626 taps
   * - setup at SS, clk
     - +27.0 ps
   * - setup at FF, clk
     - +253.6 ps
   * - hold at SS and FF, clk
     - +6.5 ps and -15.3 ps (TNS -919 ps, before any hold repair)

The worst setup path at SS runs from the command queue's read pointer through
the 4:1 head mux, buffered to 46 loads, into the tile-column lookup of the
block registers (``u_seq/blk_left_ok``)::

    u_cmd/read_ptr[0]$_SDFF_PP0_/QN (DFFHQNx1_ASAP7_75t_L)   83.0   83.0
    place3661/Y (BUFx6f_ASAP7_75t_L)                         58.4  141.4
    place3659/Y (BUFx3_ASAP7_75t_L)                         102.0  243.4
    place3658/Y (BUFx3_ASAP7_75t_L)                         105.4  348.8
    ...
    u_seq/blk_left_ok$_DFF_P_/D (DFFHQNx1_ASAP7_75t_L)              869.4
    slack (MET)                                                      27.0

Fix that followed: the command queue's head became a register of its own
(commit 7ca71ab), which takes the mux and its buffer tree off that path.

The early sign-off run on this database (lock, placement taps, constrained,
exceptions, sdc) passed once the sign-off configuration gave the ready
outputs, ``res_ready`` and the shift mode their port budgets and the
drivers and loads.

Not run here: clock tree, routing, scan insertion, bit-slice placement.
