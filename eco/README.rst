Damaged loading factor change
=============================

The files of this folder, flow/eco_change.tcl, signoff/helicon_bf_eco.toml
and the faults ``tests/faults/eco_*`` made release 1.2.1, the damaged loading
factor change as a metal-only change on release 1.2's layout. They run at
commit f4e88b1, whose Makefile includes ``eco/eco.mk``. Since release 1.3
the change is part of the design, and no build step, check or CI job of
later commits uses these files. The rest of this page describes the tree at
f4e88b1.

Today a configuration beat whose ``eps`` is negative (sign bit set, -0
included), infinite or NaN gives its line an ``eps`` of +0. After the change
such a beat is treated as damaged, and its line takes the reset loading
factor 1/64 (0x3C800000). An ``eps`` of +0 or a subnormal one still gives +0,
which is how a line asks for no loading. ``K``, ``N`` and every other rule
stay as they are.

The design is frozen, so the change is held here as a patch for a later
release, which will carry it into the routed layout as a metal-only ECO on
spare cells. Nothing in this folder alters the tree.

The patch
---------

The diffs in ``patches/`` apply in order with ``patch -p1`` (or ``git
apply``) to an unpacked copy of the tree.

==================  ==========================================================
diff                contents
==================  ==========================================================
``01-rtl.diff``     ``hbf_input_stage``: ``eps_damaged`` selects
                    ``EPS_RESET[30:0]`` for the shadow configuration
``02-model.diff``   ``sanitize`` in the reference model, the configuration
                    checks of ``model/test_model.py`` (six more words), and
                    the new case ``eps`` in ``model/gen_cases.py``
``03-cases.diff``   the ``eps`` case and the new ``range`` outputs, both
                    written by the patched ``model/gen_cases.py``
``04-bench.diff``   the ``+test=eps`` run in the testbench, ``tb/tb.mk`` and
                    ``design.json``, and the rule in the input stage unit
                    bench
``05-doc.diff``     the configuration beat rule and the table of meeting
                    requests in the interface document, the input stage
                    section of the specification, and the case list
==================  ==========================================================

The specification did not state the ``eps`` rule before, so the patch adds a
sentence to its input stage section. The ``range`` case already sends every
damaged class, so 17 of its 39 expected outputs change (6 of its 10
lines). The new
``eps`` case has 887 beats, 107 samples in 25 lines and 51 outputs:

- one line for each class of ``eps`` (usable, +0, positive subnormal, -0,
  negative, negative subnormal, -1/64, +inf, -inf, NaN with the payloads
  0x7FC12345 and 0xFFA00001), with a usable ``eps`` other than 1/64 before
  every damaged one, and damaged beats with ``K`` of 0, 2 and 7
- a damaged beat inside a line's last sample, which applies to the next line
  only
- damaged beats between the beats of a line's first sample, at beat 2 and
  just before the last beat, which apply to that line
- +0 received after a damaged beat inside a first sample, which wins
- damaged and usable beats back to back in both orders, and a damaged beat in
  the middle of a line that is overridden before the next line

With the old rule, 24 of the 51 outputs differ, all those of the 12 lines
that take a damaged ``eps``.

Running it
----------

The targets are in ``eco/eco.mk``, which the Makefile includes.

=====================  =========================================================
target                 what it does
=====================  =========================================================
``make eco``           the four targets below, in order
``make eco-copy``      unpacks ``HEAD`` into ``build/eco/patched`` and applies
                       the diffs with no fuzz; it stops on any hunk that does
                       not apply
``make eco-model``     ``model/test_model.py`` in the copy, which also
                       regenerates every case and compares it with the stored
                       files
``make eco-unit``      the input stage unit bench in the copy
``make eco-signoff``   ``signoff run --only design,bench,coverage,mutants`` in
                       the copy, into ``build/reports/eco`` of the tree
``make eco-old-rtl``   applies every diff except the RTL to
                       ``build/eco/old_rtl`` and runs ``test=eps`` and
                       ``test=range``, which pass only if both miss
``make eco-find``      the query of the ECO plan below on ``ECO_NETLIST``
=====================  =========================================================

``ECO_JOBS`` sets the jobs of the sign-off run (default 4).

