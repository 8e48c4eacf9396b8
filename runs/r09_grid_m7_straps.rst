r09: Power grid: one M7 strap a net
===================================

The first full sign-off run failed IR drop by far:

::

  fail drop/VDD: 105.39 % (at most 2.5), 738 mV at g_lane[1].u_solver.u_rsqrt.s5_low[28]$_DFF_P_ (210.465, 130.95)
  fail drop/VSS: 74.931 % (at most 2.5), 525 mV at g_lane[1].u_solver.u_rsqrt.s5_low[29]$_DFF_P_ (210.735, 130.68)

The current report showed all 168 mA of VDD passing 24 V6 and 75 V7 vias on
one M7 strap (x = 15.28 um), and VSS likewise at x = 54.65 um. The grid stage
asks for an M7 strap pair every 90 tracks (5.76 um), but ``pdngen`` drops
every M7 strap that stands beside one of the M7 reservations that the
floorplan puts on one track in three, and keeps one strap a net. The two
that are left are also cut into pieces 32 nm apart where an M6 strap lies
inside an M8 strap, which gave the 11 router markers on the grid and the 5
``V7.M7.EN.1`` markers of the DRC deck.

A trial copy of ``flow/pdn.tcl`` lifts the reservations around ``pdngen``
and puts them back after (``pdn_reservation.patch`` beside this file). It
gives 37 M7 straps a net, none on a reserved track, and the rest of the
flow unchanged.

===============================  ===============  ===========================
                                 grid as built    reservations lifted
===============================  ===============  ===========================
M7 straps a net                  1                37
router markers (all grid)        11               0
global route, crowded edges      1                0
SS setup / FF hold after route   +18.8 / +7.4 ps  +16.1 / +5.5 ps
IR drop, VDD / VSS, fed over     105.4 / 74.9 %   not run
all M9 straps
IR drop, VDD / VSS, one point    --               8.3 / 9.3 %
a bump, 40 um pitch
IR drop, VDD / VSS, points on    --               3.5 / 5.6 %
the straps under 16 um pads
===============================  ===============  ===========================

With the fix the worst drop sits on the input FIFO memories in the
south-west corner (58 mV at ``u_input.u_fifo.u_lower``), and the median pin
sees 32 mV (4.6%) at 117 mW. The grid must still be widened for the 2.5%
limit, which is the grid stage's decision.

The routing check passes with the fix, but the DRC deck still finds
``V7.M7.EN.1`` (8 markers in 62 of 308 windows), now at the ends of the M7
straps, for example (117.38, 2.38) and (36.93, 128.94) um. There the M7 strap
stops at the edge of the outermost M8 strap, so the V7 cuts have no M7 end
enclosure. The M7 straps must reach at least 11 nm past the outer M8 straps.
Only routing, power, IR and DRC were run on the trial.
