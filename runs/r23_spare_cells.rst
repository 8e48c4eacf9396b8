r23: spare cells and the setup repair on global routes
======================================================

Release 1.2 adds spare cells to the frozen RTL's layout (specification,
Spare cells) and runs the setup repair on the global routes only where a
corner misses the margin (run r22). This run brought both to a routed layout
with the flow at 8 threads from synthesis, on the frozen outline.

Spare cells
-----------

The placement stage creates 56 clusters of 15 spares and a tie cell after
global placement, on a 10 by 6 grid. Nine grid points fell on a macro, a
channel or within 4 um of them and were moved off, and four found no clear
spot within three quarters of a pitch and were dropped::

  spares: 56 clusters of 14 gates and 1 flops on a 10 by 6 grid, 9 points moved off macros and channels, 4 dropped

A first grid that dropped every such point left 47 clusters, and a channel
between the running-sum macros 40.8 um from the nearest spare of some kinds,
over the 40 um bound, because the channels hold hold buffers and port logic.
Moving the points in reach of the channels brought the largest distance to
33.9 um.

The first layouts left each spare flop's clock pin on no net, because the
flow joined only signal pins and the kit marks the clock pin as a clock pin.
``make check_spares`` did not see it, since it read only the pins that a net
lists. It now reads the spares' pins from the kit LEF and fails on an input
on no net, which it did on that layout::

  check_spares: FAIL 56 spare inputs on no net, such as spare_c00_r01_dffhqnx1_0/CLK, spare_c00_r02_dffhqnx1_0/CLK, spare_c00_r03_dffhqnx1_0/CLK
  check_spares: FAIL the spare cells do not meet the plan

The flow now joins the clock pins to ``clk`` before the tree is built, and
the figures below come from that layout.

On the final layout every kind lies within 33.9 um of every logic cell,
against the bound of 40 um, and no spare is connected to logic::

  check_spares: 56 clusters, 99059 logic cells, 0 spares connected to logic
  check_spares: kind        free  largest distance  at
  check_spares: NAND2x1      168           33.0 um  (66.2, 131.5)
  check_spares: NOR2x1       112           33.8 um  (66.2, 131.5)
  check_spares: INVx1        224           33.3 um  (66.2, 131.5)
  check_spares: AOI21x1       56           33.2 um  (67.8, 130.7)
  check_spares: OAI21x1       56           32.3 um  (69.9, 131.5)
  check_spares: AO22x1        56           33.0 um  (69.9, 131.5)
  check_spares: XOR2x1        56           33.3 um  (69.9, 131.5)
  check_spares: BUFx2         56           33.9 um  (69.9, 131.5)
  check_spares: DFFHQNx1      56           33.3 um  (66.2, 131.5)
  check_spares: pass every kind within 40.0 um of every logic cell

The farthest cells are the hold buffers in the channel between the two
running-sum macros on the north edge. With the cluster whose loss leaves the
largest distance taken out of the layout (the sign-off fault
``missing_spare_cluster``), the check fails at 41.5 um. The synthesized
netlist has no spares, and both hand-off netlists carry all 896 spare and
tie cells.

Setup repair on global routes
-----------------------------

Run r22 found that the setup repair on the global routes resized the whole
design although no end failed. Three layouts were routed from the same
placement with spare cells (the clock pins of their spare flops still open,
which does not touch the logic's timing): A with that repair run only where
a corner misses the setup margin, and B and C with the same change and a
power recovery pass after the clock tree stage's setup repair, at setup
margins of 50 and 95 ps. The tool took both recovery passes back, because
they saved no area or cost slack, so B and C equal A::

  [INFO RSZ-9930] The repair is taken back (WNS 21.594, TNS -7908.6, area +0.0%): it saved no area, or it cost slack.

The layout with the repair as before gives the other column:

==============================  ================  ================
routed layout, flow's timing    repair as before  repair on a miss
==============================  ================  ================
setup WNS at SS                 +13.8 ps          +13.7 ps
hold WNS at FF                  +11.7 ps          +11.3 ps
SLVT share after the tree       16.4%             16.4%
SLVT share after routing        20.2%             15.9%
accumulator loop at SS          +90.3 ps          +98.7 ps
==============================  ================  ================

The repair thus bought 0.1 ps of WNS for about 4,300 SLVT cells on this
layout. ``flow/route.tcl`` now runs it only on a miss.

Final layout
------------

The flow's own timing of the final layout, one mode and corner a session,
against the same figures of release 1.1 (r20 build). Sign-off's figures
are in the release run (r24).

==================================  ====================  ====================
flow figure                         release 1.1           this layout
==================================  ====================  ====================
setup WNS, func SS                  +14.5 ps              +16.7 ps
hold WNS, func FF                   +12.5 ps              +12.0 ps
hold WNS, func TT                   +19.1 ps              +10.4 ps
standard cells                      100,185               99,955
SLVT share                          19.6%                 15.3%
accumulator loop at SS (checks)     +34.0 ps              +138.7 ps
register arrivals at SS, routed     242.7 to 275.0 ps     242.3 to 281.8 ps
utilization, floorplan and routed   64.1%, 70.5%          64.1%, 70.5%
==================================  ====================  ====================

The hold at TT is now the lowest of the three corners. Its worst path runs
from ``scan_in[7]`` into a port register (+10.45 ps), and the last hold
repair, which runs at FF, does not see it. It still meets the 10 ps
margin. The register arrivals at SS spread 7 ps wider than in release 1.1,
with the 56 spare flops among the sinks. The spare flops have no data path,
so they add no hold buffer. ``make checks`` passed on this layout, the
equivalence proof included, with the spare flops clocked and their D tied
low.

Not examined
------------

- The loop and the SLVT share of release 1.1 moved with the repairs'
  trajectories (run r22), so another netlist or placement can move them
  again, within the checks' limits.
- The spares' timing after an ECO is only estimated (specification, Spare
  cells). No spare has been connected yet.
