The new_ctu bit and the left slot's validity
============================================

Two faults of the same cause gave results over another CTU's pixels on input
that the interface allows. The RTL of commit c76b424 fixes both, the
specification, interface, reference model and bench follow in commit
babc487, and the 1.2 GHz grade was laid out again from synthesis (run "new
ctu bit"). A fault in the generation of the views of the earliest paths,
which had failed the view check on run "ctu rules 2", is fixed in commit
4c15665.

A CTU at the same tag and position
----------------------------------

``ibc_seq`` knew a CTU by its tag and position
(``new_ctu = !ctu_valid || head.tag != cur_tag || ...``), and the tag is the
sequence number modulo 4. An encoder that searches only the CTUs that changed
sends CTU n + 4 straight after CTU n at the same position whenever the three
CTUs between them are skipped, and the core took both as one CTU: the second
CTU's blocks searched the first one's originals over the first one's cells,
and every later CTU was paired with the originals of the CTU before it until
a core reset. No field of the command told the two apart, so command bit 53
becomes ``new_ctu``. A command with the bit set starts a new CTU whatever its
tag and position, and the interface asks the encoder to set it on the first
command of a CTU whose tag and position equal the CTU before it (it may set
it on any CTU's first command). With the bit clear the rule is release 1.2's,
so traffic that never repeats a tag at one position is unchanged. The bit
takes one more flop in each of the four queue entries and in the head
register.

Left rows after a start that cleared both slots
-----------------------------------------------

``ibc_rec_in`` kept every row of the tag before the current one in the left
slot (``kept = ctu_valid & (r2_tag == cur_tag | r2_tag == cur_tag - 1)``),
also after a start that cleared both slots: the first CTU after a core reset,
or a jump in the tags or the position. The interface allows a row of CTU n
while CTU n + 1 is current, so the late rows of a CTU that was not the left
neighbour set cells of the left slot, and a candidate there searched that
CTU's pixels as the left CTU's. The left-neighbour compare was also six bits
wide (``head.ctu_x == blk_ctu_x + 6'd1``), so a CTU at ``ctu_x`` 0 followed
one at ``ctu_x`` 63.

``ibc_seq`` now has one register more, ``left_valid``: a CTU start sets it
when the start keeps the left slot for the left neighbour and clears it
otherwise, and a core reset clears it. ``ibc_rec_in`` keeps a row of the left
tag only while it is set, so every other such row is dropped and counted in
``STAT_DROPS``. The compare is seven bits wide.

Cases
-----

The bench's ``tags`` run gained seven cases, each after a core reset, on flat
pixels with one candidate at (-8, 0) (``MODE`` 0x2). The rule cases were run
alone on the RTL of commit e1e2712 from a scratch copy of the bench, since a
run stops at its first miss:

.. list-table::
   :header-rows: 1

   * - case
     - expected
     - RTL of e1e2712
   * - CTU 0, CTU 4 at the same tag and position with ``new_ctu``, CTU 5
     - CTU 4 every partition invalid, CTU 5 (-8,0) at cost 0
     - fails: CTU 4's result comes before the scoreboard's schedule allows,
       because the core continued CTU 0 without waiting for originals; the
       logged result is (-8,0) at 3200 and 1600
   * - ``new_ctu`` on CTUs that start anyway (the first after a reset, a
       right neighbour)
     - the left cell and later left rows found, as without the bit
     - passes, as it must
   * - CTU 0 at ``ctu_x`` 5, CTU 1 at 1, then CTU 0's cell (0,7)
     - every partition invalid, 8 rows dropped
     - fails: (-8,0) at 9600 and 4800
   * - CTU 0 at ``ctu_x`` 0, a core reset, CTU 1 at 1, then CTU 0's cell
     - every partition invalid, 8 rows dropped
     - fails: (-8,0) at 9600 and 4800
   * - CTU 0 at ``ctu_x`` 63, CTU 1 at 0, then CTU 0's cell
     - 8 rows dropped (``STAT_DROPS`` read back)
     - fails: ``STAT_DROPS`` reads 0
   * - CTU 0 at ``ctu_x`` 0, CTU 1 at 1, then CTU 0's cell
     - (-8,0) at 9600 and 4800
     - passes (the control case)
   * - a row 0 dropped before its CTU starts, then a stale row 0 of the other
       tag in the same slot
     - the cell stays unset and its row 7 is refused
     - not a rule case; it catches the ``top_valid`` mutant below

At ``ctu_x`` 0 every left candidate lies outside the picture, so the wrapped
compare shows only in the drop count. Under the new rule two earlier
scenarios lost what they checked, and each now puts a one-block CTU before
the CTU whose left slot it uses: the cell set that a CTU start cancels in
``tags``, and the left candidates of ``edges`` (21,367 valid candidates
before and after, where the rule alone left 6,109). ``workload`` and
``random`` set ``new_ctu`` on some first commands and keep their figures
(24,176 cycles a CTU). ``workload`` still sends its first CTU's left rows
after that CTU's start, and they are dropped now (192,872 valid candidates
before, 161,935 after). Sign-off's power figure takes its activity from
this run.

The model's unit tests gained two cases (the bit at the same tag and
position, and left rows dropped after a jump, a core reset and ``ctu_x`` 63
to 0). Four older ones assumed left rows kept after the first start and start
from a left neighbour now. The stored log of the STAT_LOAD check's failing
case came from release 1.2's bench, which drew bits 63:53 at random; its bit
53 is cleared, and the case fails on its changed figure as before.

``lock``, ``design``, ``bench`` (16 of 16, the twelve runs in 6.4 s),
``coverage`` (99.70% of lines, 99.52% of branches) and ``mutants`` (29 of 30,
20 of 20 in control logic) pass on babc487's bench. The survivor is
``rtl/ibc_bitmap.sv:32``, ``rst`` inverted in slot 0's clock gate enable,
which no output shows because the first CTU start after a core reset clears
both slots before any group reads a bitmap. The model tests, the bench-log
replay and the reset phase check pass (86 tests).

The view of the earliest paths
------------------------------

``write_timing_model`` gives most outputs the template's loads (1.44 to
92.16 fF) and a few a table with an ``index_1`` of its own. ``cmd_ready``'s
starts at 2.88 fF. ``scripts/view_min.py`` timed the earliest arrivals at the
template's loads and wrote them by position, so ``cmd_ready``'s table was one
load off. A session on run "ctu rules 2"'s layout read, at SS and nominal
delay::

    load 2.88 fF   flat 601.71 ps   view table 598.99 ps (the arrival at 1.44 fF)
    load 4.00 fF   flat 603.21 ps   view 599.83 ps (interpolated)
    load 5.76 fF   flat 606.44 ps   view table 601.16 ps (the arrival at 2.88 fF)

