r16: release 1.0 from a clean checkout
======================================

Release 1.0 is commit ac6a52b. It was cloned into an empty folder, with
``build/`` a link to an empty build folder, and built as a chip team would
build it:

=================================  ===========  ==================================
step                               time         result
=================================  ===========  ==================================
``make signoff SIGNOFF_JOBS=4``    39 min       SIGNOFF PASS, checks status 0
``make release SIGNOFF_JOBS=4``    34 min       SIGNOFF PASS
``signoff run ... --release``      34 min       SIGNOFF PASS, lock included
(second run, own folder)
``make record``                    1 s          doc/signoff_record.rst
=================================  ===========  ==================================

``make signoff`` rebuilt synthesis, the layout, the GDS and the hand-off views,
ran the whole sign-off run and then ``make checks`` on the same build. The
first release run could not reach the locked copy of the limits from the
clone, so its lock check compared nothing and was not applicable, and the
run ended in ``SIGNOFF PASS helicon_bf: 29 passed; not applicable: lock,
frozen, antenna, rebuilt, levels``.

The locked copy was then made reachable from the clone, and a second release
run on the same build passed the lock check as well::

  PASS  lock         2 of 2 items passed, 0 s
  SIGNOFF PASS helicon_bf: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The sign-off record is generated from the second run. Both runs compared
their figures with ``runs/signoff.csv`` (record, 19 of 19 items) and ran
both planted faults of the view checks (faults, 2 of 2).

The rebuilt layout equals the one of run r15: every one of the 91 figures of
the report is the same, apart from the RTL simulation's run time. The
project's checks gave the same lines as well (SLVT share 14.3%, accumulator
loop +95.1 ps, clock-tree slew 55.0 ps at TT, 1,116 free M7 tracks, Liberty
within 0.49 ps of the block at every corner).

==============================  ==============================
figure                          release run
==============================  ==============================
setup, worst (func, SS)         +22.6 ps
hold, worst (FF)                +10.1 ps
IR drop VDD / VSS               1.76% / 1.71%
power on the workload           118.1 mW (estimate)
logic cells                     82,462
die area                        28,695 um2, goal 28,696
==============================  ==============================

The views of the release (GDS, LEF, Liberty and SPEF of three corners,
netlist, SDC of both modes, scan chains) are in that build and are not
committed.
