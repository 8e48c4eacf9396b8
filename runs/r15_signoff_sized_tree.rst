r15: whole sign-off run on the sized clock tree, with the record
================================================================

The run read the layout that ``make handoff`` built at commit e2d92e0 (the M7
straps on their tracks and the clock buffers sized as run r14 says) and took
36 minutes with ``-j 4``. It was made with ``--record``, and
``runs/signoff.csv`` was renewed from it. ``make checks`` on the same build
followed and ended with status 0, the two view checks included.

::

  PASS  faults       2 of 2 items passed, 18 s
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS helicon_bf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  check_clock_slew: func TT: 20595 clock pins, worst 55.0 ps at g_lane[1].u_solver.u_queue.g_slot[8].u_slot.u_gate.u_cell/CLK
  check_lef_tracks: PASS all 1116 reserved M7 tracks are free over the height of helicon_bf, with the layer's spacing to every shape
  check_liberty_ports: PASS the models of SS, TT, FF time every port as the block does

Timing
------

===========  ========  ===============  ==============
mode         corner    setup WNS (ps)   hold WNS (ps)
===========  ========  ===============  ==============
func         SS        +22.6            +28.0
func         TT        +172.5           +17.2
func         FF        +227.0           +10.1
shift        SS        +572.3           +28.0
shift        TT        +652.4           +17.2
shift        FF        +696.9           +10.1
===========  ========  ===============  ==============

Against run r13
---------------

=================================  ===============  ===============
figure                             r13 (681f40a)    r15 (e2d92e0)
=================================  ===============  ===============
setup at SS                        +23.9 ps         +22.6 ps
hold at FF                         +11.1 ps         +10.1 ps
clock slew at the registers, TT    41.0 ps          40.7 ps
clock-tree slew, TT (own check)    46.7 ps          55.0 ps
clock-tree slew, SS (reported)     62.4 ps          62.7 ps
port-register skew                 20.0 ps          9.7 ps
clock skew                         35.8 ps          40.8 ps
placed standard cells              98,342           101,617
cell area                          15,110 um2       15,437 um2
SLVT share (own check)             18.3%            14.3%
accumulator loop slack at SS       +76.0 ps         +95.1 ps
power on the workload              117.2 mW         118.1 mW
IR drop VDD / VSS                  1.75% / 1.73%    1.76% / 1.71%
wire length                        519 mm           523 mm
=================================  ===============  ===============

The sizing replaces clock buffers and adds none, and the clock network's
power rose from 4.9 to 5.6 mW. The 3,275 more placed cells and the lower SLVT
share come from the rebuilt placement and its repairs. They were not traced
to a single cause. Hold at FF is 0.1 ps over the 10 ps margin. The DRC deck
again ran on 62 of the 308 windows.
