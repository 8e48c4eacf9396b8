helicon-bf interface
====================

This document gives everything that you see at the ports of ``helicon_bf``:
the ports, the two streams, the configuration beat, line handling, reset and
the outcome wherever two requests meet. The function itself is given in the
specification (doc/plan.rst). Every port is registered at the block's edge.

Ports
-----

=============  =====  =====  ======  =================================================
port           dir    width  edge    function
=============  =====  =====  ======  =================================================
``clk``        in     1      west    clock, 892.8 ps
``rst_n``      in     1      west    reset, active low, asynchronous to the block
``in_valid``   in     1      west    input beat valid
``in_ready``   out    1      west    input beat accepted when both are high
``in_type``    in     1      west    1 for a configuration beat, 0 for a sample beat
``in_data``    in     128    west    beat contents
``out_valid``  out    1      east    output valid
``out_ready``  in     1      east    output taken when both are high
``out_data``   out    64     east    output, complex FP32
``scan_en``    in     1      west    scan shift enable, 0 in functional mode
``scan_in``    in     16     west    scan chain inputs
``scan_out``   out    16     west    scan chain outputs
=============  =====  =====  ======  =================================================

Input stream
------------

A beat is transferred at a rising edge of ``clk`` at which ``in_valid`` and
``in_ready`` are both high. ``in_type`` and ``in_data`` must be stable while
``in_valid`` is high. The block accepts at most one beat a cycle and lowers
``in_ready`` when its FIFO cannot take more. ``in_valid`` may rise and fall
at any time, and a beat offered while ``in_ready`` is low is simply offered
again.

Sample beat
~~~~~~~~~~~

A sample is eight consecutive sample beats. Beat ``b`` (``b = 0..7``) of a
sample carries channels ``4b`` to ``4b + 3``:

==============  ================================================
bits            contents
==============  ================================================
32k+15:32k      I of channel ``4b + k``, 16-bit two's complement
32k+31:32k+16   Q of channel ``4b + k``, 16-bit two's complement
==============  ================================================

Configuration beats may stand between sample beats. They are not counted as
sample beats, so a sample's beat count goes on after them.

Configuration beat
~~~~~~~~~~~~~~~~~~

==========  ========  ===========  =====================================================
bits        field     reset value  meaning
==========  ========  ===========  =====================================================
31:0        ``eps``   0x3C800000   diagonal loading factor, FP32 (1/64 at reset)
34:32       ``K``     2            window half-length, 0 to 4
47:35       reserved  (ignored)
63:48       ``N``     256          line length in samples
127:64      reserved  (ignored)
==========  ========  ===========  =====================================================

Out-of-range fields are handled as follows.

- ``K`` of 5, 6 or 7 is taken as 4.
- ``N = 0`` is taken as 65536.
- An ``eps`` of +0 or a positive subnormal (sign bit clear, exponent field
  zero) is taken as +0, which means no loading.
- An ``eps`` that is negative (sign bit set, -0 and negative subnormals
  included), infinite or NaN marks a damaged beat. Its ``eps`` is taken as
  the reset value, 1/64 (0x3C800000), and its ``K`` and ``N`` follow the
  rules above.

Lines
~~~~~

The first sample after reset starts a line. A line of ``N`` samples ends
with its ``N``-th sample, and the next sample starts a new line. Each line
uses the configuration of the last configuration beat received before the
last beat of its first sample, or the reset values if there was none. A
configuration beat received after that applies to the next line, even if
the current line has not ended. Back-to-back configuration beats are
allowed, and only the last one before a line counts. A line gives
``N - 2K`` outputs, one for each sample ``c`` with ``K <= c <= N - 1 - K``,
in order, and a line of fewer than ``2K + 1`` samples gives none. There is
no end-of-line marker on either stream.

Output stream
-------------

An output is transferred at a rising edge at which ``out_valid`` and
``out_ready`` are both high. ``out_data`` holds the real part of ``z`` in
bits 31:0 and the imaginary part in bits 63:32, both FP32. Once
``out_valid`` is high it stays high, with ``out_data`` unchanged, until the
output is taken, except when reset intervenes. ``out_ready`` may stay low as
long as you wish: the block holds up to four results, the one in
``out_data`` included, then stops starting solver programs, then stops
starting frames, and its FIFO fills and lowers ``in_ready``. No input beat or result is lost, and the outputs are the same
bit for bit as without the stall.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

With ``LANES = 2`` the block takes one sample every 128 cycles and gives one
output every 128 cycles. A window's latency is counted from the rising edge
at which the last beat of the sample that completes it is accepted (into the
input port register) to the rising edge at which its result is loaded into
the ``out_data`` register, where it is visible with ``out_valid`` high. With
input at or below one sample every 128 cycles (the last beats of consecutive
samples at least 128 cycles apart) and ``out_ready`` high, the latency is the
same for every window and at most 640 cycles (five output intervals), once
no earlier sample waits in the FIFO. A backlog left by an output stall adds
its frames to the latency until slower input drains it.

Reset
-----

``rst_n`` is sampled by a two-stage synchronizer, so the block's reset
follows ``rst_n`` by two to three cycles, on both edges. ``rst_n`` must stay
low for at least 4 rising edges of ``clk``; a shorter pulse may be missed.
The reset clears the FIFO, the register file's valid state, every sequencer
and pipeline valid bit that controls the data flow, the output buffer, the
line counters and the shadow and line configurations, which return to their
reset values. Data in the datapath and the memories is not cleared and is
never used before it is written again. The valid bits inside the arithmetic
units, which only open their stages' clock gates, are not reset and drain
within 10 cycles of the reset.

While the block is in reset ``in_ready`` and ``out_valid`` are low, from the
first cycle of its internal reset to the last. ``in_ready`` stays high
through the third rising edge that samples ``rst_n`` low, so up to three
beats are accepted after ``rst_n`` falls, and all of them are discarded, as
is every output not yet taken. ``in_ready`` is high again from the third
rising edge that samples ``rst_n`` high, and the first beat after it starts
the first line. A beat offered in the first cycle after reset ends waits for
``in_ready`` like any other.

Where requests meet
-------------------

================================================  ==========================================================
case                                              outcome
================================================  ==========================================================
configuration beat while a line is in progress    applies to the next line
two configuration beats before a line             the later one applies
configuration beat between the beats of a         applies to that line if the line's first sample has not
line's first sample                               yet received its last beat, else to the next line
damaged configuration beat                        follows the rules above like any other, with ``eps`` 1/64
sample complete while the ``next`` slot is full   its beats wait in the FIFO
FIFO full                                         ``in_ready`` is low; no beat is lost
output buffer full                                solver programs and then frames wait; nothing is lost
reset during a transfer                           the transfer is discarded, see Reset
================================================  ==========================================================

Scan
----

``scan_en`` high selects the shift path of all 16 chains, from ``scan_in[c]``
to ``scan_out[c]``, at up to 200 MHz, and holds the chip enable and write
enable of every memory inactive. While ``scan_en`` is high every register
clock gate is open and every memory's clock is gated off. In functional
mode ``scan_en`` must be 0, and ``scan_out`` then carries no function.
