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
BATCH4_ROWS
=======  ======  ==============  =======  ===========  ==========

The default draw is the whole sign-off run of release 1.2 (run r24).

Windows left
------------

WINDOWS_LEFT

Command
-------

Each full run::

  signoff run signoff/helicon_bf.toml --only drc --seed N --out build/reports/drc/sN -j 2

The map was made with::

  scripts/drc_windows.py default=<r24 report folder> s1=build/reports/drc/s1 ... \
      --def build/helicon_bf/final/helicon_bf.def