Derated by 0.95, that is the -3.6 ps that failed the view check. The script
now times every load that a table of the view indexes and writes the
arrivals by load. On run "ctu rules 2"'s layout the view check at SS then
passes, the largest difference -0.3 ps at ``axil_awready``.

Run "new ctu bit"
-----------------

The flow of commit 925b47e (unchanged since) ran on the sources of c76b424
from an empty folder, at 4 threads with detailed routing at 12. Synthesis
gave 55,746 cells (53,814 for abf3913). The change itself adds a few cells.
The rest is ABC mapping the flat netlist another way: the majority, XNOR and
OR3 counts move by hundreds each. Utilization at the start is 53.91%, within
the floorplan check's point. The tree stage and the global route read::

    4_cts.rpt:   cells 58167  8644.7 um2   SLVT 17.0 %
                 ss setup  WNS +20.3 ps   ss hold +18.0 ps   ff hold +7.7 ps
                 clock clk ss  latency mean 370.7 ps  port registers 820 within 36.1 ps
    5_1_grt.rpt: cells 58566  8705.1 um2   SLVT 15.5 %
                 ss setup  WNS +13.4 ps   TNS 0   ss hold +17.2 ps   ff hold +6.0 ps
                 clock clk ss  latency mean 389.4 ps  port registers 820 within 35.3 ps
                 overflow 0 on every layer