Results
-------

The sign-off run used the patch as committed in 43810fb. Its first unit
bench run then failed 1 of 13 tests (``out_of_range`` still expected +0 for
four damaged beats), so ``04-bench.diff`` was corrected in the unit bench
alone, which the sign-off run does not use, and the unit bench and model
checks were run again on the corrected patch.

=================================  ==========================================
check                              result in the patched copy
=================================  ==========================================
patch                              five diffs applied with no fuzz
model self-checks                  16 passed, 0 failed (24 configuration
                                   words, 9 stored cases match the generator)
sign-off design                    PASS, 14 of 14 items
sign-off bench                     PASS, 14 of 14 items, 11 runs bit-exact
                                   (``test=eps`` 51 of 51 outputs)
sign-off coverage                  PASS, lines 99.81% (1,610 of 1,613),
                                   branches 99.64% (1,107 of 1,111)
sign-off mutants                   PASS, 28 of 30 caught over all modules
                                   (93.3%), 20 of 20 in control logic
input stage unit bench             13 passed, 0 failed
=================================  ==========================================

The sign-off run was made with ``ECO_JOBS=3`` and took 12 minutes. The
bench figures are those of release 1.1 (interval 128 cycles, latency 432
cycles). The two surviving mutants are those of release 1.1, in the output
stage and the solver's packing logic. The draw placed no mutant on the
changed lines of the input stage, so the new logic is covered by the ``eps``
case, which the old RTL misses, and not by a mutant.

Old RTL against the new cases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco-old-rtl`` ran the RTL of the tree against the patched model's
expected outputs, and both runs missed, as they must:

.. code-block:: text

   old RTL misses test=eps: ERROR at cycle 1221: output 2 of case eps is 4657987a4718d8c1, expected 4657fdeb4718d3e3
   old RTL misses test=range: ERROR at cycle 1477: output 0 of case range is c6cab578464d0327, expected c6cab244464ce6dc
   old RTL missed 2 of 2 runs

Output 2 of ``eps`` is the first of the -0 line. Before that, the first
version of this target judged the runs by their last line, which Verilator's
own report follows, and so reported that neither run missed. It now reads
the last line before that report, as ``tb/tb.mk`` does.

A bad input for the patch target was shown once, too. ``make eco-copy
ECO_REF=89ee797`` unpacks a commit from before the bench had its present
runs, and stops with ``ECO: 04-bench.diff does not apply cleanly to
89ee797``.

ECO plan
--------

The plan starts from the release 1.1 routed netlist and DEF. The shadow
configuration is one 50-bit gated bank (``u_input.u_shadow``), loaded with
``{eps[30:0], K, N}``, so ``eps`` bit ``i`` is register ``q[19 + i]``. Every
``eps`` register is a scan flop behind the bank's clock gate, and its D is
formed from the FIFO's read data registers (``u_input.u_fifo.u_read_data``,
bits 23 to 31 and its own bit) and the synchronized reset.

Today's logic
~~~~~~~~~~~~~

=================================  ===============================================
function                           release 1.1 net and driver
=================================  ===============================================
beat data bit 31 (sign)            ``_027582_``, ``INVx2`` ``_097941_``, 9 loads
exponent all ones                  ``_028062_``, ``AND5x1`` ``_098420_``, 1 load
exponent zero                      ``_028064_``, ``AND5x1`` ``_098422_``
``eps_usable``                     ``_028066_``, ``INVx1`` ``_098424_``, 14 loads
not ``eps_usable``                 ``_028065_``, ``OR3x1`` ``_098423_``
reset                              ``net1973``, ``BUFx8`` ``rebuffer1973``, 42 loads
inverted reset                     ``net1968``, ``BUFx2`` ``rebuffer1968``, 21 loads
=================================  ===============================================

The 26 bits whose reset value is 0 take ``!rst & eps_usable & data[i]``
(``AND3x1`` with ``net1968`` and ``_028066_``, or ``NOR2x1``). The five bits
whose reset value is 1 take ``AO21x1 (A1 = data[i], A2 = eps_usable, B =
rst)``:

