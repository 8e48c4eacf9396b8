r24: release 1.2 from a clean checkout
======================================

Release 1.2 is commit a20b99a. It adds the spare cells of run r23 to the
frozen RTL's layout and runs the setup repair on the global routes only
where a corner misses the margin (runs r22 and r23). Every bar of release
1.1 is kept: SIGNOFF PASS with the lock compared, the power goal of at most
100 mW on the workload at TT, every project check, and CI.

Release run
-----------

Commit 8c82925 was cloned into an empty folder with an empty build folder
and an empty home folder, with a copy of the lock beside it. The whole run
with ``--record`` renewed ``runs/signoff.csv``, which was committed in that
checkout as a20b99a, and the release run followed on the same build.

=======================================  ===========  ==================================
step                                     time         result
=======================================  ===========  ==================================
``make signoff SIGNOFF_FLAGS=--record``  74 min       SIGNOFF PASS, checks status 0
``make release SIGNOFF_JOBS=4``          58 min       SIGNOFF PASS, lock 3 of 3
``make record RECORD_NAME=r24``          1 s          doc/signoff_record.rst
=======================================  ===========  ==================================

Both runs shared the machine with the DRC runs of run r25. The whole run
ended in::

  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       6 of 6 items passed, 85 s
  SIGNOFF PASS helicon_bf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

and the release run in::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS helicon_bf: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The sixth fault is ``missing_spare_cluster``, which takes one spare cluster
out of a copy of the final layout and sees ``make check_spares`` fail.

Figures
-------

=============================  ==================  ==================
figure                         release 1.1         release 1.2
=============================  ==================  ==================
setup, worst (func, SS)        +20.3 ps            +21.8 ps
hold, worst (FF)               +12.0 ps            +7.0 ps
power on the workload, TT      86.0 mW             85.8 mW
standard-cell area             15,333 um2          15,351 um2
wire length                    514,757 um          512,430 um
placed cells                   100,185             99,955
timed endpoints                71,701              71,701
synthesized cells              83,143              83,143
=============================  ==================  ==================

The other figures of the whole run: clock slew at the registers 40.4 ps at
TT, port skew 12.0 ps, IR drop 0.88% (VDD) and 0.91% (VSS), utilization
64.1% at the floorplan and 70.5% routed, 82,776 logic cells, coverage
99.81% of lines and 99.64% of branches, 28 of 30 mutants killed, interval
128 and latency 432 cycles. The project's checks gave an SLVT share of
15.3% of 99,955 standard cells, the accumulator loop +138.7 ps at SS, a
clock-tree slew of 43.9 ps at TT (61.9 ps at SS), 16 scan chains, every kind
of spare within 33.9 um of every logic cell, and the Liberty models within
0.48 ps of the block. The GDS of this build and that of the working build on
which run r25's DRC ran have the same DEF and equal layouts (KLayout's
layout comparison), differing only in their timestamps.

Hold at FF
----------

Sign-off reads hold at FF +7.0 ps, on ``scan_in[7]`` to the scan input of
``u_input.u_port.q[22]``, where the flow's timing read +12.0 ps and aimed
the last repair at 12 ps. The input budgets count from one register's
clock arrival, chosen near the mean by the constraints' procedure. Sign-off's
effective constraints name ``u_output.g_copy[4].u_weight.q[46]``, whose
clock arrives at 143.3 ps at FF against a mean of 155.2 ps. The flow's last
hold repair loads FF alone and took ``u_input.u_fifo.u_read_data.q[101]``,
at 148.8 ps::

  sign-off: set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_output.g_copy[4].u_weight.q[46]$_DFF_P_/CLK}] [get_ports {scan_in[0]}]
  flow:     reference: -clock clk -reference_pin ... u_input.u_fifo.u_read_data.q[101]$_DFF_P_/CLK at 148.77 ps

So the repair saw every port input path 5.5 ps later than sign-off does.
Release 1.1 had the two within 0.5 ps. The hold still passes at every corner,
but under the 10 ps margin that the block aims to leave for flat timing at
the chip, and the flat timing of the hand-off netlist reads +4.9 ps at FF.
The next layout change must repair the port paths against sign-off's
reference register.

Power by class
--------------

``scripts/power_by_class.py`` on the instance report of each run's power
check (workload, TT). The rest of each total is the wires' switching.

======================  ===================  ===================
class                   release 1.1          release 1.2
======================  ===================  ===================
memories                17.30 mW             17.30 mW
registers               15.41 mW             15.76 mW
logic                   14.68 mW             14.47 mW
buffers and inverters   12.39 mW             12.02 mW
clock gates             0.21 mW              0.20 mW
total                   86.0 mW              85.8 mW
======================  ===================  ===================

The registers gain 0.35 mW with the 56 spare flops on the tree. The logic
and the buffers lose 0.58 mW together with the SLVT cells that the setup
repair on the global routes no longer adds.

Not run
-------

No LVS has been run on ``helicon_bf_lvs.v``. The DRC deck ran on the 62
windows that the release run draws, and the further seeds of run r25 ran
on the working build's layout, which equals the release layout.
