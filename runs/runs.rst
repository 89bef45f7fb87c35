Runs
====

One row a run that decided something. WNS and TNS are setup at SS on clk, hold
is the worst of SS and FF, all in ps. Runs before the clock tree use ideal
clocks and estimated wires.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - first synthesis
     - 861b659
     - synthesis
     -
     -
     -
     -
     -
     - 7,107
     - First synthesis and the lane count
   * - first placement
     - 5edded1
     - detailed placement
     - +27.0
     - 0
     - -15.3 (FF)
     - not run
     - not run
     - 7,219
     - First placement
   * - trial route
     - ad9da2d
     - GDS and views (no scan, no slots)
     - +21.0
     - 0
     - +7.1 (FF)
     - 0
     - 0
     - 7,522
     - Trial route of the first placement
   * - integrated placement
     - b00ee68
     - detailed placement
     - -24.4
     - -24.4
     - -11.1 (FF)
     - not run
     - not run
     - 8,031
     - Integrated route and first full sign-off
   * - integrated route
     - b00ee68
     - GDS, full sign-off
     - +12.6
     - 0
     - -5.3 (SS, sign-off)
     - 0
     - 0 (router), DRC deck passed
     - 8,450
     - Integrated route and first full sign-off