==========  ===========================  =============  ====================  ===================
``eps``     register                     D net          D driver              place (um)
==========  ===========================  =============  ====================  ===================
23          ``u_input.u_shadow.q[42]``   ``_042499_``   ``AO21x1 _112288_``   (35.96, 31.86)
26          ``u_input.u_shadow.q[45]``   ``_042502_``   ``AO21x1 _112291_``   (36.61, 31.86)
27          ``u_input.u_shadow.q[46]``   ``_042503_``   ``AO21x1 _112292_``   (36.07, 31.32)
28          ``u_input.u_shadow.q[47]``   ``_042504_``   ``AO21x1 _112293_``   (36.29, 31.86)
29          ``u_input.u_shadow.q[48]``   ``_042505_``   ``AO21x1 _112294_``   (36.13, 30.51)
==========  ===========================  =============  ====================  ===================

The change
~~~~~~~~~~

For a bit whose reset value is 0 the new rule gives ``!rst & !damaged &
eps_usable & data[i]``, and ``eps_usable`` already excludes a damaged beat,
so those 26 bits need no change. For the five bits whose reset value is 1
the register must load 1 on reset or on a damaged beat, so their reset term
becomes ``rst | damaged``, with ``damaged = data[31] | exponent all ones``.
The netlist has no net for ``damaged`` or for ``rst | damaged``, so two
spare cells make it from existing nets:

.. code-block:: verilog

   NOR2x1_ASAP7_75t_L  eco_eps_intact_cell (.A(_027582_), .B(_028062_), .Y(eco_eps_intact));
   NAND2x1_ASAP7_75t_L eco_eps_reset_cell  (.A(eco_eps_intact), .B(net1968), .Y(eco_eps_reset));

Then pin B of ``_112288_``, ``_112291_``, ``_112292_``, ``_112293_`` and
``_112294_`` is moved from ``net1973`` to ``eco_eps_reset``.

==============  =====  ==============================================================
spare cell      count  use
==============  =====  ==============================================================
``NOR2x1``      1      ``eco_eps_intact``: neither the sign bit nor an all-ones exponent
``NAND2x1``     1      ``eco_eps_reset``: reset or a damaged beat
``INVx1``       0
``AOI21x1``     0
``OAI21x1``     0
``AO22x1``      0
``XOR2x1``      0
``BUFx2``       0      add one only if the router cannot reach the five pins from the NAND2
``DFFHQNx1``    0
==============  =====  ==============================================================

The change reconnects five pins, adds two nets, adds one load each to
``_027582_``, ``_028062_`` and ``net1968``, and takes five loads off
``net1973``. ``net1968`` already feeds the reset-zero bits of the same bank,
so it is routed to the area. The line configuration (``u_input.u_line``)
copies the shadow bank and is not touched, nor are the scan pins or the
bank's clock gate.

The release 1.1 layout has no spare cells, so this plan can only be applied
to a layout that has them. Place at least one ``NOR2x1`` and one
``NAND2x1`` within about 10 um of (36.3, 31.3) um.

Re-applying it
~~~~~~~~~~~~~~

``eco/find_eps_logic.py`` takes a routed netlist or a DEF and finds the
shadow registers by name. It traces their D cones to the read data and reset
registers, and evaluates every net of the cones from the kit's Liberty
functions. From that it gives the nets for the sign bit, exponent all ones
and the inverted reset, nearest to the bank first. It checks that every
``eps`` D matches today's rule, finds the pin that carries the reset alone on
each reset-one bit, and then checks the patched D of every bit against the
new rule over all inputs of its cone (10 or 11 inputs), before it prints the
change. It stops with an error when a bit does not fit the plan. On the
release 1.1 DEF it gave this, in under two minutes (``make eco-find
ECO_NETLIST=`` followed by the DEF's path; the default is the routed netlist
of the build folder):

