gyongyos-ibc specification
==========================

gyongyos-ibc searches intra block copy vectors for the screen-content encoder.
For every 8x8 luma block of the current 64x64 CTU it tries integer block
vectors over the left CTU and the reconstructed part of the current CTU, and
returns the best vector and cost for the 8x8 block, its two 8x4 halves and its
two 4x8 halves. It is hardened as one flat ASAP7 block with eight
``fakeram_256x64`` macros, closing at 1.2 GHz (833 ps) at SS. Release 1.2 is
the 1.0625 GHz grade of the same part. The encoder carries four instances, one
per encode pipe.

This document is the block's specification. The ports, fields and registers
are tabulated in the gyongyos-ibc interface document. The reference model
implements the rules below, and the testbench checks the RTL against the same
rules.

Parameters and units
--------------------

``LANES`` is the number of SAD lanes, 4 to 6. It changes the scan order and
therefore the tie-break, so it is a parameter of this specification, of the
reference model and of the testbench. The value built is given in the README.

Cycle numbers count rising edges of ``clk``. "Cycle *c*" is the clock period
that ends at edge *c*, and a transfer "in cycle *c*" is one whose valid and
ready are both high at that edge. All positions are in pixels. A position
relative to the current CTU is written (u, v), with u from -64 (the left
CTU's first column) to 63 and v from 0 to 63. A block vector (dx, dy) is the
candidate's top-left position minus the current block's.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - job
   * - ``ibc_axil_regs``
     - AXI4-Lite slave and register file, ``axil_clk`` domain
   * - ``ibc_cfg_cdc``
     - copy of the registers into the core domain, status back
   * - ``ibc_sync``, ``ibc_reset_sync``, ``ibc_clock_gate``
     - wrappers for the two-flop synchronizer, the reset synchronizer and the
       ASAP7 ICG cell
   * - ``ibc_sram_256x64``
     - wrapper of one ``fakeram_256x64``
   * - ``ibc_org_in``
     - AXI4-Stream intake, writes the original banks, owns the ping-pong state
   * - ``ibc_rec_in``
     - reconstructed-row intake and write pipeline into the reconstruction
       banks, bitmap update, CTU tag classification
   * - ``ibc_bitmap``
     - one 64-bit reconstruction bitmap per CTU slot
   * - ``ibc_cmd``
     - command queue and decode
   * - ``ibc_cur_load``
     - reads the next block from the original banks into the next-block
       register
   * - ``ibc_seq``
     - block start, candidate scan, reference row addresses, read hold, tag
       pipeline
   * - ``ibc_valid``
     - validity of one candidate row
   * - ``ibc_ref_align``
     - bank mux and aligner, per-lane reference row registers
   * - ``ibc_sad_lane``
     - one lane: 8 rows of 8 absolute-difference units, quadrant partial sums
   * - ``ibc_cost``
     - partition SADs, lambda term, saturation
   * - ``ibc_select``
     - min-tree across lanes and the running best, per partition
   * - ``ibc_result``
     - result word and the two-entry result queue
   * - ``gyongyos_ibc``
     - top

Memories
--------

Reconstruction banks
~~~~~~~~~~~~~~~~~~~~

Four macros (``u_rec_bank0`` to ``u_rec_bank3``) hold two CTU slots of
reconstructed luma, 128 by 64 pixels. A word is 8 pixels, pixel 0 in bits 7:0.
Physical word column *w* (0 to 15) covers slot ``w / 8``. Word column *w* of
row *y* is stored in bank ``w mod 4`` at address ``y * 4 + w / 4``.

A CTU with tag *n* lives in slot ``n mod 2``, so its left CTU (tag n-1) is in
the other slot. Relative column u maps to physical column
``p = (u + 64 * C) mod 128``, where C is the current CTU's slot. The mapping is
contiguous modulo 128, so the reference pixels of a column group are
consecutive physical columns.

A column group reads the 13 pixels or fewer from p to ``p + LANES + 6``. These
lie in the three word columns ``p / 8``, ``p / 8 + 1`` and ``p / 8 + 2`` (modulo
16), one in each of three banks. These three banks are the group's **needed
banks**, always three, and the fourth bank is free. Every read of the group
presents one address to each needed bank (reference row y, the same row for
all three).

The macros are single-port. A reconstruction write takes priority over a
search read. A row accepted in cycle t occupies its bank (``wcol mod 4``) in
cycle t+2, whether it is written or dropped, and a read planned for cycle t+2
that needs that bank is held for that cycle.

Original banks
~~~~~~~~~~~~~~

Four macros hold two CTU buffers of original luma. Buffer 0 is ``u_org_bank0``
(even word columns) and ``u_org_bank1`` (odd word columns), buffer 1 is
``u_org_bank2`` and ``u_org_bank3``. Beat *n* (0 to 255) of a CTU carries
pixels ``16 j`` to ``16 j + 15`` of row ``y = n / 4``, with ``j = n mod 4``; it
writes word ``y * 4 + j`` of both macros of the buffer, pixels 0 to 7 to the
even macro and 8 to 15 to the odd one. Block (bx, by) of the CTU is word
column bx, so its row r is word ``(8 by + r) * 4 + bx / 2`` of the macro of
parity ``bx mod 2``.

Neither memory needs a write mask. The platform's behavioural model of the
macro ORs a write into the old word. Both memories reuse their words every
second CTU, so every simulation uses the project's own overwrite model of
``fakeram_256x64``, which replaces the word.

Only a typical Liberty view exists for the macro, so every timing figure on a
macro path is an estimate, and sign-off applies a 10% derate to the macro.
The macro needs 50 ps of hold on every input at every corner.

Original intake
---------------

``org_tready`` is high when the buffer to be written next is free and the core
is out of reset. Buffers are written alternately, starting with buffer 0 after
a core reset.

A CTU is **whole** when exactly 256 beats arrive and the 256th carries
``org_tlast``. The intake counts beats from the last ``org_tlast`` (or from the
end of a core reset):

- a beat with ``org_tlast`` before the 256th ends a short CTU, which is
  discarded; the next beat starts a new CTU in the same buffer;
- a 256th beat without ``org_tlast`` starts a long CTU, which is discarded
  together with every beat up to and including the next ``org_tlast``.

A discarded CTU leaves the buffer free and increments the discarded-CTU
count (``STAT_DROPS``). A whole CTU marks its buffer full, and the next beat
goes to the other buffer. This rule also handles a core reset in mid-stream:
the rest of the interrupted CTU arrives as a short CTU and is discarded, and
the search resumes with the first whole CTU received. The encoder must pad
edge CTUs to 256 beats.

Whole CTUs are numbered in arrival order from the core reset, 0, 1, 2, and so
on. The cycle in which the last beat of whole CTU *m* is accepted is
T\ :sub:`m`.

A full buffer is released (becomes free) when the next CTU's first block
starts loading from the other buffer (cycle L\ :sub:`k` below), because no
block of the earlier CTU is left to load.

Commands and CTUs
-----------------

Commands are accepted into a four-entry queue. A command keeps its entry
until its block starts, so a full queue takes a command again in cycle S_k.
``cmd_ready`` is high when the queue has room, the core is out of reset and
the core holds a valid register copy (see the configuration copy below). Block *k* is the block of the *k*-th
command accepted since the last core reset (k = 0, 1, ...). A_k is its
acceptance cycle.

Block *k* **starts a new CTU** if k = 0, if its command's ``new_ctu`` bit
is set, or if its tag or its CTU position (``ctu_x``, ``ctu_y``) differs from
block k-1's. The tag alone cannot tell a CTU from the one four sequence
numbers later, so the encoder sets ``new_ctu`` on the first command of every
CTU that does not come straight after the CTU before it. The *j*-th block that starts
a new CTU (j = 0, 1, ...) takes whole CTU *j* of the original stream. Every
other block searches the originals of the block before it.

The block positions within a CTU are given by the command (bx, by). They may
come in any order, but only z-order gives every block its reconstructed
neighbours.

Read schedule
-------------

The schedule is stated in port cycles so that results are exact for any
traffic. Each block goes through three steps: its original rows are loaded
into the next-block register, it starts, and its reference rows are read.

**Load.** Block *k* presents its first original read in cycle

  L_k = max(A_k + 2, T_j + 2 if block k starts new CTU j, L_{k-1} + 8, S_{k-1} + 1)

and reads its 8 rows in cycles L_k to L_k + 7. Terms that refer to a block
before block 0 are left out.

**Start.** Block *k* starts in cycle

  S_k = max(L_k + 9, E_{k-1} + 1, R_{k-2} + 2)

where E_{k-1} is the cycle of block k-1's last reference read and R_{k-2} the
cycle in which block k-2's result was transferred on the result port. The last
term keeps at most two blocks' results in flight or queued, so a full result
queue holds the next block and never loses a result.

**Reads.** Block *k* has ``G = ceil(WIN_W / LANES)`` column groups and
``WIN_H + 7`` reference reads per group, ``G * (WIN_H + 7)`` reads in all. Its
reads take the cycles c >= S_k, in order, skipping every cycle in which the
read is **held**: a row accepted in cycle c - 2 occupies one of the read's
needed banks. The next block's reads begin at the earliest in the cycle after
its last read.

The first read of a group is in cycle F (the group's **first read**). The
group's validity is judged against the bitmaps as they stand in cycle F:
every row accepted in cycle F - 3 or earlier counts, and every row accepted in
F - 2 or later does not. A reference read in cycle c returns the memory as
written by the rows accepted in cycle c - 3 or earlier.

The block's result is offered on the result port (``res_valid``) in cycle
E_k + 11, or in the cycle after the earlier result's transfer, if that is
later. With no earlier result queued, the requirements allow at most 19 cycles
after E_k, and release 1.2 offers it in E_k + 8. In every case results leave
in command order.

Throughput
~~~~~~~~~~

At the default window (64 by 16) with four lanes a block has 16 groups of 23
reads, 368 cycles, and a CTU 23,552 cycles. Each of the CTU's 512
reconstructed rows can hold one read, so over many CTUs the worst case is
24,064 cycles a CTU. One CTU can see more holds, from the previous CTU's last
rows and from dropped rows, which hold reads as well. The load of the next block (17 cycles) and the result queue are hidden
behind the current block's reads when the commands and the originals are
ahead of the search. That leaves 1,936 cycles a CTU of margin under the
26,000 of the requirements. At 26,000 cycles a CTU an instance handles
40,865 CTUs a second at 1.0625 GHz and 46,154 at 1.2 GHz, against 30,600 for
1080p60. The bench's figure runs to the last result of the measured CTUs, so
it grows by one cycle a CTU when the result latency grows from 8 to 11
cycles (24,175 to 24,176), with the same reads.

The result queue is hidden only while a block has more reads than the result
latency and the start rule need. With the result at E_k + 11, the term
R_{k-2} + 2 of the start rule decides the start of blocks of 9 to 11 reads
(one column group and a window 2 to 4 rows high), where release 1.2's
loader term decided it. A 4 by 3 window then starts blocks 12 cycles apart
in place of 10, 7% fewer blocks in the same time, and ``cmd_ready`` falls in
cycles in which release 1.2 kept it high. The rule itself is unchanged, and
windows of 12 reads or more, the default among them, are not affected.

Search load
~~~~~~~~~~~

Release 1.2 reports how long each CTU kept the reads busy, so that the
encoder's firmware can size each instance's window (``WIN_SIZE``) from the
load that the instance sees. Release 1.1 has no such figure.

A block's reads are **in progress** in every cycle from S_k to E_k, both
included, held cycles too. For each CTU the core counts two figures:

- busy: the cycles in which one of the CTU's blocks has its reads in progress.
  Blocks never read at once, so this is the sum of ``E_k - S_k + 1`` over the
  CTU's blocks.
- held: those of the busy cycles in which the read was held because a row
  accepted two cycles before, written or dropped, occupies one of its needed
  banks. For each block this is ``E_k - S_k + 1 - G * (WIN_H + 7)``.

Each figure stops at 0xFFFF. The largest window (128 by 64) takes 2,272
reads a block and 145,408 a CTU with four lanes, so busy saturates there.

A CTU's figures are taken in cycle S of the next CTU's first block, whether
or not that CTU follows its left neighbour, and are kept until the CTU start
after that. A CTU
start in the cycle after the previous block's last read (S = E_{k-1} + 1)
leaves cycle E_{k-1} with the CTU that ends. A CTU is complete only once the
next one starts, so the last CTU of a stream has its figures taken at the
following CTU start. A core reset clears the counts and the figures: both
read 0 up to and including the first CTU start after it, which has no
complete CTU before it, and a CTU cut short by the reset gives no figures.
The figures reach ``STAT_LOAD`` with the status counts, one handshake round
behind (see "Configuration copy").

Search order and tie-break
--------------------------

The window is ``WIN_W`` candidate columns from ``WIN_X`` and ``WIN_H``
candidate rows from ``WIN_Y``, relative to the block. Column group *g* covers
candidate columns ``dx = WIN_X + g * LANES + l`` for lanes l = 0 to LANES-1,
and lane l is invalid where ``g * LANES + l >= WIN_W``. Group *g*'s reads
``i = 0`` to ``WIN_H + 6`` read reference row ``v = 8 by + WIN_Y + i`` (taken
modulo 64 for the address) at physical column ``p = (8 bx + WIN_X + g * LANES
+ 64 C) mod 128``. Read *i* completes candidate row ``dy = WIN_Y + i - 7`` for
i >= 7.

Groups are scanned from ``WIN_X`` upward, so with the default window the
groups nearest the block come last, when most of its neighbours have come
back. Scan order is group, then candidate row, then lane. A tie goes to the
earliest candidate in that order: the min-tree prefers the lower lane, and
the running best is replaced only by a strictly lower cost.

Validity
--------

A candidate at (u, v) = (8 bx + dx, 8 by + dy) is valid when all of these
hold:

#. Reference region: ``-64 <= u``, ``u + 7 <= 63``, ``0 <= v``, ``v + 7 <= 63``.
   The region is the left CTU and the current CTU of the same CTU row.
#. Picture: ``64 ctu_x + u >= 0``, ``64 ctu_x + u + 7 < PIC_W`` and
   ``64 ctu_y + v + 7 < PIC_H``.
#. Left CTU allowed: if ``u < 0``, then ``MODE.LEFT_EN`` is 1, the command's
   ``new_slice`` is 0, and no tile column starts at ``ctu_x`` (bit ``ctu_x``
   of ``TILE_COL``). The left CTU of the first CTU of a slice or of a tile
   column belongs to another slice or tile.
#. Wavefront: ``u + 7 <= wf_lim``, with ``wf_lim`` the command's signed
   8-bit limit in relative columns (127 sets no limit within the region).
#. No overlap with the current block: not both ``|dx| < 8`` and ``|dy| < 8``.
#. Column in the window: ``g * LANES + l < WIN_W``.
#. Reconstructed: each of the up to four 8x8 cells that the candidate touches,
   cell column ``floor(u / 8)`` and ``floor((u + 7) / 8)``, cell row
   ``floor(v / 8)`` and ``floor((v + 7) / 8)``, is set in its slot's bitmap at
   the group's first read. Cell columns -8 to -1 are cells 0 to 7 of the left
   slot, 0 to 7 those of the current slot.

Rule 7 is only evaluated for candidates that pass rule 1.

Reconstruction bitmap and CTU tags
----------------------------------

Each slot has a 64-bit bitmap, bit ``8 r + c`` for the cell in cell row r and
cell column c. Every row and every command carries a two-bit CTU tag, the
CTU's sequence number modulo 4.

**CTU start.** When a block that starts a new CTU with tag *n* starts (cycle
S_k), the core's current tag becomes *n* and its left tag ``n - 1`` (modulo
4). If a CTU was current, its tag was ``n - 1``, it is the new CTU's left
neighbour (``ctu_x`` one less, the same ``ctu_y``) and the new CTU's command
has ``new_ctu`` clear, the left slot keeps its bitmap, only slot ``n mod 2``
is cleared, and the left slot is **valid**. Otherwise (the first CTU after a
core reset, a ``new_ctu`` bit, a jump in the tags or in the position) both
bitmaps are cleared and the left slot is not valid until the
next CTU start. A CTU at ``ctu_x`` 0 has no left neighbour. The clearing, the
new tags and the left slot's validity hold for every rule of cycle S_k and
later. This is also the cycle in which the CTU takes its register copy.

The clearing happens at the new CTU's start and not at its command's
acceptance, because the command queue runs ahead of the search: the last
blocks of the previous CTU still search the left slot after the new CTU's
first command is accepted.

**Rows.** A row accepted in cycle t is classified in cycle t+2, with the tags
of that cycle: a row of the current tag goes to the current slot, one of the
left tag to the left slot while the left slot is valid, and any other row is
dropped and counted in ``STAT_DROPS``. The dropped rows include every row
before the first CTU start after a core reset, and every row of the left tag
after a start that cleared both slots, since such a row belongs to no CTU that
the current one may search.
A row that is kept is written to the reconstruction bank in cycle t+2. If its
row number is 7 modulo 8 and the cell's row 0 was kept in the same slot since
the slot's last clear, it also sets the bit of its cell (row / 8, wcol) in its
slot, visible from cycle t+3. A clear in cycle t+3 takes precedence over that
set and over the mark of a row 0. Rows come top to bottom, each cell once a
CTU, within the window that the interface gives, and a slot is cleared
whenever its tag stops being kept. A set therefore follows the cell's other
seven rows, all kept since the clear. A cell whose first rows were dropped
(they came before their CTU started, or before the first CTU start after a
core reset) stays unset for that CTU, and every candidate on it is invalid.
The data of a cell that was set at a group's first read cannot change under
the group.

A row accepted in cycle t counts for every group whose first read is in cycle
t+3 or later, which meets the requirement that a row be readable within 5
cycles.

Cost
----

The lanes give four 4x4 quadrant SADs per candidate (top-left TL, top-right
TR, bottom-left BL, bottom-right BR, 12 bits each). The partition SADs are:

.. list-table::
   :header-rows: 1

   * - partition
     - index
     - SAD
   * - 8x8
     - 0
     - TL + TR + BL + BR (14 bits)
   * - 8x4 top
     - 1
     - TL + TR
   * - 8x4 bottom
     - 2
     - BL + BR
   * - 4x8 left
     - 3
     - TL + BL
   * - 4x8 right
     - 4
     - TR + BR

The cost of a partition is ``SAD + ((lambda * R) >> 4)``, saturated at
0xFFFF, where lambda is the command's unsigned Q4.4 value, or 0 when
``MODE.RATE_EN`` is 0. R is the sum of the exp-Golomb lengths of
``dx - pred_x`` and ``dy - pred_y``: value v maps to code number
``k = 2 |v| - 1`` for v > 0 and ``k = 2 |v|`` otherwise, and its length is
``2 * floor(log2(k + 1)) + 1``. The predictor comes from the command. All
five partitions of a candidate share R. An invalid candidate enters the cost
adder with 0xFFFF in place of its SAD, so its cost saturates to 0xFFFF and it
can never replace the running best.

Every result carries the best vector and cost of each partition. When no
candidate of a block is valid, every partition reports vector (0, 0), which
always overlaps the block and so can never be valid, and cost 0xFFFF.

Clocks, resets and the configuration copy
-----------------------------------------

``clk`` drives everything except the register file and its half of the
handshake, which run on ``axil_clk``. The crossings are the configuration
copy, the status path back, and the two resets.

Resets
~~~~~~

Each reset is asynchronous at its port and synchronized in its own domain by
``ibc_reset_sync`` (two flops). Every other register has a synchronous reset,
because no ASAP7 scan flop has an asynchronous one. A domain is **in reset**
from the second rising edge of its clock after its reset port falls until the
second rising edge after it rises. In scan mode (``scan_mode`` = 1) the
synchronizer is bypassed so that the reset port controls the domain directly.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
     - leaves
   * - ``rst_n``
     - 8 ``clk`` cycles
     - command queue, loader, array, tag pipeline, bitmaps and tags, both
       original buffers and the intake's beat count, the result queue, the
       register copy, status counts, the core half of the handshake
     - the register file, memory contents
   * - ``axil_rst_n``
     - 8 ``axil_clk`` cycles
     - register file (to defaults), AXI4-Lite channel state, the AXI4-Lite
       half of the handshake, the status registers
     - the hold register, the core and its register copy

The synchronizers and the synchronous clear need four cycles. A core reset
must also outlast the AXI4-Lite side's capture of the status hold register,
which comes up to three ``axil_clk`` edges after ``req`` rises (6.8 ``clk``
cycles at 833 ps), because after a shorter core reset the core raises ``req``
again and reloads the status hold register while that side may be taking it.
Eight ``clk`` cycles cover it, and a shorter core reset is not allowed. The
AXI4-Lite length keeps the hold register from being reloaded before the core
has finished reading it (see below). While a domain is in reset, none of its ports accepts a transfer:
``org_tready``, ``rec_ready``, ``cmd_ready`` and ``res_valid`` are low in the
core, and ``axil_awready``, ``axil_wready``, ``axil_arready``, ``axil_bvalid``
and ``axil_rvalid`` in the AXI4-Lite domain. A transfer that completed
before the domain entered reset is lost with the state behind it (a result
being offered is withdrawn, a command in the queue is dropped).

``org_tready`` and ``rec_ready`` are high in the first cycle after the core
leaves reset (when the buffers are free). ``cmd_ready`` rises once the first
register copy has arrived, within 40 ``clk`` cycles of leaving reset, or
within 40 ``clk`` cycles of the AXI4-Lite domain leaving reset, if that is
later.

Configuration copy
~~~~~~~~~~~~~~~~~~

The core keeps a shadow copy of the registers, refreshed over a four-phase
handshake that the core starts:

#. The core raises ``req`` (its status counts are held in the status hold
   register while ``req`` is high).
