Open notch in the abstract
==========================

The integration notes said that the hand-off abstract obstructs the notch
on every layer but M4 and M5, so that the reconstruction unit's wires reach
the ``rec_*`` pins there. A reading of the committed LEF of release 1.0 at
commit 7e2f0d2 against its GDS showed that this was not so, and that the
abstract also buried the feed ends of the east leg's M9 straps. This record
gives what was found, the fix, a routing check of the abstract from the
notch, and the release run at the new commit.

What the abstract was
---------------------

OpenROAD's ``write_abstract_lef`` obstructs each layer's bounding box in
large rectangles, the notch included. The hand-off step
(scripts/lef_notch.py) removed only the obstructions that lay wholly inside
the notch on M4 and M5: three rectangles. The rest reached in from the
block's side. A short script (not committed) measured the share of the
notch under obstruction in the committed LEF, and KLayout read the shapes
of the hand-off GDS of run "release 1.0 with reset tests" inside it:

.. list-table::
   :header-rows: 1

   * - layer
     - notch under obstruction in the abstract
     - shapes of the layout inside the notch
   * - M4 (the 35 pins on the notch's west inner edge)
     - 89.2%, in strips from x = 152.658 um up to 209 um, next to the pins
     - none
   * - M5 (the 42 pins on the notch's south inner edge)
     - 43.5%, in a band from y = 83.43 um up to 106.3 um, over the pins
     - none
   * - M1 to M3, M6 to M9, and the base layers
     - 100%
     - none

The layout draws nothing inside the notch on any layer. The M9 supply
straps of the east leg end at y = 82.43 um, and the abstract's M9
obstruction reached up to y = 83.43 um, the notch's edge, so no chip wire
could reach those ends from the notch without crossing an obstruction. The
straps' other ends, on the south edge and on the north edge west of the
notch, had the 2.15 um between the end and the edge free.

Fix (commit 218bda5)
--------------------

scripts/lef_notch.py now cuts every obstruction rectangle on every layer at
the notch, and on M9 between each supply strap's end and the outline edge
that the strap runs to; on the release database it cut 124 rectangles. It
then checks the result, and ``--check`` checks a written abstract alone:
the notch recorded in the file, no obstruction inside it on any layer, each
M9 supply strap end open to its edge, every signal pin on its interface's
edge. CI runs the check on the committed LEF (``make check-views-lef``),
and ``make lef-notch-blocked-bad`` shows it failing on a small case with an
M4 obstruction in the notch and an M9 obstruction over a strap's end. The
layout, the Liberty views and every flow input are unchanged.

Routing from the notch
----------------------

``make notch-access`` (scripts/notch_access.tcl, added after the release
commit) builds a top of the block's outline with the block at the origin,
and one port for each ``rec_*`` pin on the die edge across the notch from
it: on the east die edge at the height of a pin on the notch's west inner
edge, on the north die edge above a pin on its south inner edge. Every one
of the 77 nets thus crosses the notch. Global and detailed routing on M2 to
M7 (4 threads) must connect them all with no violation.

.. list-table::
   :header-rows: 1

   * - abstract
     - result
   * - the new one (views/ at commit 218bda5)
     - 77 of 77 nets routed; 3 violations after each of the router's
       first three passes, 0 after the fourth; about 1 minute
   * - the old one (OpenROAD's abstract with the three rectangles removed,
       as committed at 7e2f0d2)
     - global routing failed with congestion (GRT-0116)
   * - the new one with the notch obstructed on M1 to M9 by the script
       (``make notch-access-bad``)
     - global routing failed with congestion (GRT-0116)

A first form of the failing case obstructed only M4 and M5; its detailed
routing had not ended after 20 minutes and was stopped, so the case now
obstructs every layer, as the writer's abstract did.

Release run
-----------

``git clone`` of commit 218bda5 into a new folder, a new empty build
folder, then ``make signoff SIGNOFF_FLAGS=--release``, 08:34 to 10:43 UTC
(2 h 9 min, 26.4 GB peak resident memory). CI's ``make test`` ran beside it
on the working tree for part of the time.

- The flow repeated run "release 1.0 with reset tests" (commit 7e2f0d2)
  byte for byte: the synthesized netlist, the 2_floorplan to 6_final
  databases, the final netlist, both Liberty views, the hand-off netlist
  and SDC, and the picture are equal. The hand-off LEF differs, as
  intended, and equals the committed views/gyongyos_ibc.lef.
- The ECO round routed in one attempt (one attempt log).
- The own checks passed on the final layout (Vt mix, four-state reset,
  bit-slice slots, scan shift through 8 chains, floorplan, feed points),
  and scripts/lef_notch.py on the new abstract: 556 signal pins on their
  edges, no obstruction in the notch, every M9 supply strap end open.
- Sign-off: SIGNOFF PASS, 30 checks passed, 4 not applicable (frozen,
  antenna, levels, faults); ``rebuilt`` 3 of 3 (the committed LEF and both
  Liberty views equal the ones just built); the record's 19 figures within
  2% of runs/signoff.csv, with the same values as the release run at
  7e2f0d2: setup +51.2 ps at SS, hold +7.4 ps at FF, 8,474.1 um2 of cells,
  420,649 um of wire, 71.39 mW (runs/signoff/release-1.0-notch.txt).

What the run left out or estimated, from its notes, is as at 7e2f0d2: the
drc check's sample of 62 of 308 windows, no device extraction in LVS, the
typical-only SRAM views, the macros' stated power, equiv and rtl with
scan_en at 0 only, the listed crossings not verified, glitch power left
out.

What was left out
-----------------

- The LEF gives the block its bounding rectangle as size: LEF has one
  rectangle a block, and the kit's technology LEF defines no OVERLAP layer
  for a rectilinear outline. A placer that takes the size as the footprint
  sees the reconstruction unit overlap the block.
- The routing check reaches the pins from ports on the die edge; it places
  no cell of the reconstruction unit in the notch, and routes no supply.