.. code-block:: text

   reset register u_reset_sync.stage3$_DFF_P_ (inverted polarity); every eps D matches the released rule
   sign               _027582_ (INVx2_ASAP7_75t_L _097941_, 9 loads)
   exponent all ones  _028062_ (AND5x1_ASAP7_75t_L _098420_, 1 loads)
   usable             _028066_ (INVx1_ASAP7_75t_L _098424_, 14 loads), net1671 (INVx1_ASAP7_75t_L rebuffer1671, 9 loads)
   not reset          net1968 (BUFx2_ASAP7_75t_L rebuffer1968, 21 loads), net1974 (INVx5_ASAP7_75t_L rebuffer1974, 37 loads), ...
   change (spare cells, ASAP7 LVT)
     NOR2x1_ASAP7_75t_L  eco_eps_intact_cell (.A(_027582_), .B(_028062_), .Y(eco_eps_intact));
     NAND2x1_ASAP7_75t_L eco_eps_reset_cell  (.A(eco_eps_intact), .B(net1968), .Y(eco_eps_reset));
   reconnected pins
     eps[23]  _112288_/B  net1973 -> eco_eps_reset  at (35.96, 31.86) um
     eps[26]  _112291_/B  net1973 -> eco_eps_reset  at (36.61, 31.86) um
     eps[27]  _112292_/B  net1973 -> eco_eps_reset  at (36.07, 31.32) um
     eps[28]  _112293_/B  net1973 -> eco_eps_reset  at (36.29, 31.86) um
     eps[29]  _112294_/B  net1973 -> eco_eps_reset  at (36.13, 30.51) um
   spare cells: NOR2x1 1, NAND2x1 1; pins reconnected: 5; every eps D proved against the patched rule over its cone

The routed netlist gives the same plan. On the synthesized netlist, where the
reset has no repair buffers, the inverted reset is ``_028784_`` and the reset
``_028785_``, with the same cells. A copy of the routed netlist with pin B of
``_112292_`` moved to ``net1968`` was refused with ``ERROR: the D logic of
the shadow eps registers does not match the released rule``.

The check in the script is exhaustive over each cone, but it is not an
equivalence proof of the changed layout. After the ECO you must still run the
project's equivalence check against the patched RTL and the sign-off timing.

Layout change
-------------

The change is carried into the release 1.2 layout in the metal layers
alone. Release 1.2 has 56 spare clusters (specification, Spare cells), and
the layout is treated as taped out: its cells, placement, pins, outline,
power grid and clock tree stay as they are.

You build it from a tree whose ``build/helicon_bf`` holds the release 1.2
layout (``final/`` with its database, DEF and scan chains). The start is
only read. Everything the change writes goes to ``build/helicon_bf_eco``:

============================  ====================================================
target                        what it does
============================  ====================================================
``make eco-changes``          runs ``find_eps_logic.py --changes`` on the start
                              DEF and writes ``eps_changes.txt``
``make eco-layout``           ``flow/eco_change.tcl`` on the start database:
                              the edits, the route of the touched nets and the
                              checks, then ``final/`` with its DEF, netlist and
                              SPEF
``make eco-gds``              the GDS of the changed layout, merged as for the
                              release
``make eco-timing``           ``flow/timing.tcl`` at SS, TT and FF in both modes
``make eco-handoff``          ``flow/handoff.tcl``, one corner a session
``make eco-eps-timing``       setup and hold into the shadow ``eps`` registers,
                              on the start and on the changed layout
``make eco-check-spares``     ``make check_spares`` on the changed DEF
``make eco-wires``            ``eco/compare_wires.py`` on the two DEFs
``make eco-synth``            synthesis of the patched copy (run ``make
                              eco-copy`` first)
``make eco-equiv``            ``make check_equiv`` in the patched copy, on the
                              netlist of the changed DEF
``make eco-layout-signoff``   the sign-off checks of ``signoff/helicon_bf_eco.toml``
                              in the patched copy (``ECO_SIGNOFF_ONLY``, by
                              default ``frozen,routing,equiv``)
============================  ====================================================

Each stage runs again only when the content of its inputs changes. The
start database and DEF are hashed with the inputs but are no prerequisite,
so make never rebuilds the released layout. ``ECO_START_BUILD`` and
``ECO_LAYOUT`` move the two trees.

The change as connections
~~~~~~~~~~~~~~~~~~~~~~~~~