#. The AXI4-Lite side sees ``req`` through a synchronizer, loads the hold
   register with the register file, captures the status hold register into
   the status registers, and raises ``ack``.
#. The core sees ``ack`` through a synchronizer, loads its shadow from the
   hold register and lowers ``req``.
#. The AXI4-Lite side sees ``req`` low and lowers ``ack``. The core sees
   ``ack`` low and starts again at step 1.

The hold register is loaded only at step 2 and is not cleared by either
reset, so a shadow copy is always all old or all new. The handshake runs
continuously: at 833 ps a round takes 16 to 18 ``clk`` cycles (7 or 8
``axil_clk`` cycles), as the bench's reset runs measure. Both ends reset to idle.
After a core reset the core waits for ``ack`` to be low before step 1.

Each CTU takes the newest complete shadow copy at its start (cycle S_k of its
first block) and uses it for all its blocks. A register write therefore takes
effect at the next CTU start. The outcome is fixed for a write whose
response (``axil_bvalid`` and ``axil_bready``) completes 48 ``clk`` cycles or
more before the CTU start: that CTU uses the new value. For a write that
completes later, up to the CTU start, or after it when the write was
performed before the start, the order is free: the CTU uses either the old or
the new value. While the AXI4-Lite domain is in reset the
handshake waits, and the core keeps its copy. An AXI4-Lite reset alone
returns the registers to their defaults and leaves the core on its current
copy, and the first CTU start 48 ``clk`` cycles or more after that reset ends
takes the defaults.

