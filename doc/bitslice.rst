Bit-slice register placement
============================

The SAD lanes, the reference row and the cost pipeline are placed as a datapath. Before
global placement, every register of these groups is fixed on a slot that is computed from the
netlist names and from the floorplan, and the remaining logic is placed around them. The slots
are rebuilt on every run, so that a change of the outline, of the macro rows or of the RTL
moves them along or stops the flow.

Layout
------

We place the lanes side by side from west to east in the band between the two macro rows
(the reconstruction banks along the north edge, the original banks along the south edge). The
band is made of the rows that run uninterrupted across the core between the macro rows. Its
intervals of constant height are shared out to the lanes in proportion to their area, so with
four lanes three strips lie under the reconstruction banks and the fourth continues under the
notch, where the band is lower.

Each strip is divided from north to south into lane rows 0 to 3, a few rows for the lane's
reference register, lane rows 4 to 7 and a tail of 1.25 lane rows. Within a lane row the
columns are the 64 bit positions of the row word, pixel 0 bit 0 at the west edge, and the
registers lie in this order:

- the current-block row (64 bits, in staggered sub-rows),
- the row sums and the row carries of each half row, on a grid of 12 weights over the columns
  of the half's four pixels,
- the partial sums on the same weight grid, so that bit w of row r sits above bit w of row
  r + 1,
- in rows 4 to 7, the delayed top quadrant sums.

The tail holds the lane's cost stages A10 and A11, under the quadrant sums of lane row 7. The
levels in the table run from north to south. A sum of the left or right quadrants lies on the
half of the strip that holds them, and the 8x8 sum lies on the 16 columns of a partition cost.

.. list-table::
   :header-rows: 1

   * - tail level
     - registers
     - stage
     - columns
   * - side
     - ``left``, ``right``
     - A10
     - 14 on the half of the side
   * - top
     - ``top``
     - A10
     - 14 across the strip
   * - bottom
     - ``bottom``, ``half_ok``
     - A10
     - 14 across the strip, the valid bit on the last
   * - whole sum, whole carry
     - ``whole_sum``, ``whole_carry``
     - A10
     - 16 across the strip
   * - rate
     - ``half_rate``
     - A10
     - 14 across the strip
   * - pair half
     - ``pair`` of partitions 3 and 4
     - A11
     - 14 on the half of the side
   * - pair top, pair bottom
     - ``pair`` of partitions 1 and 2
     - A11
     - 14 across the strip
   * - whole
     - ``whole``, ``pair_ok``
     - A11
     - 16 across the strip, the valid bit on the last

The partition costs (A12), the lane pair picks (A13), the min-tree registers (A14), the running
best (A15) and the done flag (A16) form one block in the east leg under the notch, directly
under the last strip. Its 80 columns are partition and bit, bit b of partition p on column
16p + b, so that the pair compares, the min-tree and the running best see the costs of one
partition bit on a single column. A lane index bit j of partition p lies on column 16p + j.
The levels run from north to south.

.. list-table::
   :header-rows: 1

   * - cost block level
     - registers
     - stage
   * - cost
     - ``u_cost/cost``, one level for each lane
     - A12
   * - pick cost
     - ``u_select/pick_cost``, one level for each lane pair
     - A13
   * - pick lane
     - ``u_select/pick_lane``, bit j for pair j
     - A13
   * - min cost, min lane
     - ``u_select/min_cost``, ``u_select/min_lane``
     - A14
   * - best cost, best vector
     - ``u_select/best``, bits 31 to 16 and 15 to 0 of each partition
     - A15
   * - done
     - ``u_select/best_done``, one slot in the middle of the block
     - A16

Every lane has a reference register of its own (64 bits, lane l holding pixels l to l + 7
of the aligned row), clocked by its own gate so that synthesis keeps the copies apart. Each bit
is placed in the strip's reference rows, on the column of its pixel and bit, halfway between
the lane rows 0 and 7 that read it.

Reasons
-------

- The current-block row of a lane row lies on the columns of its absolute-difference units,
  and every column carries the reference bit up and down from the middle of the strip through
  the eight lane rows.
- The partial sum of row r is one lane row above the adder of row r + 1, on the same weights.
- The long wire from the west lanes to the east leg is stage A12, which has no logic. Its
  registers are therefore in the cost block and the pair sums that feed it in the tails.
- The tail stages add the quadrant sums of their own lane, so they stay in the strip under
  lane row 7. A10 and A11 hold about 160 registers a lane, more than a lane row, and the tail
  is therefore 1.25 lane rows high.
- Register rows are filled to at most 60 %. A lane row has 1.2 to 1.7 times as many site rows
  as register rows and a tail 1.4 to 1.75 times, so that the logic of each is placed between
  its own registers.

