Reference rows per lane and closure with margin
===============================================

The block passed sign-off at commit 456134a with +0.053 ps of setup at SS
and +5.0 ps of hold at FF. Extracted setup had fallen 26 ps between the
first integrated route (+12.6 ps, no ECO round) and the clean rebuild
(-14.0 ps before its round), and the worst paths ran from
``u_ref_align/ref_rows`` into the lanes' row sums. This record traces that
swing, fixes it at its cause and closes the block with margin.

Trace of the swing
------------------

``runs/reference-trace/trace.tcl`` reads one extracted database with the SS
corner alone, ``func``'s constraints and propagated clocks, and reports the
worst paths through the reference registers, the worst of them into each
lane, and for every reference register its loads (buffers followed to the
logic behind them), their spread and the buffer levels. It was run on the
final database of run "integrated route" (build of commit b00ee68) and on
the routed, extracted database of the clean rebuild before its ECO round
(5_3_fill, byte-equal to run "sign-off from empty"'s). Excerpts are in
``runs/reference-trace/``.

.. list-table::
   :header-rows: 1

   * - worst path through the reference registers
     - integrated route
     - clean rebuild
   * - launch register, capture register
     - ref_rows[220] to g_lane[0] row_sum[14]
     - ref_rows[219] to g_lane[0] row_carry[86]
   * - clock at the reference gate's CLK pin (ps)
     - 222.7
     - 264.2
   * - clock at the launch register (ps)
     - 371.2
     - 415.9
   * - launch clock to data arrival (ps)
     - 842.5
     - 818.1
   * - clock at the capture register (ps)
     - 1,254.3
     - 1,253.8
   * - slack (ps)
     - +12.6
     - -14.0

The capture clock did not move, and the data path got 24 ps shorter. The
launch clock came 44.7 ps later, because the far-sink rule of the clock tree
stage (commit fc3125b) split the reference row's clock gate off its leaf
(``delaybuf_12_clk``) onto a buffer of its own, ``clksplit_25``, which added
32 ps of cell and 9 ps of wire ahead of the gate. That buffer is the swing.

The thin margin itself comes from the reference row's fan-out. Synthesis had
merged the four lanes' copies into one flop per pixel (88 in all), because
neighbouring lanes read the same pixels. Each such flop drove 45 to 152
loads spread over 150 to 160 um across all four strips and 45 to 80 um down
the lane rows, through two or three buffer levels. On the clean rebuild's
worst path the data took 278 ps from the flop's output to the first lane
gate, 30% of the period.

Fixes
-----

- RTL (review finding I1): every lane keeps its own register copy of its
  eight pixels, clocked by a clock gate of its own (``g_ref[l].u_ref_gate``),
  so that synthesis cannot merge the copies. The cycle behaviour is
  unchanged. The bit-slice specification places each copy in four rows
  across the middle of its lane's strip, between lane rows 3 and 4, on the
  column of its pixel and bit. The reference row group grows from 88 to 256
  registers (5,314 slice registers in all).
- Clock tree: a clock gate is no longer split off its leaf by the far-sink
  rule, since its own tree follows it and a split buffer delays every
  register behind it.
- Margins: the stages repair setup to 15 ps (was 5), because on the clean
  rebuild extracted setup read 19 ps below the global route's. The ECO round
  repairs setup to 5 ps (was 0) and hold to 8 ps (was 5), for the project's
  own margins of +10 ps setup at SS and +6 ps hold at FF.

ECO round and DRT-1231
----------------------

On every earlier run the round's first attempt stopped in its third router
pass with DRT-1231 on ``u_seq/blk_dyp[0]$_DFF_P_/SI``, a pin that the round
did not touch, 18 um from the nearest changed cell. A probe on the clean
rebuild's routed database ran the round's repair, placement and wire
removal, recorded the preferred access point of each of the 210,708 pins on
routed nets, ran ``pin_access`` and compared: no pin's access point changed,
the named pin's included. The pin's cell, its orientation and its neighbours
are the same before and after the round. The pin loses its access point
inside the router's third pass, so the cause lies in the router, and was not
found further without its source. Routing the nets of the named pin's cell
again from the first pass cured it on the earlier runs.

The round now reads ``flow/eco_pins.txt``, the pins that DRT-1231 named on
earlier runs, and routes their cells' nets again from its first pass. The
make rule's second attempt stays as a guard, and a pin that it has to list
belongs in that file.
