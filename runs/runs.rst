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