With ``--changes FILE`` the script also picks the free ``NOR2x1`` and
``NAND2x1`` spares with the least summed distance to the five ``AO21``
cells. A spare is free when every input is on its cluster's tie net and its
output is on no net. The proof of the patched ``D`` then evaluates the two
spares from their Liberty functions. On the release 1.2 DEF it found the
same nets as on release 1.1 and chose two spares of cluster ``c01_r01``::

  spare NOR2x1_ASAP7_75t_L  spare_c01_r01_nor2x1_1 at (32.67, 34.56) um, 112 free, at most 7.5 um from the five cells
  spare NAND2x1_ASAP7_75t_L spare_c01_r01_nand2x1_2 at (32.02, 34.56) um, 168 free, at most 8.2 um from the five cells

The file lists one pin a line, with its instance, its net now and its net
after the change (``-`` for no net):

.. code-block:: text

   spare_c01_r01_nor2x1_1 A spare_c01_r01_tie_net _027582_
   spare_c01_r01_nor2x1_1 B spare_c01_r01_tie_net _028062_
   spare_c01_r01_nor2x1_1 Y - eco_eps_intact
   spare_c01_r01_nand2x1_2 A spare_c01_r01_tie_net eco_eps_intact
   spare_c01_r01_nand2x1_2 B spare_c01_r01_tie_net net1968
   spare_c01_r01_nand2x1_2 Y - eco_eps_reset
   _112288_ B net1973 eco_eps_reset
   _112291_ B net1973 eco_eps_reset
   _112292_ B net1973 eco_eps_reset
   _112293_ B net1973 eco_eps_reset
   _112294_ B net1973 eco_eps_reset

The script refuses a layout that already carries the change, because the
five ``D`` pins no longer match the released rule.

The ECO stage
~~~~~~~~~~~~~

``flow/eco_change.tcl`` reads the start database and checks every line of
the file against it before it changes anything. It then opens an
incremental global route, reconnects the pins and creates the two new nets,
removes the wires of the seven touched nets, closes the global route and
routes in detail. The spares and tie nets are ``dont_touch``, which the
database enforces on a reconnection, so the flag is lifted for each edit
and set again after it. The router's own options that keep antenna repair
to metal bridges come from ``ECO_ROUTE_ARGS`` (tools/README.rst).

The script stops with an error when a cell was added, removed, moved or
resized against the start, when a touched net has no wire, or when any
routing or antenna violation is left. With a spare inverter moved by one
site during the route, it stopped with::

  eco_change: changed cell spare_c01_r01_invx1_0 from {INVx1_ASAP7_75t_L 32994 34560 R0 PLACED} to {INVx1_ASAP7_75t_L 33048 34560 R0 PLACED}
  Error: eco_change: 1 cells added, removed, moved or resized against build/helicon_bf/final/helicon_bf.odb

``eco/compare_wires.py`` compares the two DEFs. It fails when components,
pins, special nets, rows, blockages or the die area differ, and otherwise
lists the nets whose wires changed and the layers on which they did. A
via alone counts for its cut layer. With one spare moved in a copy of the
DEF it failed with ``FAIL COMPONENTS differ``.

Results on release 1.2
~~~~~~~~~~~~~~~~~~~~~~

Runs r26 (the layout change), r27 (the first whole sign-off run) and r29
(both releases from a clean checkout, against the renewed lock) give the
details. In short:

=======================================  ==========================================
figure                                   changed layout
=======================================  ==========================================
cells added, removed, moved, resized     0, 0, 0, 0
nets added                               2 (``eco_eps_intact``, ``eco_eps_reset``)
nets rerouted                            9 (7 touched, 2 moved aside by the router)
GDS layers changed                       13: M1 (VIA12 enclosures alone), M2 to
                                         M7, V1 to V6
routing and antenna violations           0 and 0
setup into the five bits at SS           +407.6 ps (+428.7 ps before)
hold into the five bits at FF            +39.9 ps (+40.0 ps before)
equivalence with the patched RTL         pass (the release netlist fails)
whole sign-off run                       28 checks pass, the lock fails (r27);
                                         ``SIGNOFF PASS``, 31 checks (r29)
release run                              ``SIGNOFF PASS``, 31 checks (r29)
spare check                              pass, two spares in use
=======================================  ==========================================