Before the last repair the global route read -31.9 ps (TNS -1,092.7 ps)
after the power recovery, with 5,332 lines of slew violators, again
scan-enable pins (``scan_en_buffer_1_3/A`` at 739.7 ps against 320). The
last repair took it to +13.4 ps with no pin over a limit.

Detailed routing took 50 minutes: 16,265 violations after the first pass and
none after the last. Extracted::

    6_1_eco_before.rpt: ss setup  WNS -24.0 ps   TNS -48.9 ps
                        ss hold +10.4 ps   ff hold -3.0 ps
                        clock clk ss  latency mean 352.0 ps  port registers 820 within 32.0 ps

The port registers lay within 32.0 ps, so the round's port-register step
changed no leaf buffer. The first ECO round repaired 44 slew nets with 65
buffers, four setup endpoints with two Vt swaps and 16 hold endpoints with
nine buffers (87 new or resized cells, 894 beside them). Its detailed route
stopped twice with DRT-1231 on pins that it had not touched
(``u_ref_align/bank_select[7]``'s SE, then ``u_seq/col_ndxp[8]``'s D) and
routed 1,865 nets clean in the third attempt. The round took 72 minutes.

Extracted, the first round read -110.6 ps (TNS -435.6 ps), on the same
pattern as run "ctu rules 2": ``org_tvalid`` into ``u_org_in/taken`` through
a hold buffer of the round (``hold8597``, ``HB2xp67``) driving 11.7 fF at 277
ps of slew. The second round (margin 25 ps) repaired the slew with 10
buffers, 50 setup endpoints with 14 resized cells (13 Vt swaps, +26.1 ps on
its estimate) and 8 hold endpoints with one buffer, and routed 662 nets clean
in its first attempt in 27 minutes. Extracted::

    6_3_vt_before.rpt: cells 58651  SLVT 15.6 %
                       ss setup  WNS -26.2 ps   TNS -50.4 ps
                       ss hold +24.6 ps   ff hold +3.1 ps
                       clock clk ss  latency mean 352.5 ps  port registers 820 within 32.5 ps

The miss is ``res_ready`` into ``u_result/read_ptr[1]`` (and
``u_result/tail_valid`` behind it). After the first round it read -14.0 ps,
with hold at FF +57.3 ps on that endpoint, through ``hold8595``
(``HB2xp67``), a ``BUFx2`` that fans out to seven result-queue registers, an
``XNOR2x2`` and ``hold7625`` (``HB2xp67``). The second round's setup repair
resized ``hold8595`` to ``BUFx2`` and met -14.0 ps on its estimate. Its hold
repair, which runs after it, then put a new hold buffer (``hold8614``,
``HB2xp67``, 68.9 ps at SS) on the ``res_ready`` stem ahead of the fan-out,
for hold misses at other registers of the fan-out, and no setup repair
followed::

    res_ready (in)                             856.5
    hold8614/Y   HB2xp67_ASAP7_75t_R   68.9    925.4   (second round, hold)
    hold8595/Y   BUFx2_ASAP7_75t_SL    32.6    957.9   (second round, resized)
    _94676_/Y    BUFx2_ASAP7_75t_SL    43.9   1001.8   7 loads, 11.4 fF
    _94681_/Y    XNOR2x2_ASAP7_75t_R   72.7   1074.5
    hold7625/Y   HB2xp67_ASAP7_75t_R   53.3   1127.9
    _94682_/Y    AND2x2_ASAP7_75t_R    33.0   1160.9   read_ptr[1] D, required 1134.6