A core reset alone empties the core and keeps the register file. The core
then takes a fresh copy before it accepts a command.

The status hold register is loaded only in the cycle that raises ``req`` and
is cleared by neither reset, as the configuration hold register. A round cut
short by a core reset is therefore answered with the copy taken before the
reset, and the status registers (the counts and the search load figures)
never take a value that the core did not hold. They follow the core with a
lag of at most 48 ``clk`` cycles (a round of 16 to 18 cycles, the
synchronizers and the capture), are frozen while the core is in reset, and
after a core reset the first round carries the counts and figures as they
stand then, restarted from zero. The outcome of a read is given in the
interface document, with the register map.

Crossing structure
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - scheme
   * - ``req``
     - ``clk``
     - ``axil_clk``
     - two-flop synchronizer (``ibc_sync``)
   * - ``ack``
     - ``axil_clk``
     - ``clk``
     - two-flop synchronizer
   * - hold register (configuration)
     - ``axil_clk``
     - ``clk``
     - held data, loaded into the shadow on the synchronized ``ack``
   * - status hold register
     - ``clk``
     - ``axil_clk``
     - held data, captured on the synchronized ``req``
   * - ``rst_n``, ``axil_rst_n``
     - port
     - own domain
     - reset synchronizer (``ibc_reset_sync``)

