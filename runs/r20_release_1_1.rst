r20: release 1.1 from a clean checkout
======================================

Release 1.1 is commit 15df44f. It gates the clock of each memory port from
that port's enable (specification, Memory clock gating), which run r19
brought to a routed layout, and keeps every bar of release 1.0.1. The power
on the workload at TT is bounded by a goal of at most 100 mW in
``signoff/helicon_bf.toml``.

First record run
----------------

The whole sign-off run with ``--record`` on a clean checkout of 28e55d3
(``make signoff SIGNOFF_FLAGS=--record``, figures committed as 81d31b7)
passed every check of the sign-off command but one, and the project's checks
passed. The ``faults`` check ended in an error, because the machine's
temporary folder was full while it ran. The figures also showed hold at FF
of +9.8 ps, 0.2 ps under the 10 ps margin that the block leaves for flat
timing at the chip, where the flow's own timing had read +10.1 ps::

  hold_slack_ns,0.009768
  timing: func FF setup WNS 220.8 ps, TNS 0.0 ps, hold WNS 10.1 ps, TNS 0.0 ps

The last hold repair, on the routed layout at the fast corner alone, now
aims 2 ps over the margin (``flow/eco.tcl``). On the same routed layout it
added 1,447 hold buffers, and the flow read hold +12.5 ps at FF with setup
unchanged at +14.5 ps at SS. No other stage changed.

Release run
-----------

Commit 098029a was cloned into an empty folder with an empty build folder. The whole run with ``--record`` renewed
``runs/signoff.csv``, which was committed in that checkout as 15df44f, and
the release run followed on the same build.

=======================================  ===========  ==================================
step                                     time         result
=======================================  ===========  ==================================
``make signoff SIGNOFF_FLAGS=--record``  89 min       SIGNOFF PASS, checks status 0
``make release SIGNOFF_JOBS=4``          90 min       SIGNOFF PASS, lock 3 of 3
``make record RECORD_NAME=r20``          1 s          doc/signoff_record.rst
=======================================  ===========  ==================================

Both runs shared the machine with the DRC runs of run r18, so their times
are longer than r17's. The whole run ended in::

  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       5 of 5 items passed, 68 s
  SIGNOFF PASS helicon_bf: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

and the release run in::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS helicon_bf: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The whole run and the first start of the release run found no copy of the
lock beside the checkout (``lock`` not applicable). The first start was
stopped after ten minutes and the copy put in place, and the release run
above is the second start, on the same build.

Figures
-------

=============================  ==================  ==================  ==================
figure                         release 1.0.1       first record run    release 1.1
=============================  ==================  ==================  ==================
setup, worst (func, SS)        +22.6 ps            +20.3 ps            +20.3 ps
hold, worst (FF)               +10.1 ps            +9.8 ps             +12.0 ps
power on the workload, TT      118.1 mW            85.9 mW             86.0 mW
standard-cell area             15,437 um2          15,219 um2          15,333 um2
wire length                    522,546 um          513,284 um          514,757 um
timed endpoints                73,012              71,701              71,701
synthesized cells              82,726              83,143              83,143
=============================  ==================  ==================  ==================

The other figures of the release run: clock slew at the registers 39.6 ps
at TT, port skew 9.3 ps, IR drop 0.91% (VDD) and 0.80% (VSS), utilization
64.1% at the floorplan and 70.5% routed, 82,776 logic cells, coverage
99.81% of lines and 99.64% of branches, 28 of 30 mutants killed, interval
128 and latency 432 cycles. The project's checks gave an SLVT share of
19.6% of 100,185 standard cells, the accumulator loop +34.0 ps at SS, a
clock-tree slew of 42.4 ps at TT (57.5 ps at SS), 16 scan chains of 1,109 to
1,112 flops, and the Liberty models within 0.63 ps of the block. Timed with
each corner's SPEF and without a driving cell on ``clk``, the registers'
mean clock arrival is 224.6 ps at SS, 170.1 ps at TT and 139.3 ps at FF, and
the memories' clock pins lie 26.4 ps before to 2.6 ps after it at SS.

Power by class
--------------

``scripts/power_by_class.py`` on the instance report of each run's power
check (workload, TT). The rest of each total is the wires' switching.

======================  ===================  ===================
class                   release 1.0.1        release 1.1
======================  ===================  ===================
memories                49.73 mW             17.30 mW
registers               15.57 mW             15.41 mW
logic                   14.37 mW             14.68 mW
buffers and inverters   12.24 mW             12.39 mW
clock gates             0.15 mW              0.21 mW
total                   118.1 mW             86.0 mW
======================  ===================  ===================

The memories' saving of 32.4 mW rests on their typical-only Liberty, whose
clock pins draw the same energy enabled or not, so it is an upper estimate
of what a real SRAM would save. The 1,447 hold buffers of the last repair
add 0.06 mW against the first record run. The register clock gates' duty
(run r21) leaves at most 0.024 mW to gain from narrower enables.

Not run
-------

No LVS has been run on ``helicon_bf_lvs.v``. The DRC deck ran on the 62
windows that the release run draws, and the further seeds of run r18 ran on
release 1.0.1's layout only.
