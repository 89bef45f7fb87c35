gyongyos-ibc interface
======================

This document gives what is seen at the block's ports and registers. The
rules that produce the results are in the gyongyos-ibc specification.

Ports
-----

All ports are scalars or packed vectors. ``clk`` ports are sampled and driven
on the rising edge of ``clk``, ``axil_clk`` ports on the rising edge of
``axil_clk``.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 833 ps (941 ps in release 1.2)
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - core reset, active low, at least 8 ``clk`` cycles (a shorter pulse is
       not allowed)
   * - ``org_tdata``
     - in
     - 128
     - ``clk``
     - 16 original pixels, pixel i in bits 8i+7 to 8i
   * - ``org_tvalid``
     - in
     - 1
     - ``clk``
     -
   * - ``org_tlast``
     - in
     - 1
     - ``clk``
     - last beat of a CTU
   * - ``org_tready``
     - out
     - 1
     - ``clk``
     -
   * - ``rec_data``
     - in
     - 64
     - ``clk``
     - 8 reconstructed pixels, pixel i in bits 8i+7 to 8i
   * - ``rec_addr``
     - in
     - 11
     - ``clk``
     - row address, see below
   * - ``rec_valid``
     - in
     - 1
     - ``clk``
     -
   * - ``rec_ready``
     - out
     - 1
     - ``clk``
     -
   * - ``cmd_data``
     - in
     - 64
     - ``clk``
     - search command, see below
   * - ``cmd_valid``
     - in
     - 1
     - ``clk``
     -
   * - ``cmd_ready``
     - out
     - 1
     - ``clk``
     -
   * - ``res_data``
     - out
     - 160
     - ``clk``
     - result, see below
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     -
   * - ``res_ready``
     - in
     - 1
     - ``clk``
     -
   * - ``axil_clk``
     - in
     - 1
     -
     - AXI4-Lite clock, 1883 ps, asynchronous to ``clk``
   * - ``axil_rst_n``
     - in
     - 1
     - asynchronous
     - AXI4-Lite reset, active low, at least 8 ``axil_clk`` cycles
   * - ``axil_awaddr``, ``axil_awvalid``, ``axil_awready``
     - in, in, out
     - 8, 1, 1
     - ``axil_clk``
     - write address channel (byte address)
   * - ``axil_wdata``, ``axil_wstrb``, ``axil_wvalid``, ``axil_wready``
     - in, in, in, out
     - 32, 4, 1, 1
     - ``axil_clk``
     - write data channel
   * - ``axil_bresp``, ``axil_bvalid``, ``axil_bready``
     - out, out, in
     - 2, 1, 1
     - ``axil_clk``
     - write response channel
   * - ``axil_araddr``, ``axil_arvalid``, ``axil_arready``
     - in, in, out
     - 8, 1, 1
     - ``axil_clk``
     - read address channel
   * - ``axil_rdata``, ``axil_rresp``, ``axil_rvalid``, ``axil_rready``
     - out, out, out, in
     - 32, 2, 1, 1
     - ``axil_clk``
     - read data channel
   * - ``scan_en``
     - in
     - 1
     - static in function
     - scan shift enable, and the test enable of every clock gate
   * - ``scan_mode``
     - in
     - 1
     - static in function
     - test mode, bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 8
     - chain's clock
     - chains 0 to 6 on ``clk``, chain 7 on ``axil_clk``
   * - ``scan_out``
     - out
     - 8
     - chain's clock
     - low in the RTL, driven by the chains after stitching

In function mode ``scan_en`` and ``scan_mode`` must be 0. With ``scan_mode``
at 1 and ``scan_en`` at 0 the block works as in function mode except that each
reset port acts on its domain directly, without the synchronizer; ``scan_mode``
may only fall once the reset ports have been high for two edges of each
clock, or the domains drop back into reset. The valid/ready
ports follow the usual rules: a transfer happens in every cycle in which
valid and ready are high, the source holds its data and valid until then,
and valid never waits for ready. The block's ready outputs do not depend on
the valid inputs in the same cycle.

