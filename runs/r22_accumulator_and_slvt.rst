r22: accumulator loop slack and SLVT share between releases 1.0.1 and 1.1
==========================================================================

Between release 1.0.1 (r17) and release 1.1 (r20) the accumulator
loop's slack at SS fell from +95.1 to +34.0 ps and the SLVT share rose from
14.3% to 19.6%, although neither the covariance unit nor the solver changed.
Release 1.1 added the 13 memory clock gates to the RTL and changed the clock
tree stage (a buffer every 50 um of tree wire, the memory branches behind
their gates) and the last hold repair's aim. Both figures still pass their
checks.

This run reads both release builds stage by stage, from the DEF and the log
that each stage wrote, and times both final layouts again at SS with the
final SPEF, the functional constraints and propagated clocks, as
``check_accumulator_slack`` does. No flow was run and no flow file was
changed. The counting and timing scripts were one-off and are not kept.

Cause
-----

Both figures come from the setup repairs of the clock tree stage and of the
route stage. These repairs size the whole design for slack and area, so
they change thousands of cells on paths that already meet. The release 1.1
tree starts them from other slacks, and they end in other places. The
extra SLVT cells are logic cells of synthesis that the repairs left on
SLVT. Hold, clock tree and ``scan_en`` buffers are LVT in both releases, and
the repair buffers hold fewer SLVT cells in release 1.1 (921 against 1,032).

Synthesis hands over about the same share in both releases, and release 1.1
reaches the clock tree stage with 544 more SLVT cells. That stage's repair
returns 3,667 SLVT cells to LVT, against 7,195 in release 1.0.1. Together
that is 4,072 of the 5,062 extra SLVT cells. The repair on the global routes
adds the other 990. It started with no failing end (+10.0 ps at SS) and
still resized 12,363 cells, against 490 in release 1.0.1 from +10.3 ps.

The accumulator loop lost its slack in that same repair on the global routes.
After the clock tree stage, 8 of the 12 full adders on the worst path of
release 1.1 were SLVT. The repair swapped them to LVT, because the loop had
slack to give, and used that slack elsewhere. The clock tree moved the loop
by only 2 ps, and its cells are placed closer together than in release 1.0.1.

SLVT cells by stage
~~~~~~~~~~~~~~~~~~~

Standard cells of each stage's DEF, taps and fillers aside. The floorplan
holds the synthesized netlist, and ``eco`` and ``final`` have the same
cells.

==============  ========  ======  ======  ========  ======  ======
stage           release 1.0.1             release 1.1
--------------  ------------------------  ------------------------
\               cells     SLVT    share   cells     SLVT    share
==============  ========  ======  ======  ========  ======  ======
synthesis       82,726    19,830  24.0%   83,143    20,597  24.8%
scan            83,819    19,830  23.7%   84,236    20,597  24.5%
place           86,148    21,831  25.3%   86,238    22,375  25.9%
clock tree      96,885    14,636  15.1%   95,615    18,708  19.6%
route           100,185   14,534  14.5%   98,738    19,596  19.8%
eco, final      101,617   14,534  14.3%   100,185   19,596  19.6%
==============  ========  ======  ======  ========  ======  ======

The Vt changes of each stage's repair, counted over the instances whose
name is in both databases:

======================================  =============  ===========
change                                  release 1.0.1  release 1.1
======================================  =============  ===========
clock tree, logic SLVT to LVT           9,171          6,974
clock tree, logic LVT to SLVT           2,825          4,052
clock tree, repair buffers SLVT to LVT  755            561
clock tree, new SLVT repair buffers     379            297
route, logic SLVT to LVT                181            1,444
route, logic LVT to SLVT                85             2,341
eco                                     none           none
======================================  =============  ===========

The repairs' own figures agree. Their tables are kept with the tool's log
lines in the tools folder (``tools/logs/r22_repair.txt``).

=============================================  ===================  ===================
setup repair                                   release 1.0.1        release 1.1
=============================================  ===================  ===================
clock tree, WNS at SS before                   -28.4 ps, 57 ends    -22.6 ps, 39 ends
clock tree, cells resized (Vt swaps)           20,821 (14,599)      24,129 (17,700)
clock tree, setup WNS at SS at the stage end   +17.4 ps             +18.2 ps
global routes, WNS at SS before                +10.3 ps, no end     +10.0 ps, no end
global routes, cells resized (Vt swaps)        490 (260)            12,363 (8,038)
global routes, setup WNS at SS after           +6.6 ps              +11.0 ps
route stage, setup WNS at SS at its end        +14.8 ps             +14.5 ps
=============================================  ===================  ===================

