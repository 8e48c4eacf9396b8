r13: whole sign-off run with the record
=======================================

The run read the layout that ``make handoff`` built at commit 681f40a (the
grid, clock and hold changes of run r12, hold margin 10 ps) and took 38.6
minutes with ``-j 4``. It was made with ``--record`` and wrote the 17 main
figures to ``runs/signoff.csv``.

::

  PASS  ir           2 of 2 items passed, 1705 s
  PASS  drc          3 of 3 items passed, 2105 s
  PASS  mutants      2 of 2 items passed, 2302 s
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  figures: ... setup_slack_ns=0.023894 hold_slack_ns=0.011147 ...
  SIGNOFF PASS helicon_bf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Timing
------

===========  ========  ===============  ==============
mode         corner    setup WNS (ps)   hold WNS (ps)
===========  ========  ===============  ==============
func         SS        +23.9            +27.8
func         TT        +177.7           +18.8
func         FF        +231.0           +11.1
shift        SS        +563.8           +27.8
shift        TT        +654.0           +18.8
shift        FF        +703.5           +11.1
===========  ========  ===============  ==============

Clock slew at the registers is 41.0 ps at TT (limit 60), the clock skew
35.8 ps, the mean latency 254.0 ps at SS, and the registers on port paths lie
within 20.0 ps of the mean (the bound is 44.6 ps, 5% of the period).

Size, power and grid
--------------------

============================  ==================================
placed cells                  98,342 (82,462 logic cells)
SLVT share                    18.3% of the standard cells (project's check)
utilization                   69.7% of 27,210 um2
die                           214.272 x 133.920 um, 28,695 um2
wire length                   519 mm, 989,486 vias
power on the workload         117.2 mW (macros 75.7, clock 4.9,
                              leakage 1.5)
IR drop                       1.75% VDD (12.3 mV), 1.73% VSS (12.1 mV)
DRC                           0 judged markers
============================  ==================================

The project's own checks (``make checks``) all passed on the same layout:
SLVT share, utilization at the floorplan (64.0%), accumulator slack
(+76.0 ps), clock-tree slew (46.7 ps worst at TT), scan shift, reset from X
and equivalence.

Unchecked or estimated: the memories' timing views are typical only, and
their power is what Liberty and ``macro_mw`` give, so power and drop are
estimates. The DRC deck ran on 62 of the die's 308 windows, and 77,506
markers of 13 rules that stock blocks break too are not judged. The rtl check
proves the next states of 16,576 of the 17,775 registers, and notes that
1,199 of 54,561 compare points rest on 20,000 random cycles instead. The
mutation check still lists three survivors: two are shown output-neutral by a
SAT proof of the adder and the packing logic, and the output stage's by
k-induction (``make mutant-proofs``).
