Release notes
=============

A release of helicon-bf is one layout of the block, built from a clean
checkout of one commit with an empty build folder and judged there by a
whole sign-off run and a release run of the sign-off command. Only a run
that ends in ``SIGNOFF PASS`` signs a release off. The hand-off views that
``make handoff`` builds are not committed, and those of each release came
from its release build. Every figure below names the run that made it, and
the run records under runs/ give the details.

=======  ===============  ============  ===============  ====================
release  release commit   built from    sign-off runs    verdict
=======  ===============  ============  ===============  ====================
1.3.1    0100d74          0d9bc35       r32, r33         SIGNOFF PASS
1.3      4298e9e          1d5ea1e       r30              SIGNOFF PASS
1.2.1    f4e88b1          9bf132b       r26 to r29       SIGNOFF PASS
1.2      a20b99a          8c82925       r24, r28, r29    SIGNOFF PASS
1.1      15df44f          098029a       r20              SIGNOFF PASS
1.0.1    1f34656          1f34656       r17              SIGNOFF PASS
1.0      ac6a52b          ac6a52b       r16              SIGNOFF PASS
=======  ===============  ============  ===============  ====================

Building an older release
-------------------------

You build an older release the way it was built. Clone the repository into
an empty folder, link ``build/`` to an empty folder under /var/cache, check
out the release commit and run::

   make signoff SIGNOFF_JOBS=4
   make release SIGNOFF_JOBS=4

The release run compares the project with the lock beside the checkout,
and finds the lock not applicable when there is none. For releases 1.1 and
1.2 the build was made on the release commit's parent, with ``make signoff
SIGNOFF_FLAGS=--record``, which renewed ``runs/signoff.csv``. The renewed
figures were committed in that checkout as the release commit, and the
release run followed on the same build. Release 1.1 stays buildable from
commit 15df44f and release 1.0.1 from commit 1f34656.

Releases 1.2 and 1.2.1 are both built from commit f4e88b1, whose ``make
signoff`` builds release 1.2 and then carries the loading factor change into
its layout in the metal layers alone (Release 1.2.1, Building). Each release
was judged against the locked bench of its own tree. Release 1.2's tree
held the bench and cases before the change, and the lock of release 1.2.1
held them in that form too, with the change's three test patches beside
them. Since release 1.3 the lock holds the bench and cases with the change
in place and no patch, so a release run of an older commit must be given
the lock of its own time beside the checkout, or its lock check fails on
the bench files that the change altered.

Release 1.3.1
-------------

Release 1.3.1 has release 1.3's RTL, floorplan and clock gates. Its flow
picks the port reference register on wires, in the routing stage and for
the hand-off's constraints, and its layout is new.

What changed and why
~~~~~~~~~~~~~~~~~~~~

- Release 1.3's hand-off SDC files counted the port budgets from a register
  picked before the hand-off session had read any wire. At TT, sign-off's
  timing picks another one on the same layout (run r32, Cause). A
  reference step now reads the final layout at TT as sign-off does, and
  each hand-off session reads its wires before and after the constraints
  and names that register. ``make check_port_reference`` compares the
  register of each delivered SDC with sign-off's pick at TT in the whole
  sign-off run. It failed on release 1.3's hand-off in both modes and
  passes on release 1.3.1's.
- The routing stage read the constraints before any wire, when the tree's
  mean arrival read 208.7 ps at SS against 301.5 ps on the global routes.
  It now reads them once, on the tree's estimated wires, and its repairs
  count from that register. The clock-tree stage estimates its wires
  before it reads them again, which left its result as it was.

Building
~~~~~~~~

Clone the repository, link ``build/`` to an empty folder under /var/cache,
check out commit 0d9bc35 and run ``make signoff SIGNOFF_FLAGS=--record``,
commit ``runs/signoff.csv`` there (which gives 0100d74), and run ``make
release`` on the same build. ``make handoff`` alone builds the layout and
the hand-off views, in 9 minutes on 8 threads.

Sign-off run
~~~~~~~~~~~~

Run r32 built release 1.3.1 from a clean clone of 0d9bc35 with an empty
build folder (runs/r32_release_1_3_1.rst). ``make signoff`` took 44
minutes. Its whole sign-off run passed 29 checks and recorded 17 figures,
and ``make checks`` passed, the new check included. The figures were
committed as 0100d74, and ``make release`` on the same build ended in
``SIGNOFF PASS`` with the lock compared, in 35 minutes: 30 checks passed,
lock 3 of 3, goals 4 of 4, faults 8 of 8 and record 19 of 19.

Run r33 signed off the same figures from a clean clone of 95359c4, which
adds the project's case ``long`` and the fault ``length_top_bit``
(runs/r33_length_top_bit.rst, tests/README.rst). ``make signoff``, without
``--record``, took 42 minutes and ``make release`` 35, both ending in
``SIGNOFF PASS`` with 30 checks passed, faults 9 of 9 and record 19 of 19.
The slacks, power, cell area and hold cells equal r32's. The sign-off
record (doc/signoff_record.rst) is taken from r33's release run.

Figures
~~~~~~~

Slacks are the worst of both modes. The "checks" rows come from ``make
checks`` in the same build. Figures that do not appear here are release
1.3's.

