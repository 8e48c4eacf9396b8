helicon-bf specification
========================

helicon-bf is a 32-channel minimum-variance (Capon) receive beamformer for one
image line, delivered as an ASAP7 hard macro that closes at 1.12 GHz at the SS
corner (0.63 V, 100 C). It takes delay-aligned complex samples from the
focusing unit, forms the spatially smoothed 8x8 covariance of each depth
sample over 25 subarrays, sums it over a sliding temporal window, loads its
diagonal, solves for the distortionless weights of a steering vector of ones
and sends one complex FP32 output per depth sample. The scanner ASIC carries
16 instances, one per parallel receive line.

The ports, fields and registers that you see from outside are given in the
interface document (doc/interface.rst). This document gives the function, the
arithmetic that the reference model fixes, the units, the clocking and the
physical plan.

Sizing
------

The parameter ``LANES`` is the number of complex multiply-accumulate lanes in
the covariance unit and in the solver. It is accepted from 1 to 3 and the
build uses 2. A frame lasts ``F = ceil(256 / LANES)`` cycles, and one output
is produced every frame.

======  ====  ================  ==================  ===============
LANES   F     output interval   factor macros       latency limit
======  ====  ================  ==================  ===============
1       256   256 cycles        2                   1280 cycles
2       128   128 cycles        4                   640 cycles
3       86    86 cycles         6                   430 cycles
======  ====  ================  ==================  ===============

At 1.12 GHz and ``LANES = 2`` one output every 128 cycles is 8.75 MS/s per
line. The latency limit is five output intervals, from the input port
register of the last beat of the sample that completes a window to the
output port register of that window's result.

Function
--------

Samples
~~~~~~~

A sample is one depth sample of all 32 channels, ``x[0]`` to ``x[31]``, each
a complex value with 16-bit two's complement real (I) and imaginary (Q)
parts. It arrives as eight sample beats, channels 0 to 3 first.

Spatial covariance
~~~~~~~~~~~~~~~~~~

For each sample the covariance unit forms, exactly in integers, the upper
triangle of the smoothed covariance

``R_s(i, j) = sum over l = 0..24 of x[l+i] * conj(x[l+j])``, for
``0 <= i <= j <= 7``,

with ``x * conj(y) = (xr*yr + xi*yi) + (xi*yr - xr*yi) i``. The 36 entries
are numbered by diagonal: entry ``e`` of diagonal ``d = j - i`` is
``e = offset(d) + i`` with ``offset(d) = 8d - d(d-1)/2``, so entries 0 to 7
are the real diagonal and entry 35 is ``R_s(0, 7)``. A spatial entry needs
37 bits. The subarray sums ``s_i = sum over l = 0..24 of x[l+i]``, for
``i = 0..7``, need 21 bits for each part.

Lines and windows
~~~~~~~~~~~~~~~~~

A line is a run of ``N`` samples. Each line takes the configuration (loading
factor ``eps``, window half-length ``K``, length ``N``) of the last
configuration beat whose position in the input stream lies before the last
beat of the line's first sample. A configuration beat that arrives in the
middle of a line, or between beats of a sample other than a line's first,
applies to the next line. When a line ends, the next sample starts a new
line with the configuration then in force.

Sample ``n`` of a line (``n = 0..N-1``) updates the windowed sum ``S`` of
every entry:

- ``n = 0``: ``S = R_s[n]``
- ``1 <= n <= 2K``: ``S = S + R_s[n]``
- ``n >= 2K + 1``: ``S = S + R_s[n] - R_s[n - 2K - 1]``

The window centred on sample ``c = n - K`` is complete when ``n >= 2K``. A
line of ``N`` samples therefore gives ``N - 2K`` outputs, for centres ``K``
to ``N - 1 - K``, and a line shorter than ``2K + 1`` samples gives none. A
windowed entry needs 40 bits, and every
sum is held in 48 bits.

Loading
~~~~~~~

For a complete window every entry of ``S`` is converted to FP32 with
round-to-nearest-even. The trace ``T`` is the exact integer sum of the eight
diagonal entries of ``S``, converted to FP32 once. The loading is
``delta = fmul(fmul(eps, fp(T)), 0.125)``, and each diagonal entry becomes
``R(j, j) = fadd(fp(S(j, j)), delta)``. The off-diagonal entries are
``R(j, i) = fp(S_re(j, i)) + fp(S_im(j, i)) i`` for ``j < i``. The centre
sample's subarray sums are converted to FP32 (exactly, since they have 21
bits).

Solver
~~~~~~

The solver factors ``R = U^H U`` with ``U`` upper triangular, solves
``U^H y = 1`` and ``U w' = y``, and forms ``den = y^H y``. Every dot product
starts from its leading term and subtracts (or adds) its products one at a
time in the order given, each product rounded before the sum. The complex
operations are defined in the section on arithmetic.

For ``j = 0..7``:

- ``d_j = R(j, j)``, then for ``k = 0..j-1``:
  ``d_j = fsub(d_j, |U(k, j)|^2)``
- a pivot ``d_j`` that is zero or negative becomes ``2^-126`` (0x00800000)
- ``rs_j = rsqrt(d_j)``
- for each ``i = j+1..7``: ``t = R(j, i)``, then for ``k = 0..j-1``:
  ``t = csub(t, cmulc(U(k, i), U(k, j)))``, and ``U(j, i) = cscale(t, rs_j)``
- ``t = 1 + 0i``, then for ``k = 0..j-1``:
  ``t = csub(t, cmulc(y_k, U(k, j)))``, and ``y_j = cscale(t, rs_j)``

