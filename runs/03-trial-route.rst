Trial route of the first placement
==================================

Run: the back-end stages (``make cts grt route parasitics eco final gds
handoff``) on the placement of run "First placement", that is the netlist of
commit 861b659 without scan flops or bit-slice slots. It served to build and
debug the clock tree, routing, ECO and view stages, and to try the sign-off
configuration. It is not the signed-off layout.

.. list-table::
   :header-rows: 1

   * - stage
     - SS setup WNS / TNS (ps)
     - SS hold (ps)
     - FF hold WNS / TNS (ps)
     - note
   * - tree only
     - -295.9 / -68,648
     - -83.2
     - -55.9 / -13,698
     - before repair, SDC read again with the tree built
   * - 4_cts
     - +5.8 / 0
     - +18.6
     - +5.5 / 0
     - 1,386 hold buffers
   * - 5_1_grt, before repair
     - -47.5 / -1,545
     - +9.0
     - +1.2
     -
   * - 5_1_grt
     - +4.4 / 0
     - +20.3
     - +10.0 / 0
     - overflow 0, M2 at 43.7%
   * - 5_2_route
     -
     -
     -
     - 10,775 router markers, 0 after 5 iterations, 31 minutes on 8 threads
   * - 6_final from 5_3_fill, extracted
     - +19.7 / 0
     - +14.1
     - +3.5 / 0
     -
   * - 6_1_eco, taken as 6_final
     - +21.0 / 0
     - +20.1
     - +7.1 / 0
     - 51 hold buffers, 0 markers

Decisions that came out of it:

- The SRAM hold of 50 ps at every corner is met by clocking each macro about
  45 ps ahead of the flops that drive it, from a buffer of its own fed from a
  tap of the register tree, rather than by hold buffers in the channels. In a
  side-by-side trial the early clock needed 818 hold buffers at the tree
  stage against 1,594 for channel buffers.
- Long feed wires hung on the register tree pushed the port registers to
  50.8 ps from the mean arrival at SS (the bound is 5% of the period,
  47 ps); a feed buffer beside the tap brought them to 32.4 ps.
- The first routing run was lost to DPL-0050 (no filler of one threshold
  flavour) after detailed routing, because the routed database had not been
  saved. Fill now takes fillers of all three flavours, and 5_2_route.odb is
  written before the fill step.

A sign-off trial on this layout (every check but the bench, mutants,
coverage, DRC and LVS) passed size, equiv, crossings, placement, grid,
macros, power, parasitics, electrical, slack, corners, routing, ir,
constrained, clocks, exceptions and sdc. It failed rtl and gatesim because
its netlist predates two RTL changes (the registered command head and the
masked ``res_valid``), and structure because the scan ports were not yet
connected; these are not figures of the frozen design. Its IR check still fed
the grid over the whole M9 straps, before the sources were set at the strap
ends.
