Design review
=============

The plan was reviewed against the statement of work before any design work,
by working concrete cases through it, and a second review of the plan added
two cases. Each fault below was shown with a failing case and fixed in the
specification. The last column names the test or run that covers it, and
the state of that test at the commit that last changed this table.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-1
     - high
     - With back substitution in ascending index order, row ``i`` waits for
       ``w'_(i+1)`` before its first term and the dependency chain grows to
       ``8T + 158`` cycles, which is 254 to 286 cycles for a 12 to 16 cycle
       reciprocal square root, over the 256 cycles that a lane has.
     - Back substitution in column order with the newest term last (chain
       ``8T + 116``), ``T`` at most 12, program at most 240 cycles including
       8 cycles for the output copy.
     - ``scripts/schedule.py --check`` in CI, which fails above 240 cycles or
       ``T > 12``, and the workload run's ``output_interval_cycles`` of 128.
   * - DR-2
     - high
     - Line A (``K = 4``) is followed without a gap by a configuration with
       ``K = 1`` and line B. The last entries of A's last sample are summed
       after B's first frame has started, and with a live ``K`` they subtract
       the wrong sample.
     - A frame control word latched at frame start travels with the entries
       through the sliding sum and the converter.
     - Testbench run ``lines``: gapless lines with ``K`` changing 4, 1, 0, 4
       and ``N`` changing, bit-exact against the model.
   * - DR-3
     - medium
     - The converter's writes for a later window and the output stage's
       reads meet the program's own accesses, so waits differ from window to
       window and latency stops being constant when input is slower than one
       sample per frame.
     - The program writes in at most every other cycle, the converter writes
       through a queue in between, and the program's last 8 cycles are left
       for the output copy.
     - Testbench run ``gaps``: random input gaps with ``out_ready`` high, every
       window's latency equal to the first one's. An RTL assertion that the
       converter queue never overflows.
   * - DR-4
     - medium
     - At ``LANES = 1`` a buffer is free again 516 to 576 cycles after its
       frame starts but is needed 512 cycles after it, so frames slip.
     - The converter's first write, not the frame start, meets the buffer,
       and the rule ``F + 20 + P + 8 <= 2 * LANES * F + 25`` holds at every
       ``LANES`` with ``P <= 240``.
     - Workload regression at ``LANES = 1`` (``make lanes-regression``),
       interval 256.
   * - DR-5
     - medium
     - Whole diagonals cannot be split into three lanes of 86 products.
     - At ``LANES = 3`` the first sums of diagonals 6 and 7 are divided between
       lanes and merged by one extra add (86, 86 and 84 products).
     - Workload regression at ``LANES = 3``, interval 86 and latency within
       430. The schedule generator checks the product counts.
   * - DR-6
     - medium
     - Line A's last sample, configuration C1 (``K = 0, N = 1``), line B's
       only sample, configuration C2 (``K = 2, N = 100``). If C2 overwrites C1
       before B starts, B takes 100 samples and misframes every later line.
     - Each line captures its configuration when the last beat of its first
       sample is written, so C1 belongs to B whatever follows.
     - Testbench run ``short``: a one-sample line between two configuration
       beats, and back-to-back configuration beats.
   * - DR-7
     - medium
     - With the pipeline stalled and ``in_valid`` high, a registered
       ``in_ready`` that falls at fewer than two free entries lets the beat in
       the port register be written into a full FIFO.
     - ``in_ready`` counts every beat already accepted, the one in the port
       register included.
     - Testbench run ``stalls``: ``out_ready`` low with ``in_valid`` high until
       the FIFO is full, then released, bit-exact. An RTL assertion that the
       FIFO is never written when full.
   * - DR-8
     - medium
     - In the first cycle of the synchronized reset the ``in_ready`` and
       ``out_valid`` registers still hold 1, so a beat is accepted and lost.
     - Both are loaded one cycle ahead from the synchronizer's second stage,
       so they are low in every cycle of the internal reset.
     - Testbench runs ``reset`` and ``reset_cycles``: reset at each cycle of a
       transfer, no handshake during the internal reset, an access in the
       first cycle after it.
   * - DR-9
     - medium
     - The macros alone give about 26 mW, close to 1 W/mm2, and with feed
       points 40 um apart 2.5% of drop holds only if the logic stays under
       about 32 mW.
     - The mesh is sized from a power estimate of the placed design on the
       workload before the grid is frozen.
     - The power estimate in the run record of the first placement, and
       signoff's ``ir`` check at the first full pass.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-10
     - high
     - Two configuration beats arrive before a line, or in mid-line. If the
       first stays pending until the next line's first sample enters the
       covariance unit and the second waits at the FIFO output, the samples
       behind the second never reach the register file, the FIFO fills and
       the block hangs.
     - Configuration beats never wait. The shadow configuration is copied
       into the line configuration when the last beat of a line's first
       sample is written, so the last configuration before that beat applies.
     - Testbench runs ``short`` (three back-to-back configuration beats) and
       ``lines`` (a configuration beat in mid-line and one between the beats
       of a first sample).
   * - DR-11
     - high
     - At ``LANES = 2`` a long output stall leaves four windows waiting. When
       ``out_ready`` rises, a frame may start at once because its buffer "is
       held by a program that is already running", but that program holds the
       buffer for another 200 cycles, and the converter's writes overflow its
       queue and corrupt the line.
     - A frame that completes a window starts only when that window's buffer
       is free or its running program ends within 24 cycles. The converter's
       first write comes at least 25 cycles after its frame starts, and an
       assertion checks that the buffer is free then.
     - Testbench run ``stalls`` (long ``out_ready`` low stretches, bit-exact),
       with the converter's buffer assertion and the solver lanes' queue
       assertion.

