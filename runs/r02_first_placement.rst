r02: first placement at 892.8 ps
================================

The first complete pass through synthesis, floorplan, power grid, scan swap
and stitching, and placement on the full design (83,198 cells, 17,776 flops,
ten macros). Timing is at SS with the functional constraints, ideal clocks and
placement-estimated wires, with the 5% derates and the 27 ps uncertainty in.

==================================  ================================
figure                              value
==================================  ================================
die                                 217.728 x 136.080 um (1.6:1)
core                                213.408 x 131.760 um (28,119 um2)
utilization, floorplan / placed     62.0% / 63.7%
scan chains                         16, of 1,100 to 1,113 flops
``scan_en`` tree                    1,093 buffers in 4 levels
placed WNS / TNS                    -6.7 ps / -15.8 ps
routing estimate                    no overflow reported
==================================  ================================

The worst setup path runs from a bit of lane 0's program word
(``g_lane[0].u_solver.u_program.word[33]``) to the first stage of a
multiplier in the lane's multiply-accumulate unit, which is a fan-out of one
control register to many multiplier inputs. At -6.7 ps it is well inside the
45 ps that this stage allows, so no RTL change followed. The next fix, if the
clock tree or routing widens it, is to duplicate that register per
multiplier.

An earlier netlist of the same RTL gave a 214.272 x 133.920 um outline and
WNS -2.3 ps with hold +6.8 ps. The floorplan utilization moves between 62%
and 64% because the core height steps in eight rows, which keeps the
north-edge macros' pins on the M4 tracks.

``signoff run --early`` on this placed DEF passes lock, placement (taps),
exceptions, constrained and sdc (SIGNOFF PARTIAL, 73,016 timed endpoints).
The floorplan and scan check passes every item.

Not run at this stage: hold repair, clock tree, routing, and the power
estimate of the placed design, which the next run records.
