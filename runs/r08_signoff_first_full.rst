r08: First full sign-off run on the routed design
=================================================

The run read the layout of ``make -f flow/flow.mk handoff`` (cts, route,
final, gds and handoff stages of commit b11788b) and took
33 minutes with ``-j 4``. It ends in ``SIGNOFF FAIL`` on ``ir``, ``drc`` and
``record``. The other 26 checks pass, and frozen, antenna, rebuilt, levels
and faults have nothing to judge.

::

  FAIL  ir   fail drop/VDD: 105.39 % (at most 2.5), 738 mV at g_lane[1].u_solver.u_rsqrt.s5_low[28]$_DFF_P_ (210.465, 130.95)
  FAIL  drc  fail rule/V7.M7.EN.1: 5 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (54.65, 62.38) ...
  ERROR record  runs/signoff.csv has no row for helicon_bf: run once with --record, and commit it

Both failures come from the power grid (see the record on M7 straps). The
record check needs a run with ``--record``, which CI cannot make.

Timing
------

===========  ========  ===============  ==============  ==============
mode         corner    setup WNS (ps)   hold WNS (ps)   TNS (ps)
===========  ========  ===============  ==============  ==============
func         SS        +18.4            +20.2           0
func         TT        +174.5           +13.7           0
func         FF        +226.1           +7.2            0
shift        SS        +586.2           +20.2           0
shift        TT        +666.9           +13.7           0
shift        FF        +710.8           +7.2            0
===========  ========  ===============  ==============  ==============

Clock slew at the registers is 43.3 ps at TT (limit 60), the clock skew
22.6 ps, the mean latency 232.9 ps at SS, and the registers on port paths lie
within 8.1 ps of the mean (the bound is 5% of the period or
30 ps).

Size and power
--------------

============================  ==================================
placed cells                  94,978 (82,462 logic cells)
SLVT share                    16.0% of the cells
utilization                   69.0% of 27,210 um2
wire length                   515 mm, 969,469 vias
power on the workload         117.6 mW (macros 75.7, clock 5.5,
                              leakage 1.5)
============================  ==================================

The memories count with their Liberty power and ``[power] macro_mw``, so the
power and the drop are estimates. Glitch power is left out.

Unchecked: the routing check passed although the router itself had listed 11
markers on the grid shapes, which the deck then found as ``V7.M7.EN.1``. The
DRC deck ran on 62 of 308 windows.
