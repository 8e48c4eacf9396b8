r28: releases 1.2 and 1.2.1 from one clean checkout
===================================================

This run built and judged both releases as ``make`` does from a clean
checkout. A clone of commit b7e6918, with an empty build folder and an
empty home folder and the lock beside it, ran::

   make -k -j2 signoff PNR_THREADS=8 SYNTH_THREADS=8 SIGNOFF_JOBS=4
   make -k -j2 release SIGNOFF_JOBS=4

``make signoff`` took 90.5 minutes. Synthesis to release 1.2's hand-off
views took 7 minutes, and the patched copy, its synthesis and the ECO stages
on release 1.2's routed database another 7. The two whole sign-off runs then
ran side by side, 77 and 75 minutes, each followed by ``make checks`` on its
layout.

Layouts
-------

Release 1.2's final DEF came out equal to that of run r24 (the release
build) and the changed DEF equal to those of runs r26 and r27, by their
SHA-256 sums. ``make eco-masks``, run afterwards in the clone, found the
same 13 changed layers and shape counts as on the working build.

Results
-------

=====================================  =====================  =====================
run                                    release 1.2            release 1.2.1
=====================================  =====================  =====================
whole sign-off run                     SIGNOFF PASS, 30       SIGNOFF FAIL, 29
                                       passed                 passed, lock failed
``make checks``                        status 0               status 0
release run                            SIGNOFF PASS, 30       SIGNOFF FAIL, 29
                                       passed                 passed, lock failed
=====================================  =====================  =====================

The release runs took 60 minutes side by side. Release 1.2's passed the
lock (3 of 3), goals (4 of 4), faults (6 of 6) and record (19 of 19), and
release 1.2.1's its goals (9 of 9) and record (19 of 19). The whole and the
release runs' last lines were, for each configuration::

   SIGNOFF PASS helicon_bf: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF FAIL helicon_bf_eco (not signed off): 29 passed; failed: lock; not applicable: antenna, rebuilt, levels, faults

Release 1.2.1's record check passed against the figures of run r27. Its
lock check failed on the five files that the change request changes, as in
run r27.

======================================  ==================  ==================
figure                                  release 1.2         release 1.2.1
======================================  ==================  ==================
setup, worst (func SS)                  +21.8 ps            +21.8 ps
hold, worst (FF)                        +7.0 ps             +7.5 ps
power on the workload at TT             85.75 mW            85.75 mW
IR drop, worst rail                     0.91%               0.91%
synthesized logic cells (size check)    82,776              82,812
cells added, removed, moved, resized    not applicable      0, 0, 0, 0
nets rerouted                           not applicable      9
======================================  ==================  ==================

The size check counts the synthesized netlist, which for release 1.2.1 is
the patched RTL synthesized afresh, the reference of its equivalence
proof. The changed layout keeps every cell of release 1.2.

What was not run
----------------

The DRC deck ran on its default 62 windows in each whole run. Run r27 gives
the seeds run on the changed layout.