Review of the memory clock gating
---------------------------------

Gating each memory port's clock (release 1.1) changes the clocking of all
ten macros, so the change's plan was reviewed in the same way, with only the
specification and the plan in hand. The plan then placed a kit clock gate
beside each port's clock pins and sized the gate itself up to ``ICGx8DC``.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - MG-1
     - high
     - No gate of the kit meets the sizing slew. ``ICGx8DC`` gives 43.7 ps
       at SS into one clock pin (27 fF) and 82.1 ps into a pair (54 fF),
       against 40 ps, so the ladder stopped at its top without an error. The
       shared FIFO and ring gates would give about 66 ps at TT after routing,
       over the 60 ps limit, and no report looked at the macro clock pins.
     - Each gate drives a buffer beside the pins (``BUFx12f``, sized up the
       clock buffer ladder, ``BUFx24`` for a pair), and the stage stops with
       an error when the pins still read over 60 ps at the top of both
       ladders.
     - The clock tree stage's log (every branch within 40 ps at SS, the
       pairs on ``BUFx24``), and the sign-off ``clocks`` and ``electrical``
       checks and ``check_clock_slew`` of run r19.
   * - MG-2
     - medium
     - The feed net was chosen while the gate was still ``ICGx1``, which
       takes 154 ps into one pin at SS, and the gate was sized up only later.
       The pins then arrived up to 116 ps (one pin) and 235 ps (pair) earlier
       than the choice assumed, between 78.6 ps before and 1.3 ps after the
       mean register arrival in the first trial layout.
     - The branch is sized on the likeliest feed before the feeds are timed.
       Feeds may lie 80 um away, because a gate's clock pin loads the wire
       little.
     - Run r19: after routing the memory clock pins lie 33.0 ps before to
       5.2 ps after the mean register arrival at SS, against the target of
       25 ps before.
   * - MG-3
     - medium
     - The longest enable, the FIFO read, had +289 ps with ideal clocks. The
       lead, an ``ICGx8DC``'s 55 ps of delay and its 92 ps of setup (49 ps
       for ``ICGx1``), skew and derate leave about +64 ps at SS.
     - The gate drives only its buffer and stays ``ICGx1``.
     - Run r19: the FIFO read enable has +142.3 ps of setup at SS on the
       routed layout, the other enables +370 ps or more, and every enable
       +99.7 ps or more of hold at FF. The sign-off ``slack`` check times the
       gates' enables.
   * - MG-4
     - medium
     - The equivalence proof named in the plan was on the synthesized
       netlist, so a gate hung below another gate or through an inverter in
       the layout would pass.
     - None needed in the design. The project's equivalence check proves the
       final layout's netlist equal to the RTL with ``scan_en`` at 0 and the
       macros compared at their pins, clock pins included.
     - ``check_equiv`` in ``make checks`` and the sign-off ``equiv`` check
       of run r19.
   * - MG-5
     - low
     - The specification gave each gate's own power as under 0.001 mW. An
       ``ICGx8DC`` at TT draws 0.003 to 0.012 mW, and its clock pin toggles
       in every cycle.
     - The specification gives about 0.01 mW a gate.
     - The sign-off ``power`` check of run r19, by class.

