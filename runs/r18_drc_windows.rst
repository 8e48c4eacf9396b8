r18: DRC over the die's windows, release 1.0.1
===============================================

The sign-off DRC check cuts the die into 22 by 14 windows (308 in all) and
runs the kit's deck on 62 of them, which it draws from the run's seed. A
hand-off needs the whole die, so the check was run with further seeds on the
release 1.0.1 layout, each with its own ``--out``. The layout was rebuilt for
this from a clean checkout of commit 1f34656 (``make gds``, 8 threads), and
has the release's 101,617 standard cells with 14.3% of them SLVT, as in run
r17. Which window a run checked is read from its clips (``drc/window*.gds``)
by ``scripts/drc_windows.py``, which takes each clip's window from the extents
of its layers, and the union is what the runs checked together.

A full run takes about 55 minutes with ``-j 2`` on this layout, most of it in
the deck. The windows that a seed draws are cut in the first ten minutes, so
seeds 4 to 39 were first started only until their clips were written, and
then stopped, without running the deck. The seeds that add the most windows
to those already checked were then run in full. A window counts as checked
only where a full run of a seed that draws it passed.

Results
-------

Every full run passed, with no marker outside the 14 rules that stock
blocks break too. Each run found 71,009 to 79,451 markers in those rules,
which the check does not judge. The runs are listed in the order in which
the map adds them up.

=======  ======  ==============  =======  ===========  ==========
run      drc     judged markers  windows  new windows  union
=======  ======  ==============  =======  ===========  ==========
default  pass    0               62       62           62
seed 1   pass    0               62       49           111
seed 2   pass    0               62       35           146
seed 3   pass    0               62       21           167
seed 4   pass    0               62       26           193
seed 7   pass    0               62       22           215
seed 8   pass    0               62       17           232
seed 13  pass    0               62       9            241
seed 24  pass    0               62       8            249
seed 9   pass    0               62       4            253
seed 20  pass    0               62       4            257
seed 22  pass    0               62       3            260
seed 23  pass    0               62       4            264
seed 26  pass    0               62       1            265
seed 6   pass    0               62       2            267
seed 14  pass    0               62       1            268
seed 17  pass    0               62       1            269
seed 18  pass    0               62       1            270
seed 27  pass    0               62       1            271
seed 32  pass    0               62       3            274
seed 30  pass    0               62       2            276
seed 28  pass    0               62       1            277
seed 31  pass    0               62       1            278
seed 33  pass    0               62       1            279
seed 36  pass    0               62       1            280
seed 37  pass    0               62       1            281
=======  ======  ==============  =======  ===========  ==========

Together they checked 281 of the 308 windows. The default draw and seeds 1
to 39 were drawn, 40 draws in all, and their windows together are exactly
these 281, so the 14 seeds that were drawn and not run in full (5, 10, 11,
12, 15, 16, 19, 21, 25, 29, 34, 35, 38 and 39) would have added none. Seeds
28 to 37 added ten windows to the first 28 draws, and seeds 38 and 39 none.
No marker had to be fixed, so no layout change and no further sign-off run
followed.

Windows left
------------

Windows are named column.row, counted from the die's south-west corner, each
9.74 um wide and 9.57 um high. The share under macros is taken from the
release DEF and the macros' LEF.

=======  ==============
window   under macros
=======  ==============
0.0      60%
1.0      6%
5.0      50%
6.0      77%
7.0      59%
8.0      77%
0.1      78%
6.1      100%
7.1      76%
8.1      100%
16.1     57%
0.2      78%
6.2      100%
7.2      76%
8.2      100%
6.3      100%
7.3      76%
8.3      100%
5.12     100%
7.12     60%
8.12     100%
16.12    57%
5.13     77%
6.13     52%
7.13     46%
8.13     77%
16.13    44%
=======  ==============


Most of the windows left lie over the ring macros on the south edge
(columns 5 to 8, rows 0 to 3), the running-sum macros on the north edge
(columns 5 to 8, rows 12 and 13), the factor copies (column 16) and the FIFO
macros in the south-west corner (0.0, 1.0 between them, 0.1 and 0.2). The
macros have no layout in the kit, so in those windows the deck would see
little more than the macros' pins, the grid and the cells beside them. None
of the 27 windows has been checked by the deck.

Command
-------

