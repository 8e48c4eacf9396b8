Integration notes
=================

helicon-bf is delivered as a hard macro for the beamforming ASIC, which
places 16 instances, one per parallel receive line. This note says what you
need to place, connect, time and test an instance. The ports and stream
rules are in the interface document, and the function in the specification.

Views
-----

``make handoff`` builds the views from the signed-off database into
``build/helicon_bf/handoff``:

=======================  ====================================================
file                     content
=======================  ====================================================
``helicon_bf.gds``       the layout, merged with the kit's standard cells;
                         the memories stay as the kit gives them, without
                         layout (in ``build/helicon_bf/final``)
``helicon_bf.lef``       abstract with the pins on their edges, the
                         obstructions and the free M7 tracks, about 90 kB
``helicon_bf_SS.lib``    timing model of each corner (also ``_TT``, ``_FF``),
                         each written in a session of its own and without the
                         clock port's driving cell
``helicon_bf_SS.spef``   parasitics of each corner (also ``_TT``, ``_FF``),
                         for flat timing
``helicon_bf.v``         final netlist with scan, for timing and simulation
``helicon_bf_lvs.v``     final netlist with every cell and the supplies, for
                         LVS
``scan_chains.tsv``      scan chain order with inversions
``helicon_bf_func.sdc``  constraints of each mode (also ``_shift``), written
                         out in full so that they source no other file
=======================  ====================================================

``helicon_bf.v`` leaves out the fillers and taps, which are physical only and
have no Liberty cell, so it links from the Liberty files alone.
``helicon_bf_lvs.v`` keeps every cell of the layout, fillers and taps included,
with its ``VDD`` and ``VSS`` pins connected, and is the netlist to compare with
the layout in the chip's LVS. The area of each Liberty model is the die's
(28,695.3 um2) rather than that of its cells, so that your area accounting
counts the whole footprint of the block.

The abstract carries routing and cut layers only. M1 to M8 and the vias
from V1 to V8 are obstructed over the whole die, except where a signal pin
needs its way in: around each M4 pin the obstruction is held back by the M4
spacing on the pin's three inner sides, and the pin reaches the die edge, so
you connect to it along M4 from outside the block. On M7 the obstruction
leaves out the 1,116 reserved tracks, each with half its width and the M7
spacing on either side, so that your router sees exactly those tracks free.
M9 carries only the supply pins, the straps of ``VDD`` (``USE POWER``) and
``VSS`` (``USE GROUND``). ``clk`` is marked ``USE CLOCK``, and ``SYMMETRY X``
allows the MX orientation below.

The SDC files are the constraints of the block as the timing models were
written from them, that is without ``set_driving_cell`` on the inputs, and
with the port budgets referred to the register clock pin nearest the mean
clock arrival at TT, as sign-off's timing picks it on the final layout with
the block's own drivers. ``make check_port_reference`` holds both files to
that pick. Your own drivers replace the block's assumption of a ``BUFx2``
when you time the instance in place.

Three more checks of the views run in ``make checks``. The first reads the LEF as a
router would. It finds every M7 track of the chip's one-in-three pattern free
of pins and obstructions over the whole block, every layer a routing or cut
layer, and every signal pin on the die edge with its way in clear of
obstructions. The second times the port
paths through each corner's Liberty model and compares them with the block's
own timing of the same paths at that corner, with the same SPEF. The third
reads ``helicon_bf.v`` as flat timing at the chip does, from Liberty without
LEF and with each corner's SPEF, and fails if an instance has no Liberty cell
or a net that drives a load has no parasitics. The sign-off record says which
run built the views that these checks passed on.

Placement
---------

The die is 214.272 x 133.920 um, and the block's origin is its lower-left
corner. The input stream, configuration, clock, reset and scan pins are on
the west edge (M4), and the output stream on the east edge (M4). Place each
instance with its west edge toward the focusing unit and its east edge toward
the line memory.

Only two orientations keep the input edge west and the output edge east:

===========  =================================================================
orientation  use
===========  =================================================================
R0 (N)       as built
MX (FS)      mirrored about the horizontal axis, for a row of instances that
             alternates north and south
===========  =================================================================

The other orientations, among them MY (FN) and R180 (S), move the pin edges
and must not be used.

Signals use M1 to M7. M8 and M9 carry only the block's power, and its supply
pins are the M9 straps. The block's M7 tracks are vertical at x = 0.016 +
0.064k um from its origin, and every third one, x = 0.016 + 0.192j um
(j = 0 to 1,115), is left free over the whole height for the chip's sample
distribution bus. Every M7 power strap of the block sits on a track between
them, so a bus wire on a free track keeps the M7 spacing. Place the instance so that these 1,116 tracks fall on the
bus tracks of the chip's grid, that is at an x where the chip's M7 bus track
lies 0.016 um east of the origin, modulo 0.192 um. An MX copy keeps every x,
so its free tracks keep the same phase. A copy mirrored about the vertical
axis would move them to x = 0.176 + 0.192j um, which is one more reason not
to use it.