Back substitution runs in column order. ``w'_7 = cscale(y_7, rs_7)``. Then,
for ``k = 7`` down to 1, the new ``w'_k`` is subtracted from every row
above: for each ``i < k``, ``t_i = csub(t_i, cmul(U(i, k), w'_k))``, where
``t_i`` starts as ``y_i``, and when ``k = i + 1`` has been subtracted,
``w'_i = cscale(t_i, rs_i)``. Row ``i`` therefore subtracts its terms for
``k = 7`` down to ``i + 1``.

The denominator starts at +0 and adds ``|y_k|^2`` for ``k = 0..7``:
``den = fadd(den, |y_k|^2)``, and ``r = recip(den)``.

Output
~~~~~~

The weights are ``w_i = cscale(w'_i, r)``. The output starts at ``+0 + 0i``
and adds, for ``i = 0..7``, ``z = cadd(z, cmulc(s_i, w_i))``, which is the
sum over subarrays of ``conj(w_i) * s_i``. ``z`` is sent with its real part
in bits 31:0 and its imaginary part in bits 63:32.

Arithmetic
----------

FP32
~~~~

All floating-point values are IEEE 754 binary32, with these rules:

- A subnormal input is taken as a zero of the same sign.
- The exact result is rounded to 24 significant bits, to nearest with ties
  to even, with no bound on the exponent. A rounded result below ``2^-126``
  in magnitude becomes a zero of its sign, and one above the largest finite
  value becomes an infinity of its sign.
- An exact sum of zero is +0, except that the sum of two negative zeros is
  -0. ``fsub(a, b)`` is ``fadd(a, -b)``.
- Every NaN result is 0x7FC00000. Infinity minus infinity and zero times
  infinity give NaN.
- No operation is fused.

Complex operations are built from these, in exactly this form:

=====================  ===============================================  ==============================================
operation              real part                                        imaginary part
=====================  ===============================================  ==============================================
``cmul(a, b)``         ``fsub(fmul(ar, br), fmul(ai, bi))``             ``fadd(fmul(ar, bi), fmul(ai, br))``
``cmulc(a, b)``        ``fadd(fmul(ar, br), fmul(ai, bi))``             ``fsub(fmul(ai, br), fmul(ar, bi))``
``csub(t, p)``         ``fsub(tr, pr)``                                 ``fsub(ti, pi)``
``cadd(t, p)``         ``fadd(tr, pr)``                                 ``fadd(ti, pi)``
``cscale(a, s)``       ``fmul(ar, s)``                                  ``fmul(ai, s)``
``|a|^2``              ``fadd(fmul(ar, ar), fmul(ai, ai))``             (not formed)
=====================  ===============================================  ==============================================

``cmulc(a, b)`` is ``a * conj(b)``. Integer to FP32 conversion rounds to
nearest even; zero converts to +0.

Reciprocal square root and reciprocal
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both functions use one Goldschmidt step from a seed that is interpolated in
a table, on the significand normalized by its leading one (the hidden bit),
after the divider of *Hardware divider based on the Goldschmidt algorithm
for FPGA implementation*, section II. All quantities below are unsigned
integers unless marked signed, ``>>`` truncates (an arithmetic shift for a
signed value), and a fraction of ``W`` bits means a value scaled by ``2^W``.

Special inputs come first. For ``rsqrt``: NaN gives NaN; a zero (or
subnormal) gives +inf; any other negative value gives NaN; +inf gives +0.
For ``recip``: NaN gives NaN; a zero gives an infinity of its sign; an
infinity gives a zero of its sign. For a normal input with biased exponent
``E`` and fraction ``f``, let ``M = 2^23 + f`` and ``e = E - 127``. The
seed tables hold, for segment ``i`` from ``a`` to ``b`` of the argument,
``C0[i] = round(2^17 * g(a))`` and ``C1[i] = round(2^17 * (g(a) - g(b)))``,
where round gives the nearest integer (ties away from zero) and ``g`` is the
function.

``rsqrt``, with ``g(m) = 1 / sqrt(m)``:

1. ``p = 1`` if ``e`` is odd, else 0. ``u = M << p`` (23 fraction bits,
   ``1 <= u < 4``), and ``e' = e - p``.
2. The segment is ``i = 64p + f[22:17]``, from ``a = (1 + j/64) * 2^p`` to
   ``b = (1 + (j+1)/64) * 2^p`` with ``j = f[22:17]``. With
   ``t = f[16:7]``, the seed is ``y0 = C0[i] - ((C1[i] * t) >> 10)``
   (17 fraction bits).
3. ``g = (u * y0) >> 10`` and ``h = y0 << 12`` (30 fraction bits).
4. ``r = 2^29 - ((g * h) >> 30)``, signed.
5. ``h1 = h + ((h * r) >> 30)``, and ``q = 2 * h1`` (30 fraction bits).
6. The result is ``q * 2^(-e'/2)``, rounded to 24 significant bits to
   nearest even from the bits of ``q``.

``recip``, with ``g(m) = 1 / m``:

1. The segment is ``j = f[22:17]``, from ``a = 1 + j/64`` to
   ``b = 1 + (j+1)/64``. With ``t = f[16:7]``,
   ``y0 = C0[j] - ((C1[j] * t) >> 10)``.
2. ``D = (M * y0) >> 10`` (30 fraction bits) and ``k = 2^31 - D``.
3. ``q = ((y0 << 13) * k) >> 30`` (30 fraction bits).
4. The result is ``q * 2^-e`` with the input's sign, rounded to 24
   significant bits to nearest even from the bits of ``q``, and flushed to
   zero if it lies below ``2^-126``.

In step 6 and step 4 rounding looks at the bit below the 24th significant
bit of ``q`` and the OR of all lower bits of ``q``; a carry out of the
significand raises the exponent. The reference model gives both functions
for every input, and the tables with their generator.

Pivots
~~~~~~

A pivot ``d_j`` that is +0, -0 or negative is replaced by ``2^-126`` before
its reciprocal square root, so a singular window (silence with ``eps = 0``)
gives a defined output. A NaN pivot stays NaN. The reciprocal of infinity is
zero. A window of rank one with ``eps = 0`` can still overflow in the
substitutions, and its output is then NaN, as the model gives it. Below
about ``2^-16`` a window of nearly rank one can give an output far from the
minimum-variance result, and below about ``2^-20`` a NaN, as the model gives
it.

Units
-----

The data flow runs from west to east.

::

   in_* -> input stage -> FIFO (2 x 64x64 2P) -> register file (2 slots, 2*LANES read ports)
        -> covariance lanes -> sample terms ring (2 x 256x64 SP) and running sum (2 x 128x64 SP)
        -> converter -> solver lanes, each with two factor macros (2 x 128x64 2P) -> output stage -> out_*

Every unit is a module with the prefix ``hbf_`` in a file of its own name
under ``rtl/``. ``hbf_pkg`` holds the frame control word and the shared
constants.

Input stage (``hbf_input_stage``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The input port registers feed a FIFO of 64 entries of 128 bits, built from
two 64x64 two-port macros side by side behind ``hbf_sram_fifo``, with the
type bit of each entry in a 64-entry flop array beside them. ``in_ready``
is a register that counts every beat already accepted, the one in the port
register included, so that an accepted beat always finds a free entry. At
the FIFO output a configuration beat updates the shadow configuration and a
sample beat is written as one row of the register file's ``next`` slot. The
stage counts beats and samples. When the last beat of a sample is written
it marks the slot full and, for a line's first sample, copies the shadow
configuration into the line configuration that travels with the sample.
Configuration beats therefore never wait, and the last one before a line's
first sample applies to that line. Before the shadow configuration is
loaded, a damaged ``eps`` (sign bit set, so -0 and negative subnormals too,
infinite or NaN) is replaced by the reset value 1/64, and a positive
subnormal one by +0, as the interface document gives.
Sample beats wait at the FIFO output while the ``next`` slot is full.

Register file (``hbf_regfile``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two slots of 32 channels of 32 bits. The ``next`` slot is written one beat
row of 128 bits at a time, each row behind its own clock gate. At the start
of a frame the ``current`` slot loads the whole ``next`` slot, which is then
free again. Each covariance lane has two read ports on ``current``, each a
32-to-1 multiplexer of 32 bits with a registered output, so operands arrive
one cycle after their channel numbers.

Frame sequencer (``hbf_frame_seq``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A frame starts when the next sample is complete in the ``next`` slot, the
previous frame has ended, and the solver buffer that will receive its window
(if it completes one) is free or will be freed by its running program within
24 cycles. At the start the sequencer latches the frame control word:

================  ======  ====================================================
field             bits    meaning
================  ======  ====================================================
``eps``           32      loading factor of the sample's line
``k``             3       window half-length of the sample's line
``first``         1       the sample is its line's first
``subtract``      1       ``n >= 2K + 1``: the oldest sample is subtracted
``complete``      1       ``n >= 2K``: the window centred on ``n - K`` completes
``slot_new``      4       ring slot of this sample (sample count modulo 10)
``slot_old``      4       ring slot of sample ``n - 2K - 1``
``slot_centre``   4       ring slot of sample ``n - K``
``lane``          2       solver lane of the window (window count modulo LANES)
``buffer``        1       buffer in that lane (window count / LANES, modulo 2)
================  ======  ====================================================

The word travels with the frame's entries through the sliding sum and the
converter, which never read the line counters or the configuration. The
last entries of a frame are still being summed up to 20 cycles into the
next frame, which may belong to another line with another configuration.

Covariance unit (``hbf_cov_unit``, ``hbf_cov_lane``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Along a diagonal, ``R_s(i+1, j+1) = R_s(i, j) + x[i+25] * conj(x[j+25]) -
x[i] * conj(x[j])``. A diagonal costs 25 products for its first entry and
two for each later one, ``39 - 2d`` in all, and the eight diagonals cost 256
products.

.. list-table::
   :header-rows: 1

   * - LANES
     - diagonals per lane
     - products
   * - 1
     - lane 0: all
     - 256
   * - 2
     - lane 0: 0, 1, 6, 7; lane 1: 2, 3, 4, 5
     - 128, 128
   * - 3
     - lane 0: 0, 1 and 10 terms of the first sum of 7; lane 1: 2, 4, 5 terms
       of the first sum of 6 and 15 terms of 7; lane 2: 3, 5 and the rest of 6
     - 86, 86, 84

At ``LANES = 3`` the partial first sums of diagonals 6 and 7 are merged by
one extra 48-bit add before their diagonals go on. A lane is a pipelined
16 x 16 complex multiplier followed by a single-cycle accumulator,
``acc <= (first ? 0 : acc) + (subtract ? -p : p)``, 48 bits for each part,
driven by a static schedule that a script generates for each lane and
``LANES``. Lane 0's operands on diagonal 0 form the subarray sums, so a
21-bit accumulator beside lane 0 produces ``s_0`` to ``s_7`` in the same
frame.

Sliding sum (``hbf_slide``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each new entry is written into the sample terms ring, and its running sum
is updated by read-modify-write, ``S <= S + R_s[m] - R_s[m-2K-1]``, or
``S <= R_s[m]`` for a line's first sample. The ring is two 256x64
single-port macros side by side (128-bit words) with 10 slots of 25 words:
the 64 real components of a sample's entries, 37 bits three to a word
(22 words), then its 16 subarray-sum components, 21 bits six to a word
(3 words). The running sum is two 128x64 single-port macros, the real part
of entry ``e`` at address ``e`` of one and its imaginary part at address
``e`` of the other, 48 bits each. For a complete window the updated entries
and the centre sample's subarray sums go on to the converter with the frame
control word.

Converter (``hbf_convert``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

For a complete window it converts every updated entry to FP32, forms the
trace and the loading, adds the loading to the diagonal entries and
converts the subarray sums. It writes the 28 off-diagonal entries and the
eight subarray sums into the window's buffer in its solver lane, and the
eight loaded diagonal entries into that lane's pivot registers. The first
write of a window comes at least 25 cycles after its frame started, and an
assertion checks that its buffer is free then.

Solver lanes (``hbf_solver_lane``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Windows are dealt round-robin to the lanes. A lane is a complex FP32
multiply-accumulate unit (four multipliers and four adders, each two
pipeline stages), a reciprocal square root and reciprocal unit of at most 12
cycles, a small accumulator register file, and a static program generated
by a scheduling script. Each lane owns two factor macros (128x64 two-port,
behind ``hbf_sram_factor``) that hold identical copies of its two window
buffers, so that the two operands of an operation are read from different
macros in the same cycle. A buffer holds 44 complex words:

========  ===========================================================
address   contents
========  ===========================================================
0-27      ``R(j, i)`` for ``j < i`` in entry order (entry ``e`` at
          ``e - 8``), replaced by ``U(j, i)``
28-35     ``y_0`` to ``y_7``, replaced by ``w'_0`` to ``w'_7``
36-43     subarray sums ``s_0`` to ``s_7``
========  ===========================================================

Buffer 0 starts at address 0 and buffer 1 at address 64. The pivots ``d_j``
and their reciprocal square roots, and the denominator's reciprocal ``r``,
are held in flip-flops.

The program computes the factor by columns with the forward substitution
interleaved, then back substitution in column order and the denominator.
Its dependency chain is ``8 T + 116`` cycles for a reciprocal square root
latency ``T``, and ``T`` must be at most 12. The program is at most 240
cycles long, including its last 8 cycles, which are kept free for the output
stage to copy ``w'`` and the subarray sums over both read ports. It writes
in at most every other cycle and leaves the write ports to the converter's
queue in between. The scheduling script reports the program's length and
critical path and fails above these figures.

A lane starts a program when its window's buffer is fully written, every
earlier window's program has started, the last program of any lane started
at least 64 cycles before, and the output buffer has room for one more
result, counting those in progress. A running program therefore always ends
on time and frees its buffer.

Output stage (``hbf_output_stage``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the program's last 8 cycles it copies ``w'`` and the subarray sums (16
words, two a cycle) and ``r`` into its own buffer. It then forms the weights
and the output with one FP32 multiplier and one adder in the order of the
section on output, in at most 60 cycles, and sends ``z`` through a
four-entry output buffer to the ``out_data`` register. The count of four
includes the result in ``out_data`` until it is taken: a result counts from
its program's start, and no program starts while four are counted.

Memories
~~~~~~~~

=================  ======================  =====  =========================  =======================
store              macro                   count  organization               accesses per frame
=================  ======================  =====  =========================  =======================
FIFO               ``fakeregfile_64x64``   2      64 x 128, same address     8 writes, 8 reads
sample terms ring  ``fakeram_256x64``      2      256 x 128, 10 slots of 25  25 writes, 25 reads
running sum        ``fakeram7_128x64``     2      real and imaginary, 36     36 reads, 36 writes
factor store       ``fakeregfile_128x64``  4      two per lane, copies       see the solver
=================  ======================  =====  =========================  =======================

Every macro sits behind an ``hbf_sram_*`` wrapper, which also holds chip
enable and write enable inactive while ``scan_en`` is high. The project
writes its own simulation model of each macro (``models/``), because the
128x64 single-port macro and the register files ship without a usable one.
All macros read synchronously: data appears after the clock edge that takes
the address, and the wrappers register it once more.

Memory clock gating
~~~~~~~~~~~~~~~~~~~

Each clock pin of a macro is driven by a clock gate (``hbf_clock_gate``) in
its wrapper, enabled by the same port enable that drives the macro's
``wen_in``, ``ren_in`` or ``ce_in``. The two macros of the FIFO and of the
ring share their gates, so 13 gates drive the 16 clock pins. A macro does
nothing at an edge with its port disabled, so the function is unchanged. The
gates' test enable is tied low, and a memory therefore stays unclocked during
scan shift, when its enables are held low.

The memories' Liberty charges 1.345 pJ at every rising and every falling
edge of a clock pin, whether or not the port is enabled. That is 3.01 mW a
pin at 1.12 GHz, and 48.2 mW for the 16 pins. A gated pin draws it only in
the cycles in which its port is enabled. The table gives those cycles in a
frame of 128 cycles in the middle of the workload's line (one sample a
frame, ``LANES = 2``), as the memory clock bench (``tests/unit/memclock``)
counts them over 128 frames, and the clock-pin power at the typical corner.

==================  ====  ==============  ===========  ===========  ===========
port                pins  enabled cycles  ungated, mW  gated, mW    saving, mW
==================  ====  ==============  ===========  ===========  ===========
factor store write  4     40              12.05        3.77         8.29
FIFO write          2     8               6.03         0.38         5.65
FIFO read           2     8               6.03         0.38         5.65
ring                2     50              6.03         2.35         3.67
factor read, B      2     59.5            6.03         2.80         3.22
factor read, A      2     78              6.03         3.67         2.35
running sum, imag   1     56              3.01         1.32         1.69
running sum, real   1     72              3.01         1.69         1.32
total               16                    48.21        16.36        31.85
==================  ====  ==============  ===========  ===========  ===========

The factor stores' figures follow from the solver program. A window's
program of 226 cycles reads port A in 156 cycles and port B in 119, and
writes both copies in 44, and the converter's queue adds 36 writes. Each lane
runs one window in two frames. The imaginary running-sum macro holds only the
28 off-diagonal entries, so it is enabled in 56 cycles, against 72 for the
real one. At the start of a line and during an output stall the ports are
idle more often, so over a whole run the saving is a little larger. The
gates' own power is about 0.01 mW each.

Every gate enable is a same-cycle setup path from registers on ``clk`` to
the gate, which must see its enable stable before the rising edge. Because a
gate sits ahead of its macro on the clock tree, the enable has less time
than the macro's own enable pin, by the gate's delay and the wire to the
macro. ``scan_en`` enters every enable through one AND gate. It is constant
in both timing modes, so that input is not timed there.

==================  ==========================================================
port                enable comes from
==================  ==========================================================
FIFO write          the ``port_valid`` register of the input stage
FIFO read           ``issue``, through the FIFO count, the type flag that the
                    read pointer selects and the frame start (about 13 levels
                    in synthesis, the longest enable)
ring                the ``ring_enable`` register of the sliding sum
running sum         the ``sum_enable_re`` and ``sum_enable_im`` registers
factor read         the program's control word register
factor write        the control word's write enable, or the converter queue's
                    count register when it is not zero
==================  ==========================================================

In shift mode the case analysis holds every memory gate closed, so no clock
reaches the macros and the paths from their outputs to the read registers
are not timed. They carry no data during shift.

Timing of one window
--------------------

=======================================================  ====================
step                                                     cycles, LANES = 2
=======================================================  ====================
input port register of the last beat to the register     6
file
covariance frame and lane pipeline                       128 + 8
running-sum update and conversion of the last entry      12
solver program                                           at most 240
output stage                                             at most 60
output buffer to the ``out_data`` register               2
total, against the limit of 640                          at most 456
=======================================================  ====================

At ``LANES = 3`` the same steps give at most 414 cycles against 430. With
input at or below one sample per frame (the last beats of consecutive
samples at least a frame apart) and ``out_ready`` high, every window has the
same latency once no earlier sample waits in the FIFO, which lets the
scanner align each line by a fixed offset. Faster input waits in the FIFO,
and a low ``out_ready`` stalls the pipeline from the back. A backlog left by
an output stall adds its frames to the latency until slower input drains
it.

A buffer is free again ``F + 20 + P + 8`` cycles after its frame started,
for a program of ``P`` cycles, and is needed again ``2 * LANES * F + 25``
cycles after that frame. With ``P <= 240`` this holds at every ``LANES``, so
the frame start rule never delays full-rate input. After a long output
stall it does: a frame may then start only once its buffer's program is
within 24 cycles of its end, so the converter never meets a busy buffer.

Reset and clocking
------------------

One clock, ``clk``, at 892.8 ps. ``rst_n`` passes through a two-stage
synchronizer (``hbf_reset_sync``) and a third register, and the synchronized
reset is applied synchronously to control state only: the valid bits of the
data flow, FIFO pointers, sequencers, line counters and the shadow and line
configurations. The valid bits inside the arithmetic units (the FP units,
the reciprocal square root pipe and the multiply-accumulate unit's operand
and first-term bits, 61 in all) only open clock gates, so they are not
reset. They drain within 10 cycles, and a stage that they open during that
time loads data that nothing reads.
Datapath registers and memory contents are not reset and are never read
before they are written. ``in_ready`` and ``out_valid`` are loaded from the
synchronizer's second stage, one cycle ahead of the internal reset, so they
are low in every cycle of the internal reset, its first included. Clock
gates (``hbf_clock_gate``, the kit's integrated clock gate with its test
enable on ``scan_en``) gate every register bank that has an enable. The
gates of the memory ports have their test enable tied low.

The gates of the register banks built from ``hbf_en_reg`` open in 4.7% of
the workload's cycles, weighted by the 11,599 flops behind them, and 98% of
the flop-cycles that they clock change the bank (``make gate-duty`` on
release 1.3's RTL, where run r21 read 3.3% and 97% for release 1.1's banks). The
loads that change nothing
are repeated reads of one factor-store address by the solver program, the
old-term slots 4 and 5 at the last ring word, which holds a single term, and
the running-sum reads of a line's first frame, which the adder discards.
Gating these banks exactly on a change would save at most 0.025 mW, so the
enables are kept as they are. Leaving a factor-store
port idle for a repeated address would also keep its macro clock off, about
0.48 mW on the memories' Liberty, and is not done either.

Register banks
~~~~~~~~~~~~~~

A register bank is the set of registers that share one load condition, their
enable, and hold their value in every other cycle. In the synthesized netlist
a register has an enable when one net at one value forces its next state to
equal its present value, or two nets do together, as an enable beside the
synchronous reset does. A condition that also fixes the present value, such
as the next state agreeing with the register, is not an enable. The
registers whose hold condition is the same form a bank, and every register
behind one clock gate belongs to that gate's bank. A register whose next
state does not read its own state loads in every cycle and is in no bank.

Every bank of 3 or more registers must be driven by a clock gate. The width
follows from the energy of one clock cycle at the TT corner (0.7 V, 25 C),
taken from the kit's sequential Liberty at a clock slew of 40 ps. The
internal energy adds the rising and the falling edge and the VDD and VSS
tables, as the power report does, and the pin's capacitance adds C V^2.

=====================================  =======  =============  =========  =========
pin, state                             C, fF    internal, fJ   CV^2, fJ   cycle, fJ
=====================================  =======  =============  =========  =========
``DFFHQNx1`` CLK, value held           0.490    1.255          0.240      1.495
``SDFHx1`` CLK, value held             0.492    1.291          0.241      1.532
``ICGx1`` CLK, enable low              2.274    0.473          1.114      1.587
``ICGx1`` CLK and GCLK, enable high    2.274    0.937 + 0.714  1.114      2.765
=====================================  =======  =============  =========  =========

The GCLK figure is read at a load of 1.44 fF, three flop clock pins. In a
cycle with its enable low the gate spares every register of the bank its
clock pin, and in every cycle it costs its own. With the enable high in a
fraction ``d`` of the cycles, a bank of ``N`` registers gains when
``N (1 - d) E_reg > (1 - d) E_low + d E_high``.

The width assumes an enable that is high in half of the cycles (``d = 0.5``),
far above the 4.7% that the gates of the banks see in the workload.
With the scan flop, which replaces every register after scan, that gives
``N > (0.794 + 1.383) / 0.766 = 2.84``, so a bank of 3 gains and a bank of 2
does not. A bank of 3 still gains while its enable is high in up to 52% of
the cycles, and a bank of 2 only below 35%. The estimate leaves out the hold
multiplexer that a gate makes unnecessary and the leakage (about 3 nW a
gate), so it errs toward fewer gates.

``make check_gating`` finds the banks in the synthesized netlist before scan,
from the functions of the cells in the Liberty files that synthesis reads,
and fails on every bank of 3 or more registers without a clock gate. Its
report lists each bank with its load condition and gate, the narrower banks,
and every register whose hold condition it could not decide. Note that a
counter's upper bits hold while its lower bits are not all ones, so part of
a counter without an enable can appear as a bank of its own.

Pipeline gating
~~~~~~~~~~~~~~~

The pipeline stages of the solver, the converter, the output stage and the
sliding sum load only when they take valid data, through a clock gate with
its test enable on ``scan_en``. Each FP unit (``hbf_fp_mul``,
``hbf_fp_add``, ``hbf_fp_from_int``) has a ``valid`` input that opens the
gate of its first stage, carries it to the gate of its result register and
gives it out as ``y_valid`` for the next unit. The reciprocal square root
unit gates each of its ten stages on its own valid pipe. The solver's
multiply-accumulate unit has no valid bits of its own, so the program
carries two: ``multiply_low`` and ``multiply_high`` are set in the cycle
that loads the operands of the multipliers 0 and 1, or 2 and 3. The product
adders and the accumulating adders follow through ``y_valid``, and the
first-term register loads with the real product adder's first stage.

A gated stage holds its last value where it used to load data that nothing
reads. That leaves the function unchanged only if no stage is read in a
cycle in which it would now differ, which is checked in three ways. A gated
register is read under the valid bit that loaded it, or by a stage that is
itself gated on the next bit of the same pipe, with two exceptions. The
imaginary accumulating adder reads the imaginary product sum whenever the
real one is valid, and after a square (``multiply_low`` without
``multiply_high``) that sum is stale, but the program never uses the
imaginary result of a square. The output stage captures its FP results on
decodes of its schedule step, from step 3 on, and its first adder results
and steps 60 and 61 are never captured, so each of its gates has a cycle of
slack at both ends of a window. The
scheduling script runs the solver program on symbols with every
multiply-accumulate stage unknown except in the cycle after it loads, and
fails when a result depends on an unknown (as it does when the scale
operations do not set ``multiply_high``). The testbench compares every
output with the model at each ``LANES``. The covariance accumulators and
every other feedback register are left as they were.

Every enable comes from a register, through at most an AND or an OR of two
register outputs, except two in the sliding sum. The gates of its ring
request registers and its centre-pair registers are enabled by the same
decode of the step counter through the schedule that feeds ``ring_enable``
and ``pair_valid``, about six levels of logic.

The share of cycles in which each group takes valid data was measured on
the workload at ``LANES = 2`` (``make stage-duty``, which counts each
gate's open cycles and the load cycles of the groups left ungated, and
takes the register counts from synthesis's register record). It prices a
cycle with the energies of Register banks: 1.532 fJ a scan flop's clock
pin, 1.587 fJ a closed gate and 2.765 fJ an open one, which at 1.12 GHz are
1.72, 1.78 and 3.10 uW. A group is gated when the registers' idle cycles
save more than its gates cost.

===========================================  =====  =========  ==========  ==========
group                                        gates  registers  share used  saving, mW
===========================================  =====  =========  ==========  ==========
reciprocal square root stages                20     1,294      0.034       2.11
multiply-accumulate, multipliers 0 and 1     10     728        0.557       0.53
multiply-accumulate, multipliers 2 and 3     10     728        0.587       0.49
multiply-accumulate, product adders          8      408        0.572       0.28
multiply-accumulate, accumulating adders     10     536        0.557       0.38
converter                                    14     619        0.145       0.88
output stage operands and FP units           5      349        0.459       0.31
sliding sum, add, update, ring and pair      4      438        0.285       0.53
covariance outputs and subarray sums         3      193        0.120       0.29
covariance lanes, products to accumulators   0      554        0.979       none
register file read ports                     0      128        0.979       none
covariance issue and subarray accumulators   0      79         0.979       none
sliding sum entry pipeline, converter        0      59         0.07-0.55   under 0.05
indices
===========================================  =====  =========  ==========  ==========

The covariance lanes and the read ports take valid data in every cycle of a
frame, and frames follow each other on the workload, so a gate there would
cost more than it saves. The small groups left at the bottom are not worth
a gate each.

The 84 new gates hold 5,293 registers, which take valid data in 34% of the
cycles, and save 5.8 mW of register clock power. The valid bits and the
program's two new bits add 61 registers clocked every cycle, 0.1 mW, so the
net saving is about 5.7 mW. The gates of the enabled banks add about 0.5 mW
more. In synthesis's register record the registers that load every cycle
without a gate fall from 6,242 to 1,004.

============================================  ===============  ===============
on the workload at TT                         before           estimate after
============================================  ===============  ===============
register power                                15.41 mW (r21)   about 9.7 mW
block                                         85.8 mW (r29)    about 80 mW
============================================  ===============  ===============

The estimate counts the clock pins alone. A stage that no longer loads
also stops its outputs and the logic behind them from toggling, and the
clock buffers behind a closed gate stop too, which the estimate leaves out.
The new gates add branches to the clock tree, which it leaves out as well.
The project's goal is therefore at most 85 mW on the workload at TT, which
keeps 5 mW above the estimate for both and stays below the 100 mW of the
limits.

Physical plan
-------------

The outline is a rectangle of 1.6:1 with its long side east-west, sized for
63% utilization of the core by the standard cells after synthesis and scan
plus the macros (3,718 um2). The floorplan follows the data flow:

======================  ====================================================
band, west to east      contents
======================  ====================================================
input, 15% of width     port registers, FIFO macros in the south-west corner
covariance, 30%         register file in the middle, lanes north and south
                        of it, ring macros on the south edge, running-sum
                        macros on the north edge
converter, 10%          next to the running-sum macros' pins
solver, 40%             lane 0 with its two macros on the south edge, lane 1
                        with its two on the north edge
output, 5%              output stage and registers next to the east pins
======================  ====================================================

Macros sit flush with the north or south core edge, each turned so that its
pin edge faces the logic it serves, with a channel for pin escape and hold
buffers and a placement blockage at its mouth. Signals use M1 to M7, with one
M7 track in three left free for the chip's sample distribution bus. M8 and
M9 carry only power. The grid has M1 and M2 rails, M5, M6 and M7 straps and
an M8 and M9 mesh. Each M7 strap is one track wide and sits on a track that
the chip leaves to the block, so that a bus wire on the next reserved track
keeps the M7 spacing. The M9 straps are the block's power pins, fed from
the chip's bumps as the integration notes place an instance. The rows beside
each macro get an M5 strap pair of their own, because the core straps stop at
the macro's halo. The clock tree is built for at most 60 ps of slew at the
clock pins at the typical corner. Its wires get a buffer every 50 um, and its
buffers are sized until the placement estimate reads at most 40 ps at the
slow corner, because routed clock nets read up to 20 ps above that estimate.
Each memory port's clock gate is then placed beside the macro clock pins that
it serves and hung on the register tree, on a net whose driver is within
80 um and which reads at most 50 ps with the gate on it, where the pins see
the mean register arrival less a lead of 25 ps. The gate drives a buffer next to it,
and the buffer the pins, because the largest gate of the kit gives 44 ps into
one pin at the slow corner and 82 ps into the two pins of a pair.

The lead follows from the memories' inputs, which ask for 50 ps of hold at
every corner against about 30 ps of clock-to-output and wire at the fast
corner. A lead of 25 ps at the slow corner is about 13 ps at the fast one,
which leaves roughly one hold buffer an input with the 10 ps margin. The
memory inputs still have over 130 ps of setup at the slow corner, and the read
paths about 600 ps, so a larger lead would only move hold buffers from the
inputs into timing margin that nothing needs. In the routed layout of release
1.1 (run r20) 76 hold buffers stand in front of the memories' 1,154 inputs,
against 150 in release 1.0.1.

Sizes and margins
~~~~~~~~~~~~~~~~~

The core area follows from the synthesized netlist. After scan the standard
cells take 13,690 um2 and the ten macros 3,719 um2, so 63% utilization needs
a core of (13,690 + 3,719) / 0.63 = 27,633 um2. The die keeps a margin of
2.16 um around the core and is 1.6 times as wide as it is high, and the flow
rounds the core height to whole groups of eight rows so that the north-edge
macros' pins stay on the M4 tracks. That gives a core of 209.952 x 129.600 um
(27,210 um2, 64.0% at the floorplan) inside a die of 214.272 x 133.920 um.
The outline is frozen with the RTL. The memory clock gates of release 1.1
added 27 um2 of cells, which the same sizing would have rounded up to a
group of rows more, so the floorplan keeps the frozen core (64.1%).

Of the 892.8 ps period, the setup uncertainty takes 27 ps and the 5% late
derate about 40 ps of a full stage. After about 60 ps of clock-to-output and
setup of the flip-flops, roughly 730 ps remain for logic and wires in a
stage. The macros' read data arrive 218 ps after the clock edge (typical view,
derated by 10% to 240 ps), so every macro output is registered before it
meets logic. The input ports carry 360 ps and the outputs 450 ps of external
delay, which leaves about 470 ps and 380 ps for the port register's own path.

A covariance lane's accumulator needs one select, a negate merge and a 48-bit
add in a cycle. In synthesis with ideal clocks it arrives at 759 ps with
90 ps of slack, and in a build for speed it arrives at 387 ps.

Full scan uses 16 chains of at most 1,500 flip-flops, stitched by location
after global placement, with ``scan_en`` buffered as a tree.

The block's size is the estimate of about 85,000 standard cells, which the
build meets with 82,462 logic cells (buffers and ties aside). The ``cells``
figure of the limits, 170,000, is a ceiling at twice the estimate rather
than a size, because synthesis settings alone move the count by half, and
the sign-off size check allows 1.5 times it.

A third of the placed cells are buffers and inverters. Their names tell
which step of the flow added them:

=========================  ==============  ==============  ======================================
added by                   release 1.0.1   release 1.1     purpose
=========================  ==============  ==============  ======================================
synthesis                  15,341          15,591          15,214 and 15,419 of them inverters,
                                                           most on the scan flops' QN outputs
hold repair                14,233          13,028          mostly on the scan path into SI
clock tree                 1,211           1,033           the register tree and memory branches
repair of slew and timing  2,525           2,249           long nets, critical paths and ports
``scan_en`` tree           841             744             the scan enable's buffer tree
=========================  ==============  ==============  ======================================

The scan flop of the kit (``SDFH``) has only an inverted output, so
synthesis keeps the register's polarity with an inverter behind each flop
that needs it, which the equivalence proof relies on. The hold buffers sit
mostly on the chains, where one flop's output feeds the next one's scan input
through a short wire and the scan input asks for more hold than the flop's
clock-to-output gives. They are needed for shift at the margin below. Only
76 of them stand in front of the memories, so the memory clock lead saves
little there. The counts are taken from the instance names in the final
DEF of each release (``hold``, ``clkbuf``, ``rebuffer``, ``input``,
``output``, ``scan``, and synthesis's numbered names).

Hold is repaired to a margin of 10 ps at every corner. Flat timing of a chip
that holds the block has read hold 4 to 6 ps worse inside a block than the
block timed alone, and the flow's figures agree with sign-off's to about a
picosecond, so 10 ps leaves the chip that room and covers the reroute after
the last repair. The last hold repair runs with the fast corner alone,
because port budgets chosen with both corners loaded can sit several
picoseconds off the fast corner's (run r12). Its port budgets count from
the register that sign-off's own timer and extraction pick at the fast corner
on the routed layout, which a step before the repair finds for each mode.
The repair's own extraction puts the registers near the mean up to a
picosecond away from sign-off's, so it would pick another one. Through
release 1.2 the repair also read its constraints before the wires, and there
took a register whose clock arrives 5 ps after sign-off's reference. The
repair aims 2 ps over the margin, because sign-off read hold at the fast
corner 0.3 ps worse than the flow on the first layout of release 1.1 (+9.8
against +10.1 ps, run r19).

The SLVT share counts the standard cells of the final layout with an SLVT
master, against all of its standard cells (buffers, hold and clock-tree cells
included, taps and fillers aside).

Spare cells
~~~~~~~~~~~

Spare cells let a small logic change after tape-out be made in the metal
layers alone. They are placed in clusters on a regular grid over the
standard-cell area, and each cluster holds the same mix. The mix follows
from the small changes that the block could need:

===============  =====  ======================================================
cell             count  used for
===============  =====  ======================================================
``NAND2x1``      3      decodes, and an OR of two inverted terms
``NOR2x1``       2      decodes, and an AND of two inverted terms
``INVx1``        4      polarity, a reset value (one at D and one at Q)
``AOI21x1``      1      a qualifier merged into a term, such as a handshake
``OAI21x1``      1      the same with the other polarity
``AO22x1``       1      a 2:1 multiplexer, with an ``INVx1`` for the select
``XOR2x1``       1      a parity or a conditional inversion
``BUFx2``        1      a repeater for a patched net that runs far
``DFFHQNx1``     1      a new state bit, such as a status flag or a
                        handshake stage
===============  =====  ======================================================

The kit has no 2:1 multiplexer, so ``AO22x1`` serves with the select and its
inverse. A change of a configuration decode (for example a class of a field
that must select a constant for a few register bits) takes two to four gates
where the netlist already has the field's terms, and up to about 15 where it
must decode an 8-bit field afresh. A handshake or a status bit takes a flop
and two or three gates, and a reset value two inverters a bit. One cluster
therefore serves any one of these changes, and a larger decode takes the
cells of two or three neighbouring clusters. The gates are of size x1, which
keeps a cluster small and drives the patched nets below within the kit's
slew limits. ``BUFx2`` repowers a net that must reach beyond a cluster.

Every spare input in a cluster is tied low by one ``TIELOx1``, and the
outputs are left open. The gates and tie cells are marked ``dont_touch``, so
that no repair sizes, moves or removes them. The spare flop is clocked from
the tree from the start: its clock pin is joined to ``clk`` before the tree
is built, so the tree balances it with the other registers and an ECO
never has to add a load to a routed clock net. Its D input is tied low, so
it has no data path and needs no hold buffer. The 56 spare flops add 0.3%
to the 17,775 registers on the tree. In the routed layout of release 1.2 the
register arrivals at SS spread over 39.5 ps against 32.3 ps in release 1.1,
and hold still meets the 10 ps margin at every corner (run r23). Their clock
pins' power is in the registers' class of the power report. The flop is not marked
``dont_touch``, because the tree builder cannot connect a flop that is.
Every spare is named ``spare_c<column>_r<row>_<kind>_<index>``, and the tie
cell and its net ``spare_c<column>_r<row>_tie`` and
``spare_c<column>_r<row>_tie_net``, so that an ECO script and the reports
find them by name.

The spacing follows from the delay of a patched net at the slow corner. A
patch enters a cluster on a net from the logic and leaves it on a net to
the logic, and each of those nets is as long as the distance from that logic
to the cluster. At SS, a spare ``NAND2x1`` driving a net of ``L`` um with an
``INVx1`` at its end takes:

=======  ========  ========
L (um)   delay     slew
=======  ========  ========
20       41 ps     61 ps
40       67 ps     104 ps
60       93 ps     147 ps
80       120 ps    191 ps
=======  ========  ========

A bound of 40 um from every logic cell to the nearest spare of each kind
keeps each such net under 70 ps and about 100 ps of slew, so a patch of
three gates adds at most about 200 ps to the path that it changes, a
quarter of the period. The grid has 10 columns and 6 rows over the core,
with a pitch of 21.0 x 21.6 um, which puts every point of the open rows
within 21.3 um of a grid point. A grid point that falls on a macro, on a
channel in front of a macro's pins, or within 4 um of either is moved to the
nearest clear spot within three quarters of a pitch, and dropped if there is
none, because the hold buffers and port logic in and beside the channels
would otherwise be the cells farthest from a spare. That gives 56 clusters,
840 spare cells and 56 tie cells.

A cluster takes 1.60 um2 (5.78 um of row in two rows), so the clusters take
90 um2, 0.3% of the core, against the 8,000 um2 or so that the frozen core
leaves free at 70% routed utilization. The outline stays as frozen.

``make check_spares`` reads the final DEF and gives, for each kind, the
number of free spares (inputs on their cluster's tie net, outputs open) and
the largest distance from any logic cell to the nearest one, and fails when
a kind is missing, a cluster lacks part of its mix, a spare input is on no
net, or a distance passes the bound. A spare whose pins were connected by
a change is listed as in use and left out of the distances. It measures Manhattan distance between placement origins, so it
can be off by a cell's width.

RTL freeze
----------

The RTL as last changed in commit a889ccf was frozen, after the first full
pass (run r08) closed setup and hold in both modes at every corner with no
RTL change called for. The outline that the 63% starting utilization gives for this
RTL is a die of 214.272 x 133.920 um (28,695 um2) around a core of 209.952 x
129.600 um (27,210 um2), which can now join the limits. A later RTL change
needs a reason from a report, a review or a failing test, and is recorded
with it.

The RTL was changed after the freeze to gate the memories' clocks (section
Memory clock gating). The reason is the sign-off power report of release
1.0, which gives 118.1 mW on the workload at the typical corner. The
memories take 75.7 mW of it: 26.0 mW are the fixed figures of the limits
for each macro, and 49.7 mW come from the memories' Liberty, almost all of
it at their clock pins, which are charged at every edge whether or not a
port is enabled. The change adds 13 clock gates and leaves every register
as it was.

The RTL was changed after the freeze for release 1.2.1's change request, so
that a damaged loading factor takes the reset value (Units, Input stage). Release
1.2.1 made that change in the metal layers alone, and release 1.3 carries
it in the RTL.

The RTL was changed again after the freeze to gate every enabled register
bank and the pipeline stages on their valid bits (Register banks, Pipeline
gating). The reasons are run r21, which gives the 6,513 registers without a
clock gate 14.57 mW of the 15.41 mW of register power on the workload, and
the report of ``make check_gating``, which found 20 enabled banks of 3 or
more registers without a gate in release 1.2's netlist. The change adds 103
clock gates (307 in all, the 13 of the memories included). In the
synthesized netlist 16,807 of the 17,836 registers are behind a gate, and
1,029 are clocked in every cycle, against 11,177 and 6,598 in release 1.2.