The sign net and the reset net reach M7, and the change routes them afresh,
so it needs every signal layer. ``make eco-masks`` compares the two GDS
files and finds shapes and vias changed on these layers alone, all in the
top cell, with every cell and every instance other than the router's vias
as it was:

==========  ===================  =====================
layer       shapes only in 1.2   shapes only in 1.2.1
==========  ===================  =====================
M1          9                    11
M2          60                   69
M3          68                   100
M4          55                   81
M5          60                   58
M6          31                   30
M7          10                   10
V1          9                    11
V2          22                   28
V3          17                   31
V4          16                   16
V5          13                   12
V6          6                    6
==========  ===================  =====================

The front-end layers, V0, V7 to V9, M8, M9 and Pad are unchanged. With the
release 1.1 GDS in place of the changed one, the script failed with 464,456
differences in cells and instances.

Sign-off configuration
~~~~~~~~~~~~~~~~~~~~~~

``signoff/helicon_bf_eco.toml`` judges the changed layout. The design and
bench that it must judge are the patched copy's, so it is run from inside
the copy, where ``eco-copy`` has put it with the rest of the tree. Before
each run ``make eco-stage`` copies the changed layout (``final/``) into the
copy's ``build/helicon_bf_eco`` and links the release build as the copy's
``build/start``. The configuration's ``[vars]`` name those two folders,
relative to the copy, so that a fault run, which works in a copy of the
copy, rebuilds and reads its own changed layout. It includes the release
limits and takes the resynthesized patched netlist as ``files.synth``. Its
``[frozen]`` table starts from the release 1.2 DEF, keeps the base layers,
pins, pin order, outline, ports and clock tree, and freezes V7 to V9, M8,
M9 and Pad, with a reason for each layer. The goals hold the cell changes at
0, the rerouted nets at 14 (the seven nets that the change must route, and
one neighbour moved aside for each) and the power at 100 mW, as for the
release.

The release configuration's faults are left out, because they damage the
hand-off views and spare cells of the release build and test the project's
own checks, which the change leaves as they were. The change has three
faults of its own, each planted in a copy of the patched copy:

========================  =================================================  ==============================
fault                     what is planted                                    caught by
========================  =================================================  ==============================
``new_cell_for_spare``    the ECO stage places a new NOR2 amid fillers of    ``frozen``, item
                          the spare's row and wires it in place of the       ``base_layers``
                          spare, then rebuilds the layout and GDS
``resized_rewired_cell``  the ECO stage gives one cell that it rewires       ``frozen``, item
                          (``_112294_``) its SLVT flavour, then rebuilds     ``base_layers``
``rtl_patch_left_out``    the RTL patch is reversed in the copy              ``bench``, run ``test=eps``
                                                                             against the patched model
========================  =================================================  ==============================

The two layout faults patch ``flow/eco_change.tcl``
(``tests/faults/eco_new_cell.patch`` and ``eco_resized_cell.patch``) and
turn the stage's own cell check into a warning, since that check would
otherwise stop the stage before the sign-off command sees the layout. The
sign-off command does not take the goals as a fault's catcher ("'goals' is
not a check that can catch a fault"), so these two faults name the item of
``frozen`` that a new or resized cell breaks. ``frozen`` also gives the
figures that the goals bound, and in the fault runs of ``signoff run
--only faults`` on commit 701bfab with these files added, ``cells_added``
read 1 for the new cell and ``cells_resized`` 1 for the resized one,
against a goal of 0 (the removed fillers are not counted). The new cell's
route was clean, 72 um from the spare, because the stage took the first
free run of fillers three cells wide in the spare's row. The reversed RTL
patch failed the ``eps`` run with one error.

=========================  ===============================================================
target                     what it does
=========================  ===============================================================
``make eco-stage``         the changed layout into the copy's build, and the link to the
                           release build
``make eco-signoff-run``   the whole run, into ``build/reports/eco_signoff``
                           (``ECO_SIGNOFF_FLAGS=--record`` renews its figures)
``make eco-checks``        ``make checks`` in the copy on the changed layout, the start's
                           floorplan and the copy's synthesized netlist