The review found no fault in these points. The gates cannot glitch, since the
latch holds the enable while the clock is high, and the shared FIFO and ring
gates always see equal enables. The read-data register keeps over 100 ps of
hold. Hold buffers are still needed at the memory inputs, about one an input
at the intended lead. The read path has about 600 ps of slack, so a late
memory clock costs nothing there. In shift mode no path reaches a memory,
and capture works as before. Each gate's enable is the same signal as its
memory's own enable pin, so the gates add no spurious write after reset. The
saving per pin is right, since an enabled cycle charges both edges and a
gated cycle neither.

Review of the damaged loading factor change
-------------------------------------------

The change makes a damaged configuration beat load the reset loading factor,
and is carried into release 1.2 as a metal-only ECO on two spare cells
(eco/). It was reviewed in the same way, with only the change request, the
patch and the ECO plan in hand, and no result of any run. The review was
made after run r26 had drawn the change on a working copy of the layout and
before its sign-off runs, so its cases were put to the drawn layout as it
stood. It found no fault in the change's logic. The faults were in how the
change is signed off and in the documents' wording.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - ER-1
     - high
     - The plan gave no DRC, LVS or sign-off timing run of the changed
       layout. Its only sign-off target ran the frozen, routing and equiv
       checks, while the router redraws whole nets of up to 37 loads
       (``net1973``), so a short or spacing fault that the router misses
       would pass every step the plan named.
     - The whole sign-off run of the change's configuration, every group
       included, is the release gate, and ``make signoff`` runs it.
     - Run r27 (the change's whole sign-off run): drc, lvs, slack,
       electrical, clocks and the rest.
   * - ER-2
     - medium
     - No target simulated the changed layout's netlist, although the
       change request asks for bit-exact outputs on it. The ``eps``,
       ``range`` and ``reset`` runs were only made on the patched RTL.
     - The sign-off gate simulation of the change's configuration, with the
       patched bench.
     - Run r27, gatesim: every bench run on the resynthesized and the
       changed final netlist.
   * - ER-3
     - medium
     - For ``eps`` = 0x807FFFFF (a negative subnormal) the patched interface
       document gave two answers, +0 by the subnormal rule and 1/64 by the
       negative rule. The model, the RTL and the cases give 1/64.
     - The subnormal rule now names positive subnormals, and the damaged
       rule names negative subnormals, in the interface document, the
       specification and the RTL comment.
     - ``eps`` case line 11, ``range`` line 6 and the configuration checks
       of the model, which pinned the behaviour already.
   * - ER-4
     - low
     - "its ``K`` and ``N`` are used as they are" reads as K = 7 staying 7
       on a damaged beat, where the rules take it as 4.
     - The document says that they follow the rules above.
     - ``eps`` case line 11 (K = 7 gives one output from nine samples).
   * - ER-5
     - low
     - The case's description said that a usable ``eps`` comes before every
       damaged line. The +inf line follows +0 and the -inf line a subnormal
       taken as +0.
     - Wording corrected. The test loses nothing, because +0 differs from
       1/64 as well: a model that keeps the previous ``eps`` on a damaged
       beat misses 24 ``eps`` outputs.
     - ``eps`` case.
   * - ER-6
     - low
     - The ``[frozen]`` table gave one reason for all the frozen layers,
       where the change request asks for a reason for each.
     - A reason for each of V7, M8, V8, M9, V9 and Pad in the configuration.
     - The sign-off frozen check of run r27 (layers).
   * - ER-7
     - low
     - ``make eco-eps-timing`` printed slacks with no criterion, so it could
       not fail.
     - It now holds the ``eps`` registers to the flow's margins (setup 0 ps,
       hold 10 ps) and fails under them. It failed once with a hold margin
       of 50 ps (39.9 ps at FF).
     - ``make eco-eps-timing`` on the changed layout: reset-one bits setup
       +407.6 ps at SS and hold +39.9 ps at FF.

The review also worked these points and found them sound. Bit ``i`` of
``eps`` is register ``q[19 + i]`` of the shadow bank, and 0x3C800000 sets
bits 23 and 26 to 29. The ECO logic gives ``rst | damaged | (usable &
data)`` on each of those five bits, which an exhaustive evaluation against
the patched RTL over every input of the cone confirmed for all 31 bits,
while the wrong reset polarity gave 1,280 mismatches. Hold on the five D
pins can only improve, because the reset passes one gate more and the data
path is unchanged. Scan is untouched. The chosen spares lie 7.5 and 8.2 um
from the five ``AO21`` cells, and the change touches exactly seven nets.
Deliberately wrong RTL (a sign cleared with the magnitude kept, NaN
recognised by two encodings only, the new gate fed from the reset instead of
its inverse) and about twenty wrong model rules were each caught by the
``eps`` case and the model's configuration checks.