Units and slack
~~~~~~~~~~~~~~~

Synthesis numbers its logic cells without a hierarchy, so each cell was given
the unit of the nearest registers that it feeds, in the final DEF's nets.
The extra cells are spread over the datapath in proportion to the SLVT cells
that each unit already had (about 40% more in each), with the solver's
multiply-accumulate taking two thirds of them.

====================================  =============  ===========  ======
unit                                  release 1.0.1  release 1.1  change
====================================  =============  ===========  ======
``g_lane[*].u_solver.u_mac``          8,668          12,015       +3,347
``g_lane[*].u_solver.u_rsqrt``        1,594          2,070        +476
``u_convert``                         1,289          1,786        +497
``u_cov.g_lane[*].u_lane``            1,168          1,625        +457
``u_output``                          768            1,136        +368
``u_slide``                           244            290          +46
the rest                              803            674          -129
total                                 14,534         19,596       +5,062
====================================  =============  ===========  ======

For the covariance lanes the count went from 2,029 (place) to 1,209 (clock
tree) and 1,168 (route) in release 1.0.1, and from 1,945 to 1,762 and 1,625
in release 1.1.

The worst setup slack at SS through each SLVT cell of the final layouts shows
where the extra cells sit. Release 1.1 has fewer SLVT cells on paths under
50 ps and twice as many on paths of 50 to 100 ps.

==================  =============  ===========
slack through cell  release 1.0.1  release 1.1
==================  =============  ===========
under 25 ps         456            151
25 to 50 ps         6,078          4,832
50 to 100 ps        6,579          12,760
100 to 200 ps       851            1,315
over 200 ps, none   570            538
==================  =============  ===========

Accumulator loop
~~~~~~~~~~~~~~~~

The check's figures are the sign-off tool's. The timing of this run read them
0.1 ps higher (+95.2 and +34.2 ps) and gave the other lane +96.2 ps (release
1.0.1) and +61.1 ps (release 1.1)::

  check_accumulator_slack: pass worst setup slack 34.0 ps at SS, from u_cov.g_lane[0].u_lane.acc_im[0]$_DFF_P_/QN to u_cov.g_lane[0].u_lane.acc_im[23]$_DFF_P_/D

=====================================  ========================  ========================
worst loop path at SS                  release 1.0.1             release 1.1
=====================================  ========================  ========================
path                                   lane 1, ``acc_im[0]`` to  lane 0, ``acc_im[0]`` to
                                       ``acc_im[36]``            ``acc_im[23]``
slack                                  +95.2 ps                  +34.2 ps
launch clock at the flop               255.6 ps                  271.9 ps
capture clock at the flop              223.9 ps                  232.4 ps
skew, capture less launch              -31.7 ps                  -39.5 ps
reconvergence credit                   +18.0 ps                  +23.8 ps
tree buffers, launch and capture       6 and 6                   8 and 8
clock to D                             734.4 ps                  793.7 ps
library setup                          22.5 ps                   22.2 ps
cells between the flops                21, 16 of them SLVT       21, 6 of them SLVT
full adders                            12, 9 of them SLVT        12, none SLVT
carry delay of a full adder            25.6 to 38.9 ps           36.0 to 49.6 ps
flop to flop through the cells         50.9 um                   31.4 um
=====================================  ========================  ========================

The clock costs release 1.1 only 2.0 ps more (skew and credit together,
-15.7 against -13.7 ps). The data path is 59.3 ps longer, almost all of it in
the full adders' carry chain.

The Vt of the release 1.1 path's cells after each stage, from the DEFs, gives
the stage:

=================================================  =========  ==========  =====
cells on the path                                  place      clock tree  route
=================================================  =========  ==========  =====
8 full adders from ``_112873_`` to ``_133646_``    6 SLVT     8 SLVT      LVT
4 full adders from ``_133734_`` to ``_133738_``    SLVT       LVT         LVT
``_133743_`` (AO21), ``_133744_`` (XNOR2)          SLVT       LVT         LVT
6 other gates                                      5 SLVT     SLVT        SLVT
=================================================  =========  ==========  =====