``make eco-lanes``         the testbench at ``LANES = 1`` and 3 in the copy
``make eco-release``       the release run, into ``build/reports/eco_release``
``make eco-record-rows``   takes the copy's ``helicon_bf_eco`` rows of ``runs/signoff.csv``
                           into the tree
``make eco-record``        the sign-off record of the release run
``make signoff-eco``       everything above but the release run, from the copy to the
                           project's checks, on a tree that holds release 1.2
=========================  ===============================================================

The lock
~~~~~~~~

The change request changes what five locked files state:

==============================  =================================================
file                            change
==============================  =================================================
``tests/cases/range/out.hex``   17 of the 39 expected outputs, in 6 of 10 lines
``tb/helicon_bf_tb.sv``         the run ``+test=eps`` reads case ``eps``
``tb/tb.mk``                    ``test=eps`` in the list of runs
``tb/README.rst``               the run ``+test=eps`` in the table of runs
``tests/cases/README.rst``      the ``eps`` case and the changed ``range`` case
==============================  =================================================

The lock holds release 1.2's 29 files and the change's three test patches
(``03-cases.diff``, ``04-bench.diff`` and ``05-doc.diff``), 32 files in
all. The chain from the lock to the patched copy holds in two steps:

1. The release 1.2 run (``signoff run signoff/helicon_bf.toml``, from the
   tree) compares the tree's 32 files with the lock, the three patches
   included.
2. ``eco-copy`` builds the copy's lock, in ``build/eco/shared/lock``, from
   those files alone (``eco/derive_lock.py``). It takes the tree's committed
   copies of the 32 locked files and applies the three locked patches, as
   they stand in that folder, to them and to nothing else. A file section
   of a patch that changes an unlocked file (``design.json``,
   ``tests/unit/front/tb_input_stage.sv``, ``doc/interface.rst`` and
   ``doc/plan.rst``) is left out, and one that creates a file is kept. No
   file is taken from the patched copy.

The copy's lock then holds 35 files: every locked path of the tree, with
the five files above in their patched form, and the ``eps`` case's three
files that ``03-cases.diff`` creates. A change to the bench or the cases
that any other patch makes (``01-rtl.diff``, ``02-model.diff`` or a new one)
fails the copy's lock check. ``make eco-lock-probe`` shows it once. It
appends ``tests/faults/eco_range_edit.diff``, a hunk that edits the last
expected output of the ``range`` case, to a copy of ``01-rtl.diff``, builds
a patched copy with it and the other four patches in
``build/eco_probe``, builds that copy's lock and runs the lock check in
it::

   $ make eco-lock-probe
   ...
   derive_lock: 5 locked files patched, 3 created, 4 sections left out; the lock holds 35 files
   patched copy in build/eco_probe/patched, its lock in build/eco_probe/shared/lock
   cd build/eco_probe/patched && signoff lock > ../lock.log 2>&1; echo "signoff lock: exit $?" >> ../lock.log
   cat build/eco_probe/lock.log
   fail files: 1 of 35 locked files are missing or changed: tests/cases/range/out.hex
   LOCK FAIL
   signoff lock: exit 1
   eco-lock-probe: the copy's lock caught the edit of tests/cases/range/out.hex

In the copy that ``eco-copy`` builds from the five patches as committed,
the same check passes (``pass files: 0 of 35 locked files are missing or
changed``). The tree has no copy of the locked ``tb/pending``, so the
copy's lock has none either, and the sign-off command counts that as an
empty list, which the copy's own empty list meets.

Other sizes
~~~~~~~~~~~

``make eco-lanes`` runs the testbench's eleven runs, ``eps`` among them, at
``LANES = 1`` and 3 in the patched copy, as ``make lanes-regression`` does
for the tree. Every run passed on commit 701bfab, with the figures of the
``workload`` run unchanged from the tree's:

=========  ================  ======================
LANES      output interval   window latency
=========  ================  ======================
1          256 cycles        558 cycles
3          86 cycles         396 cycles
=========  ================  ======================

What is open
------------

- DRC window 1.3, one of the 15 windows that the changed shapes touch, was
  not checked (runs r25 and r27).
- ``make eco-layout-signoff`` remains as a quick subset of the checks
  (frozen, routing, equiv by default) while you work on the change. It is
  not the release gate.