These cases were written with the patch and the ECO plan, before the
review, by working the change request through them.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - EP-1
     - high
     - ``eps = -0`` (0x80000000) has a zero exponent. A sanitizer that tests
       the exponent for zero before the sign gives +0, the old result.
     - The sign bit makes a beat damaged whatever its exponent.
     - ``eps`` case, line 1 and the first-sample line with -0 at beat 7;
       ``range`` case; configuration checks of ``model/test_model.py``.
   * - EP-2
     - high
     - A negative subnormal (0x807FFFFF) meets the same trap as -0.
     - As EP-1.
     - ``eps`` case, line 11 (also ``K = 7``); ``range`` case.
   * - EP-3
     - medium
     - A NaN check that compares with 0x7FC00000 misses a NaN with a payload
       or a signalling or negative NaN.
     - The rule looks at the exponent (all ones) and the sign only.
     - ``eps`` case: 0x7FC12345, 0xFFA00001, 0xFFC00000 and 0x7F800001.
   * - EP-4
     - medium
     - An implementation that clears the sign and keeps the magnitude gives
       1/64 for ``eps = -1/64``, so that value alone proves nothing.
     - The case uses -0.25, -1.0, -2.0 and -inf as well.
     - ``eps`` case, lines 3 and 15 and the back-to-back and first-sample
       lines.
   * - EP-5
     - medium
     - A damaged beat could be taken as "keep the previous eps", which a
       case with 1/64 before it would not catch.
     - Ten of the twelve damaged lines follow a usable ``eps`` other than
       1/64, and the +inf and -inf lines follow an ``eps`` taken as +0.
     - ``eps`` case.
   * - EP-6
     - medium
     - A damaged beat at a line boundary, inside a line's last sample,
       between the beats of a line's first sample or just before its last
       beat must follow the line rules like any other beat.
     - No change: the line rules act on the shadow configuration after the
       sanitizer.
     - ``eps`` case under the bench's own line analysis and count check;
       the input stage unit bench's random ``eps`` values, negative
       subnormals included.
   * - EP-7
     - medium
     - ``K`` and ``N`` of a damaged beat must still apply, or the window
       count of the line changes.
     - Only ``eps`` is replaced.
     - ``eps`` case, damaged beats with ``K`` of 0, 2 and 7 and ``N`` of 3
       to 9.
   * - EP-8
     - medium
     - After the ECO the reset of ``eps`` bits 23 and 26 to 29 passes through
       the new NAND2. A wrong polarity of the reset net would clear them at
       reset, and only lines that use the reset configuration show it.
     - The inverted reset net is chosen by function, and every bit's D is
       checked at reset.
     - ``find_eps_logic.py``, and the runs ``reset`` and ``reset_cycles``
       in the sign-off gate simulation of the changed layout (run r27).
   * - EP-9
     - medium
     - The damaged term reaches the five D pins through NOR2 and NAND2 after
       the exponent's AND5, where ``eps_usable`` goes through OR3 and INV,
       and the reset is one gate later than before. The shadow bank's setup
       and hold change, and the line bank's do not.
     - None needed. The five bits keep over 400 ps of setup at SS.
     - ``make eco-eps-timing``: setup +407.6 ps at SS (+428.7 ps before),
       hold +39.9 ps at FF (+40.0 ps before); the sign-off slack check of
       run r27.
   * - EP-10
     - low
     - The spare cells may sit far from the bank, and a long net from the
       NAND2 to five pins adds delay.
     - Spare cells within about 10 um of the five AO21 cells; a ``BUFx2``
       if needed.
     - The spares of cluster ``c01_r01`` lie 7.5 and 8.2 um from the five
       cells, so no buffer was needed (``eps_changes.txt``, run r26).


Review of the clock gating change
---------------------------------

