Runs
====

Each row is one run of the flow that decided something. Slacks are at the SS
corner with the functional constraints; until the clock tree is built they use
ideal clocks. Area is the standard-cell area after the stage, macros excluded.
The records below the table give the cause and the fix of each.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
   * - r01 first synthesis, LANES 1, 2, 3
     - 0b67e0e
     - synthesis
     - -58 (LANES 2)
     - -8,722
     - not run
     - not run
     - not run
     - 16,048
   * - r02 first placement
     - a3e8d0d
     - placement
     - -6.7
     - -15.8
     - +6.8 (previous netlist)
     - none estimated
     - not run
     - 13,685 with scan (floorplan)

Records
-------

- r01_cell_count.rst: cell counts at LANES 1, 2 and 3, and the choice of 2.
- r02_first_placement.rst: the outline and the first placed timing.
- r03_power_estimate.rst: the vectorless power estimate of the placed design.