To confirm the cause, the release 1.1 final layout was timed with the 6,303
logic and buffer cells that changed master at the route stage set back to
their masters after the clock tree (flops aside), with the final wires and
hold buffers left in place:

==============================  ===========  ==========================
release 1.1 final layout        as routed    masters after the clock tree
==============================  ===========  ==========================
accumulator loop at SS          +34.2 ps     +101.3 ps
setup WNS at SS                 +14.9 ps     +6.0 ps
SLVT cells                      19,596       18,708 (18.7%)
==============================  ===========  ==========================

The route stage's resizing thus bought about 9 ps of the design's WNS
(``g_lane[1].u_solver.u_rsqrt.s4_seed`` to ``s5_low``) and paid for it with
67 ps of the accumulator loop and 888 SLVT cells. Almost all of it is the
repair on the global routes, because the stage's other repairs resized only
1,238 cells, for hold. Hold was not timed in this setting.

Clock tree
~~~~~~~~~~

The tree of release 1.1 is two levels deeper, because of the buffers on its
long wires, and has fewer buffers and less wire. Its arrivals at SS are
later and closer together:

===================================  ===================  ===================
after the tree is built              release 1.0.1        release 1.1
===================================  ===================  ===================
tree buffers                         1,201                1,020
levels                               7                    9
skew, builder's estimate             21.1 ps              12.8 ps
tree wire                            37,390 um            33,835 um
mean register arrival at SS          257.5 ps             266.6 ps
register arrivals at SS              238.5 to 279.6 ps    253.8 to 287.5 ps
===================================  ===================  ===================

The memory branches and their lead touch neither figure. No memory gate or
macro lies on the loop's clock paths, and none of the worst ends that the
repairs print is a memory path.

Fix
---

The extra cells are not needed to close timing. Release 1.0.1 closed the
same logic with 5,062 fewer SLVT cells, and the extra cells of release 1.1
sit on paths with 50 to 100 ps of slack. The cause is in the flow. The repair
on the global routes runs even where every end meets the margin, and then
moves slack from paths that meet to others. The clock tree change only moved
its starting point.

The change to ``flow/route.tcl`` runs that repair only where a corner misses
the setup margin on the global routes. It was adopted and run on the layout
with spare cells of release 1.2 (run r23). The repair on extracted
wires, later in the stage, still mends what the routes break:

.. code-block:: diff

   global_route -start_incremental
   repair_design
  -repair_timing -setup -setup_margin $setup_margin
  +# Repair setup on the global routes only where a corner misses the margin. With every end met
  +# the repair still resized 12,363 cells of release 1.1 and took 67 ps from the accumulator loop.
  +if {[worst_slack -max] < $setup_margin} {
  +  repair_timing -setup -setup_margin $setup_margin
  +}
   repair_timing -hold -hold_margin $hold_margin

On the release 1.1 layout the timing above estimated the loop near +101 ps
and the SLVT share near 18.7%, with a setup WNS at SS of about +6 ps on the
final wires in place of +14.9 ps. The run on the release 1.2 layout did
better than that estimate, because the later repairs then start from other
slacks: the routed layout read 15.9% SLVT against 20.2% with the repair, the
loop +98.7 ps against +90.3 ps, and the setup WNS at SS +13.7 ps against
+13.8 ps (run r23).

The other 4,072 cells are not reached by this change. Of them, 544 come from
synthesis and placement, and 3,528 are cells that the clock tree stage's
repair did not return to LVT. That repair has real failing ends (39 at
-22.6 ps) and must run. Returning its
spare SLVT cells would take a power recovery pass after it (OpenROAD's
``repair_timing -recover_power``). That pass was tried after the clock tree
stage's setup repair with a setup margin of 50 ps and of 95 ps (run r23),
and the tool took it back both times, because it saved no area or cost
slack, so the flow has no such pass.

Not examined
------------

- The change was run on the release 1.2 layout only (run r23). The
  figures above for the release 1.1 layout are estimates with masters set
  back.
- Hold, the fast corner and shift mode were not timed in this run.
- The leakage of the extra SLVT cells was not separated. The logic class
  of the power report rose by 0.31 mW (14.37 to 14.68 mW) between the
  releases, with the switching of the changed logic included.
- The units were assigned through the nets to the nearest registers, so a
  cell that feeds two units counts once, for the unit it reaches first.
- How the repair decides to take back or keep a step was not looked into.
  Only its tables were read.
