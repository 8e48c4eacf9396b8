r12: bump map, side straps, memory clock buffers and fast-corner hold
======================================================================

Run r11 left three misses: static drop on VSS (3.59% against 2.5%), six
clock-tree pins over 60 ps at TT at the memories' clock buffers, and a hold
figure at FF that the hand-off session read 9.7 ps worse than the final
session (run r10). Each was taken at its cause and judged at the stage that
shows it, with a trial of the whole flow (``t1``) and ``signoff run --only
ir,drc,slack,clocks,electrical`` before the committed flow was rebuilt.

Static drop
-----------

The VSS feed points of run r11 were a 40 um array with its west column
dropped, while the VDD array kept its own, so the south-west corner was fed
from one side. The integration notes now place an instance on one bump map
for both rails: each rail on a 40 um grid at crossings of its M8 and M9
straps, VDD from (8.16, 28.0) and VSS from (23.16, 8.0). Of the offsets that
meet such crossings, this one gives the shortest reach from any point of the
core to a bump of each rail, 35.1 um, against 46.5 um (VDD) and 42.8 um (VSS)
before. The choice rests on that distance alone.

Quick estimates with the router's own grid analysis (vectorless, 0.1
activity, macros at the locked ``macro_mw``) judged the grid on the routed
database, rebuilt in place. They read about half of sign-off's drop, so only
their ratios were used:

========================================================  ==========  ==========
grid and feed (estimate, mV)                              VDD         VSS
========================================================  ==========  ==========
r11 grid, r11 feed points                                 8.03        11.14
r11 grid, VSS west column added                           8.03        8.58
r11 grid, new bump map                                    8.45        6.85
r11 grid, every M8 and M9 crossing fed                    5.84        4.93
side M5 pairs, first try (VSS cut by a core strap)        7.78        6.72
side M5 pairs, 0.3 um clear of the core pairs             7.72        5.23
and M7 straps every 15 tracks                             6.50        4.70
M7 every 12 or 9 tracks instead                           6.15, 5.74  4.63, 4.55
M6 straps of twice the width instead                      7.17        4.66
========================================================  ==========  ==========

With every crossing fed, 5 mV stayed at BUFx12f clock buffers in the rows
beside the FIFO memories. The core's M5 straps stop at each macro's halo, so
the first rows beside it reached M5 only 5 um away on one side. Each macro
side now gets an M5 strap pair of its own, 0.2 um into the rows, moved past a
core pair that it would crowd. Three other ways failed: a macro grid halo
that reaches the rows is refused (``PDN-0008 ... halo overlaps row``), a
second pass of the grid builder over the existing straps stops at channel
repair (``PDN-0179 Unable to repair all channels``), and M8 straps wider than
2 um are refused (``PDN-0107``). M7 straps every 15 tracks were taken, which
leaves the reserved tracks free and costs M7 little (7.5% used in r11).

The trial's sign-off lines::

  ir     pass drop/VDD: 1.7517 % (at most 2.5), 12.3 mV at u_input.u_fifo.u_upper (24.312, 16.08)
  ir     pass drop/VSS: 1.7307 % (at most 2.5), 12.1 mV at u_input.u_fifo.u_lower (6.34, 16.08)
  drc    PASS 3 of 3 items passed (76,283 markers in 13 rules that stock blocks break too, not judged)

Clock-tree slew
---------------

A two-port memory's two clock pins load its buffer with 50 fF, which gave
72 to 73 ps at the BUFx6f outputs at TT. The buffers are now BUFx12f::

  before  check_clock_slew: func TT: 6 of 19855 clock pins over 60 ps, worst 73.2 ps
  after   check_clock_slew: func TT: 20433 clock pins, worst 46.7 ps at clkbuf_1_0_0_clk/A
  after   check_clock_slew: func SS: 20433 clock pins, worst 62.4 ps at clkbuf_macro_u_input_u_fifo_u_lower/Y

The memories' clock pins now arrive 26 to 38 ps before the mean register
arrival at SS (the lead aimed at is 25 ps) and 14 to 19 ps before it at FF,
and the registers on port paths lie within 19.7 ps of the mean at SS.

Hold at FF
----------

The r10 layout was rebuilt from its commit. The final session, with both
corners loaded, read +5.5 ps. A session with the fast corner alone and the
same constraints read -2.5 ps, on ``scan_in[6]`` into a register-file flop,
and the hand-off session, without the ports' driving cells, -4.2 ps. The
port budgets count from the register nearest the mean clock arrival, and with
two corners loaded that register is chosen for both together, 8 ps off the
fast corner's mean on that layout. On the r11 layout the four sessions all
read +8.34 ps and sign-off +8.3 ps, because the worst hold path there is
internal. The flow now repairs hold in an ``eco`` stage with the fast corner
alone, once for each mode, and reads its timing in six sessions, one for
each mode and corner. The hold margin is 10 ps (specification, sizes and
margins).

Results
-------

=====================================  ====================  ====================
figure                                 r11                   r12
=====================================  ====================  ====================
IR drop VDD (sign-off)                 2.06% (14.5 mV)       1.75% (12.3 mV)
IR drop VSS (sign-off)                 3.59% (25.2 mV)       1.73% (12.1 mV)
clock-tree pins over 60 ps at TT       6 of 19,855           0 of 20,433
worst clock-tree slew at TT            74.1 ps               46.7 ps
setup WNS at SS (flow, sign-off)       +14.2 ps (sign-off)   +15.4, +23.9 ps
hold WNS at FF (flow, sign-off)        +8.3 ps (sign-off)    +11.8, +11.1 ps
port registers from the mean (SS)      --                    19.7 ps
memory clock pins from the mean (SS)   --                    -26 to -38 ps
accumulator loop slack (SS)            +88 ps                +76.0 ps
DRC judged markers                     0                     0
=====================================  ====================  ====================

The IR and DRC figures of the r12 column come from trial ``t1`` (hold margin
5 ps), which the committed flow then rebuilt with the 10 ps margin and the
eco stage; the timing and slew figures are from that rebuild and its whole
sign-off run (r13). The drop estimates above ran on one layout only and
were not repeated after the rebuild.

Hold now agrees within 0.7 ps between the flow's six sessions and sign-off
at every corner (FF 11.8 and 11.1 ps, TT 19.1 and 18.8, SS 28.0 and 27.8).
Setup at SS does not: the flow reads +15.4 ps on a path into the converter's
leading-zero count, where sign-off's worst is +23.9 ps. With sign-off's own
SPEF the flow reads +21.4 ps on that path, so about 6 ps come from the
extraction and the rest from the two timers. The flow is the more
pessimistic, and the difference was left as it is.