Power
-----

The block takes its supplies from the chip's bump array through its M9
straps, so each instance must be placed on that array. Each rail's bumps lie
on a 40 um square grid, and the block needs them at these positions from its
origin:

===========  =======  ================================  ===========================
orientation  rail     bump positions (um)               bumps on the block
===========  =======  ================================  ===========================
R0           VDD      x = 8.16 + 40i, y = 28.0 + 40j    18 (6 columns, 3 rows)
R0           VSS      x = 23.16 + 40i, y = 8.0 + 40j    20 (5 columns, 4 rows)
MX           VDD      x = 8.16 + 40i, y = 25.92 + 40j   18 (6 columns, 3 rows)
MX           VSS      x = 23.16 + 40i, y = 5.92 + 40j   20 (5 columns, 4 rows)
===========  =======  ================================  ===========================

Every bump of either grid that falls on the block feeds it. The positions
are crossings of the rail's M8 and M9 straps, and of the grid offsets that
meet such crossings they give the shortest reach (35 um) from any point of
the core to a bump of each rail. An MX copy keeps the M9 straps where they
are and mirrors the M8 straps, so only the rows of bumps move, to
y = 133.92 - 28.0 - 40j and y = 133.92 - 8.0 - 40j.

The IR-drop limit of 2.5% per rail is the block's own share, with the macros
counted at 2.0 mW (single-port) and 3.0 mW (two-port). The chip's grid drop
comes on top of it.

Clock and reset
---------------

``clk`` is the only clock, at 892.8 ps (1.12 GHz). The block's clock tree
gives its registers these mean arrivals after the ``clk`` pin, which is the
latency that your tree should allow for at the pin. They are timed on the
final layout with each corner's SPEF and without a driving cell on ``clk``,
as the timing models are written (release 1.3.1, run r32):

======  ===================  ===================
corner  mean clock arrival   registers
======  ===================  ===================
SS      269.0 ps             252.8 to 290.2 ps
TT      200.7 ps             186.8 to 215.5 ps
FF      161.8 ps             149.2 to 175.2 ps
======  ===================  ===================

The port budgets count from that mean arrival. An input of the input stream
must arrive no later than 360 ps after the clock edge at the block's
registers, and one of the output stream (``out_ready``) no later than
450 ps. The outputs leave 360 ps (``in_ready``) and 450 ps (``out_valid``,
``out_data``) of the period to the chip's path to its capturing register. No
input may change before the clock edge at the block's registers (minimum
input delay 0). The registers at the ports are clocked within 13.4 ps of the
mean arrival at SS, 9.0 ps at TT and 8.5 ps at FF, timed the same way in
the same run. Release 1.3.1's sign-off gives 12.5 ps.

Hold inside the block is repaired to a margin of 10 ps at every corner,
because flat timing of a chip has read hold inside a block 4 to 6 ps worse
than the block timed alone. Time the instance flat, with its netlist and the
SPEF of each corner, one corner a session, before you rely on the Liberty
models for hold.

``rst_n`` is asynchronous and is synchronized inside, so you may drive it from
any reset tree. It must stay low for at least 4 rising edges of ``clk``. Its
wire inside the block is bounded to one clock period. The Liberty models time
``rst_n`` against ``clk`` like any other input, with the clock latency in the
arc, which is stricter than that bound; the chip needs no timed path to it.

Test
----

The block has full scan with 16 chains between ``scan_in[c]`` and
``scan_out[c]``, each of at most 1,500 flip-flops (1,109 to 1,112 in this
layout), shifted at up to 200 MHz with ``scan_en`` high. While ``scan_en`` is
high every register clock gate is open, and every memory is held disabled
with its clock gated off. The ten memories and the paths through them are
not tested by scan. In functional mode ``scan_en`` must be 0.

``scan_chains.tsv`` lists each chain from ``scan_in`` to ``scan_out``, one row
for each flip-flop and a last row for the port:

==============  =============================================================
column          meaning
==============  =============================================================
``chain``       chain number ``c``
``position``    place in the chain, 0 next to ``scan_in[c]``
``instance``    the flip-flop's instance name in the netlist
``cell``        its cell (``SDFHx1``, or ``port`` for ``scan_out[c]``)
``inversions``  the number of inverting stages between ``scan_in[c]`` and
                the flip-flop's scan input
==============  =============================================================

The scan flip-flops have only an inverted output, so each one inverts the
chain. To load a value ``v`` into the flip-flop at position ``p``, shift in
``v`` when its inversions are even and its complement when they are odd; the
bit shifted in first ends in the last position. A captured value in position
``p`` of a chain of ``L`` flip-flops reaches ``scan_out[c]`` through ``L - p``
inverting stages, so read it complemented when ``L - p`` is odd.
