r33: release 1.3.1 signed off again with case long
===================================================

The input stage could take the line length from bits 62 to 48 of the
configuration beat instead of 63 to 48 and still pass every test, because
no case sent a line whose length has the top bit of its field set. Commit
95359c4 adds case ``long``, runs it on the bench as the project's extra
bench, and adds the sign-off fault ``length_top_bit``. This run signed off
release 1.3.1's layout again from a clean clone of that commit.

Cause and fix
-------------

With the top bit lost, a length of 32768 or more is taken modulo 32768.
Every case configures lengths of at most 256 (tests/cases/README.rst), so no
output changed. The bench and its cases are locked, so case ``long`` is
written by the same generator beside them (tests/README.rst). It
configures K = 2 and N = 32777 (0x8009) and sends the first 24 samples of
that line. ``make tb`` with the fault in a scratch copy of the RTL and the
run ``test=range,case=long`` added failed that run alone, 1 of 12:

::

   FAIL  test=range,case=long                0.02 s  ERROR at cycle 2117: output 5 of case long is 4693f565c5d38977, expected c57d8b8ec754ab30

The block with the fault ends the line after 9 samples, so outputs 0 to 4
are right and output 5 is the first to differ. On the RTL as it stands
``make extra-bench`` passes (0 of 1 runs failed).

A probe with the reference model (``model/length_bits.py``) held each bit
of the configured length at 0 and at 1 and compared every case's outputs:

::

   length bit  4 held at 0: lines
   length bit  5 held at 0: seen by no case
   ...
   length bit 14 held at 0: seen by no case
   length bit 15 held at 0: long
   10 of 32 held bits are seen by no case

Bits 5 to 14 held at 0 stay unseen. That is listed as a weakness
(doc/releases.rst, Weaknesses), and no case was added for it.

Run
---

Run r33 cloned 95359c4 into an empty folder with an empty build folder and
an empty home folder, with the lock beside the clone, and ran ``make -k
-j2 signoff PNR_THREADS=8 SIGNOFF_JOBS=4`` without ``--record``, so the
record check compared the figures with r32's ``runs/signoff.csv``. It ended
after 42 minutes with status 0:

::

   reference: func port budgets (461) count from u_regfile.row_bank[0].u_current.q[84]$_DFF_P_/CLK, the mean clock arrival is 212.91 ps, after 128.3 s
   PASS  coverage     3 of 3 items passed, 1336 s
   PASS  mutants      2 of 2 items passed, 1889 s
   PASS  faults       9 of 9 items passed, 61 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS helicon_bf: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   check_port_reference: PASS 2 hand-off constraint files name sign-off's register at TT
   checks: make ended with status 0

``make -k -j2 release SIGNOFF_JOBS=4`` on the same build ended after 35
minutes with status 0:

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       9 of 9 items passed, 47 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS helicon_bf: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The fault's item in both runs read ``the command exited with 2 and printed
'output 5 of case long is'``. The sign-off record (doc/signoff_record.rst)
is taken from the release run. Its DRC row names no markers file because
the build link was absolute, and the generator hides absolute paths.

=============================  ======================  ======================
figure                         r32 (0100d74)           r33 (95359c4)
=============================  ======================  ======================
setup                          +25.091 ps (func, SS)   +25.091 ps (func, SS)
hold                           +11.916 ps (FF)         +11.916 ps (FF)
power on the workload at TT    73.212 mW               73.212 mW
cell area                      15,495.3 um2            15,495 um2
hold cells of the last repair  1,469                   1,469
port reference at TT           row_bank[0].u_current   row_bank[0].u_current
                               .q[84]                  .q[84]
faults                         8 of 8                  9 of 9
mutants                        27 of 30, 20 of 20      27 of 30, 20 of 20
line coverage                  (not in the record)     99.804%, and 99.8% by
                                                       the bench alone
=============================  ======================  ======================

The coverage and mutants checks count the extra bench outside a release.
Both note that the bench alone gives 99.8% of lines and 90% of mutants,
the figures that bind at a release.

Not run
-------

The figures equal r32's, but r32's build is gone, so the two layouts were
not compared file by file. The final DEF of this run has MD5
303d79a6e3fa1101acb539cfc251e6ad. The DRC seeds of r32 and the clock
arrivals for the integration notes were not run again, and the layout
picture was not redrawn.
