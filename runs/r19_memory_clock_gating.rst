r19: memory clock gating, four layouts and a whole run
======================================================

The RTL now feeds each memory port's clock pin from a clock gate on that
port's enable (13 gates for 16 pins, specification section Memory clock
gating). Release 1.0.1's power report gave the reason: 49.7 mW of its
118.1 mW went to the memories' clock pins, which the typical-only Liberty
charges at every edge, enabled or not. Synthesis keeps all 204 clock gates
(191 before), and gives 83,143 cells against 82,736. The locked testbench, the
unit benches and a new memory clock bench (``tests/unit/memclock``) pass on the
RTL; the new bench fails when one gate's enable is tied high.

Six layouts were built from the same netlist, each through the hand-off
views with 8 threads. Slacks are the flow's own, after routing.

=====================================  ==========  ==========  ===================  ======================
layout                                 setup, SS   hold, FF    memory clocks, SS    note
=====================================  ==========  ==========  ===================  ======================
1. gate sized alone, up to ICGx8DC     +15.7 ps    +10.5 ps    -78.6 to +1.3 ps     ladder ran out
2. gate and buffer, feeds within 40 um +21.5 ps    +11.2 ps    -27.7 to +34.1 ps    late feeds only
3. gate and buffer, feeds within 80 um +16.1 ps    +11.2 ps    -33.0 to +5.2 ps     die 29,628 um2
4. as 3, outline frozen                +13.3 ps    +11.4 ps    -43.3 to -20.6 ps    tree slew 74.7 ps, TT
5. as 4, feeds at most 50 ps           +5.2 ps     +11.9 ps    not read             tree slew 72.8 ps, TT
6. as 5, tree wires buffered at 50 um  +14.5 ps    +10.1 ps    -26.4 to +2.6 ps     released as 1.1
=====================================  ==========  ==========  ===================  ======================

Memory clock arrivals are against the mean register arrival; the target is
25 ps before it.

In layout 1 the clock tree stage sized each gate up a ladder of the kit's
clock gates. Every gate ended at ``ICGx8DC`` without meeting the 40 ps
sizing slew, and the feed net had been chosen while the gate was still
``ICGx1``, so the arrivals missed the target by up to 54 ps. The review of the
change showed both (design review, MG-1 and MG-2). From layout 2 on, each gate
drives a buffer beside the pins (``BUFx12f``, ``BUFx24`` for the FIFO and
ring pairs), the branch is sized before the feeds are timed, and the stage
stops if the pins read over 60 ps. In layout 2 the nets within 40 um of some
gates were all too late (lane 1 copy A +34.1 ps after the mean). A gate's
clock pin loads a long wire far less than the old macro buffer did, so
layout 3 lets the feed lie 80 um away, and the arrivals came within the
target's reach.

The whole sign-off run on layout 3 (``--record``) passed every check but
one::

  PASS  power        3 of 3 items passed, 994 s
  FAIL  goals        3 of 4 items passed, 0 s
          fail die_area_um2: 29628 (at most 28696)

The floorplan sized the core from the netlist at 63% utilization and rounds
it to groups of eight rows. The new gates and buffers added 27 um2 of cells,
which tipped the rounding to the next group (488 rows of 3,952 sites). The
outline was frozen with the RTL, so the floorplan now keeps the frozen core
of 3,888 sites by 480 rows and only reports what the netlist would ask for.
Layout 4 has the released die, 64.1% utilization at the floorplan, and
closes as before. That run's ``runs/signoff.csv`` was not kept.

The first whole run of layout 4 from a clean checkout passed the sign-off
command, but the project's clock-tree slew check failed at TT::

  check_clock_slew: func TT: 19625 clock pins, worst 74.7 ps at clkbuf_3_6__f_clk/A
  check_clock_slew: FAIL func TT: 5 of 19625 clock pins over 60 ps

Five memory gates hung on one trunk net (``clknet_3_5_0_clk``), which spanned
both solver lanes, and its clock gates' pins read 63 ps at TT. Layout 5 takes a
feed only if it reads at most 50 ps at the slow corner with the gate on it
(the placement estimate, which routing raises by up to 20 ps). That spread
the gates, but the worst pin stayed: the tree builder had made a trunk net of
about 90 um from a ``BUFx24`` (``clknet_1_0__f_clk``), which no sizing can
mend, and it read 72.8 ps at TT. Layout 6 has the tree builder buffer its
wires every 50 um. Its worst clock pin reads 42.4 ps at TT and 57.5 ps at SS,
against 55.0 and 62.7 ps in release 1.0.1, and setup and hold close as
before.

Power on the workload at TT, from the sign-off power check of layout 3
(``scripts/power_by_class.py`` on its instance report; the rest of the total
is the wires' switching):

======================  ==================  ==================
class                   release 1.0.1       layout 3
======================  ==================  ==================
memories                49.73 mW            17.30 mW
registers               15.57 mW            15.30 mW
logic                   14.37 mW            14.67 mW
buffers and inverters   12.24 mW            11.84 mW
clock gates             0.15 mW             0.23 mW
total                   118.1 mW            85.3 mW
======================  ==================  ==================

The memories' saving of 32.4 mW matches the 31.8 mW that the specification
derives from the ports' enabled cycles. It rests on the memories' Liberty,
whose clock pins draw the same energy enabled or not, so it is an upper
estimate of what a real SRAM would save.
