r21: register clock gate duty on the workload
=============================================

Every register bank with an enable is an ``hbf_en_reg``, a kit clock gate on
the enable in front of the bank's flops. A gate that opens in a cycle where
``d`` equals ``q`` clocks the whole bank for nothing. This run counts, for
each of the 191 gated bank instances, the cycles with the gate open and the
open cycles that change the bank, to find enables that are wider than the
data change.

The counters (``tests/unit/gateduty/hbf_gate_duty.sv``) are bound into every
``hbf_en_reg`` of the locked testbench, which is built as ``tb/tb.mk`` builds
it (LANES 2, the bench model of ``ICGx1_ASAP7_75t_L``). At every rising edge
outside the synchronized reset they count the cycle, the cycles with
``enable`` high, and the enabled cycles with ``d != q``, all read before the
edge as the gate latches them. The run is at commit e52d924, whose RTL is that
of 0e80dcd::

  make gate-duty
  gate-duty: building with 3 threads
  gate-duty: running +test=workload
  gate-duty: FIGURE cycles 33492, BENCH PASS
  gate_duty: reading build/gateduty/run.log
  gate_duty: 191 gated bank instances in 36 banks, 33481 to 33481 cycles after reset

The target runs ``+test=workload +period_ns=0.8928`` and takes the counts only
from a run that printed ``BENCH PASS``. A second build, not kept, also counted
the edges after which each bank's ``q`` differed from the edge before. For
all 191 instances that count matched the changed count within one, so the
counters see the values that the banks load.

Results
-------

Generate copies are grouped by instance path with their indices starred.
Duties are fractions of the 33,481 cycles. Wasted flop-cycles are
(enabled − changed) × WIDTH, given per frame of 128 cycles and averaged over
the run.

===========================================  ======  ======  ===========  ===========  ==============
bank                                         copies  flops   enable duty  change duty  wasted a frame
===========================================  ======  ======  ===========  ===========  ==============
``g_lane[*].u_solver.u_copy_b.u_read_data``  2       128     0.4478       0.4027       739.9
``g_lane[*].u_solver.u_copy_a.u_read_data``  2       128     0.5871       0.5532       554.9
``u_slide.g_old_term[*].u_old_term``         6       222     0.0825       0.0800       71.0
``u_slide.u_sum_re.u_read_data``             1       64      0.2753       0.2742       8.8
``u_slide.u_sum_im.u_read_data``             1       64      0.2141       0.2133       6.9
``u_input.u_line``                           1       50      0.00003      0            0.2
``u_input.u_shadow``                         1       50      0.00003      0            0.2
the other 29 banks                           177     10,556  0.0184       0.0184       0
===========================================  ======  ======  ===========  ===========  ==============

==================================  ==================
total                               workload
==================================  ==================
flops behind gates                  11,262
enable duty, weighted by flops      0.0334
change duty, weighted by flops      0.0325
clocked flop-cycles a frame         48,184.9
wasted flop-cycles a frame          1,381.9
==================================  ==================

The enables of 29 of the 36 banks match their data changes exactly on this
test, and 97% of all enabled flop-cycles change the bank. ``make gate-duty``
writes the whole table to ``build/gateduty/gate_duty.txt``.

Why the enable is wider
-----------------------

The five banks with the most wasted flop-cycles are the read registers of
the factor store's ports B and A, the old terms of the sliding sum and the
read registers of the real and imaginary running sums. The reasons, from the
RTL around each:

- ``u_copy_b.u_read_data`` and ``u_copy_a.u_read_data`` (``hbf_sram_factor``).
  The read register loads one cycle after every port read (``read_pending``).
  The solver program of ``scripts/schedule.py`` reads each operand of each
  operation from the factor store, so when consecutive reads of a port need
  the same value, the port reads the same address again into a register that
  already holds the word. A bind on the wrapper showed that all 3,024 (port B)
  and 2,268 (port A) unchanged loads of the run repeated the port's previous
  address. Port B repeats mostly at ``Y_BASE + 4`` to ``Y_BASE + 7`` (2,520 of
  them), the solved ``w_k`` that the back substitution multiplies into every
  ``U(i,k)`` with ``i < k``. Each lane repeats 12 of the 119 port B reads and
  9 of the 156 port A reads of a window.
- ``g_old_term[4]`` and ``[5]`` (``hbf_slide``). The 64 terms of a sample are
  packed three to a ring word, so the last of the 22 words holds one term, in
  slot 3, and ``g_new_term`` slots 4 and 5 are not loaded for it. The ring
  word is written with the values these slots still hold from word 19. The
  old-term slots load on ``ring_capture_old`` and the word parity alone, so
  reading that word back captures values they already hold, once a frame
  (2,510 of 2,761 loads change, against all 2,761 in slots 0 to 3).
