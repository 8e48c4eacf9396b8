r03: power estimate of the placed design
========================================

The design review asks for a power estimate of the placed design before the
power grid is frozen, because the macros alone come close to 1 W/mm2. This
estimate was made on the placed layout of the CI run at commit 224fdf6
(``scripts/power_estimate.tcl``, OpenROAD ``report_power`` at the typical
corner with placement-estimated wires). It is vectorless: every net toggles
at one global activity, and the clock is ideal, so no clock tree buffers are
counted. The workload's own activity is taken by the sign-off power check on
the routed design, which has not been run yet.

========  ==========  =============  =====  =====  =============
activity  sequential  combinational  clock  macro  total
========  ==========  =============  =====  =====  =============
0.05      25.5 mW     5.4 mW         3.3    49.5   83.6 mW
0.10      28.0 mW     10.5 mW        3.3    49.6   91.4 mW
0.20      33.0 mW     20.9 mW        3.3    49.7   106.9 mW
========  ==========  =============  =====  =====  =============

The macros' Liberty gives 49.5 mW, against the 26 mW that the statement of
work assumes for the IR-drop limit (2.0 mW a single-port and 3.0 mW a two-port
macro), which the sign-off ``ir`` check uses. The logic comes to 34 to 57 mW,
mostly the flip-flops' clock pins. Over the core of 0.0281 mm2 the logic and
the assumed macro power give 2.1 to 3.0 W/mm2.

The review's rule of thumb of about 1% of drop for each W/mm2 with feed points
40 um apart puts the drop at 2.1% to 3.0%, against the limit of 2.5%. The
logic is over the 32 mW at which the plan's grid was expected to hold, so the
grid must be denser than the plan's first guess: wider or closer M8 and M9
straps, and M5 and M6 straps at a pitch that keeps every row within a few
micrometres of a via stack. The ``ir`` check on the routed design decides.
Note that the clock tree will add to the clock figure.

Not run: a workload-driven estimate (no gate-level activity yet), and any
drop analysis.