The bench's ``serial`` run begins with a shift: before its first reset,
with both reset ports low and ``scan_en`` and ``scan_mode`` at 1, it shifts
random data into ``scan_in`` for 2,400 ``clk`` and 800 ``axil_clk`` edges,
more than any chain has flops. Where no bit of ``scan_out`` moves in it, the
block has no chains (the RTL, or a netlist before stitching) and every bit
must read 0 throughout; where any bit moves, every bit must.

Electrical budgets
~~~~~~~~~~~~~~~~~~

Each input is driven by a ``BUFx4_ASAP7_75t_R`` and each output drives 4 fF.
The delays count from the mean clock arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - ports
     - budget outside the block
   * - ``org_*`` inputs
     - 470 ps input delay
   * - ``cmd_*`` inputs
     - 380 ps input delay
   * - ``rec_*`` inputs
     - 330 ps input delay (the reconstruction unit abuts)
   * - ``res_*`` outputs
     - 420 ps output delay
   * - ``res_ready``
     - 470 ps input delay
   * - ``org_tready``, ``rec_ready``, ``cmd_ready``
     - 420 ps output delay; each is its ready register (two ANDed for
       ``org_tready``) gated by the core's reset-release term, and
       ``rec_ready`` is that term alone
   * - ``axil_*``
     - 940 ps input and output delay on ``axil_clk``

Search command
--------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 1:0
     - ``tag``
     - CTU tag, the CTU's sequence number modulo 4
   * - 4:2
     - ``bx``
     - block column in the CTU (8-pixel units)
   * - 7:5
     - ``by``
     - block row in the CTU
   * - 13:8
     - ``ctu_x``
     - CTU column in the picture
   * - 19:14
     - ``ctu_y``
     - CTU row in the picture
   * - 27:20
     - ``pred_x``
     - predictor x, signed
   * - 35:28
     - ``pred_y``
     - predictor y, signed
   * - 43:36
     - ``lambda``
     - rate weight, unsigned Q4.4
   * - 51:44
     - ``wf_lim``
     - wavefront limit, signed: the last relative column (u) a candidate may
       cover
   * - 52
     - ``new_slice``
     - the CTU is the first of its slice, so its left CTU is in another slice
   * - 53
     - ``new_ctu``
     - the command is the first of a CTU that does not come straight after
       the CTU before it
   * - 63:54
     -
     - ignored

A command starts a new CTU when its ``new_ctu`` bit is set, or when its tag or
its CTU position (``ctu_x``, ``ctu_y``) differs from the command before it.
The encoder must set ``new_ctu`` on the first command of every CTU whose
sequence number is not one more than that of the CTU sent before it, that is
after skipped CTUs. Tags repeat every four CTUs, so after skipped CTUs the tag
and the position can name the CTU before again, or its right neighbour, and
only the bit tells the core that this is another CTU with no left CTU sent.
The encoder may set the bit on the first command of any other CTU too, and
that CTU then searches no left CTU. A ``new_ctu`` bit on any other command
starts a new CTU there, which takes the next whole CTU of the original stream.

Reconstructed row address
-------------------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 2:0
     - ``wcol``
     - word column in the CTU (pixels ``8 wcol`` to ``8 wcol + 7``)
   * - 8:3
     - ``row``
     - row in the CTU
   * - 10:9
     - ``tag``
     - CTU tag

The rows of a cell must come top to bottom, and each cell once a CTU, and a
row of CTU n must be accepted while one of CTU n-2 to n+3, by sequence
number, is current. A row of CTU n is kept while CTU n is current, and while
CTU n+1 is current only if CTU n+1 is its right neighbour (``ctu_x`` one more,
the same ``ctu_y``), came straight after it and has ``new_ctu`` clear. Every
other row is dropped. A
cell counts as reconstructed only when all its rows were kept, so a cell whose
first rows come before their CTU starts is not searched in that CTU.

Result
------

``res_data`` holds five partition results of 32 bits, partition p in bits
``32 p + 31`` to ``32 p``:

.. list-table::
   :header-rows: 1

   * - bits within a partition
     - field
   * - 7:0
     - ``bv_x``, signed
   * - 15:8
     - ``bv_y``, signed
   * - 31:16
     - ``cost``

Partitions are 0 (8x8), 1 (8x4 top), 2 (8x4 bottom), 3 (4x8 left) and 4 (4x8
right). Results leave in command order, one a command. ``res_data`` is held
while ``res_valid`` is high and ``res_ready`` low.

Original stream
---------------

A CTU is 256 beats in raster order, four beats a row, with ``org_tlast`` on
the 256th. ``org_tdata`` is not read on a beat of a discarded CTU.
Out of reset, ``org_tready`` is low exactly while the buffer to be written
next holds a whole CTU, and is high again from cycle L_k of the load that
releases it.

Registers
---------

Registers are 32 bits wide at byte addresses, ``axil_awaddr[1:0]`` and
``axil_araddr[1:0]`` are ignored. Unlisted bits read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
     - reset value
   * - 0x00
     - ``ID``
     - RO
     - 31:16 0x1BC0, 15:8 version 0x02, 7:0 ``LANES``
     - 0x1BC0_02nn
   * - 0x04
     - ``MODE``
     - RW
     - 0 ``RATE_EN`` (lambda term on), 1 ``LEFT_EN`` (left CTU searched)
     - 0x0000_0003
   * - 0x08
     - ``WIN_POS``
     - RW
     - 7:0 ``WIN_X`` signed, 15:8 ``WIN_Y`` signed
     - 0x0000_F8C0 (-64, -8)
   * - 0x0C
     - ``WIN_SIZE``
     - RW
     - 6:0 ``WIN_W`` - 1, 13:8 ``WIN_H`` - 1
     - 0x0000_0F3F (64 by 16)
   * - 0x10
     - ``PIC_SIZE``
     - RW
     - 12:0 ``PIC_W``, 28:16 ``PIC_H`` (pixels)
     - 0x0438_0780 (1920 by 1080)
   * - 0x14
     - ``TILE_COL0``
     - RW
     - bit c: a tile column starts at CTU column c (0 to 31)
     - 0
   * - 0x18
     - ``TILE_COL1``
     - RW
     - bit c: a tile column starts at CTU column 32 + c
     - 0
   * - 0x1C
     - ``STAT_BLOCKS``
     - RO
     - 15:0 results transferred since the core reset (wraps)
     - 0
   * - 0x20
     - ``STAT_DROPS``
     - RO
     - 15:0 rows dropped for their tag, 31:16 original CTUs discarded (both
       wrap)
     - 0
   * - 0x24
     - ``STAT_LOAD``
     - RO
     - 15:0 cycles of the last complete CTU with a block's reads in
       progress, 31:16 those of them with the read held for a reconstructed
       row (both stop at 0xFFFF)
     - 0

A register written mid-CTU takes effect at the next CTU start. The core's
counts move in the cycle after their event: a result transferred in cycle R
is counted in cycle R + 1, a row accepted in cycle t and dropped in cycle
t+3, and a discarded CTU in cycle t+2, t being the cycle of the beat that
decides it (a short CTU's ``org_tlast``, a long CTU's 256th beat). The status
registers lag the core by up to 48 ``clk`` cycles, as given below.

``STAT_LOAD`` gives the search load of the last complete CTU, as the
specification defines it under "Search load". Held cycles count rows that
are dropped as well as rows that are written, since both occupy their bank.
The figures are taken at the next CTU start, so with a CTU every 24,000
cycles or so the register holds one CTU's figures for the whole of the next.
A real CTU has at least 8 busy cycles, so busy reads 0 only while no CTU has
completed since the core reset. Below saturation, busy minus held is the
CTU's blocks times ``G * (WIN_H + 7)``.

A read of a status register returns the core's counts and figures as they
stood in one of the 48 ``clk`` cycles before the edge that accepts its
address. Its outcome is therefore fixed when they held still over those 48
cycles and neither domain was in reset in them. Around a reset the outcomes
are these:

- after an AXI4-Lite reset, a read in its first ``axil_clk`` cycle returns 0,
  and one in the next 48 ``clk`` cycles returns 0 or values that the core
  held since the reset began or in the 48 cycles before it;
- after a core reset alone, a read in the first ``axil_clk`` cycle that
  begins after the core leaves reset returns values that the core held in
  the 48 ``clk`` cycles before it entered reset, since the status registers
  are frozen while the core is in reset, and one in the next 48 ``clk``
  cycles returns those or the restarted ones;
- after both resets, ``STAT_LOAD`` reads 0 until the figures of a complete
  CTU arrive.

Release 1.1 reads version 0x01
in ``ID`` and answers a read or write of 0x24 with SLVERR, the read with
zero. Release 1.2 answers both with OKAY and ignores the write.

AXI4-Lite behaviour
~~~~~~~~~~~~~~~~~~~

- The write address and write data are taken independently. ``axil_awready``
  is high while no write address is held, ``axil_wready`` while no write data
  is held. Once both are held and no response is waiting, the write is
  performed at the next edge, and ``axil_bvalid`` is high from the cycle
  after. The held address and data are then released. A response counts as
  waiting up to and including the cycle in which it transfers, so the next
  write is performed one edge after its response is taken at the earliest.
- ``axil_arready`` is high while no read response is waiting. The read
  returns the register as it stands at the edge that accepts the address,
  and ``axil_rvalid`` is high from the next cycle.
- A mapped address answers OKAY (0b00). A write to a read-only register is
  ignored. An unmapped address answers SLVERR (0b10), a read of it returns 0,
  and a write to it changes nothing.
- Each byte lane is written only where its ``axil_wstrb`` bit is set.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - a reconstructed row and a search group on the same cell
     - the row counts for the group when it was accepted at least 3 cycles
       before the group's first read, and not otherwise
   * - a reconstructed-row write and a search read on one bank
     - the write goes first, the read is held for that cycle
   * - a reconstructed row and a CTU start in the same cycles
     - the row is classified with the tags of its write cycle (acceptance +
       2); a clear at a CTU start takes precedence over the set of a row
       written in the cycle before
   * - a stale row (tag neither current nor left)
     - dropped and counted
   * - a row of the left tag after a CTU start that did not follow its left
       neighbour (after a core reset, or a jump in the tags or the position)
     - dropped and counted, because that CTU's left slot was cleared
   * - a register write and a CTU start
     - the CTU uses the new value when the write's response completed 48
       ``clk`` cycles or more before the start; closer to the start, or
       after it when the write was performed before the start, the order is
       free
   * - a register read and a write to the same register
     - a read accepted at the edge that performs the write returns the old
       value
   * - a core reset and any core transfer
     - transfers stop while the core is in reset; queued commands, loaded
       originals, results in flight and queued results are lost
   * - an AXI4-Lite reset and an AXI4-Lite transfer
     - channel state is lost; a write whose response was not given may or
       may not have been performed
   * - an AXI4-Lite reset and a register copy
     - the copy is either complete and old or waits for the reset to end
       and then takes the defaults
   * - a core reset in mid-CTU of the original stream
     - the rest of that CTU arrives as a short CTU and is discarded
   * - two commands of one CTU without their originals
     - the first block waits for its whole CTU; the queue fills and
       ``cmd_ready`` falls

Reset tests
-----------

