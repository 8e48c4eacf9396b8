r11: grid mesh under the bumps
==============================

After run r09 the drop was still 8.3% (VDD) and 9.3% (VSS). Feeding every M9
strap along its whole length left only about 1.3% of drop in the lower grid,
so almost all of it was the M8 and M9 mesh spreading current out of one feed
point a bump. Making M7 three times denser alone moved 7.9% to 6.8%.

The change that mattered puts an M8 strap of each rail under every bump row
of that rail (M8 pitch 8 um, offset 5.84 um), so the V8 arrays sit right
under the feed points, together with wider M9 straps (3.8 um) and M6 straps
(0.416 um), and M7 straps every 30 tracks, still on free tracks only. Each M7
power strap also gets a 120 nm end patch, so it reaches 60 nm past the outer
M8 strap, which the V7 end-enclosure rule ``V7.M7.EN.1`` (11 nm) needs.

=================================  ==================  ===================
figure                             r09                 r11
=================================  ==================  ===================
IR drop VDD                        8.31% (58.1 mV)     2.06% (14.5 mV)
IR drop VSS                        9.28% (64.9 mV)     3.59% (25.2 mV)
median pin drop VDD / VSS          32 mV / --          3.5 / 3.6 mV
DRC judged markers                 8 (V7.M7.EN.1)      0
router violations                  0                   0
final SS setup / FF hold           +16.1 / +5.5 ps     +14.2 / +8.3 ps
=================================  ==================  ===================

The figures of the r11 column come from a trial build of the same change and
``signoff run --only ir,drc``. The committed flow was then rebuilt with
``make handoff`` and checked again (see the table of runs).

VSS still fails in the south-west corner only: 5,399 of 372,000 pins are over
17.5 mV, all within x 6 to 24 um and y 2 to 28 um, around the input FIFO
memories and the bottom rows. The nearest VSS bump lies about 40 um away.
A denser local VSS mesh or macro grid there, or a chip-level VSS feed nearer
the corner, has not been tried.

The deck's markers that stock blocks also show grew from 34,171 to 52,524,
mostly V7.M8.AUX.2 from the extra V7 arrays, and 12 M5.W.5 markers appear;
the DRC deck ran on 62 of the die's 308 windows. Global-route capacity fell
about 5% on M6 and 9% on M7, at 25% and 7.5% use.

The project's clock-tree slew check on the rebuilt layout finds 6 of 19,855
pins over 60 ps at TT in both modes, worst 74.1 ps, all at the outputs of the
buffers that drive the memories' clock pins
(``clkbuf_macro_g_lane_1_u_solver_u_copy_a_u_macro/Y``). The next clock tree
run should give those buffers a larger size.