=============================  =====================  ===============================  ===============================
figure                         limit                  release 1.3 (r30, 4298e9e)       release 1.3.1 (r32, 0100d74)
=============================  =====================  ===============================  ===============================
setup, both modes, 3 corners   no negative slack      +25.8 ps (func, SS)              +25.1 ps (func, SS)
hold, both modes, 3 corners    no negative slack      +10.8 ps (FF), 10 ps aimed       +11.9 ps (FF), 10 ps aimed
clock slew at TT               60 ps                  38.4 ps at the registers         38.6 ps at the registers
port-register skew             44.6 ps                15.1 ps                          12.5 ps
hand-off SDC reference         sign-off's TT pick     another register (r32, Cause)    sign-off's pick (checks)
utilization routed             (no limit)             71.1%                            71.1%
SLVT share                     35% (own check)        16.0% of 101,272 (checks)        16.0% (checks)
accumulator loop slack         (own check)            +41.1 ps at SS (checks)          +43.4 ps at SS (checks)
mutants                        85% of all, 70% ctrl   27 of 30, 20 of 20               27 of 30, 20 of 20
DRC                            clean                  0 judged markers                 0 judged markers
DRC windows checked            (no limit)             244 of 308                       244 of 308
IR drop                        2.5% per rail          VDD 0.78%, VSS 0.78%             VDD 0.78%, VSS 0.78%
power on the workload at TT    100 mW (limits' goal)  73.2 mW (own goal 85 mW)         73.2 mW (own goal 85 mW)
LVS netlist against layout     agree (own check)      359,434 cells agree (checks)     359,531 cells agree (checks)
Liberty against the block      2 ps per port slack    0.58 ps worst (checks)           0.56 ps worst (checks)
=============================  =====================  ===============================  ===============================

Release 1.3
-----------

Release 1.3 is a full mask set. It carries the loading factor change of
release 1.2.1 in the RTL, gives every enabled register bank a clock gate,
gates the pipeline stages of the arithmetic units on their valid bits,
repairs hold at the ports against sign-off's reference register, and checks
the hand-off's LVS netlist against the layout. The outline, the pin sides
and the macro places are those of release 1.2.

What changed and why
~~~~~~~~~~~~~~~~~~~~

- The loading factor change was folded into the tree (commit 602667e): the
  RTL, model, cases, bench and documents carry it, and the tree matches the
  renewed lock. Its patches, ECO configuration and faults stay in the tree
  outside the build and CI (eco/README.rst), and doc/metal_changes.rst keeps
  what the next metal-only change needs. The model tests and the bench at ``LANES`` = 1, 2 and 3 passed on
  the folded tree (11 of 11 runs at each size).
- Run r21 gave the 6,513 registers without a clock gate 14.57 mW of the
  15.41 mW of register power, and ``make check_gating`` found 20 enabled
  banks of 3 or more registers without a gate in release 1.2's netlist. The
  specification now defines a bank and derives the narrowest bank worth a
  gate, 3 registers (Register banks). Every bank at or above it is gated
  with the design's own gate, and the pipeline stages that idle are gated on
  their valid bits where the gate saves more than it costs (Pipeline
  gating, ``make stage-duty``). The change adds 103 gates. The design
  review (doc/design_review.rst, Review of the clock gating change) ran the
  old and new RTL side by side and found no RTL fault.
- Release 1.2's last hold repair counted the port budgets from a register
  picked before any wire was read, 6.3 ps off sign-off's mean, and left the
  port paths at +7.0 ps at FF. A reference step now picks the register as
  sign-off's timer does on the routed layout (``make reference``), and the
  repair counts from it in both modes.
- ``make check_lvs_netlist`` holds ``helicon_bf_lvs.v`` to the final DEF,
  instance by instance and pin by pin, supplies, fillers, taps and spares
  included. ``make handoff`` runs it, and so does ``make checks``.
- The sign-off configuration has two new faults, ``swapped_lvs_pins`` and
  ``enabled_bank_without_gate``, and a project power goal of 85 mW.

Building
~~~~~~~~

Clone the repository, link ``build/`` to an empty folder under /var/cache,
check out commit 1d5ea1e and run ``make signoff SIGNOFF_FLAGS=--record``,
commit ``runs/signoff.csv`` there (which gives 4298e9e), and run ``make
release`` on the same build. ``make handoff`` alone builds the layout and
the hand-off views, in 16 minutes on 8 threads.

Sign-off run
~~~~~~~~~~~~

Run r30 built release 1.3 from a clean clone of 1d5ea1e with an empty
build folder (runs/r30_release_1_3.rst). ``make signoff`` took 78 minutes.
Its whole sign-off run passed every check but ``faults``, whose eight
copies could not be made because the disk filled up (``No space left on
device``), and it recorded 17 figures. ``make checks`` passed, the two new
checks included. The figures were committed as 4298e9e, and ``make
release`` on the same build ended in ``SIGNOFF PASS`` with the lock
compared, in 58 minutes: 30 checks passed, lock 3 of 3, goals 4 of 4,
faults 8 of 8 and record 19 of 19. The final DEF of a working
build of c09529f, whose RTL and flow equal 1d5ea1e's, is equal to r30's.

Figures
~~~~~~~

Slacks are the worst of both modes. The "checks" rows come from ``make
checks`` in the same build.

=============================  =====================  ===============================  ===============================
figure                         limit                  release 1.2 (r24, a20b99a)       release 1.3 (r30, 4298e9e)
=============================  =====================  ===============================  ===============================
setup, both modes, 3 corners   no negative slack      +21.8 ps (func, SS)              +25.8 ps (func, SS)
hold, both modes, 3 corners    no negative slack      +7.0 ps (FF), 10 ps aimed        +10.8 ps (FF), 10 ps aimed
clock slew at TT               60 ps                  40.4 ps at the registers         38.4 ps at the registers
port-register skew             44.6 ps                12.0 ps                          15.1 ps
utilization at the floorplan   63%                    64.1% (70.5% routed)             63.8% (71.1% routed)
spare cells                    plan: 40 um reach      840, 33.9 um worst reach         840, 33.9 um worst reach
SLVT share                     35% (own check)        15.3% (checks)                   16.0% of 101,272 (checks)
accumulator loop slack         (own check)            +138.7 ps at SS (checks)         +41.1 ps at SS (checks)
coverage                       90% lines, branches    99.8% lines, 99.6% branches      99.8% lines, 99.6% branches
mutants                        85% of all, 70% ctrl   28 of 30, 20 of 20               27 of 30, 20 of 20
equivalence, LVS, gate sim     pass                   pass                             pass
DRC                            clean                  0 judged markers                 0 judged markers
IR drop                        2.5% per rail          VDD 0.88%, VSS 0.91%             VDD 0.78%, VSS 0.78%
power on the workload at TT    100 mW (limits' goal)  85.8 mW                          73.2 mW (own goal 85 mW)
logic cells                    about 85,000           82,776                           81,474
gating check                   every bank of 3 gated  20 banks ungated (the check)     pass, 0 undecided (checks)
LVS netlist against layout     agree (own check)      not checked                      359,434 cells agree (checks)
Liberty against the block      2 ps per port slack    0.48 ps worst (checks)           0.58 ps worst (checks)
=============================  =====================  ===============================  ===============================

The accumulator loop has less slack than in release 1.2 because the
repairs took another course on the new netlist. It is still the
own check's pass.

Power before and after the gating
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off power check gives each instance's power on the workload at TT
(``scripts/power_by_class.py``). The specification's estimate was about
80 mW, from the registers' clock pins alone. The sign-off figure is lower
because the stages that no longer load also stop the logic and the clock
buffers behind them.

======================  ===============================  ===============================
class                   release 1.2 (r24)                release 1.3 (r30)
======================  ===============================  ===============================
memories                10, 17.30 mW                     10, 17.32 mW
registers               17,831, 15.76 mW                 17,892, 8.86 mW
logic, fillers too      313,315, 14.47 mW                307,341, 10.87 mW
buffers and inverters   31,794, 12.02 mW                 33,884, 9.67 mW
clock gates             204, 0.20 mW                     307, 0.50 mW
total                   85.8 mW                          73.2 mW
======================  ===============================  ===============================

In the synthesized netlist 16,807 of the 17,836 registers are behind a
gate and 1,029 are clocked in every cycle, against 11,177 and 6,598 in
release 1.2. With the 56 spare flops, which stay on the tree ungated, the
layout has 1,085 registers without a gate.

Release 1.2.1
-------------

Release 1.2.1 changes one rule of the configuration beat. A beat whose
``eps`` has its sign bit set (-0 and negative subnormals included), or an
exponent of all ones (infinities and NaNs), is damaged, and its line takes
the reset loading factor 1/64 (0x3C800000) in place of +0. An ``eps`` of +0
or a positive subnormal still gives +0, and ``K``, ``N`` and every other
rule stay as they were. The new ``eps`` case covers each class of ``eps``
and damaged beats at line boundaries and between the beats of a line's first
sample, and 17 of the 39 outputs of the ``range`` case change. The design
review has the change's review cases (doc/design_review.rst, Review of the
damaged loading factor change), and eco/README.rst describes the patch, the
ECO plan and the sign-off configuration, which run at the release commit.
doc/metal_changes.rst keeps what the next such change needs.

Release 1.2 is treated as taped out, so the change is made in the metal
layers alone. Two spare cells of cluster ``c01_r01`` (a ``NOR2x1`` and a
``NAND2x1``, 7.5 and 8.2 um from the logic they feed) form ``reset or
damaged``, which now drives the reset pin of the five ``AO21`` cells in front
of the ``eps`` bits that reset to 1. No cell is added, removed, moved or
resized, and the router redraws the seven nets that the change touches and
two neighbours.

Commits
~~~~~~~

The change is the patch in eco/patches, first committed as 43810fb and last
changed in 5236632. Commit b7e6918 records the figures of run r27, and run
r28 built both releases from a clean clone of it. Commit 9bf132b adds the
copy's lock built from the locked files and the change's own faults, and
run r29 built and signed off both releases from a clean clone of it.
Commit f4e88b1, the release commit, records run r29 and its sign-off
records.

Building
~~~~~~~~

At the release commit the tree holds release 1.2's RTL, bench and scripts
unchanged, so ``make handoff`` builds release 1.2's database, and its final DEF is equal
to the release's. ``make eco-copy`` applies the patch to a copy of the tree
in build/eco/patched. ``make signoff`` then runs two parts:

=================  =============================================================
part               what it does
=================  =============================================================
``signoff-base``   release 1.2: synthesis to GDS and the hand-off views, the whole
                   sign-off run of signoff/helicon_bf.toml and ``make checks``
``signoff-eco``    release 1.2.1 on top of it: the patched copy and its lock,
                   the lock probe, the copy's synthesis, its testbench at
                   ``LANES = 1`` and 3, the ECO stage on release 1.2's routed
                   database (flow/eco_change.tcl), the GDS, timing and hand-off
                   views of the changed layout in build/helicon_bf_eco, the
                   changed masks, the whole sign-off run of
                   signoff/helicon_bf_eco.toml in the copy, with the change's
                   three faults, and ``make checks`` on the changed layout
=================  =============================================================

With ``make -k -j2 signoff`` both parts run side by side once release 1.2's
layout is built. ``make release`` runs the release runs of both
configurations, and ``make eco-record`` writes doc/signoff_record_eco.rst
from release 1.2.1's. The change's configuration includes the same locked
limits, has a ``[frozen]`` table that starts from release 1.2's final DEF,
and has its own goals: no cell added, removed, moved or resized, at most 14
nets rerouted, and the power goal.

Sign-off runs
~~~~~~~~~~~~~

Run r26 made the layout change and ran the frozen, equivalence, routing,
antenna, slack and electrical checks alone, which ended in ``SIGNOFF
PARTIAL`` with every check that ran passed. Run r27 was the whole sign-off
run of the changed layout in the patched copy of commit 3257352, with
``--record``. It passed 28 checks and failed the lock. In run r28 a clean
clone of commit b7e6918 with an
empty build folder ran ``make -k -j2 signoff`` in 90.5 minutes and then
``make -k -j2 release``. The changed layout came out equal to that of runs
r26 and r27, and the whole and release runs of the change's configuration
ended in ``SIGNOFF FAIL`` with 29 checks passed and the lock failed (goals 9
of 9, record 19 of 19). ``make checks`` passed on the changed layout.

Run r29 repeated run r28 on a clean clone of commit 9bf132b, against the
renewed lock. ``make -k -j2 signoff`` took 101 minutes and ``make -k -j2
release`` 71. Both layouts came out equal to those of run r28. The whole and
the release runs of the change's configuration ended in ``SIGNOFF PASS``
with 31 checks passed, the lock (1 of 1, the copy's lock of 35 files),
goals (9 of 9), faults (3 of 3) and record (19 of 19) among them. Release
1.2's runs ended in ``SIGNOFF PASS`` with 30 passed, and ``make checks``
passed on both layouts. The copy's testbench passed its eleven runs at
``LANES = 1`` and 3 (intervals 256 and 86 cycles, latencies 558 and 396),
and the lock probe failed as it must (eco/README.rst, The lock).

========================================  ================================
figure                                    release 1.2.1
========================================  ================================
setup, worst (func, SS)                   +21.8 ps (r29)
hold, worst (FF)                          +7.5 ps (r29)
power on the workload at TT               85.75 mW (r29)
IR drop, VDD and VSS                      0.88%, 0.91% (r29)
DRC deck, judged markers                  0 (r27 to r29)
LVS opens and shorts                      0, 0 (r27)
bit-exact runs                            11 of 11, ``eps`` added (r27)
coverage, lines and branches              99.81%, 99.64% (r27)
mutants, all and control                  28 of 30, 20 of 20 (r27)
synthesized logic cells (size check)      82,812 (r29)
cells added, removed, moved, resized      0, 0, 0, 0 (r29)
nets rerouted                             9 (r29)
setup into the five bits at SS            +407.6 ps, +428.7 ps before (r26)
slew of the new reset net at SS           72.1 ps (r26)
spares in use, free                       2, 838 (r26)
========================================  ================================

Every other figure in the table of release 1.2 below reads the same for
release 1.2.1 in runs r28 and r29 and in ``make checks`` on the changed
layout, with the equivalence proved against the patched RTL and two spares in use. The
size check counts the patched RTL synthesized afresh, which is only the
reference of the equivalence proof. The changed layout keeps every cell of
release 1.2. The hold figure is on the same path as in release 1.2, far
from the change, and reads 0.5 ps more. The cause of that difference was
not traced.

Masks
~~~~~

Thirteen masks change, all in the routing layers (``make eco-masks``, which
counts the shapes and vias of the GDS that only one release has, runs r27
to r29):

=========  ============  ==============  ===========================================
layer      only in 1.2   only in 1.2.1   what changes
=========  ============  ==============  ===========================================
M1         9             11              enclosures of the new VIA12s on cell pins
V1         9             11              vias onto the pins of the rerouted nets
M2         60            69              wires of the rerouted nets
V2         22            28
M3         68            100
V3         17            31
M4         55            81
V4         16            16
M5         60            58
V5         13            12
M6         31            30
V6         6             6
M7         10            10
=========  ============  ==============  ===========================================

The sign and reset nets ran up to M7 in release 1.2, so the change needs
every signal layer. The front-end layers, V0, V7, M8, V8, M9, V9 and Pad are
unchanged, and the sign-off frozen check holds V7 to V9, M8, M9 and Pad to
release 1.2's layout.

Lock
~~~~

The lock held release 1.2's bench and cases, and the change request changes
five of those files: 17 of the 39 expected outputs of the ``range`` case
(tests/cases/range/out.hex), the bench's run list (tb/helicon_bf_tb.sv and
tb/tb.mk gain the run ``+test=eps``) and the READMEs of the bench and the
cases. The patched copy carries the new versions, so the lock check of the
change's configuration failed on them in runs r27 and r28. The sign-off
command refuses a lock item on the pending list, so the lock could not be
left open.

The lock was then renewed with the change's three patches to the cases, the
bench and the documents (03-cases.diff, 04-bench.diff and 05-doc.diff), 32
files in all, and these three patches can no longer change. The release 1.2
run compares the tree's 32 files with it. ``make eco-copy`` builds the
copy's lock from those files alone, applying the three locked patches to
the locked files and to nothing else, so that a bench or case change made by
any other patch fails the copy's lock check. ``make eco-lock-probe`` shows
that once (eco/README.rst, The lock). Both configurations passed the lock
in run r29.

Release 1.2
-----------

Release 1.2 keeps the frozen RTL and adds 56 clusters of spare cells for
metal-only changes after tape-out (the specification (doc/plan.rst), Spare
cells). Each cluster holds 15 spares and a tie cell, 840 spares in all, on a
10 by 6 grid, with inputs tied low and the spare flops' clock pins on the
clock tree (run r23). ``make check_spares`` checks their mix and reach, and
the sixth planted fault, ``missing_spare_cluster``, takes one cluster out of
a copy of the final layout and sees that check fail. The setup repair on the
global routes now runs only where a corner misses the margin (runs r22 and
r23), which brings the SLVT share from 19.6% back to 15.3% and the
accumulator loop from +34.0 to +138.7 ps.

Release 1.2 is **signed off** at commit a20b99a. In a clean checkout of
commit 8c82925 with an empty build folder and an empty home folder, ``make
signoff SIGNOFF_FLAGS=--record`` (74 minutes) rebuilt synthesis to GDS and
the hand-off views, passed every check of the project's own and renewed the
recorded figures, which were committed there as a20b99a. ``make release
SIGNOFF_JOBS=4`` (58 minutes) on that commit and build then ended in
``SIGNOFF PASS`` with 30 checks passed, lock 3 of 3, goals 4 of 4 and record
19 of 19, and the whole run passed faults 6 of 6 (run r24). Run r28 built
release 1.2 again from a clean clone of b7e6918, its final DEF came out
equal to the release build's, its whole and release runs again ended in
``SIGNOFF PASS`` (30 passed, lock 3 of 3, goals 4 of 4, faults 6 of 6,
record 19 of 19), and ``make checks`` passed. Run r29 did the same from a
clean clone of 9bf132b, with the lock renewed for release 1.2.1, and its
release run again ended in ``SIGNOFF PASS`` with the same figures. The
sign-off record (doc/signoff_record.rst) gives run r29.

Figures
~~~~~~~

Slacks are the worst of both modes. The "checks" rows come from ``make
checks`` in the same build.

=============================  =====================  ===============================  ===============================
figure                         limit                  release 1.1 (r20, 15df44f)       release 1.2 (r24, a20b99a)
=============================  =====================  ===============================  ===============================
bit-exact against the model    every output           10 of 10 runs, RTL and netlists  10 of 10 runs, RTL and netlists
setup, both modes, 3 corners   no negative slack      +20.3 ps (func, SS)              +21.8 ps (func, SS)
hold, both modes, 3 corners    no negative slack      +12.0 ps (FF), 10 ps aimed       +7.0 ps (FF), 10 ps aimed
clock slew at TT               60 ps                  39.6 ps at the registers         40.4 ps at the registers
clock-tree slew at TT          60 ps (own check)      42.4 ps (checks)                 43.9 ps (checks)
port-register skew             44.6 ps                9.3 ps                           12.0 ps
utilization at the floorplan   63%                    64.1% (70.5% routed)             64.1% (70.5% routed)
scan chains                    16, at most 1,500      16, 1,109 to 1,112 flops         16, 1,109 to 1,112 flops
spare cells                    plan: 40 um reach      none                             56 clusters, 840 spares,
                                                                                       33.9 um worst reach (checks)
SLVT share                     35% (own check)        19.6% of 100,185 (checks)        15.3% of 99,955 (checks)
accumulator loop slack         (own check)            +34.0 ps at SS (checks)          +138.7 ps at SS (checks)
coverage                       90% lines, branches    99.8% lines, 99.6% branches      99.8% lines, 99.6% branches
mutants                        85% of all, 70% ctrl   28 of 30, 20 of 20               28 of 30, 20 of 20
equivalence, LVS, gate sim     pass                   pass                             pass
routing                        no violation           0 router violations              0 router violations
DRC                            clean                  0 judged markers                 0 judged markers
IR drop                        2.5% per rail          VDD 0.91%, VSS 0.80%             VDD 0.88%, VSS 0.91%
power on the workload at TT    100 mW (goal)          86.0 mW                          85.8 mW
logic cells                    about 85,000           82,776                           82,776
free M7 tracks in the LEF      one in three           1,116 of 1,116 free (checks)     1,116 of 1,116 free (checks)
abstract LEF                   a few MB               87 kB, routing and cut layers    87 kB, routing and cut layers
flat timing of the netlist     Liberty only, linked   every instance and loaded net     every instance and loaded net
Liberty against the block      2 ps per port slack    0.63 ps worst (checks)           0.48 ps worst (checks)
=============================  =====================  ===============================  ===============================

The SLVT share counts the standard cells of the final layout with an SLVT
master among all of them, taps and fillers aside.

Power by class
~~~~~~~~~~~~~~

The sign-off power check gives each instance's power on the workload at TT
(``scripts/power_by_class.py`` on its instance report). The rest of the
total is the wires' switching.

======================  ===============================  ===============================
class                   release 1.1 (r20)                release 1.2 (r24)
======================  ===============================  ===============================
memories                10, 17.30 mW                     10, 17.30 mW
registers               17,775, 15.41 mW                 17,831, 15.76 mW
logic, fillers too      313,684, 14.68 mW                313,315, 14.47 mW
buffers and inverters   32,640, 12.39 mW                 31,794, 12.02 mW
clock gates             204, 0.21 mW                     204, 0.20 mW
total                   86.0 mW                          85.8 mW
======================  ===============================  ===============================

The registers gain 0.35 mW with the 56 spare flops on the tree. The logic
and the buffers lose 0.58 mW together with the SLVT cells that the setup
repair on the global routes no longer adds. Release 1.2.1 gives the same
figures as release 1.2 (runs r28 and r29).

Release 1.1
-----------

Release 1.1 gates the clock of each memory port from that port's enable
(the specification (doc/plan.rst), Memory clock gating), which run r19
brought to a routed layout, and keeps every bar of release 1.0.1. This took
the power on the workload at TT from 118.1 to 86.0 mW, and a goal of at
most 100 mW now bounds it in the sign-off configuration. The die stays at
the outline frozen with the RTL. The memory clock gates are the one change
to the RTL after the freeze.

The first record run, on a clean checkout of 28e55d3 (figures committed as
81d31b7), read hold at FF +9.8 ps, 0.2 ps under the 10 ps margin that the
block leaves for flat timing at the chip, where the flow had read +10.1 ps.
The last hold repair, on the routed layout at the fast corner alone, now
aims 2 ps over the margin.

Release 1.1 is **signed off** at commit 15df44f. In a clean checkout of
commit 098029a with an empty build folder, ``make signoff
SIGNOFF_FLAGS=--record`` (89 minutes) renewed the recorded figures, which
were committed there as 15df44f, and ``make release SIGNOFF_JOBS=4`` (90
minutes) on the same build ended in ``SIGNOFF PASS`` with 30 checks passed,
lock 3 of 3, goals 4 of 4 and record 19 of 19 (run r20). The whole run
passed faults 5 of 5. Both runs shared the machine with the DRC runs of run
r18. The whole run and the first start of the release run found no copy of
the lock, so the first start was stopped and the release run above is the
second start, on the same build.

The figures of release 1.1 are in the table of release 1.2 above. The
project's checks also gave a clock-tree slew of 57.5 ps at SS, and run r20
timed the memories' clock pins at 26.4 ps before to 2.6 ps after the mean
register arrival at SS. The flow read setup at SS about 6 ps worse than
sign-off (+14.5 against +20.3 ps), most of it from the extraction.

======================  ===================  ===================
class                   release 1.0.1 (r17)  release 1.1 (r20)
======================  ===================  ===================
memories                49.73 mW             17.30 mW
registers               15.57 mW             15.41 mW
logic                   14.37 mW             14.68 mW
buffers and inverters   12.24 mW             12.39 mW
clock gates             0.15 mW              0.21 mW
total                   118.1 mW             86.0 mW
======================  ===================  ===================

The memories' saving of 32.4 mW rests on their typical-only Liberty, whose
clock pins draw the same energy at every edge, enabled or not. A real SRAM
draws less while it is disabled, so the saving is an upper estimate. The
memories' fixed figures of the limits (26.0 mW) are in both totals. The
register clock gates' duty on the workload (run r21) leaves at most
0.024 mW to gain from narrower enables.

Release 1.0.1
-------------

Release 1.0.1 keeps the layout of release 1.0 and changes the hand-off views
that a chip flow reads:

- The abstract LEF is written from the database (87 kB and 1,639 shapes in
  place of 137 MB), with routing and cut layers only, the reserved M7
  tracks free, the supply pins on the M9 straps, ``clk`` as a clock pin and
  ``SYMMETRY X``.
- Each corner's Liberty gives the die's area, 28,695.306 um2, in place of
  the cells' 19,060.183.
- ``helicon_bf.v`` leaves out the 260,348 fillers and taps, and
  ``helicon_bf_lvs.v`` keeps them with the supply connections.
- The frame sequencer asserts that the lane of the ``buffer_open`` read is
  below ``LANES``. Synthesis gives a netlist byte-identical to release 1.0's,
  so no layout stage ran again.

Three view checks in ``make checks`` cover them, each with a planted fault.
Release 1.0.1 is **signed off** at commit 1f34656. In a clean checkout with
an empty build folder, ``make signoff SIGNOFF_JOBS=4`` (44 minutes) and
``make release SIGNOFF_JOBS=4`` (37 minutes) ended in ``SIGNOFF PASS`` with
30 checks passed, lock 3 of 3 and faults 5 of 5 (run r17).

==============================  =============================
figure                          release 1.0.1 (r17, 1f34656)
==============================  =============================
setup, worst (func, SS)         +22.6 ps
hold, worst (FF)                +10.1 ps, 10 ps aimed
clock slew at TT                40.7 ps at the registers
clock-tree slew at TT           55.0 ps (checks)
port-register skew              9.7 ps
utilization at the floorplan    64.0% (70.9% routed)
SLVT share                      14.3% of 101,617 (checks)
accumulator loop slack          +95.1 ps at SS (checks)
mutants                         27 of 30, 20 of 20
IR drop                         VDD 1.76%, VSS 1.71%
power on the workload at TT     118.1 mW
logic cells                     82,462
Liberty against the block       0.49 ps worst (checks)
==============================  =============================

Run r18 ran the sign-off DRC with 25 further seeds on release 1.0.1's
layout and checked 281 of the die's 308 windows with no judged marker. It
left 27 windows, most of them over or beside macros.

Release 1.0
-----------

Release 1.0 is the first release, **signed off** at commit ac6a52b, which
records the figures of run r15's whole sign-off run. In a clean checkout
with an empty build folder, ``make signoff SIGNOFF_JOBS=4`` (39 minutes)
ended in ``SIGNOFF PASS`` with checks status 0, and ``make release SIGNOFF_JOBS=4``
(34 minutes) ended in ``SIGNOFF PASS`` with 29 checks passed and the lock
not applicable, because the clone could not reach the locked copy of the
limits. A second release run on the same build, with the lock reachable,
passed 30 checks with lock 2 of 2, and the sign-off record was generated
from it (run r16). Every figure of its report but the RTL simulation's run
time equals run r15's.

==============================  ============================
figure                          release 1.0 (r16, ac6a52b)
==============================  ============================
output interval                 128 cycles (bench, workload)
window latency                  432 cycles (bench, workload)
bit-exact against the model     10 of 10 runs
setup, worst (func, SS)         +22.6 ps
hold, worst (FF)                +10.1 ps
IR drop, VDD and VSS            1.76%, 1.71%
power on the workload at TT     118.1 mW (estimate)
logic cells                     82,462
die area                        28,695 um2, goal 28,696
==============================  ============================

The solver program takes 226 cycles with T = 10 against 240 and T <= 12
(schedule, commit a889ccf), and the workload at ``LANES = 1`` and 3 keeps
an interval of 256 and 86 cycles with a latency of 558 and 396 (commit
0b67e0e).

Weaknesses
----------

Nothing is on the pending list. These weaknesses stand for release 1.3.1.
Those of releases 1.2 and 1.2.1 are listed here at their release commit
f4e88b1.

- The DRC deck of a sign-off run checks 62 of the die's 308 windows. On the
  release 1.3.1 layout the default draw and seeds 1, 2, 3, 4, 7, 8, 13 and
  24 checked 244 windows with no judged marker (run r32), the same windows
  as on release 1.3's (run r30). No draw made reached these 64
  windows (column.row from the south-west corner): 0.0, 1.0, 2.0, 5.0, 6.0, 7.0, 8.0, 9.0, 11.0, 14.0, 16.0, 0.1, 1.1, 2.1, 5.1, 6.1, 7.1, 8.1, 15.1, 16.1, 0.2, 2.2, 5.2, 6.2, 7.2, 8.2, 1.3, 6.3, 7.3, 8.3, 5.4, 7.4, 8.4, 12.4, 11.5, 0.7, 8.7, 14.7, 15.7, 8.8, 13.8, 16.10, 17.10, 1.11, 7.11, 8.11, 15.11, 16.11, 17.11, 21.11, 5.12, 6.12, 7.12, 8.12, 15.12, 16.12, 17.12, 5.13, 6.13, 7.13, 8.13, 10.13, 15.13 and 16.13. Forty-seven
  of them lie at least 10% under macros, and 1.0, 9.0, 11.0, 14.0, 1.1, 1.3, 12.4, 11.5, 0.7, 8.7, 14.7, 15.7, 8.8, 13.8, 1.11, 21.11 and 10.13 are in the
  standard-cell area. The markers in
  the rules that stock blocks break too are not judged.
- The memories' timing views are typical only, so every path that touches a
  memory is an estimate (derated by 10%), and their power is what Liberty and
  ``macro_mw`` give, so power and IR drop are estimates too. The memory
  clock gating's saving is an upper estimate (Release 1.1).
- No transistor-level LVS is run on the hand-off's LVS netlist
  (``helicon_bf_lvs.v``). ``make check_lvs_netlist`` compares its
  connectivity with the final DEF, and both are written from the same
  database, so it catches faults in writing the hand-off and later edits,
  not faults of the database. The sign-off lvs check traces the GDS's metal
  and vias to the cells' pins and compares that with the database.
- ``make check_lvs_netlist`` in ``make handoff`` is redone by the files'
  dates, not by their content as the stages are.
- ``make check_gating`` finds an enable only where one net or two nets
  together force a register to hold. It misses 11 one-bit flags of release
  1.2's netlist whose hold takes three nets, and the registers of a
  counter without a common enable net can split into banks of their own,
  so a bank's width can differ by a bit or two between syntheses. Cones of
  more than 18 inputs are decided at a cut near the next state, and "no
  enable" there rests on 6,144 random patterns. A register whose hold it
  cannot decide is listed in its report and fails nothing (none in
  releases 1.3 and 1.3.1, which share a netlist).
- 60 enabled registers in 51 banks narrower than 3 keep their hold
  multiplexers, as the specification's width allows.
- The valid bits inside the arithmetic units (61 flops) are not reset. They
  only open clock gates and drain within 10 cycles (the specification,
  Reset and clocking).
- Four one-cycle shifts of gate enables in the output stage and one in the
  frame sequencer change no output, so no test can catch them (design
  review, CG-3 and CG-4). The solver start control's counter enabled one
  cycle late is caught only by an RTL assertion, which no netlist
  simulation carries.
- The review's side-by-side bench of the old and new RTL, and its shifted
  enables, were run in the review's own build folder and are not in the
  tree. The review argued scan from the structure and did not simulate it.
  ``make checks`` runs the scan shift through every chain of the routed
  netlist.
- The power estimate of the specification counts the registers' clock pins
  alone (about 80 mW), and the sign-off power check read 73.2 mW. The
  project goal of 85 mW follows the estimate.
- Three mutants survive in runs r30, r32 and r33: the output stage's case item
  of ``adder_a``, the packing logic's underflow compare, and the leading bit
  of the smaller significand in the output stage's adder, new with release
  1.3. They change no output, by proofs on miters of the output stage
  and of the adder (``make mutant-proofs``), which model the clock gate as
  an enable and hold ``scan_en`` at 0. The third proof was added in commit
  a03cb30, after the release commit.
- The port reference steps add four sessions of about 2 minutes each to a
  build, two of them before the hold repair, and four SPEF copies of
  157 MB. They rely on the exact ``when`` text of the kit's flop Liberty,
  and fail when that changes.
- The routing stage picks its port reference once, on the tree's estimated
  wires before global routing, because the timer can't safely replace an
  input delay that has a reference pin. Its repairs on the global routes
  and on extracted wires count from that register.
- The last hold repair counts from sign-off's pick at FF on the routed
  layout before the repair. On the final layout sign-off picks another
  register at FF (``u_slide.update_im[30]`` against
  ``g_lane[1].u_solver.u_copy_b.u_read_data.q[15]`` in run r32), since the
  repair's cells move the mean.
- ``make check_port_reference`` reads sign-off's own record of its pick,
  the rows ``nearest`` and ``reference`` of ``sta.tsv`` in the timing
  folder of each mode at TT. It fails when that file or those rows change
  form, and it needs a sign-off run's timing folder.
- The tree aims each memory's clock 25 ps before the mean register arrival,
  and after routing on release 1.2 they lay between 58.3 and 15.1 ps before
  it at SS (run r24). Releases 1.3 and 1.3.1 were not measured so.
- The SLVT share and the accumulator loop move with the repairs' course
  (runs r22, r23, r30 and r32), so another netlist or placement can move
  them again. The accumulator loop reads +43.4 ps at SS in release 1.3.1.
- The sign-off rtl check proves the next states of most registers and
  leaves 1,197 of 54,757 compare points to 20,000 random cycles. The
  project's equivalence check (``make checks``) proves the whole final
  netlist equal to the RTL with ``scan_en`` held at 0.
- Synthesis still warns that the read of ``buffer_open`` in the frame
  sequencer could pass its end. An assertion at the read checks that
  ``window_lane`` stays below ``LANES``.
- ``check_flat_timing`` lets through the outputs whose net reaches no other
  pin, which have no parasitics.
- The sign-off command takes no goal as a fault's catcher, so a metal-only
  change's layout faults name the frozen check's item that they break
  (doc/metal_changes.rst).
- A release run of releases 1.2.1 and earlier needs the lock of its own
  time beside the checkout (Building an older release).
- Of bits 5 to 14 of the line length, only bit 8 is set in a line that a
  case sends, and that line ends its run. With any of them held at 0 in the
  configured length, the reference model gives the same outputs on every
  case (``model/length_bits.py``), so a fault that loses one of them is seen
  by no run (tests/README.rst, Limits).
- The project's case ``long``, which catches a length that loses its top
  bit, runs on the bench as an extra bench of the sign-off configuration.
  The sign-off command counts it in the coverage and mutants checks but not
  at a release, and its bench check does not run it. ``make extra-bench``,
  CI and the sign-off fault ``length_top_bit`` run it. The bench's locked documents
  (tb/README.rst, tests/cases/README.rst) do not list it, and its plusargs
  stand in both signoff/helicon_bf.toml and the Makefile.

Continuous integration
----------------------

``make ci`` runs the reference model's self-checks, the checks of the
generated RTL (seed table, schedules, solver program), ``signoff run --only
lock,design,bench``, the project's own runs of the bench (tests/README.rst),
coverage and mutants, the proofs of the surviving
mutants, the workload at ``LANES = 1`` and 3, the flow at full size through
detailed routing and the fast-corner hold repair, ``signoff run --early`` on
the placed layout, the floorplan and scan check, the gating check on the
synthesized netlist, the sign-off command's
constraint, macro, supply, routing and slack checks on the final layout, and
the equivalence proof of its netlist.

These parts run in four lanes side by side. Their thread counts add up to
the machine's 15 cores, and the layout lane, which sets the time, gets the
most:

======  =======  ===========================================================
lane    threads  steps
======  =======  ===========================================================
layout  8        synthesis through placement, then the clock tree, routing,
                 hold repair and final layout, then ``make layout-signoff``
                 (the sign-off command's checks of the final layout)
early   3        ``make early``, ``make check-layout`` and ``make
                 check_gating`` once the layout is placed, then ``make
                 check_equiv`` once it is final
bench   2        ``make model-test``, ``make check-generated``, ``make bench``,
                 ``make extra-bench`` and ``make mutants``
proofs  2        ``make mutant-proofs`` and ``make lanes-regression``
======  =======  ===========================================================

The early lane takes the placed and final layouts as the layout lane left
them, so that only the layout lane writes the stage folders. Each lane
writes its output to build/reports/ci/LANE.log and the start, end and status
of its steps to LANE.steps. At the end ``make ci`` prints a table of the
lanes with the time of every step. It fails if a step fails or does not
run, and names the lane. You can change the thread counts with
``CI_LAYOUT_THREADS``, ``CI_EARLY_THREADS``, ``CI_BENCH_THREADS`` and
``CI_PROOF_THREADS``.

Each time below is of ``make ci`` in a clean clone, and every run passed:

=======  ============  ==========================================================
commit   time          conditions
=======  ============  ==========================================================
6eca830  59 minutes    the parts one after another
d2efddb  22.9 minutes  four lanes, load average 2.1 at the start and 1.7 at the
                       end, the layout lane's placement 0.8, routing 3.8 and
                       sign-off checks 18.2 minutes
afb42e3  28.6 minutes  with the ECO stage, beside three DRC runs of run r25
98be6ff  28.6 minutes  with release 1.2.1 chained after 1.2, on an idle machine
fde6ae4  22.9 minutes  with the copy's lock and the change's faults, through
                       ``.ci/run`` with an empty home folder, on an idle machine
aa8816a  30.2 minutes  release 1.3, through ``.ci/run`` with an empty home folder,
                       on an idle machine: the route step 9.9 minutes with the
                       port reference step, ``make mutant-proofs`` 9.6 minutes
                       with the adder's proof, the layout checks 19.6 minutes
785dd57  26.1 minutes  release 1.3.1, through ``.ci/run`` with an empty home
                       folder, on an idle machine: the route step 12.1 minutes
                       with the port reference step, the sign-off command's
                       layout checks 12.7 minutes, ``make mutant-proofs``
                       8.5 minutes
95359c4  18.7 minutes  with ``make extra-bench`` (0.3 minutes), through
                       ``.ci/run`` with an empty home folder, on an idle
                       machine: the route step 5.8 minutes, the sign-off
                       command's layout checks 12.4 minutes, ``make mutants``
                       7.6 minutes
=======  ============  ==========================================================

A run of the same lanes while other runs loaded the machine more (load
average up to 24) took 38.6 minutes.

Make targets
------------

================================  ==================================================
target                            what it does
================================  ==================================================
``make model``                    regenerate the test cases and unit vectors
``make unit``                     the unit benches
``make extra-bench``              the project's own runs of the bench
``make handoff``                  synthesis to GDS, the timing by mode and corner and
                                  the hand-off views
``make image``                    the pictures of the placed and the final layout
``make mutant-proofs``            the proofs of the surviving mutants
``make layout-checks``            the sign-off command's checks of the final layout
                                  (``make layout-signoff``) and the equivalence proof
``make checks``                   the project's own checks on the final layout and
                                  the hand-off views
``make signoff``                  the flow, the whole sign-off run and ``make
                                  checks``
``make release``                  the release run, after ``make signoff``
``make record``                   doc/signoff_record.rst from the release run
``make check_gating``             every enabled bank of 3 or more registers gated,
                                  on the synthesized netlist
``make check_lvs_netlist``        the hand-off's LVS netlist against the final
                                  layout
``make reference``                the port reference register of each mode on the
                                  routed layout at FF, for the last hold repair
``make check_port_reference``     the register of each hand-off SDC against the one
                                  that the whole sign-off run's timing picked at TT
                                  (needs ``make signoff``, or ``SIGNOFF_TIMING``
                                  naming a timing folder of a sign-off run)
``make gate-duty``                the register clock gates' duty on the workload
``make stage-duty``               every clock gate's open share and the ungated
                                  pipeline groups' load share on the workload, with
                                  the register clock power of each (needs ``make
                                  synth``)
================================  ==================================================

Each stage of the flow is rebuilt only when the content of its inputs
changes.