The Vt recovery turned 3,394 SLVT cells to RVT away from the failing paths
(SLVT 15.6% to 9.8%), with the worst slack at -26.2 ps before and after. Final, GDS and the hand-off views followed, 4 h 5 min after the start
of the build. The fix belongs on the routed database: the hold delay goes
to the fan-out's branches that need it, off the stem and off
``read_ptr[1]``'s branch, which has 57 ps of hold at FF to give. That is a
scripted ECO stage on 6_final, or a third round whose hold repair is
followed by setup repair. Neither was run in this session.

Sign-off of run "new ctu bit"
-----------------------------

``make views``, then ``make signoff SIGNOFF_FLAGS=--record``. Every own check
passed (runs/signoff/new-ctu-bit-own-checks.txt): the Vt mix (9.85% SLVT),
the four-state reset, the bit-slice slots, the scan shift (8 chains), the
floorplan check on 6_final.odb, the feed points, and the view check, whose
largest difference is 0.3 ps at every corner (runs/view-check/new-ctu-bit.txt).
make then ran the sign-off command, which ended in SIGNOFF FAIL with 27 checks
passed (runs/signoff/new-ctu-bit-record.txt; figures in runs/signoff.csv)::

    FAIL  structure    6 of 7 items passed
            fail listed: 1 [[allow]] names that match no finding: unread_input cmd_data[53]
    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.023014 ns (at least 0), res_ready to u_result/read_ptr[1]$_SDFF_PP0_/D;
                 2 of 18921 endpoints miss, by 0.04289 ns in all

Structure failed on the configuration: command bit 53 had been listed as an
unread input, and the RTL reads it now. The entry is removed (commit
5be283b), and ``signoff run --only structure`` on the same folders passes.

.. list-table::
   :header-rows: 1

   * - figure
     - run "ctu rules 2"
     - run "new ctu bit"
   * - setup at SS, ``func``
     - +13.0 ps (output), +20.0 ps between registers
     - -23.0 ps (``res_ready``), +26.9 ps at outputs
   * - setup at SS, ``shift``
     - +147.9 ps
     - +180.6 ps
   * - hold at FF
     - +9.6 ps
     - +5.0 ps (``org_tdata[114]``)
   * - port-register skew at SS
     - 34.7 ps
     - 32.5 ps
   * - clock-pin slew at TT
     - 43.2 ps
     - 44.0 ps
   * - standard-cell power
     - 24.72 mW
     - 23.69 mW
   * - SLVT share
     - 10.14%
     - 9.85%
   * - IR drop, VDD and VSS
     - 1.88%, 1.77%
     - 1.87%, 1.64%
   * - cell area
     - 8,501.1 um2
     - 8,711.4 um2

Hold at FF is 1.0 ps under the project's margin of +6 ps, on an original
input, where sign-off's own limit (0) is met. The DRC deck ran on its
default draw of windows and passed. check-lef-pins (558 pins, pin order and
outline of release 1.2), check-views-lef and notch-access (77 nets, no
violation) pass on the new views.

``make flat-top`` fails on these views. At SS it reads the block's setup
miss (-25.2 ps in each instance), and hold at ``u_org_in/taken_last`` at
-54.1 ps at SS and -44.6 ps at FF in each of the four instances, 78.7 and
47.7 ps under the block alone (runs/flat-top/new-ctu-bit.txt). On run "ctu
rules 2" the same check passed with hold at FF +0.6 ps at
``u_result/tail_valid``.

A report of that path in the flat top at SS (a copy of the check's script
with one report added, not committed) shows the input delay of ``org_tlast``
taken at its reference pin, ``g_lane[1].u_lane/cur_rows[385]``'s clock, which
the top's tree reaches at 365.6 ps through a lane's clock gate, while
``u_org_in/taken_last``'s clock arrives at 430.5 ps through the six
``delaybuf`` cells of the register tree. The data path is one buffer (29.5
ps). The same path in the block alone was not reported, so the cause of the
78.7 ps difference is not known.
