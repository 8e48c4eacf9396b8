Integration notes
=================

helicon-bf is delivered as a hard macro for the beamforming ASIC, which
places 16 instances, one per parallel receive line. This note says what you
need to place, connect, time and test an instance. The ports and stream
rules are in the interface document, and the function in the specification.

Views
-----

``make handoff`` builds the views from the signed-off database:

=================  ==================================================
view               use
=================  ==================================================
GDS                the layout, merged with the kit's cells and macros
LEF                abstract with pins, obstructions and the free M7 tracks
Liberty            one file a corner (SS, TT, FF), written without the
                   clock port's driving cell
netlist            the final Verilog netlist with scan
SPEF               parasitics a corner, for flat timing at the chip level
SDC                the block's functional and shift constraints
=================  ==================================================

Until the block is signed off, the README says which of these are built and
from which run.

Placement
---------

The outline is a rectangle of 1.6:1 with its long side east-west. The input
stream, configuration, clock, reset and scan pins are on the west edge and the
output stream on the east edge, so you should place each instance with its
west edge toward the focusing unit and its east edge toward the line memory.
Mirrored copies are allowed about the vertical axis only if the pin edges
still face their neighbours.

Signals use M1 to M7. One M7 track in three is left free over the whole block
for the chip's sample distribution bus, and the LEF shows those tracks free.
M8 and M9 carry the block's power. Its supply pins are the M9 straps, which
the chip's bumps feed as the power section below says.

Clock and reset
---------------

``clk`` is the only clock, at 892.8 ps. The port budgets count from the mean
clock arrival at the block's registers: 360 ps of external delay on the input
stream and 450 ps on the output stream. ``rst_n`` is asynchronous and is
synchronized inside, so you may drive it from any reset tree. It must stay low
for at least 4 clock edges.

Power
-----

The block takes its supplies from the chip's bump array through its M9
straps, so each instance must be placed on that array. Each rail's bumps lie
on a 40 um square grid, and the block needs them at these positions from its
origin, the lower-left corner of the die:

=======  ================================  ===============================
rail     bump positions (um)               bumps on the block
=======  ================================  ===============================
VDD      x = 8.16 + 40i, y = 28.0 + 40j    18 (6 columns, 3 rows)
VSS      x = 23.16 + 40i, y = 8.0 + 40j    20 (5 columns, 4 rows)
=======  ================================  ===============================

Every bump of either grid that falls on the block feeds it. The positions
are crossings of the rail's M8 and M9 straps, and of the grid offsets that
meet such crossings they give the shortest reach (35 um) from any point of
the core to a bump of each rail. A copy mirrored about the vertical axis
needs its VDD bumps at x = 206.112 - 40i and its VSS bumps at
x = 191.112 - 40i from the same origin.

The IR-drop limit of 2.5% per rail is the block's own share, with the macros
counted at 2.0 mW (single-port) and 3.0 mW (two-port). The chip's grid drop
comes on top of it.

Test
----

The block has full scan with 16 chains of at most 1,500 flip-flops between
``scan_in[c]`` and ``scan_out[c]``, shifted at up to 200 MHz with ``scan_en``
high. ASAP7 scan flip-flops invert, so a chain's output is the complement of
its input for an odd number of inverting stages. The chain order and
inversions are written with the netlist. Memories are held disabled during
shift and are not tested by scan.