Slots
-----

The flops are already scan flops when the slots are placed, because the scan swap follows the
floorplan, and repair may still give a fixed flop a stronger drive. A slot is therefore as wide
as the widest scan flop (SDFHx4) plus one site. When the script runs on plain flops, as in a
flow that swaps them later, the rest of each slot beyond the widest drive that repair may pick
is covered by a marked placement blockage, so that detailed placement keeps the room free. The
swap must then be preceded by ``bitslice.py release``, because detailed placement checks reject
a cell over a blockage.

Slot positions are snapped to the sites of the row and take the row's orientation. A slot
that falls on a tap cell or on another slot slides along its row by at most 4 um.

.. list-table::
   :header-rows: 1

   * - group
     - registers
     - place
   * - current rows
     - 2048
     - lane rows, 64 columns
   * - row sums, row carries
     - 576, 512
     - lane rows, weight grid of each half
   * - partial sums, quadrant sums
     - 624, 192
     - lane rows, weight grid of each half
   * - top quadrant delay
     - 288
     - lane rows 4 to 7
   * - reference row
     - 256
     - middle of each strip
   * - half sums, whole carry-save, half rate, half valid
     - 208, 100, 40, 4
     - tail of each strip (A10)
   * - pair sums, whole sums, pair valid
     - 224, 60, 4
     - tail of each strip (A11)
   * - partition costs, lane pair costs and picks
     - 288, 152, 10
     - cost block in the east leg (A12, A13)
   * - min-tree costs and lanes, running best, best done
     - 76, 10, 156, 1
     - cost block in the east leg (A14 to A16)

The counts are those of the synthesized netlist with four lanes, 5829 registers in all. Bits
that synthesis merges or removes are not counted, such as the copies of a lane's invalid flag
on top of its partition costs and the constant bits of the carry-save 8x8 sum.

Checks
------

The placement script stops the flow if a pattern matches no register, if a register in a lane
has no group, or if two registers decode to the same slot. The report mode recomputes the slots
from the synthesized netlist and the floorplan and lists every slice register with its slot and
its actual place. It fails when a register is missing, moved, turned, no longer fixed, wider
than its slot, or when another cell overlaps its slot.

Results
-------

Two trial placements of the scan-swapped floorplan of commit 5edded1's netlist, made with the
flow's placement script without slots and with them, are compared here by the worst setup slack after detailed placement (parasitics estimated
from placement, ideal clocks, before timing repair). That netlist had four cost stages, and the
stage names in the table are its own. The trials were not repeated for stages A10 to A16.

.. list-table::
   :header-rows: 1

   * - endpoints
     - without slots (ps)
     - with slots (ps)
   * - reference row (A1)
     - 241.2
     - 167.0
   * - row sums (A2)
     - 55.2
     - 80.2
   * - partial sums (A3 to A9)
     - 230.5
     - 278.5
   * - pair sums (A10)
     - 210.6
     - 196.6
   * - partition costs (A11)
     - 302.5
     - 220.3
   * - min-tree (A12)
     - 130.7
     - 173.0
   * - running best (A13)
     - 142.3
     - 168.4
   * - clk, whole block
     - 9.0
     - -12.3

The slots help the lane's own critical stage (A2) and the partial sums. The loss in A1 and A11
is the price of the long reference and cost wires, and both keep more than 160 ps. The block's
worst path with slots is the input ``org_tvalid`` into the original intake, which global
placement has pushed away from the west edge because the band is full. Its input buffer is
undersized, which timing repair after clock tree synthesis has not yet seen. The wirelength
after detailed placement grows from 311 to 359 mm.

A layout with all four strips under the reconstruction banks and the cost block in the band
under the notch was also tried, on the netlist before the scan swap. It gave the same A2 slack
with 11 % more wirelength, because the narrower strips are too dense for the lane logic.

Limitations
-----------

- The aligned reference row is loaded into four copies, one a lane, so an aligned pixel that
  several lanes read still fans out across their strips, one register stage ahead of the
  lanes' sums. The
  trial placements above were made before the copies, with one register for every pixel, whose
  nets then spanned about 2.6 strip widths; they were not repeated.
- The band is full at the placement density, so the lane logic spills into the macro channels
  and other units are pushed towards the edges.
- The loader's next-block register is not fixed. Global placement puts it near the lanes.
- The tag registers of the cost stages (``*_dx``, ``*_dy``, ``*_first``, ``*_last``) and their
  stage valid bits are not fixed either, because all lanes and partitions share them.
- Slots are computed for one site and one row height, and for a band that is a single run
  of rows between the macro rows.