Data is held stable for the whole time that the enable which takes it is
active, so each hold register path is bounded to one core period
(set_max_delay) in the constraints, not made false.

Pipeline
--------

The read stage advances under one enable, registered and decided one cycle
ahead, which also drives the lane and tag clock gates a cycle later.

.. list-table::
   :header-rows: 1

   * - stage
     - cycle
     - work
   * - A0
     - c
     - ``ibc_seq`` presents the registered reference address to the three
       needed banks (the read of cycle c)
   * - A1
     - c+1
     - SRAM read (218 ps), bank mux and aligner, into the per-lane
       reference registers
   * - A2 to A9
     - c+2, c+3
     - lane rows 0 to 7; in c+2 every row compares the reference row with
       its current-block row and keeps the sums of its left and right four
       pixels in carry-save form, in c+3 it adds them to the partial sums
       of the row above and passes the result down one row
   * - A10
     - c+4
     - quadrant pair sums without the rate term, and the 8x8 sum with the
       rate term compressed to a sum and a carry word; rate and validity
       from the tag pipeline
   * - A11
     - c+5
     - rate term added to the pair sums, the 8x8 sum resolved, all ones for
       an invalid candidate
   * - A12
     - c+6
     - partition costs with the invalid flag on top (0xFFFF for an invalid
       candidate), no logic, across the wire from the lane tails to the cost
       block
   * - A13
     - c+7
     - lower cost of each lane pair, per partition
   * - A14
     - c+8
     - min-tree across the pair winners, per partition
   * - A15
     - c+9
     - running best per partition
   * - A16
     - c+10
     - the block's last candidate pushes the best into the result queue
   * - port
     - c+11
     - ``res_valid`` (queue empty before)