Each full run, from the checkout of 1f34656 with the rebuilt layout::

  signoff run signoff/helicon_bf.toml --only drc --seed N --out build/reports/drc/sN -j 2

and the default draw without ``--seed``. The map was made with::

  scripts/drc_windows.py default=build/reports/drc/default s1=build/reports/drc/s1 ... \
      --def build/helicon_bf/final/helicon_bf.def

Windows of each run
-------------------

The windows that each full run checked, from its clips::

  windows default: 0.5 1.4 1.9 1.10 2.4 2.9 3.0 3.4 3.5 3.6 3.7 3.8 3.10 3.13 4.5 4.7 5.5 5.6 5.10 6.5 6.8 6.9 6.10 7.10 8.6 8.9 9.2 10.2 10.4 10.7 10.8 10.10 11.3 12.0 12.1 12.2 12.3 12.6 12.7 12.11 13.4 13.12 14.10 14.12 15.6 15.8 16.3 16.9 17.0 17.3 17.6 17.8 18.2 18.4 18.6 18.7 18.8 19.2 20.2 20.6 21.4 21.6
  windows s1: 0.4 0.9 0.12 1.9 2.9 3.10 4.2 4.3 4.6 6.6 6.7 6.8 7.7 7.8 7.9 9.3 9.5 10.2 10.12 10.13 11.4 11.12 12.8 12.9 12.11 13.5 13.6 13.11 13.13 14.1 14.2 14.5 14.11 14.13 15.3 15.4 15.6 16.8 17.4 17.10 17.13 18.2 18.4 18.6 18.7 18.8 18.10 19.5 19.9 19.11 19.12 20.0 20.4 20.5 20.8 20.10 20.13 21.0 21.1 21.4 21.5 21.12
  windows s2: 0.6 0.12 1.7 1.9 1.12 2.3 2.8 2.11 2.12 3.0 3.2 3.8 3.12 4.2 4.4 5.5 6.6 6.7 7.5 7.9 9.2 9.3 9.7 9.9 9.10 10.0 10.4 10.6 10.13 11.1 11.4 11.7 11.11 12.3 12.6 13.0 13.10 13.13 14.3 14.6 14.8 14.12 15.3 15.4 16.2 16.4 16.7 17.2 17.4 17.9 18.0 18.3 18.4 18.8 18.11 19.12 19.13 20.0 20.5 20.8 20.9 21.2
  windows s3: 0.9 0.12 1.4 1.5 1.7 1.12 2.4 2.7 2.10 3.0 3.1 3.3 3.4 3.5 4.9 4.10 5.9 5.10 6.5 6.6 6.9 7.8 8.9 9.3 9.8 9.10 9.11 10.2 10.6 10.7 10.8 10.9 11.1 11.8 11.9 11.10 11.12 12.0 12.3 12.10 12.12 13.0 13.4 13.9 13.12 15.0 16.6 16.7 17.3 17.4 17.6 17.9 18.2 19.1 19.4 19.5 19.12 19.13 20.9 21.1 21.2 21.4
  windows s4: 0.5 0.8 0.11 1.9 2.5 2.6 3.4 3.5 4.12 5.6 5.8 5.9 5.10 6.11 7.5 7.6 7.7 7.9 7.10 8.9 8.10 9.1 9.5 9.6 9.10 10.4 10.12 11.2 11.4 12.0 12.1 12.5 12.9 12.11 12.12 13.1 13.2 13.3 13.5 13.10 13.12 14.2 14.4 14.6 14.8 14.9 14.11 14.12 16.7 16.9 18.1 18.3 18.5 18.12 19.0 19.5 20.12 21.4 21.5 21.7 21.9 21.13
  windows s7: 0.6 0.7 0.10 0.11 1.2 1.6 1.12 1.13 2.7 3.7 3.9 3.10 4.4 4.9 4.10 4.11 4.13 5.10 8.9 9.5 9.7 9.10 9.12 9.13 10.1 10.9 10.10 10.11 10.12 11.4 11.8 11.12 12.0 12.1 12.3 12.5 12.6 12.11 13.2 13.6 13.7 14.0 14.11 14.13 15.6 15.10 16.5 16.6 16.8 17.5 18.3 18.12 19.5 19.6 19.8 19.10 20.1 20.9 20.12 21.4 21.10 21.13
  windows s8: 0.8 1.9 2.3 2.4 2.6 2.7 3.0 3.2 3.7 3.9 3.10 3.11 4.0 4.2 4.5 4.7 4.8 5.7 5.8 5.9 5.11 6.7 6.8 7.10 8.5 9.2 9.4 9.6 9.8 9.9 10.10 10.11 11.11 12.3 12.11 13.3 13.5 13.9 14.2 14.4 15.2 15.5 15.9 16.4 17.1 17.5 17.9 17.11 18.2 18.9 18.12 19.1 19.7 19.8 19.10 19.13 20.3 20.4 20.10 20.11 21.7 21.8
  windows s13: 0.6 0.8 0.11 0.13 2.4 2.8 2.10 3.10 4.1 4.7 4.8 4.10 5.1 5.5 5.10 7.5 9.11 10.1 10.4 10.5 10.7 10.10 11.2 11.6 11.7 12.1 12.6 12.7 12.8 12.10 12.12 12.13 13.2 13.4 13.8 13.11 13.12 14.8 14.9 14.11 14.12 15.4 15.6 16.4 16.6 16.8 16.9 17.1 17.6 17.7 18.1 18.3 18.6 18.13 19.0 19.1 19.11 19.13 20.1 20.3 20.13 21.5
  windows s24: 0.3 0.9 0.12 1.4 1.8 1.12 2.3 2.5 2.7 2.8 2.9 2.13 3.0 3.3 4.3 4.5 4.8 4.10 5.3 6.4 6.6 6.8 6.10 7.10 8.9 9.3 9.4 9.5 9.7 9.12 10.2 10.3 10.8 10.11 10.12 11.1 11.2 11.4 12.8 12.9 13.3 13.4 13.9 13.12 14.1 14.5 14.6 14.9 14.11 14.13 15.4 16.4 17.1 17.3 17.5 17.7 18.4 18.7 20.5 20.7 21.2 21.3
  windows s9: 0.7 0.11 0.12 1.5 1.10 1.11 2.6 2.9 3.0 3.2 3.6 3.7 3.9 3.10 4.5 4.13 5.4 5.9 5.10 6.5 6.8 9.6 9.7 10.4 10.5 10.8 10.10 10.11 10.13 11.4 11.10 11.12 12.1 12.5 12.9 12.11 13.4 13.6 13.8 13.12 14.2 14.3 14.4 14.10 14.13 15.5 17.4 17.8 17.12 18.0 18.7 18.8 18.10 20.6 20.8 20.9 20.11 20.13 21.1 21.2 21.7 21.11
  windows s20: 0.6 0.7 0.9 0.11 1.4 1.6 1.10 2.5 2.12 3.1 3.2 3.9 3.10 4.5 4.7 5.5 6.8 6.10 7.6 7.10 8.7 8.9 9.0 9.9 9.10 10.4 10.7 10.10 10.12 10.13 11.1 11.3 11.4 11.9 11.10 11.11 12.2 13.5 13.9 13.13 14.2 14.8 14.10 14.11 15.2 15.4 15.12 16.5 16.7 17.4 17.8 17.9 17.10 18.0 18.3 19.0 19.1 19.3 19.12 20.1 20.2 21.0
  windows s22: 0.4 0.7 1.5 1.12 2.10 2.13 3.1 3.2 3.5 3.8 3.12 4.5 4.10 4.11 5.2 5.10 7.5 7.6 7.7 9.1 9.5 9.11 10.2 10.10 10.12 11.3 11.4 11.5 11.10 12.2 12.7 12.8 12.10 12.13 13.3 13.4 13.5 13.6 13.9 13.10 13.11 14.7 14.9 14.12 15.9 17.3 17.4 17.7 18.2 18.4 19.0 19.4 19.5 19.10 19.11 20.0 20.2 20.4 20.9 20.10 21.7 21.8
  windows s23: 0.4 0.7 1.1 1.4 1.6 1.7 1.11 1.12 2.10 3.3 3.5 3.9 3.13 4.4 5.6 5.9 6.6 6.7 6.8 8.5 8.11 9.1 9.3 9.7 9.12 10.1 10.4 10.5 10.7 10.8 11.9 11.12 11.13 12.2 12.4 12.6 12.8 12.10 13.3 13.5 13.6 13.13 14.2 15.0 15.4 15.6 16.3 16.5 16.9 17.4 18.6 18.9 18.11 18.12 18.13 19.0 19.3 19.8 19.9 20.4 20.9 21.5
  windows s26: 0.3 0.11 0.12 0.13 1.7 1.12 2.6 3.5 4.1 4.2 4.5 4.6 5.5 5.6 6.8 7.6 7.8 8.4 8.5 9.1 9.8 10.2 10.13 11.3 11.7 11.9 11.10 12.8 13.0 13.3 13.5 13.6 13.11 13.12 14.2 14.4 14.5 14.8 14.13 15.4 15.9 16.4 16.8 17.4 18.2 18.3 18.6 18.8 18.9 18.10 18.11 18.12 18.13 19.3 19.5 20.0 20.3 20.5 20.12 21.3 21.4 21.5
  windows s6: 0.4 1.5 1.6 2.3 2.6 2.7 3.7 3.8 3.13 4.5 4.6 4.8 5.8 7.5 7.10 9.1 9.2 9.6 9.9 9.11 10.6 10.9 10.11 11.0 11.2 11.4 11.6 11.10 12.0 12.1 12.7 12.8 12.13 13.0 13.1 13.3 13.7 14.2 14.6 14.9 15.4 15.9 16.4 16.9 16.10 17.3 18.1 18.3 18.5 18.6 18.7 18.8 18.11 18.13 19.3 19.5 19.9 19.10 19.11 19.12 20.0 21.3
  windows s14: 0.3 0.7 0.11 0.12 1.6 2.4 2.7 2.9 3.3 3.4 3.6 3.7 4.1 4.4 4.8 4.9 4.10 5.11 6.9 6.10 7.6 7.7 9.5 9.11 9.12 10.0 10.2 10.3 10.5 10.8 10.13 11.3 11.5 11.9 11.10 12.2 12.7 12.8 13.4 13.5 13.6 13.10 14.0 14.5 14.6 14.9 14.12 15.4 15.13 16.4 16.8 17.8 17.10 18.1 18.2 19.6 19.8 19.12 19.13 20.3 21.10 21.12
  windows s17: 0.8 0.10 1.4 1.5 1.9 1.11 2.2 2.4 2.5 2.10 2.11 3.3 3.5 3.9 3.10 4.2 4.12 5.6 5.8 6.6 6.10 7.5 7.7 7.8 7.9 8.5 8.9 9.1 9.6 9.7 9.10 9.13 10.1 10.6 11.4 11.8 11.10 12.0 12.2 12.5 12.10 12.11 12.12 13.1 13.12 14.8 15.6 15.9 16.4 16.5 16.6 17.4 17.9 18.1 18.3 18.7 18.8 18.12 18.13 19.9 20.4 20.13
  windows s18: 0.6 0.9 0.12 1.6 1.10 2.4 2.5 2.7 2.9 3.2 3.9 3.10 3.11 4.10 4.11 6.5 6.8 6.11 7.7 8.6 9.2 9.7 9.10 9.13 10.1 10.4 10.8 10.11 11.2 11.5 11.9 12.8 12.9 12.10 12.12 13.1 13.4 13.6 13.8 13.10 13.11 13.13 14.6 14.8 14.11 15.2 15.4 15.9 16.0 17.1 17.5 18.3 18.5 18.12 18.13 19.4 19.11 20.0 21.1 21.4 21.6 21.11
  windows s27: 0.8 0.12 1.8 1.10 1.12 2.4 2.5 2.9 2.10 3.8 3.10 4.3 4.6 4.8 5.5 5.6 5.7 5.8 5.9 6.5 6.6 6.8 7.5 7.8 8.9 9.7 10.1 10.8 10.13 11.4 11.5 11.9 11.12 12.0 12.5 12.8 12.13 13.6 13.9 13.13 14.7 14.9 14.10 14.13 16.5 16.6 16.11 17.9 18.5 18.8 18.10 18.13 19.1 19.5 19.7 19.13 20.6 21.0 21.1 21.2 21.3 21.5
  windows s32: 0.9 1.4 1.10 2.1 2.9 2.12 3.7 3.10 4.1 6.6 6.8 6.9 7.6 7.8 7.10 8.9 8.10 9.3 9.4 9.7 9.8 10.13 11.2 11.7 11.8 11.12 11.13 12.0 12.5 12.9 12.10 13.4 13.8 13.11 13.12 14.0 14.1 14.10 14.11 14.12 14.13 15.1 15.4 15.9 15.11 15.12 16.0 16.6 16.7 17.10 18.1 18.4 18.6 19.1 19.5 19.13 20.2 20.4 20.6 20.11 21.1 21.6
  windows s30: 0.6 1.2 1.4 1.6 1.7 2.3 2.5 2.6 2.9 3.2 3.5 4.2 4.8 5.9 5.10 6.4 6.6 6.10 6.12 7.9 7.11 9.6 9.7 9.12 10.1 10.4 10.7 10.8 11.2 11.5 11.7 11.9 12.4 12.5 12.6 12.7 12.11 12.12 13.4 13.6 14.1 14.6 14.10 14.11 14.12 15.4 15.5 15.10 16.4 17.5 18.13 19.0 19.9 19.11 19.12 20.2 20.7 20.9 20.11 21.1 21.8 21.12
  windows s28: 0.11 1.6 1.9 1.10 2.3 2.6 2.7 2.10 3.5 3.7 3.11 4.2 4.7 4.10 5.6 5.8 5.10 6.4 6.7 6.8 7.7 8.8 8.10 9.1 9.8 9.12 10.0 10.3 10.6 10.8 10.12 11.1 11.3 12.7 12.8 12.10 13.2 13.4 13.10 13.11 13.13 14.0 14.5 14.7 14.9 14.11 15.10 16.9 17.2 17.5 17.9 18.2 18.3 18.7 18.8 18.13 19.4 20.0 20.1 20.6 20.7 21.4
  windows s31: 0.5 0.8 0.12 1.6 1.9 1.11 2.0 2.7 2.12 3.4 3.7 3.9 3.10 4.3 4.5 4.10 4.11 5.7 6.8 7.7 7.10 9.8 10.2 10.5 10.10 10.13 11.1 11.4 11.5 12.3 12.9 12.10 13.3 13.4 13.5 13.6 13.7 14.0 14.9 14.12 14.13 15.8 16.4 17.5 17.9 18.2 18.3 18.4 18.8 18.9 19.5 19.6 19.8 19.9 20.0 20.5 20.6 20.7 20.8 21.6 21.7 21.13
  windows s33: 0.5 0.8 0.11 1.4 1.7 1.9 1.11 1.12 1.13 2.8 3.2 3.5 3.9 4.12 5.6 5.7 6.6 6.8 7.5 8.6 9.1 9.7 10.2 10.3 10.4 10.10 10.12 10.13 11.0 11.1 11.9 12.2 12.4 12.6 12.8 12.9 12.10 12.12 13.7 13.13 14.0 14.2 14.10 14.12 15.7 15.9 16.8 17.3 17.5 17.7 18.5 18.7 19.3 19.12 19.13 20.2 20.8 20.11 21.8 21.9 21.11 21.12
  windows s36: 0.3 0.5 0.7 0.8 1.5 1.7 1.12 2.4 2.8 2.13 3.1 3.8 3.9 3.10 4.4 4.7 4.8 5.8 7.4 7.5 7.10 8.10 9.2 9.8 10.3 10.5 10.6 10.13 11.2 11.5 11.6 12.0 12.2 12.3 12.4 12.5 12.7 12.8 13.2 13.4 13.6 13.10 13.11 13.12 14.0 14.5 14.6 14.9 14.10 14.11 15.4 16.6 16.8 18.4 18.7 18.10 18.13 19.8 19.12 20.9 20.12 21.10
  windows s37: 0.3 0.7 0.12 0.13 1.3 1.4 2.5 2.8 2.9 2.10 3.3 3.5 3.7 3.9 3.12 3.13 4.2 4.9 5.9 6.5 6.7 6.9 7.11 8.10 9.2 9.10 9.11 9.12 9.13 10.6 10.10 11.0 11.2 11.8 11.9 11.10 12.10 13.3 13.4 13.9 13.12 14.7 14.9 15.5 15.8 15.9 16.9 17.5 17.7 18.8 18.12 19.1 19.3 19.6 19.7 19.8 20.3 20.4 20.5 20.11 21.0 21.3
