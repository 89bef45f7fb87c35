gyongyos-ibc design review
==========================

The plan was reviewed against the requirements before design work began.
Each finding below was worked as a concrete case, and the plan was fixed. A
second review of the plan added S1 to S3, the timing of the routed block
added I1, a review of the clock gates added for power added P1 to P3, and a
review of release 1.2's search load register (``STAT_LOAD``), which read the
requirements, the plan and the changed specification only, added L1 to L12.
The plan's section on the 1.2 GHz grade came with G1 to G4, and a review of
that grade's RTL change, which read the requirements, the plan, the changed
specification and the RTL and compared the change with release 1.2 in a
private differential simulation, added H1 to H7. T1 to T5 are faults on
input that the interface allows, each shown by a case that failed on the RTL
before its fix. The table keeps the failing case,
its severity, the fix, and the test or run that covers it.
Bench runs are named by their ``+test`` plusarg.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The bitmap was snapshotted at command acceptance. Without a bubble
       between blocks, command k+1 is accepted before block k's last read,
       and block k's rows return during block k+1's search, so every
       candidate touching block k (vector (-8, 0)) was rejected for the
       whole search. Holding command k+1 back instead costs 26 cycles plus
       the encoder's turnaround a block.
     - serious
     - Each column group is judged against the live bitmaps at its first
       read, the groups nearest the block come last, and the read schedule
       is stated in port cycles so that the model stays exact.
     - ``r1`` (rows at F-3 and F-2 of the critical group), ``workload``
   * - R2
     - One array enable stopped the lanes and the tail when no command was
       ready, so the last block before a gap never drained, an encoder
       waiting for result k before command k+1 deadlocked, and 8 to 32
       conflicting writes pushed a result past 19 cycles.
     - serious
     - A held read holds only the read. The lanes and tags step when a new
       reference row is taken, and A10 to A13 move on valid bits.
     - ``serial`` (one command at a time, write bursts on the needed banks,
       19-cycle assertion)
   * - R3
     - With ``res_ready`` low, block k+1's result overwrote block k's after
       368 cycles (8 at the smallest window).
     - serious
     - Two-entry result queue; a block starts only when at most one earlier
       result is in flight or queued (S_k >= R_{k-2} + 2).
     - ``backpressure`` at the 1 by 1 and default windows
   * - R4
     - A CTU's first block could start before its originals were complete
       and read the other CTU's buffer.
     - serious
     - A new CTU's first block loads only from a whole CTU of originals
       (L_k >= T_j + 2).
     - ``late_org``
   * - R5
     - The macro groups did not fit: a 2x2 original group under the north
       row needed 126 um of height against 122.
     - serious
     - The original banks form a row on the south edge with the lanes
       between the rows; the floorplan script checks the fit from the macro
       rectangles and stops if they do not fit.
     - floorplan check in CI, first placement's layout picture
   * - R6
     - The one-sided toggle handshake broke under a reset of one domain (a
       spurious transfer after an AXI4-Lite reset, a torn copy, no fresh
       copy after a core reset).
     - serious
     - Core-initiated four-phase handshake, both ends reset to idle, a hold
       register that neither reset clears, defaults taken at the next CTU
       start, minimum AXI4-Lite reset of 8 cycles so the hold register is
       not reloaded while the core reads it.
     - ``axil_reset``, ``core_reset``, ``both_resets`` (resets swept over
       a handshake round, whose length each of the three runs measures);
       the reset phase check (``tests/test_reset_phase.py``) measures that
       the swept resets fall in every cycle of the round
   * - R7
     - ``rec_addr`` could not tell the left CTU from the current one or a
       stale one, so a late row of CTU n after CTU n+1 started landed in
       the wrong slot.
     - serious
     - Two-bit CTU tag in ``rec_addr`` and in the command; stale rows are
       dropped and counted.
     - ``tags``
   * - R8
     - Yosys clockgate ties the ICG's SE pin low, so gated registers hold in
       shift and the chains lose bits.
     - serious
     - Clock gates are explicit in the RTL with SE on ``scan_en``; any
       synthesis-inserted gate gets SE rewired by the scan script.
     - scan shift simulation through every chain on the final netlist
   * - R9
     - With ``scan_en`` held at 1 in the flow's timing, OpenSTA passes no
       edge through the gates and shift hold is never repaired.
     - serious
     - The flow times one SDC with ``scan_en`` and ``scan_mode`` free; the
       sign-off modes hold them by case analysis.
     - sign-off run in ``shift`` at FF
   * - R10
     - The platform's fakeram model ORs writes, and both memories reuse
       their words every second CTU.
     - minor
     - Every simulation uses the project's overwrite model.
     - ``workload`` over four CTUs
   * - R11
     - The tie-break order depends on ``LANES``: equal costs at (column 0,
       row 1) and (column 4, row 0) swap winners between 4 and 5 lanes.
     - minor
     - ``LANES`` is a parameter of the specification, the model and the
       bench, which reads it from the ID register.
     - model test of the R11 case, every bench run at the built ``LANES``
   * - R12
     - The tail latency was stated as 13 cycles, where the array completes
       a block's last candidates one cycle after its last read.
     - minor
     - Corrected to 8 cycles from the last read to ``res_valid``, leaving
       11 for added stages.
     - 19-cycle assertion in every bench run
   * - S1
     - Clearing the left CTU's slot when the new CTU's first command is
       accepted. With the queue ahead, blocks 62 and 63 of CTU n are still
       to search when CTU n+1's first command arrives, and lose every
       candidate in the left CTU (columns -16 to -1 for block 62). A model
       written from the same rule agrees, so the tests pass.
     - serious
     - The slot is cleared, and the tags advance, at the new CTU's first
       block start (S_k), before its first group is judged.
     - ``workload`` (queue kept ahead across CTU changes, bit-exact), model
       test of the clear
   * - S2
     - A register copy requested at each CTU start made the first read wait
       for a crossing whose length depends on the clock phase, so the same
       port traffic gave different bitmap snapshots, and the model could not
       be exact.
     - serious
     - The core refreshes a shadow copy continuously, and each CTU takes the
       newest complete copy at its start without waiting. After a core
       reset, ``cmd_ready`` stays low until the first copy arrives, so every
       wait shows at a port.
     - ``axil_reset``, ``both_resets``, ``workload``
   * - S3
     - After a core reset in mid-CTU the rest of the original stream was
       taken as a whole CTU, and every later CTU was paired with the wrong
       originals.
     - serious
     - A CTU is whole only with exactly 256 beats and ``org_tlast`` on the
       last; shorter and longer ones are discarded and counted, and new-CTU
       blocks pair with whole CTUs in order.
     - ``late_org``, ``core_reset``, model tests of short and long CTUs
   * - I1
     - Synthesis merged the lanes' reference registers into one flop per
       pixel (88 in all), since neighbouring lanes read the same pixels.
       Each flop then drove up to four lanes' eight rows, 45 to 152 loads
       spread over 160 by 80 um, through two or three buffer levels, and
       the block's worst setup paths at SS ran from these flops into the
       row sums (-14.0 ps after routing on the clean rebuild).
     - serious
     - Every lane keeps its own copy of its eight pixels, clocked by a gate
       of its own, and each copy is placed across the middle of its lane's
       strip, on the columns that read it. The cycle behaviour is unchanged.
     - every bench run, ``equiv``, and sign-off's timing of the routed block
       (record "Reference rows per lane and closure with margin")
   * - P1
     - In the sustained workload, 601 registers of the command queue, the
       reconstruction bitmaps, the running best and the status counts were
       clocked in 69% to 100% of the cycles while their outputs changed in
       under 1% of them (0.70 mW in sign-off's power report of release 1.0).
     - minor
     - Each group gets a clock gate that is open exactly in the cycles in
       which the group may load, on ``scan_en`` as its test enable. The
       cycle behaviour is unchanged.
     - every bench run on the RTL and in ``gatesim``, ``equiv`` and ``rtl``
       of run "power recovery" (record "Power recovery"); a 2,000,000-cycle random co-simulation of
       the four modules before and after the change, with reset bursts, that
       compared every output in every cycle (0 mismatches; five planted
       enable faults each caught), run once and not kept in the repository
   * - P2
     - The comment on the running best's gate said that ``best_next``
       equals ``best`` in every other cycle. With ``min_valid`` low it does
       not (``min_first`` keeps the last row's value), although the gate is
       closed then and no result is pushed.
     - minor
     - The comment names valid rows only. The new per-entry and per-slot
       writes of a packed array from several gated clocks give Verilator
       MULTIDRIVEN warnings, as the per-lane reference rows already did;
       they slow simulation only.
     - reading; every bench run
   * - P3
     - Paths that ended at register inputs now end at the enables of the
       new gates, whose clock arrives ahead of their registers': the
       command port (``cmd_valid``) at the four entry gates, the block
       start (``pop``) at the head gate and the slot clear at the bitmap
       gates.
     - minor
     - Sign-off times the gates' enables as clock-gating checks at every
       corner, and the port budgets of ``cmd_*`` hold for them.
     - sign-off's ``slack`` (gating items) and ``sdc`` of run "power
       recovery"
   * - L1
     - A core reset early in a handshake round, before the AXI4-Lite side
       has answered, while the text let the status hold register follow
       the counts with ``req`` low: the reset clears the counts 0.47 ns
       before the AXI4-Lite side captures the 80 bits, so ``STAT_LOAD``
       could take a mix of old and new bits in reset.
     - serious
     - None in the design: the status hold register was already loaded
       only in the cycle that raises ``req`` and cleared by neither reset.
       The specification now says so ("Configuration copy").
     - ``core_reset``, ``both_resets``: ``STAT_LOAD`` read in the first
       ``axil_clk`` cycle after each core reset and compared with the
       figures of the 48 cycles before it; sign-off's ``crossings``
   * - L2
     - Two CTU starts 10 cycles apart (a one-block CTU at a 4 by 1 window):
       a read 1.5 cycles after the second start returns the figures from
       two changes back, which the text did not allow. The status lag is
       4 to 23 cycles, not one round.
     - minor
     - One rule, given once in the interface: a read returns the figures
       as they stood in one of the 48 ``clk`` cycles before it.
     - ``load`` (one-block CTUs at 4 by 1), every STAT_LOAD read of the
       bench against the allowed set, the model's LOAD check
   * - L3
     - After a long AXI4-Lite reset, the first capture brings figures that
       the core held when the reset began, two CTUs back, and the text gave
       no outcome for such a read.
     - minor
     - The interface gives the outcomes around each reset, and a fixed
       outcome only 48 cycles after the end of any reset.
     - ``axil_reset``, ``both_resets`` (reads after each reset against the
       allowed set)
   * - L4
     - "Read zero after a core reset once a round has completed" is false
       for ``STAT_DROPS``, whose count moves at once after a reset.
     - minor
     - The counts and figures restart from zero at a core reset, and the
       first round carries them as they stand then.
     - ``core_reset`` (drop counts read back after each reset)
   * - L5
     - With both resets and the core reset ending last, a read in the first
       cycle after the core reset returns 0, not the figures from before.
     - editorial
     - The first-cycle outcome is given for a core reset alone; after both
       resets ``STAT_LOAD`` reads 0.
     - ``both_resets``
   * - L6
     - "Held for a reconstructed row" did not say whether dropped rows
       count, though they occupy their bank and hold reads.
     - editorial
     - Held counts rows written or dropped, in the specification and the
       register text.
     - ``load`` (stale rows saturate held)
   * - L7
     - A tag that repeats (a jump by four) starts no CTU, so two CTUs'
       figures are taken together.
     - editorial
     - Replaced by T1: a CTU with the same tag at another position starts a
       CTU of its own, and its figures are taken apart.
     - ``tags``, the model's unit tests
   * - L8
     - The reset runs did not read ``STAT_LOAD``, and no run had a one-block
       CTU, two starts within a round or saturation.
     - minor
     - The patched bench reads it in the first cycle after every reset and
       after every CTU start, and ``load`` adds the directed cases.
     - ``load``, ``workload``, ``random``, the three reset runs
   * - L9
     - The change was missing from the record of RTL changes, with no word
       on the new registers' clock gates and scan chains.
     - editorial
     - "RTL freeze" and "Clock gating and scan" list them.
     - reading; the scan shift simulation of the ECO's database
   * - L10
     - Firmware could not tell that a reading of 0 means no complete CTU
       since the core reset.
     - editorial
     - The interface says so, and that busy minus held gives the reads.
     - reading
   * - L11
     - "Worst case 24,064 cycles a CTU" is an average over CTUs; one CTU can
       see more holds.
     - editorial
     - "Throughput" says so.
     - reading
   * - L12
     - The text gave the round as 16 or 17 cycles while the reset phase
       table lists rounds of 15.
     - editorial
     - 15 to 17 cycles in both documents.
     - reading
   * - G1
     - The port budgets were scaled with the period (originals 0.417 ns and
       so on). A neighbour keeps the requirements' delays at 1.2 GHz, so a
       port path closed with +10 ps would miss by 27 to 38 ps in the chip.
     - serious
     - The grade's locked budgets are the requirements' figures in
       picoseconds, and every data port is registered at the pin, which
       leaves 363 to 503 ps inside.
     - sign-off's port budgets in ``func`` at SS and FF, ``make flat-top`` at
       833 ps
   * - G2
     - Budgets written as shares of the period (50%, 40%, 35%, 45%) did not
       give the scaled figures, so an SDC written from the rule would fall
       below the limit on three ports.
     - minor
     - Gone with G1.
     - sign-off's ``sdc`` check
   * - G3
     - The work order allowed 56% utilization at start, against the
       requirements' 53% and the floorplan check's one point.
     - serious
     - Utilization at start stays at 53% within one point, counted on the
       synthesized netlist.
     - the floorplan check in CI (53.60% for commit ea70b21)
   * - G4
     - The plan left 13 cycles for added stages, but release 1.2 offers
       results 8 cycles after the last read, so 11 are left.
     - minor
     - Corrected in the plan; the grade uses 3 of them.
     - the bench's 19-cycle check, ``bench_result_latency_max`` goal
   * - H1
     - With the result at E_k + 11, the start rule's term R_{k-2} + 2
       decides the start of blocks of 9 to 11 reads. A 4 by 3 window starts
       blocks 297, 309, 319 where release 1.2 started them 297, 307, 317, and
       ``cmd_ready`` is 0 in cycle 308 where release 1.2 had 1.
     - minor
     - The rule is the specification's and stays. "Throughput" states the
       effect; windows of 12 reads or more are unchanged.
     - the bench takes R from the port and accepts it; the review's
       differential simulation measured it (4 by 3: 7% fewer blocks)
   * - H2
     - A dropped row is now counted in t+3 and a discarded CTU a cycle later
       than in release 1.2, so a ``STAT_DROPS`` read can return N-1 where
       release 1.2 returned N.
     - note
     - Within the interface's 48-cycle settling rule; "CTU slots and
       reconstructed rows" gives the cycle.
     - the bench reads the counts once settled; the differential simulation
       found every count equal to release 1.2's a cycle earlier
   * - H3
     - The specification claimed one cell from every port input to its
       first register, and the interface that every ready is one flop gated
       by the reset. ``res_ready`` and ``cmd_valid`` take two or three
       cells, ``org_tready`` is two flops ANDed, ``rec_ready`` the reset
       term alone.
     - minor
     - Both documents describe the RTL as built.
     - reading; sign-off's port budgets
   * - H4
     - A mutant that takes the block limits at a group's second read
       instead of its third, so that the first group is judged on the
       previous block's limits, passed all twelve bench runs of the design
       file.
     - serious
     - The bench is locked and the design check allows twelve runs, so the
       design file runs ``random`` with seed 4, whose blocks change their
       limits, in place of seed 1. The mutant fails seed 4 and passes seed 1.
     - ``random`` seed 4
   * - H5
     - The reference model placed a missing result at E + 8 when it
       schedules a log without results.
     - note
     - The model's result latency is 11.
     - the model's tests
   * - H6
     - ``random`` with seed 290 fails with a block that reads reference
       memory that was never written, on release 1.2's RTL as on the
       grade's.
     - note
     - Seed 290, and seeds 1 to 60, pass on the RTL and bench with T1 and
       T2 fixed. The failing run was not traced to tell which fix it
       needed.
     - ``random`` seed 290, run by hand; not in the design file's runs
   * - H7
     - The 656 added flops and gates that open on forecasts (both bitmap
       slots while a new CTU's head waits, a free command entry while the
       queue has room, the read-pointer copies while a result is offered)
       have no power figure yet.
     - note
     - Judged by the power goal of the grade's configuration.
     - ``make power-estimate`` at each stage, sign-off's ``goals``
   * - T1
     - A tag that repeats after three skipped CTUs (a jump by four) was taken
       as the same CTU, since a new CTU was recognized by a change of tag
       alone. The second CTU's block searched the first CTU's originals over
       the first CTU's cells, and every later CTU was paired with the
       originals of the CTU before it until a core reset.
     - serious
     - A block starts a new CTU when its tag or its CTU position differs
       from the block before it. The left slot is kept only when the new
       CTU's tag follows and it is the current CTU's right neighbour, and
       every other start clears both slots.
     - ``tags`` (CTU 0, then CTU 4 with the same tag, then CTU 5)
   * - T2
     - A cell was set by its kept row 7 even when its first rows had been
       dropped, because they came before their CTU started or before the
       first CTU start after a core reset. The search then read another
       CTU's rows in that cell as reconstructed.
     - serious
     - A kept row 0 marks its cell in the slot, the mark is cleared with the
       slot's bitmap, and a row 7 sets only a marked cell.
     - ``tags`` (rows 0 to 4 dropped before the start; a core reset after
       row 2 with row 3 dropped), the model's unit tests
   * - T3
     - A CTU with the tag and the position of the current CTU (four sequence
       numbers later, with the CTUs between them skipped) was taken as the
       same CTU. Its block searched the earlier CTU's originals over the
       earlier CTU's cells, and the stream stayed one CTU out of step until a
       core reset.
     - serious
     - Command bit 53 (``new_ctu``) starts a new CTU whatever its tag and
       position, and the interface asks the encoder to set it on the first
       command of such a CTU.
     - ``tags`` (CTU 0, CTU 4 at the same position with ``new_ctu``, then
       CTU 5), the model's unit tests
   * - T4
     - A row of the left tag was kept in the left slot after every CTU start,
       also after a start that cleared both slots (the first CTU after a core
       reset, a jump in the tags or in the position). A candidate over the
       left slot then searched a CTU that is not the left neighbour as the
       left CTU. A CTU at ``ctu_x`` 0 also counted as following one at
       ``ctu_x`` 63.
     - serious
     - A start that keeps the left slot marks it valid, every other start
       and a core reset mark it not valid, and a row of the left tag is kept
       only while the left slot is valid. The left-neighbour compare no
       longer wraps.
     - ``tags`` (a jump in position, a core reset, ``ctu_x`` 63 to 0), the
       model's unit tests
   * - T5
     - A CTU that came 4k+1 CTUs after the current one, at its right
       neighbour's position, kept the left slot and searched the current
       CTU, of an earlier picture, as its left CTU. Its tag and position are
       those of the right neighbour, and the ``new_ctu`` bit did not enter
       the left-neighbour test.
     - serious
     - A start whose command has ``new_ctu`` set clears both slots and
       leaves the left slot not valid. The interface asks the encoder to set
       the bit on the first command of every CTU that does not come straight
       after the CTU before it.
     - ``tags`` (CTU 0 at ``ctu_x`` 5, its cell (0,7), then a CTU at
       ``ctu_x`` 6 with the next tag and ``new_ctu``), the model's unit tests
