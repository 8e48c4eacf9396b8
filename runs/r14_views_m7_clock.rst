r14: view checks, M7 strap spacing and clock-tree slew
======================================================

Two checks of the hand-off views were added (``make checks``):
``check_lef_tracks`` reads the abstract LEF and holds every third M7 track
free, and ``check_liberty_ports`` times the port paths through each corner's
Liberty model and through the block with the same SPEF, one corner a session.
On the views of commit 681f40a the Liberty check compared 459 port slacks
(230 ports) a corner and found at most 0.56 ps of difference (TT, ``in_ready``),
against a tolerance of 2 ps. Each check was seen to fail on a planted fault,
which the sign-off configuration now lists::

  PASS  faults       2 of 2 items passed, 13 s
  covered_reserved_track: the command exited with 2 and printed 'reserved M7 tracks are covered'
  slow_model_as_fast: the command exited with 2 and printed 'port slacks differ by more than'

M7 strap spacing
----------------

The LEF check found no strap on a reserved track, but 438 M7 shapes 16 nm
from one::

  check_lef_tracks: 438 shapes stand beside 438 reserved wires closer than the M7 spacing of 0.032 um, the nearest 0.016 um away

The grid script gave the stripe offset as the strap's left edge, and the
stripe offset places the strap's centre, so every M7 strap stood half a width
off its track, toward a reserved one. A chip bus wire on 438 of the 1,116
reserved tracks would have broken the M7 spacing. The offset now gives the
track itself, the LEF check fails on any shape closer than the spacing, and
the floorplan check counts straps closer than the spacing as well (1,314
strap segments before, 0 after).

Clock-tree slew after the rebuild
---------------------------------

The whole sign-off run on the rebuilt layout (commit 6245f8c) passed, and the
project's clock slew check failed at TT::

  SIGNOFF PASS helicon_bf: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  check_clock_slew: func TT:   61.8 ps at clkbuf_2_0__f_clk/A
  check_clock_slew: FAIL func TT: 4 of 20595 clock pins over 60 ps

The shifted M7 straps changed the routability estimate, so placement and the
tree came out different. The tree builder holds its 60 ps limit only in its
own estimate, with no margin, and gave the trunk a BUFx6f (clkbuf_1_0_0_clk)
driving four spread buffers. The clock tree stage now sizes each tree buffer
up its ladder while a pin it drives reads over a target at the slow corner in
the placement estimate. At a target of 48 ps the trunk passed, and three
macro clock buffers hung on one net whose driver stood 82 um away read
65.5 ps. At 40 ps the ring memory's buffer still read 65.6 ps at TT and
64.6 ps at FF, so the wire, not the driver, set its slew. A macro is now hung
only on a net whose driver lies within the 40 um reach.

=====================================  ==========  ==========  ==========  ==========
flow on the final layout               before      target 48   target 40   40, reach
=====================================  ==========  ==========  ==========  ==========
worst clock pin at TT (ps)             61.8        65.5        65.6        55.0
worst clock pin at SS (ps, reported)   80.6        72.8        71.7        62.7
clock pins over 60 ps at TT            4           5           2           0
setup at SS, flow (ps)                 +18.4       +20.1       +24.0       +14.5
hold at FF, flow (ps)                  +11.1       +11.9       +10.5       +10.1
=====================================  ==========  ==========  ==========  ==========

The sizing stepped 1,139 buffers up in the register tree and 17 after
the macros were hung. Eight rounds ended with one buffer still growing, at
the top of the ladder. The SS slew still exceeds 60 ps at one clock gate
(62.7 ps), which is reported only. The macros now sit closer to the mean
register arrival than the 25 ps lead that they are aimed at (up to 33 ps off
the target), and hold at FF is 10.1 ps in the flow, at the margin. The
sign-off figures of this layout are in run r15.
