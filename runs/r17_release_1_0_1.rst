r17: release 1.0.1 from a clean checkout
========================================

Release 1.0.1 is commit 1f34656. It keeps the layout of release 1.0 and
changes the hand-off views that a chip flow reads:

- The abstract LEF is written from the database by ``flow/abstract.tcl``
  (87 kB, 1,639 shapes, in place of 137 MB and 3.28 million rectangles).
  M1 to M8 and V1 to V8 are obstructed over the die, held back by the M4
  spacing around each M4 pin, M7 is obstructed between the 1,116 reserved
  tracks, the supply pins are the M9 straps, ``clk`` has ``USE CLOCK``, and
  the macro has ``SYMMETRY X``. No implant, well or device layer is left.
- Each corner's Liberty gives the die's area, 28,695.306 um2, in place of
  the cells' 19,060.183.
- ``helicon_bf.v`` leaves out the 260,348 fillers and taps, and
  ``helicon_bf_lvs.v`` keeps them with the supply connections.
- The frame sequencer asserts that the lane of the ``buffer_open`` read is
  below ``LANES``. A copy with the lane counter wrapping one lane late fails
  it (``window lane 2 outside the 2 lanes``). Synthesis gives a netlist
  byte-identical to release 1.0's (sha256 18148957...), so no layout stage
  ran again.

Three view checks cover them in ``make checks``. ``check_lef_tracks`` now
also fails on a layer that is neither a routing nor a cut layer and on a
signal pin whose way in from the die edge is obstructed, and
``check_flat_timing`` links ``helicon_bf.v`` from Liberty alone, reads each
corner's SPEF and fails on a black box or a loaded net without parasitics.
Each has a planted fault, five in all, and the ``faults`` check passed 5 of
5. On release 1.0's views the new LEF check failed as it should::

  check_lef_tracks: FAIL 4 layers that an abstract does not carry (LVTN, LVTP, SLVTN, SLVTP); 232 of 232 pins without free access from the die edge

Release run
-----------

The commit was cloned into an empty folder with an empty build folder, and
the locked copy of the limits, testbench and cases reachable beside it.

=================================  ===========  ==================================
step                               time         result
=================================  ===========  ==================================
``make signoff SIGNOFF_JOBS=4``    44 min       SIGNOFF PASS, checks status 0
``make release SIGNOFF_JOBS=4``    37 min       SIGNOFF PASS, lock 3 of 3
``make record RECORD_NAME=r17``    1 s          doc/signoff_record.rst
=================================  ===========  ==================================

The release run ended in::

  PASS  lock         3 of 3 items passed, 0 s
  SIGNOFF PASS helicon_bf: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The layout equals release 1.0's. Of the report's 91 figures only three
differ from run r16, the RTL simulation's run time and the line and branch
coverage, which the new assertion moved from 99.8139% to 99.8140% and from
99.6390% to 99.6393%. The project's checks gave the same figures as in r16
(SLVT share 14.3%, accumulator loop +95.1 ps, clock-tree slew within 60 ps
at TT, Liberty within 0.49 ps of the block), and the new ones passed::

  check_lef_tracks: PASS helicon_bf: routing and cut layers only, 1116 reserved M7 tracks free, 232 pins reachable from the edge
  check_flat_timing: PASS the netlist links from Liberty alone and every loaded net has parasitics at SS, TT, FF

``check_flat_timing`` lets through 113 outputs whose net reaches no other
pin (unused adder and memory outputs), which have no wire and so no SPEF
entry. Its figures at each corner equal the hand-off sessions' at SS and TT.
At FF they differ by up to 4 ps, because the delivered SDC refers the port
budgets to the TT clock arrival. No LVS has been run on ``helicon_bf_lvs.v``.