- ``u_sum_re.u_read_data`` and ``u_sum_im.u_read_data`` (``hbf_sram_sum``). In
  the first frame of the line the steps read all 36 real and 28 imaginary
  running sums, and the adder discards them (``kept_re`` and ``kept_im`` are
  zero while ``frame_first``). All 64 unchanged loads fall there, and the
  macro model and the register both start at zero in simulation, so they
  change nothing. In silicon they would change the register but still go
  unused, and a read enable without ``frame_first`` would skip them.

``u_input.u_shadow`` and ``u_input.u_line`` each load once, with the
workload's configuration, which equals the reset values.

Estimate
--------

The sign-off power report of release 1.1 (run r20) gives 15.41 mW to the 17,775
registers on the workload at TT, and 0.21 mW to the 204 clock gates. The
estimate assumes that a register's clock pin draws the same energy at every
edge that it sees, whether its data holds or changes, and that the 15.41 mW
are shared among the registers in proportion to the edges they see. The
6,513 registers outside the ``hbf_en_reg`` gates see every edge, and the
11,262 gated flops see 376.4 edges a cycle, so 6,889 clocked flops an edge
share the power, 2.24 uW each (2.0 fJ an edge at 1.12 GHz).

=================================  ================  ==============
bank                               wasted an edge    saving, at most
=================================  ================  ==============
``u_copy_b.u_read_data``           5.78 flops        0.0129 mW
``u_copy_a.u_read_data``           4.34 flops        0.0097 mW
``g_old_term``                     0.55 flops        0.0012 mW
``u_sum_re.u_read_data``           0.07 flops        0.0002 mW
``u_sum_im.u_read_data``           0.05 flops        0.0001 mW
all banks                          10.80 flops       0.024 mW
=================================  ================  ==============

Gating every bank exactly on its data change would save at most 0.024 mW,
0.16% of the register power. It is an upper estimate, because the register
power also holds leakage and the internal power of data changes, neither of
which an idle edge costs, and because an exact gate would need a compare in
front of it. The first-frame running-sum loads are unchanged only in
simulation. On the same assumption the gated banks take 0.84 mW and the
ungated registers 14.57 mW, so the register clock power lies in the
registers without a gate, not in the width of the enables.

The repeated factor-store reads also clock the macros. At the specification's
3.01 mW for a pin enabled in every cycle, the repeat duties of 0.0339 on port A
and 0.0451 on port B in both lanes come to about 0.48 mW of memory clock power
on the memories' Liberty, which charges every enabled edge. A program that
left the port idle for a repeated address and kept the read register would
save that with the register's 0.023 mW. It must then also make sure that no
write to that address lies between the two reads.

Failure check
-------------

The table script fails on a log it cannot trust. Line 15 of the run log
garbled, then an empty log::

  $ sed '15s/enabled 1 /enabled one /' build/gateduty/run.log > build/garbled.log
  $ python3 scripts/gate_duty.py build/garbled.log
  gate_duty: reading build/garbled.log
  gate_duty: FAIL build/garbled.log:15: cannot parse 'GATE_DUTY helicon_bf_tb.dut.u_input.u_shadow.u_gate_duty width 50 cycles 33481 enabled one changed 0'
  exit 1
  $ python3 scripts/gate_duty.py build/empty.log
  gate_duty: reading build/empty.log
  gate_duty: FAIL build/empty.log has no BENCH PASS line, so its counts are not taken
  exit 1

A log with the ``BENCH PASS`` line removed fails the same way.

Not measured
------------

- Only ``+test=workload`` at LANES 2, seed 1. The stall, gap and reset tests
  were not run with the counters.
- The RTL, not the netlist. Flops are counted from each bank's ``WIDTH``,
  and synthesis may have removed constant or unused bits. The 191 gates match
  the synthesized count, but no bank's flops were checked in the netlist and
  no gate-level simulation was run.
- Changes per word. A load that changes one bit counts as a change for the
  whole bank, so bits that hold inside a changing word are not counted.
- The clock gates, the gated clock nets and the clock tree are outside the
  estimate.
- Cycles in reset are not counted, so ``u_shadow`` and ``u_line`` loads of
  the reset values are left out.

Conclusion
----------

The enables stay as they are. The specification gives the result in its
section Reset and clocking.