A candidate's SAD builds up over eight array steps: row r of a lane serves
the candidate whose top row is r rows above the reference row. Every row sees
the same reference row, so a candidate completes in the step that follows its
last read. Stages A2 onwards are listed by the read that completes the
candidate. Each array step is pipelined over two cycles, because an absolute
difference, the row's adder tree and the partial-sum add do not fit one
period at SS. The row
sums advance in the cycle after the reference registers take a new row, the
partial sums and the tag pipeline follow one cycle later, and all of them hold
otherwise. Stages A10 to A16 move on their own valid bits and never stall. A
held read therefore holds only the read, and a finished block drains whatever
the command queue or the reconstruction port does. The result leaves 11 cycles
after the last read, against the limit of 19, and eight cycles are left for
stages that timing closure may add. The 1.2 GHz grade split release 1.2's
stages A10 to A13 into seven, each with one two-input add, one compare or one
long wire. A tie in the min-tree still goes to the lower lane: the odd lane of
a pair wins only with a lower cost, and the lower pair wins a tie.

Each lane holds its own copy of the current block (64 pixels) and a reference
register of 8 pixels (lane l takes physical columns ``p + l`` to
``p + l + 7``). The next-block register is loaded from the original banks
during the previous block's search and copied into every lane in cycle
S_k + 1, which is stage A1 of the block's first read when that read is not
held. The copy cannot wait for a held first read, because the next block's
load may refill the next-block register from cycle S_k + 2 on.

