r10: the project's own checks on the final layout
=================================================

``make checks`` ran on the final layout built by ``make handoff`` at commit
b4b74a4, with the power grid of run r09 (reservations lifted). The route stage
left 0 router markers, and the final stage timed setup at +16.1 ps (SS) and
hold at +5.5 ps (FF) with all three corners in one session.

=====================  ======  ==================================================
check                  result  figure
=====================  ======  ==================================================
SLVT share             pass    21.1% of 94,771 standard cells (limit 35%)
utilization            pass    64.0% at the floorplan (63% planned), 68.7% routed
accumulator loop       pass    +88.0 ps at SS, propagated clocks, extracted wires
clock-tree slew        fail    15 of 19,825 pins over 60 ps at TT, worst 71.0 ps
scan shift             pass    16 chains flushed, every output checked
reset from X           pass    RTL, synthesized and final netlists
equivalence            pass    final netlist equals the RTL, scan_en held at 0
=====================  ======  ==================================================

::

  check_clock_slew: func TT: 19825 clock pins, worst 71.0 ps at clkbuf_macro_u_slide_u_ring_u_upper/A
  check_clock_slew: shift TT:   67.1 ps at u_regfile.row_bank[4].u_next.u_gate.u_cell/CLK
  check_accumulator_slack: pass worst setup slack 88.0 ps at SS, from u_cov.g_lane[1].u_lane.acc_re[1]$_DFF_P_/QN to u_cov.g_lane[1].u_lane.acc_re[36]$_DFF_P_/D
  equiv: pass the netlist equals the RTL with scan_en held at 0

The slew misses are on the input of the buffers that hang the memories on the
register tree, and on the two clock gates of one register-file row, which the
tree builder's slew target does not cover. The sign-off command's own clock
check, which reads the registers' clock pins, passed at 43.3 ps in run r08.
The next tree run should size those buffers' drivers or give the macro
buffers a shorter feed.

Note that the hand-off stage's FF session (one corner loaded) reads hold at
-4.2 ps where the three-corner final session reads +5.5 ps, so the routed
hold margin at FF must be confirmed by the sign-off run on this layout.
