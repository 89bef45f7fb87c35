First synthesis and the lane count
==================================

Run: ORFS synthesis of commit 861b659 (``make synth``, flat, slow-corner
Liberty, LVT first then RVT and SLVT, empty adder map, ``-noabc`` as the flow
settings give), ``LANES`` = 4.

The synthesized netlist has 53,576 cells, 7,987 of them flops and 38 clock
gates, with 7,107 um2 of standard cells next to 5,618 um2 of macros. A generic
Yosys count of the same RTL gave 48,460 cells at four lanes and 70,398 at six,
so each lane adds about 11,000 generic cells, or about 12,100 mapped cells at
the measured ratio of 1.11.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - synthesized cells
     - against 50,000
   * - 4
     - 53,576 (measured)
     - +7%
   * - 5
     - about 65,700 (generic count, scaled)
     - +31%
   * - 6
     - about 77,800 (generic count, scaled)
     - +56%

Four lanes come nearest the planned size and are the built value. The
sustained workload then measures 24,175 cycles per CTU against the limit of
26,000, so throughput needs no fifth lane.

Vt mix in the synthesized netlist: 8,866 LVT, 32,376 RVT and 12,326 SLVT cells
(23% SLVT, against the bound of 35%).
