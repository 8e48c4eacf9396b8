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
   * - r05 global route, congestion at the M5 straps
     - b11788b
     - global route
     - +18.8 (SS, after route)
     - 0
     - +7.4 (FF)
     - 20 edges, then 1
     - not run
     - not recorded
   * - r06 detailed route, memory pin columns
     - b11788b
     - detailed route
     - +18.8
     - 0
     - +7.4
     - 1 edge
     - 688, then 0 (signal)
     - not recorded
   * - r08 first full sign-off
     - b11788b
     - GDS, sign-off
     - +18.4 (SS)
     - 0
     - +7.2 (FF)
     - 1 edge
     - 0 router, 5 deck (grid)
     - 14,930
   * - r09 grid with the M7 reservations lifted
     - ccb79bb (trial)
     - GDS, ir and drc only
     - +16.1
     - 0
     - +5.5
     - 0
     - 0 router, 8 deck (grid)
     - not recorded

   * - r11 grid mesh under the bumps
     - ef2740e
     - GDS, layout checks, ir and drc
     - +14.2 (SS)
     - 0
     - +8.3 (FF)
     - 0
     - 0 router, 0 deck
     - not recorded
   * - r12 bump map, side straps, memory clock buffers, fast-corner hold
     - 681f40a (trial t1 before it)
     - GDS, ir, drc, slack, clocks
     - +15.4 (flow), +21.1 (trial)
     - 0
     - +11.8 (flow), +7.2 (trial)
     - 0
     - 0 router, 0 deck
     - 15,110
   * - r13 whole sign-off run with the record
     - 681f40a
     - GDS, whole sign-off
     - +23.9 (SS)
     - 0
     - +11.1 (FF)
     - 0
     - 0 router, 0 deck
     - 15,110
   * - r14 view checks, M7 strap spacing, clock-tree slew
     - 6245f8c, then a246c2b
     - GDS, whole sign-off, checks
     - +25.5 (SS, sign-off), +14.5 (flow after the fix)
     - 0
     - +10.6 (FF, sign-off), +10.1 (flow after the fix)
     - 0
     - 0 router, 0 deck
     - 15,277 (before the fix)
   * - r15 whole sign-off run on the sized clock tree, with the record
     - e2d92e0
     - GDS, whole sign-off, checks
     - +22.6 (SS)
     - 0
     - +10.1 (FF)
     - 0
     - 0 router, 0 deck
     - 15,437
   * - r16 release 1.0 from a clean checkout
     - ac6a52b
     - GDS, views, release sign-off, checks
     - +22.6 (SS)
     - 0
     - +10.1 (FF)
     - 0
     - 0 router, 0 deck
     - 15,437
   * - r17 release 1.0.1 from a clean checkout, new views
     - 1f34656
     - GDS, views, release sign-off, checks
     - +22.6 (SS)
     - 0
     - +10.1 (FF)
     - 0
     - 0 router, 0 deck
     - 15,437
   * - r18 DRC with further seeds on the 1.0.1 layout
     - 1f34656
     - GDS, sign-off DRC only
     - not run
     - not run
     - not run
     - not run
     - 0 judged markers, 281 of 308 windows
     - 15,437
   * - r19 memory clock gating, six layouts
     - 49be990
     - GDS, views, whole sign-off (layouts 3 and 4)
     - +14.5 (flow, layout 6)
     - 0
     - +10.1 (flow, FF)
     - 0
     - 0 router
     - 15,219
   * - r20 release 1.1 from a clean checkout
     - 15df44f
     - GDS, views, release sign-off, checks
     - +20.3 (SS)
     - 0
     - +12.0 (FF)
     - 0
     - 0 router, 0 deck
     - 15,333
   * - r21 register clock gate duty on the workload
     - e52d924
     - RTL simulation
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - r22 accumulator loop and SLVT share, releases 1.0.1 and 1.1
     - 15df44f and 1f34656 (layouts read)
     - timing of both final layouts at SS
     - +14.9 (release 1.1), loop +34.2
     - 0
     - not run
     - not run
     - not run
     - not run

   * - r23 spare cells and the setup repair on global routes
     - 8c82925
     - GDS, views, checks
     - +16.7 (flow), loop +138.7
     - 0
     - +12.0 (flow, FF)
     - 0
     - 0 router
     - not read
   * - r24 release 1.2 from a clean checkout
     - a20b99a
     - GDS, views, release sign-off, checks
     - +21.8 (SS)
     - 0
     - +7.0 (FF)
     - 0
     - 0 router, 0 deck
     - 15,351
   * - r25 DRC with further seeds, release 1.2
     - 8c82925 (layout of a20b99a)
     - sign-off DRC over the windows
     - not run
     - not run
     - not run
     - not run
     - 0 judged markers
     - not run
   * - r26 loading factor change, metal-only ECO on release 1.2
     - edcd2a4 (layout read, then changed)
     - ECO route, timing by corner, hand-off views, GDS
     - +16.7
     - 0
     - +10.4 (TT)
     - not run
     - 0 router, deck not run
     - as release 1.2, no cell changed
   * - r27 loading factor change, whole sign-off run and DRC seeds
     - 3257352 (patched copy)
     - whole sign-off (lock fails), checks, DRC seeds 2, 3, 20, 24
     - +21.8 (SS)
     - 0
     - +7.5 (FF)
     - 0
     - 0 router, 0 judged markers
     - 15,351
   * - r28 releases 1.2 and 1.2.1 from a clean checkout
     - b7e6918
     - GDS, ECO, both whole and release sign-off runs, checks
     - +21.8 (SS)
     - 0
     - +7.0 (1.2), +7.5 (1.2.1), FF
     - 0
     - 0 router, 0 deck
     - 15,351
   * - r29 releases 1.2 and 1.2.1 against the renewed lock
     - 9bf132b
     - GDS, ECO, both whole and release sign-off runs, checks
     - +21.8 (SS)
     - 0
     - +7.0 (1.2), +7.5 (1.2.1), FF
     - 0
     - 0 router, 0 deck
     - 15,351
   * - r30 release 1.3 from a clean checkout
     - 1d5ea1e
     - GDS, whole and release sign-off runs, checks, DRC seeds
     - +25.8 (SS)
     - 0
     - +10.8 (FF)
     - 0
     - 0 router, 0 deck
     - 15,498
   * - r31 clock arrivals of release 1.3 for the integration notes
     - 2813851
     - hand-off views, clock arrivals at each corner
     - +13.1 (SS, the flow's timing)
     - 0
     - +11.8 (FF)
     - 0
     - not run
     - 15,498
   * - r32 release 1.3.1, port references picked on wires
     - 0d9bc35
     - GDS, whole and release sign-off runs, checks, DRC seeds
     - +25.1 (SS)
     - 0
     - +11.9 (FF)
     - 0
     - 0 router, 0 deck
     - 15,495

Records
-------

- r01_cell_count.rst: cell counts at LANES 1, 2 and 3, and the choice of 2.
- r02_first_placement.rst: the outline and the first placed timing.
- r03_power_estimate.rst: the vectorless power estimate of the placed design.
- r04_cts_macro_clocks.rst: the memories' clock pins on the register tree.
- r05_route_congestion.rst: crowded gcell edges at the M5 straps.
- r06_route_macro_pins.rst: router markers along the memories' pin columns.
- r07_final_extraction.rst: extracted wires not handed to the timer.
- r08_signoff_first_full.rst: the first full sign-off run, 26 checks passed.
- r09_grid_m7_straps.rst: one M7 strap a net, and IR drop from 105% to 8.3%.
- r10_checks_final.rst: the project's own checks on the final layout.
- r11_grid_mesh.rst: M8 straps under the bump rows, drop 2.06% (VDD) and 3.59% (VSS).
- r12_grid_clock_hold.rst: one bump map for both rails, M5 pairs beside the
  macros, BUFx12f memory clock buffers and hold at the fast corner alone.
- r13_signoff_whole.rst: the whole sign-off run with the record, SIGNOFF PASS.
- r14_views_m7_clock.rst: the checks of the hand-off views, M7 straps off the
  reserved tracks' spacing, and clock buffers sized to a slew target.
- r15_signoff_sized_tree.rst: the whole sign-off run with the record on the
  sized clock tree, SIGNOFF PASS.
- r16_release.rst: release 1.0 from a clean checkout, SIGNOFF PASS with
  ``--release``.
- r17_release_1_0_1.rst: release 1.0.1, the abstract, Liberty area and
  netlists that a chip flow loads, SIGNOFF PASS with ``--release``.
- r18_drc_windows.rst: the sign-off DRC with further seeds over the windows
  of release 1.0.1's layout, and the windows left unchecked.
- r19_memory_clock_gating.rst: the memory clock gates, six layouts and the
  clock tree's feed and wire rules.
- r20_release_1_1.rst: release 1.1, the memory clock gating and power by
  class, SIGNOFF PASS with ``--release``.
- r21_register_clock_duty.rst: how often each register bank's clock gate
  opens against how often its data changes, on the workload.
- r22_accumulator_and_slvt.rst: why the accumulator loop lost slack and the
  SLVT share rose in release 1.1, from the repairs' whole-design sizing.
- r23_spare_cells.rst: the spare cell clusters on a routed layout and the
  setup repair on global routes run only on a miss.
- r24_release_1_2.rst: release 1.2, the spare cells, SIGNOFF PASS with
  ``--release``, and hold at FF under the block's margin.
- r25_drc_windows_1_2.rst: the sign-off DRC with further seeds over the
  windows of release 1.2's layout, and the windows left unchecked.
- r26_eco_loading_factor.rst: the damaged loading factor change routed on
  two spare cells of release 1.2, nine nets rerouted, wires up to M7.
- r27_eco_signoff.rst: the loading factor change's whole sign-off run, the
  lock that it fails, and DRC seeds over the windows that the change touches.
- r28_release_1_2_1.rst: releases 1.2 and 1.2.1 from one clean checkout by
  ``make signoff`` and ``make release``.
- r29_release_1_2_1_signed.rst: releases 1.2 and 1.2.1 from one clean
  checkout against the renewed lock, with the change's own faults, both
  ``SIGNOFF PASS`` with ``--release``.
- r30_release_1_3.rst: release 1.3 from one clean checkout, with the
  figures recorded, the release run, and DRC seeds over its windows.
- r31_clock_figures_1_3.rst: release 1.3's layout rebuilt, and its clock
  arrivals timed one corner a session for the integration notes.
- r32_release_1_3_1.rst: release 1.3.1 from one clean checkout, with the
  hand-off's and the routing stage's port references picked on wires, the
  release run, DRC seeds and the clock arrivals of its layout.
- r33_length_top_bit.rst: case ``long`` for a line length without its top
  bit, the length bit probe, and release 1.3.1 signed off again from one
  clean checkout with the new fault.
