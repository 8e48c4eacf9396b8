r25: DRC over the die's windows, release 1.2
============================================

The sign-off DRC check cuts the die into 22 by 14 windows (308 in all) and
runs the kit's deck on 62 of them, drawn from the run's seed. As run r18 did
for release 1.0.1, the check was run with further seeds on the release 1.2
layout, each with its own ``--out``. The runs used the working build of
commit 8c82925, whose DEF equals the release build's and whose GDS has the
same layout (KLayout's layout comparison), differing only in its
timestamps. ``scripts/drc_windows.py`` reads which window each run checked
from its clips, and the union is what the runs checked together.

The seeds were run in full three at a time with ``-j 2``, in about 35 to 42
minutes each, in the order in which they added windows in run r18. The same
seed draws nearly, but not exactly, the same windows on this layout as on
release 1.0.1's, so the order is a guide only. Every draw made was run in
full, and no draw was made only to see its windows.

Results
-------

Every run passed, with no marker outside the 14 rules that stock blocks
break too, which the check does not judge.

=======  ======  ==============  =======  ===========  ==========
run      drc     judged markers  windows  new windows  union
=======  ======  ==============  =======  ===========  ==========
default  pass    0               62       62           62
seed 1   pass    0               62       50           112
seed 2   pass    0               62       36           148
seed 3   pass    0               62       23           171
seed 4   pass    0               62       24           195
seed 7   pass    0               62       20           215
seed 8   pass    0               62       18           233
seed 13  pass    0               62       7            240
seed 24  pass    0               62       5            245
seed 9   pass    0               62       8            253
seed 20  pass    0               62       4            257
seed 22  pass    0               62       3            260
seed 23  pass    0               62       2            262
=======  ======  ==============  =======  ===========  ==========

The default draw is the whole sign-off run of release 1.2 (run r24).

Windows left
------------

Together the 13 runs (the default draw and 12 seeds) checked 262 of the
308 windows. Windows are named column.row, counted from the die's south-west
corner, each 9.74 um wide and 9.57 um high. No draw made reached the 46
windows below. The share under macros is taken from the release DEF and
the macros' LEF. Forty of them lie over or beside the macros and their
channels. Six lie in the standard-cell area (1.0, 1.3, 10.3, 15.7, 19.7 and
8.8, with at most 6% under macros) and carry the same kinds of cells and
wires as the windows checked around them, but they were not checked.

=======  ==============
window   under macros
=======  ==============
0.0      60%
1.0      6%
2.0      66%
5.0      50%
6.0      77%
7.0      59%
8.0      77%
16.0     44%
0.1      78%
2.1      86%
6.1      100%
7.1      76%
8.1      100%
15.1     47%
16.1     57%
0.2      78%
2.2      86%
6.2      100%
7.2      76%
8.2      100%
1.3      1%
6.3      100%
7.3      76%
8.3      100%
10.3     0%
7.4      47%
8.4      62%
15.7     0%
19.7     0%
8.8      0%
16.10    42%
7.11     29%
15.11    47%
16.11    57%
5.12     100%
6.12     67%
7.12     60%
8.12     100%
15.12    47%
16.12    57%
5.13     77%
6.13     52%
7.13     46%
8.13     77%
15.13    36%
16.13    44%
=======  ==============

Run r18 left 27 windows after 40 draws, 25 of them run in full, on release
1.0.1's layout. This run stopped at 13 draws for time, so more windows are
left. No marker had to be fixed, so no layout change followed.

Command
-------

Each full run::

  signoff run signoff/helicon_bf.toml --only drc --seed N --out build/reports/drc/sN -j 2

The map was made with::

  scripts/drc_windows.py default=<r24 report folder> s1=build/reports/drc/s1 ... \
      --def build/helicon_bf/final/helicon_bf.def
