Metal-only changes
==================

A metal-only change alters the block's logic after tape-out with the spare
cells that every layout carries, so that the base layers and the upper metal
of the mask set can be reused. Release 1.2.1 was such a change on the
release 1.2 layout. Its scripts, patches and sign-off configuration stay in
the tree (eco/, flow/eco_change.tcl, signoff/helicon_bf_eco.toml and the
faults ``tests/faults/eco_*``), outside the build and CI. They run at its
release commit (f4e88b1), and doc/releases.rst says how to build it. This
guide gives what the next change on this block needs.

Spares
------

The spare cells are placed after global placement in clusters on a regular
grid over the standard-cell area (the specification, Spare cells, gives the
mix of a cluster and the changes that it serves). Their inputs are tied,
their outputs are open, and they are marked ``dont_touch``. ``make
check_spares`` holds every layout to the plan: every cluster holds the
planned mix with its inputs tied, and every kind of spare lies within 40 um
of each logic cell. The clusters are
derived again for each new layout, so a change must take its cells from the
layout that it changes, never from another release.

Before the change, find the nets that it needs in the routed netlist and the
nearest cluster to the registers that it touches. The 1.2.1 change needed
one ``NOR2x1`` and one ``NAND2x1`` and moved five pins. A cluster's cells
lie within about 10 um of each other, and the router reached five pins 10 um
away without a buffer.

Frozen layers
-------------

Signals stop at M7. A change may therefore rewire M1 to M7 and the vias V1
to V6, and must leave the rest as the start layout has it:

=====  ============================================================
layer  contents
=====  ============================================================
V7     only the grid's vias from the M7 straps to the M8 mesh
M8     only the supply mesh
V8     only the grid's vias between the M8 and M9 meshes
M9     only the top supply mesh, where the bumps land
V9     no shape in the block
Pad    no shape in the block
=====  ============================================================

M1 is not frozen although the router draws no M1 wire, because each new
via on a cell pin has its lower enclosure on M1. The cells, their places,
the pins and their order, the outline, the ports and the clock tree stay
too. A cell moved by one site during the detailed route is enough to break
the base layers, so the ECO stage must compare every cell with the start
and stop on any difference.

The change's sign-off configuration
-----------------------------------

A change gets a sign-off configuration of its own, which includes the same
limits file as the release and names itself ``helicon_bf_<change>``. It is
run in a copy of the tree with the change's patches applied, because the
design and bench that it judges are the patched ones. Its parts are:

- ``[vars]`` with the start layout and the changed layout, relative to the
  copy, so that a fault run rebuilds its own changed layout;
- ``[files]`` with the patched RTL's synthesized netlist and the changed
  DEF and GDS;
- a ``[frozen]`` table that starts from the release DEF, keeps
  ``base_layers``, ``pins``, ``pin_order``, ``outline``, ``ports`` and
  ``clock_tree``, and lists the frozen layers above with a reason;
- goals of 0 for ``cells_added``, ``cells_removed``, ``cells_moved`` and
  ``cells_resized``, one for ``nets_rerouted`` (the nets that the change
  must route, and one neighbour moved aside for each), and the release's
  power goal;
- the release's modes, ports, macros, scan, crossings and power sources,
  copied unchanged.

The release's faults damage the hand-off views and spare clusters of the
release build, which the copy does not have, so they are left out. The
change brings faults of its own, each planted in a copy of the patched
copy:

=========================  ============================================  ==============================
fault                      what is planted                               caught by
=========================  ============================================  ==============================
a new cell for a spare     the ECO stage places a new gate amid the      ``frozen``, ``base_layers``
                           spare's fillers and wires it in its place
a resized rewired cell     the ECO stage gives a cell that it rewires    ``frozen``, ``base_layers``
                           another flavour
the RTL patch left out     the RTL patch is reversed in the copy         ``bench``, the change's own
                                                                         case
=========================  ============================================  ==============================

The sign-off command takes no goal as a fault's catcher, so the layout
faults name the ``frozen`` item that a new or resized cell breaks.

The lock
--------

When a change brings new test cases, the lock is renewed with the test
patches, and the copy's lock must be built from locked material alone: the
tree's copies of the locked files with the locked test patches applied to
them and to nothing else. A patch that changes another bench or case file
then fails the copy's lock check. Once the change is folded into the design
for the next full mask set, the lock holds the bench and cases in their
patched form, and the patches stay in the tree outside the build.
