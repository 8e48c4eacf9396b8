r29: release 1.2.1 against the renewed lock
===========================================

The lock now holds release 1.2's 29 files and the change's three test
patches. This run built and judged both releases from one clean checkout,
with the copy's lock built from the locked files and the change's own
faults in its configuration. A clone of commit 9bf132b, with an empty build
folder, an empty home folder and the lock beside it, ran::

   make -k -j2 signoff PNR_THREADS=8 SYNTH_THREADS=8 SIGNOFF_JOBS=4
   make -k -j2 release SIGNOFF_JOBS=4

``make signoff`` ended with status 0 after 101 minutes, against 90.5 in
run r28. The ten more minutes are the change's three faults, whose two
layout faults each rebuild the changed layout and run the frozen check in
their own copy. ``make release`` ended with status 0 after 71
minutes, with both release runs side by side.

Before its synthesis, ``signoff-eco`` built the patched copy and its lock
and ran the lock probe, which ended as in eco/README.rst, The lock::

   derive_lock: 5 locked files patched, 3 created, 4 sections left out; the lock holds 35 files
   fail files: 1 of 35 locked files are missing or changed: tests/cases/range/out.hex
   eco-lock-probe: the copy's lock caught the edit of tests/cases/range/out.hex

The copy's testbench then passed its eleven runs at ``LANES = 1`` and 3::

   LANES = 1: FIGURE output_interval_cycles 256 FIGURE window_latency_cycles 558 FIGURE cycles 66900
   LANES = 3: FIGURE output_interval_cycles 86 FIGURE window_latency_cycles 396 FIGURE cycles 22530

Layouts
-------

Release 1.2's final DEF came out equal to that of runs r24 and r28, and
the changed DEF equal to those of runs r26 to r28, by their SHA-256 sums
(``80af65c6...`` and ``42bf228b...``). ``make eco-masks`` found the same
13 changed layers and the same 15 DRC windows as in run r28.

Results
-------

=====================================  =====================  =====================
run                                    release 1.2            release 1.2.1
=====================================  =====================  =====================
whole sign-off run                     SIGNOFF PASS, 30       SIGNOFF PASS, 31
                                       passed                 passed
``make checks``                        status 0               status 0
release run                            SIGNOFF PASS, 30       SIGNOFF PASS, 31
                                       passed                 passed
=====================================  =====================  =====================

The whole and the release runs' last lines were the same for each
configuration::

   SIGNOFF PASS helicon_bf: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS helicon_bf_eco: 31 passed; not applicable: antenna, rebuilt, levels

``make record RECORD_NAME=r29`` and ``make eco-record ECO_RECORD_NAME=r29``
wrote the sign-off records of the two release runs (doc/signoff_record.rst
and doc/signoff_record_eco.rst).

In both its runs, release 1.2.1's configuration passed the lock (1 of 1
items, with the copy's lock of 35 files), its goals (9 of 9), its faults (3
of 3) and the record (19 of 19). Release 1.2's passed the lock (3 of 3, the
tree's 32 files against the renewed lock), goals (4 of 4), faults (6 of 6)
and record (19 of 19). The change's faults were caught as
follows:

========================  ====================================================
fault                     caught by
========================  ====================================================
``new_cell_for_spare``    ``frozen:base_layers``, 10 changes (the new NOR2 and
                          the fillers that it replaced)
``resized_rewired_cell``  ``frozen:base_layers``, 2 changes (``_112294_`` from
                          ``AO21x1_ASAP7_75t_L`` to ``AO21x1_ASAP7_75t_SL``)
``rtl_patch_left_out``    ``bench:run/test=eps``, one error in test ``eps``
========================  ====================================================

======================================  ==================  ==================
figure                                  release 1.2         release 1.2.1
======================================  ==================  ==================
setup, worst (func SS)                  +21.8 ps            +21.8 ps
hold, worst (FF)                        +7.0 ps             +7.5 ps
power on the workload at TT             85.75 mW            85.75 mW
synthesized cells (size check)          83,143              83,071
cells added, removed, moved, resized    not applicable      0, 0, 0, 0
nets rerouted                           not applicable      9
======================================  ==================  ==================

The figures equal those of run r28. The size check counts the synthesized
netlist, which for release 1.2.1 is the patched RTL synthesized afresh, the
reference of its equivalence proof.

What was not run
----------------

The DRC deck ran on its default 62 windows in each run. Window 1.3, which
the change touches, was not checked, as in runs r25 and r27. No fault
checks that the goals themselves fail, because the sign-off command does
not take the goals as a fault's catcher. In this run the frozen check of
the fault copies read ``cells_added`` 1 (``new_cell_for_spare``) and
``cells_resized`` 1 (``resized_rewired_cell``), against goals of 0, and 0
for each in the clean copy. The goals were not run in the fault copies.