The self-checking testbench tests the resets in three runs, named by their
``+test`` plusarg. Its scoreboard checks in every cycle that no port of a
domain in reset accepts a transfer, and that ``cmd_ready`` rises within 40
``clk`` cycles of the core leaving reset. The handshake of the register copy
is internal, so a sweep over it is placed by its distance from a port event,
and its length is measured from the ports: each reset run first offers a
reconstructed row in every cycle with no CTU under way, so that every row is
dropped and the drop count advances once a ``clk`` cycle, and reads
``STAT_DROPS`` back to back. The count reaches that register once a round, so
the step between two successive values read is one round in ``clk`` cycles.
The run fails if it sees fewer than eight rounds, a round under 8 ``clk``
cycles, or a round longer than its sweep. At 833 ps the runs measure 16 to
18 ``clk`` cycles (8 ``axil_clk`` cycles at most) over 19 or 20 rounds each.
From release 1.2 the bench checks ``STAT_LOAD`` against its scoreboard in
every run: each read whose outcome is fixed must return the figures exactly,
every other read one of the values that the rule under "Registers" allows,
and every CTU's figures must be read back once. A run named ``load`` adds
the directed cases: a CTU of one block, a tag jump, a CTU start in the cycle
after the previous block's last read, both figures saturated (two blocks at
the largest window and 65,600 dropped rows on a needed bank), and a command
through the second entry of the command queue whose window crosses the
picture's bottom edge in a CTU row with ``ctu_y[1]`` set, which catches that
bit stuck at 0 (a mutant that release 1.1's bench let through).

A random start state is made by random inputs with the reset released before
the first reset. In the RTL runs the registers start from the simulator's
initial values, and only sign-off's gate-level simulation starts every run
from random register contents as well.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - case
     - ``rst_n``
     - ``axil_rst_n``
   * - reset alone
     - ``core_reset``: five resets of 8 cycles and one of 1 cycle between
       seven sessions of traffic, one of 120 cycles and 33 more for the
       sweep below, all with ``axil_rst_n`` high
     - ``axil_reset``: a first reset of 8 cycles and 16 more of 8 or 12
       cycles, all with the core out of reset
   * - in mid-traffic
     - ``core_reset``: a reset at a random point, one while a result is
       offered and held, one in mid-CTU of the original stream (in scan
       mode), one in a cycle with a reconstructed row transfer, one after a
       register change, and one of a single cycle in mid-CTU after a block
       has read (the running counts hold its reads, and ``STAT_LOAD`` must
       read 0 in the 300 idle cycles that follow), all with random gaps
       and ``res_ready`` spells; then one inside a CTU of 400 beats once
       its 256th beat is taken, whose remaining beats must come out as one
       discarded short CTU in ``STAT_DROPS``
     - ``axil_reset``: a write or a read response left waiting at 10 of the
       16 resets (the write writes ``MODE``'s current value, so both
       outcomes read the same), and a CTU whose command is presented 2
       cycles into the reset starts inside it on the core's copy
   * - access in the first cycle after the reset
     - ``core_reset`` and ``both_resets``: a command, a reconstructed row
       and the first beat of a CTU presented in the first cycle out of
       reset, after the first five resets between sessions and the last of the
       sweep (``core_reset``) and after each of the 17 rounds
       (``both_resets``)
     - ``axil_reset``: a read of ``STAT_LOAD`` in the first ``axil_clk``
       cycle out of reset, expecting 0, with ``WIN_SIZE`` or ``MODE`` read
       back at their defaults in the next access; after each of the 16
       resets a write in that same cycle moves one register (``MODE``,
       ``WIN_POS``, ``WIN_SIZE``, ``PIC_SIZE``, ``TILE_COL0``,
       ``TILE_COL1`` in turn) away from its default, answers OKAY and reads
       back, and the defaults are written again before the next CTU;
       ``both_resets``: a read of ``STAT_LOAD`` and a write of ``MODE`` in
       that cycle (the write writes the default, so the CTU that follows
       takes the defaults from either copy); ``core_reset``: a read of
       ``STAT_LOAD`` in the first ``axil_clk`` cycle after each of its core
       resets (122 at 833 ps), against the figures of the 48 cycles before the reset.
       All three channels must be ready in that cycle, and the bench fails
       if the access is placed in any other cycle. Release 1.1's bench read
       ``WIN_SIZE`` or ``MODE`` in that cycle instead.
   * - minimum length alone
     - ``core_reset``: the 57 swept resets and every other one but the
       long one, the anchors (one round) and one of 1 cycle (the port low
       across one ``clk`` edge, below the minimum) are 8 cycles
     - ``axil_reset``: the 48 resets of the sweep's pairs, the first reset
       and the 8 even-numbered rounds are 8 cycles
   * - minimum length together
     - ``both_resets``: the 144 resets of the sweep's pairs and 17 rounds,
       each with both resets of 8 cycles started together (in the pairs
       the swept core reset up to 2 ``clk`` cycles later, from round 10 on
       the core reset one ``clk`` cycle later), with a CTU on the defaults
       after the pairs and after the rounds
     - as for ``rst_n``
   * - from a random start state
     - ``core_reset``: 60 cycles of random core inputs, then a reset of 8
       cycles alone
     - ``axil_reset``: 60 ``axil_clk`` cycles of random AXI4-Lite inputs
       with the core out of reset, then a reset of 8 cycles alone;
       ``both_resets``: both domains on random inputs, then both resets of
       8 cycles together
   * - in each cycle of a transfer between the clocks
     - ``core_reset``: 57 pairs of an anchor reset of one round (19
       cycles at 833 ps) and a swept reset of 8 cycles, 0 to 56 ``clk``
       cycles after the anchor's release, then a CTU on the kept copy
     - ``axil_reset``: 24 pairs of resets of 8 cycles, the swept one 0 to
       23 ``axil_clk`` cycles after the anchor's release, then the 16
       rounds, each reset one ``axil_clk`` cycle later than the last after
       the previous release; ``both_resets``: 72 such pairs with both
       resets, the swept core reset 0, 1 or 2 ``clk`` cycles after the
       AXI4-Lite reset, then 17 rounds. Every anchor starts at the same
       phase of the two clocks (a multiple of their common period of 269
       ``clk`` and 119 ``axil_clk`` cycles at 833 ps), so that the swept
       resets step through the round one cycle at a time

Each reset run measures the round before its sweep and fails if the round
is longer than the sweep, so the sweeps cover a round at the periods that
the runs use. Where each reset falls in the round is measured by the
project's reset phase check (``tests/test_reset_phase.py``, part of ``make
test``): it builds the bench with a monitor bound into the handshake
(``tests/probes/reset_phase_probe.sv``, which only this check compiles and
which drives nothing), runs the three reset runs, and takes each reset's
first active cycle as a position in the round under way, counted from the
cycle that raises ``req`` (the core's round, ``clk`` cycles) or that loads
the hold register (the AXI4-Lite round, ``axil_clk`` cycles). It fails
unless every position from 1 to the round's length, the length that the
run's rounds without a reset have most often, was hit by a reset of the
swept domain. Run "reset sweeps at 833 ps" read:

.. list-table::
   :header-rows: 1

   * - run
     - domain
     - resets
     - round (rounds without a reset)
     - positions hit
   * - ``core_reset``
     - ``rst_n``
     - 122
     - 18 ``clk`` cycles (912; 460 of 16, 25 of 14, 15 or 17)
     - 1 to 18, 17 and 18 once each
   * - ``axil_reset``
     - ``axil_rst_n``
     - 65
     - 8 ``axil_clk`` cycles (1,090; 511 of 7, 2 of 6)
     - 1 to 8, each 5 to 19 times
   * - ``both_resets``
     - ``rst_n``
     - 162
     - 18 ``clk`` cycles (1,858; 848 of 16)
     - 1 to 18, each 2 to 45 times
   * - ``both_resets``
     - ``axil_rst_n``
     - 162
     - 8 ``axil_clk`` cycles (1,895; 885 of 7, 4 of 6)
     - 1 to 8, each 9 to 50 times

The counts include each run's reset from a random start. The swept resets
meet the two clocks at the anchors' phase only, and other phases come from
the resets outside the sweeps. The check must refuse the failing case
``tests/cases/reset_phase_gap.log`` (made by ``make reset-phase-gap-case``), an
``axil_reset`` run whose resets missed position 1.
The random runs (``random``) and the workload apply no reset after their
start.