The change gives every enabled register bank of 3 or more registers a clock
gate and clocks the pipeline stages of the arithmetic units only when they
take valid data (the specification, Register banks and Pipeline gating).
It was reviewed before any release build, from the requirements, the
specification's changed sections and the RTL's difference from commit
602667e to commit e1a0aa9. The review ran the old and the new RTL side by
side in one testbench and compared ``in_ready``, ``out_valid`` and
``out_data`` in every cycle. That side-by-side bench and the scratch copies
below were kept in the review's own build folder and are not in the tree.
It found no fault in the RTL. Its findings are in the documents.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - CG-1
     - medium
     - A merge left a broken table border and a stray separator in the
       specification, so docutils dropped the energy table of Register
       banks and swallowed the heading of Pipeline gating.
     - Border and heading restored.
     - Every document parses with docutils without a warning (commit
       66e1194).
   * - CG-2
     - low
     - The new valid bits inside the arithmetic units (61 flops) are not
       reset, while the specification and the interface said that reset
       clears every pipeline valid bit. A reset 672 cycles after the first
       beat left ``u_rsqrt.stage_valid[8]`` high one cycle after the
       internal reset, at 363 of 901 reset offsets.
     - The bits only open gates and drain within 10 cycles, long before
       any write after reset, so they stay without reset and both
       documents say so.
     - The side-by-side reset sweep (901 offsets, 0 port mismatches) and
       ``tests/reset/run_reset.py rtl`` (pass).
   * - CG-3
     - note
     - Four one-cycle shifts of enables in the output stage (the operand
       gate and the multiplier valid early, the adder valid early and
       late) change no output, and no testbench run fails.
     - None. The stage captures its FP results from step 3 on, and its
       first adder results and steps 60 and 61 are never captured, so each
       gate has a cycle of slack at both ends of a window. The
       specification says so.
     - Each shift: ``make tb``, 0 of 11 runs failed, 0 port mismatches.
   * - CG-4
     - note
     - The frame sequencer's sample bank (``u_sample``) enabled one cycle
       late changes no output.
     - None. Its registers are read only when ``frame_start`` is high or at
       the last frame cycle, at least a frame later, and ring addressing is
       relative.
     - ``make tb``, 0 of 11 runs failed, 0 port mismatches.
   * - CG-5
     - note
     - The specification's rule that a gated stage is read only under the
       valid bit that loaded it does not hold for the imaginary
       accumulating adder after a square, nor for the output stage's
       captures.
     - The rule names both exceptions and why each is safe.
     - ``make check-generated``: the program's symbolic run passes.

Cases worked without a finding, each with the run that backs it:

- An enable one cycle late or early in 56 scratch copies, one ``make tb``
  each. 50 fail all 11 runs, covering every pattern: the counters of the
  input stage, frame sequencer, program, queues, sliding sum, output stage
  and converter, the converter's and the sliding sum's stage gates, the
  covariance gates, the FP units' valids, the multiply-accumulate gates and
  the reciprocal square root stages 1, 5 and 10. The solver start
  control's counter (``u_since``) late fails 2 of 11, through the RTL
  assertion that two lanes never copy in one cycle. The other five copies
  are CG-3 and CG-4.
- Stalls on either stream: 40 seeds of six stall and gap runs, 240 passed
  with 0 port mismatches.
- Reset in mid-line: one reset at every 7th cycle from 0 to 6,300 cycles
  after the first beat, 901 passed with 0 port mismatches.
- Start-up in four states: from X and from three random starts over all 11
  runs, 44 passed with 0 mismatches.
- First and last frames of a line and the first line after reset: the
  lines, short, range, eps and reset runs side by side, no difference.
- Enables wider than the old load condition (``u_frame_cycle``,
  ``u_read_side``, the converter's write and pivot gates): each computes a
  next state equal to the held value, and the side-by-side runs show no
  difference.
- Enable timing on the trial layout of the same RTL: the deepest new
  enables, ``u_slide.u_ring_gate`` and ``u_frame_seq.u_window``, have +219
  and +324 ps of setup slack at SS at their gates.

Scan shift and capture were argued from the structure and not simulated in
the review: every new gate has its test enable on ``scan_en``, so in shift
every gate is open and in capture each follows its functional enable. The
scan shift simulation of ``make checks`` runs on the routed netlist. Lines
of N = 0 (65,536 samples) were not run.

State
-----

At commit 76ed5b1 every testbench run named above passes bit-exact, with the
assertions in, at ``LANES = 2`` (sign-off bench check) and at ``LANES = 1``
and 3 (``make lanes-regression``: intervals 256 and 86, latencies 558 and
396 cycles). The scheduling script gives a program of 226 cycles at
``T = 10``. The power estimate of DR-9 is in run record r03 (vectorless, 84 to
107 mW, the logic over the 32 mW at which the plan's grid holds). The grid
was then rebuilt as an M8 and M9 mesh fed from one bump map for both rails,
with M5 straps beside the macros, and the sign-off ``ir`` check of run r13
(commit 681f40a) read 1.75% (VDD) and 1.73% (VSS) at 117 mW on the workload,
so DR-9 is closed.

One proposal was not taken. Reusing the subtracted products from a buffer
would cut the covariance to 228 products, but it adds a second term to the
single-cycle accumulate, which is the block's hardest loop.