Clock gating and scan
---------------------

Clock gates are explicit in the RTL through ``ibc_clock_gate``, one for every
register group with a common enable: each lane, the tag pipeline, the
next-block register, the cost stages, the running best, the result queue,
the register file, the hold register and the shadow copy. The gate's test
enable is ``scan_en``, so every gated register shifts.

Registers that hold their value through a feedback path are gated too, each
group by a gate that is open exactly in the cycles in which the group may
change:

- each of the four command queue entries, while the queue has room and its
  write pointer is on the entry (the entry under the pointer is free, so it
  may take the port's data without a push);
- the command queue head, on a pop or while the queue is empty;
- each CTU slot's reconstruction bitmap, in reset, on a clear due at a CTU
  start or on a set due in the slot;
- each of the two result queue entries, on a push into that entry, and the
  four copies of the result queue's read pointer, in reset or while a result
  is offered;
- each of the five partitions' running best, on a valid min-tree row that is
  the block's first row or has a cost below the partition's best;
- the three status counts, in reset or on a result leaving, a row dropped or
  a CTU discarded;
- the two search load counts, in reset, at a CTU start or while a block's
  reads are in progress, and the search load figures, in reset or at a CTU
  start (release 1.2).

In every other cycle the register's next value equals its value, so the
cycle behaviour is that of the ungated RTL.

In the 1.2 GHz grade the control inputs of the command queue and the
original intake reach their fill, ready, full and write-enable registers
through one cell, instantiated in the RTL (an AO21, AOI21, AO31, AND2 or
NAND3 of the kit, with behavioural models for the project's simulations), so
that synthesis cannot fold the port into a deeper cone. The data inputs go
straight to registers. ``res_ready`` reaches only flops, through two or
three cells (the offer, the queue's valid and the read-pointer copies), and
``cmd_valid`` reaches the write pointer through three. The ready outputs are
their registers gated by a reset-release term, an instantiated AO22 of the
reset synchronizer, because the bench expects a ready to fall in the cycle in
which the reset is asserted.

The design has full scan with the ASAP7 scan flop (SDFHx*, output QN only, so
chains invert). There are eight chains: chains 0 to 6 in the ``clk`` domain
and chain 7 in the ``axil_clk`` domain, so no chain needs a lockup latch.
Flops are swapped for scan flops by an odb script after the floorplan and
stitched after global placement, by clock group and then by location, so
that consecutive flops of a chain share a branch of the clock tree. No chain ends on a
synchronizer's first stage. The registers that release 1.2 adds join the
chains beside them, the ``clk`` ones one chain of 0 to 6 and the status
registers of ``axil_clk`` chain 7. In the sign-off modes, ``shift`` runs both clocks
at 10 ns with ``scan_en`` and ``scan_mode`` at 1 by case analysis, and
``func`` holds both at 0. The flow times one SDC with both left free, since
OpenSTA passes no edge through an ICG whose enable is held at 1 and shift-mode
hold would otherwise go unrepaired.

Floorplan, power and clock
--------------------------

The outline is a rectangle of about 1.6 to 1 with its northeast corner
notched by 30% of the width and 40% of the height for the reconstruction
unit. It was sized for 53% utilization of the core by standard cells, taps
and macros from the synthesized netlist, and then frozen with the RTL.

.. list-table::
   :header-rows: 1

   * - polygon
     - corners (um), counter-clockwise from the southwest
   * - die
     - (0, 0), (216.216, 0), (216.216, 83.430), (152.658, 83.430),
       (152.658, 136.080), (0, 136.080)
   * - core
     - (2.16, 2.16), (214.056, 2.16), (214.056, 81.270), (150.498, 81.270),
       (150.498, 133.920), (2.16, 133.920)

The core is 211.896 by 131.760 um with a notch of 63.558 by 52.650 um, 24,573
um2 in all. The floorplan of the frozen RTL measures 53.00% utilization at
the start (build of commit b20f172).

The two macro rows sandwich the lanes. The reconstruction banks form a row
along the north edge, west of the notch, ending 14 um short of the notch's
west edge; the original banks form a row along the south edge from the west
corner. Each row is two facing pairs with 14 um channels: a pair is one macro
in MY and one in R0, so that both pin edges (M4) face the channel, and the
pairs abut back to back. The floorplan script places the macros from their
rectangles and stops when they do not fit. The lanes lie side by side in the
band between the rows, placed as bit-slice columns by the project's script
(gyongyos-ibc bit-slice placement). The cost stages, the min-tree and the
result queue sit in the east leg under the notch.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - notch, both inner edges
     - ``rec_*``
   * - west
     - ``org_*``, ``cmd_*``, ``clk``, ``rst_n``
   * - east, under the notch
     - ``res_*``
   * - south
     - ``axil_*``, ``scan_*``

The power grid has M1 and M2 rails, M5 and M6 straps, and a top mesh on M8
(horizontal) and M9 (vertical). The SRAM power pins on M4 are joined by M5
straps in a macro grid. Signals route on M1 to M7 only. The block is fed at
the ends of its M9 straps, where the chip grid continues, and the static IR
drop is judged with 3 mW added to each SRAM macro.

There is one tree for ``clk`` and one for ``axil_clk``. The SRAM clock pins
are taken off the tree before it is built and hung on the register tree
afterwards, so that the macros are not clocked ahead of their flops.

RTL freeze
----------

The RTL is frozen at commit b20f172, together with the outline above. A later
RTL change needs a reason from a report, a review or a failing test, and is
recorded in the run records.

One change followed, for the reason of a timing report: each lane keeps its
own copy of the reference register (review finding I1, record "Reference rows
per lane and closure with margin"). The cycle behaviour is unchanged, and the
outline is still that of the freeze.

A second change followed for the reason of the power table of release 1.0
(record "Power recovery"): 601 registers in the command queue, the
reconstruction bitmaps, the running best and the status counts were clocked in
69% to 100% of the cycles of the sustained workload while their outputs changed
in under 1% of the cycles, and took 0.70 mW in sign-off's power report.
They gained the clock gates listed under "Clock gating and scan" (review
finding P1). The cycle behaviour is unchanged, and the outline is still that
of the freeze.

The 1.2 GHz grade changes the RTL for timing at 833 ps, with the outline,
pins and port cycle behaviour of release 1.2 (record "Speed grade 1200").
The port units register their inputs at the pin inside the cycles that the
schedule leaves (a command is first used two cycles after its acceptance),
the sequencer decides each read from registered terms, the rate product is
spread over the tag pipeline, and the stages behind the lanes grow from four
to seven, which moves the result from E_k + 8 to E_k + 11.

Release 1.2 adds ``STAT_LOAD`` (see "Search load"), which the encoder's
firmware asked for to size each instance's window. It adds two load counts
and two figures (64 registers) with their clock gates, 32 bits of the status
hold and status registers, the decode of 0x24 and version 0x02 in ``ID``.
Release 1.1's RTL and testbench stay as they are. The change is a patch
that make applies to a copy, and it is built as an ECO on release 1.1's
routed database (record "Release 1.2: STAT_LOAD as an ECO").

The CTU rules changed for faults on input that the interface allows (review
findings T1 to T5). A CTU is recognized by its tag, its position and the
command's ``new_ctu`` bit, a ``new_ctu`` bit keeps no left slot, and rows of
the left tag are kept only while the left slot is valid. This adds one bit to each command queue entry and the
head, and one register for the left slot's validity. Pins and outline are
unchanged.
