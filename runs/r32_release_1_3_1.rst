r32: release 1.3.1, port references picked on wires
===================================================

Release 1.3's hand-off SDC files counted the port budgets from a register
that the hand-off session picked before it had read any wire, and the
routing stage's repairs from one picked on cell delays alone. Release 1.3.1
has release 1.3's RTL and floorplan with both picks made on wires, and its
layout is new.

Cause
-----

The constraints pick the register nearest the mean clock arrival when they
are read (``at_mean_arrival``), so the pick follows what the timer knows
then. Release 1.3's layout was rebuilt at 2813851 (run r31), and a sign-off
timing run on it (``signoff run ... --only timing``) matched r30's slacks
(+25.8 ps setup, +10.8 ps hold). At TT sign-off picked another register
than the hand-off's SDC files named, and the new check failed in both
modes:

::

   check_port_reference: func: MISMATCH the hand-off names g_lane[1].u_solver.u_queue.g_slot[0].u_slot.q[17]$_DFF_P_/CLK, sign-off picks g_lane[0].u_solver.g_factor[2].u_factor.q[12]$_DFF_P_/CLK
   check_port_reference: shift: MISMATCH the hand-off names g_lane[1].u_solver.u_queue.g_slot[0].u_slot.q[17]$_DFF_P_/CLK, sign-off picks g_lane[0].u_solver.g_factor[2].u_factor.q[12]$_DFF_P_/CLK
   check_port_reference: FAIL 2 of 2 hand-off constraint files name another register than sign-off at TT

A probe of the routing stage on the same build printed the pick at each
step. Read before any wire, the constraints saw a mean arrival of
208.7 ps at SS and took
``g_lane[1].u_solver.u_mac.u_accumulate_real.s1_effective_subtract``. On
the global routes the mean was 301.5 ps and the nearest register another
one, and after the repair on extracted wires a third. The clock-tree stage
read them after the tree was built, on estimates from before its last
sizing, and its pick equalled the one on fresh estimates.

Fix
---

- A reference step on the final layout at TT, in openroad as sign-off
  times it, writes the register for each mode. Each hand-off session
  reads its wires, then the constraints with that register, then the wires
  again, and stops if a written SDC counts from another.
- Routing reads the constraints once, on the tree's estimated wires,
  before the first global route. The timer can't safely replace an input
  delay that has a reference pin, so the repairs on the global routes and
  on extracted wires count from that register. The last hold repair counts
  from sign-off's pick on the routed layout at FF, as before.
- The clock-tree stage estimates its wires before it reads the constraints
  again.

A first try read the constraints only after the first global route. That
route then ran without timing, used M7 for 12,022 um of wire against
16,410, and left the routed layout at +12.3 ps setup at SS against +22.5.
Reading them on the estimated wires before it gave +23.2 ps.

Run
---

Run r32 cloned 0d9bc35 into an empty folder with an empty build folder and
an empty home folder, with the lock beside the clone, and ran ``make -k -j2
signoff SIGNOFF_FLAGS=--record PNR_THREADS=8 SIGNOFF_JOBS=4``. It ended
after 44 minutes with status 0, 9 of them to the hand-off views:

::

   reference: func port budgets (461) count from u_regfile.row_bank[0].u_current.q[84]$_DFF_P_/CLK, the mean clock arrival is 212.91 ps, after 126.5 s
   eco: func FF after repair, hold WNS 12.1 ps, port paths 15.7 ps (margin 12.0)
   handoff: wrote build/helicon_bf/handoff/helicon_bf_shift.sdc, its port budgets count from u_regfile.row_bank[0].u_current.q[84]$_DFF_P_/CLK
   SIGNOFF PASS helicon_bf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   check_port_reference: PASS 2 hand-off constraint files name sign-off's register at TT
   checks: make ended with status 0

The renewed ``runs/signoff.csv`` was committed in the clone as 0100d74,
and ``make release`` ran on the same build.

The release run ended after 35 minutes with status 0:

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       8 of 8 items passed, 80 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS helicon_bf: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The sign-off record (doc/signoff_record.rst) is taken from this run, and
the layout picture (doc/images/final.png) from its build.

=============================  ======================  ======================
figure                         release 1.3 (r30)       release 1.3.1 (r32)
=============================  ======================  ======================
setup                          +25.8 ps (func, SS)     +25.1 ps (func, SS)
hold                           +10.8 ps (FF)           +11.9 ps (FF)
port-register skew             15.1 ps                 12.5 ps
clock slew at TT               38.4 ps                 38.6 ps
power on the workload at TT    73.2 mW                 73.2 mW
IR drop                        VDD 0.78%, VSS 0.78%    VDD 0.78%, VSS 0.78%
cell area                      15,498 um2              15,495 um2
wire length                    522,811 um              522,618 um
hold cells of the last repair  1,439                   1,469
accumulator loop (checks)      +41.1 ps at SS          +43.4 ps at SS
SLVT share (checks)            16.0%                   16.0%
mutants                        27 of 30, 20 of 20      27 of 30, 20 of 20
=============================  ======================  ======================

Clock arrivals for the integration notes
----------------------------------------

Each corner of r32's final layout was timed in a session of its own as in
run r31, with the hand-off's SPEF of that corner and the constraints
without driving cells:

::

   final: ss mean arrival 269.0 ps, registers 252.8 to 290.2, port registers within 13.4 (u_regfile.row_bank[0].u_next.q[104]$_DFF_P_)
   final: tt mean arrival 200.7 ps, registers 186.8 to 215.5, port registers within 9.0 (u_regfile.row_bank[0].u_next.q[104]$_DFF_P_)
   final: ff mean arrival 161.8 ps, registers 149.2 to 175.2, port registers within 8.5 (u_regfile.row_bank[3].u_next.q[73]$_DFF_P_)

DRC windows
-----------

The sign-off DRC ran on the default 62 windows in both runs, and with the
seeds of run r30 on the layout of a working build whose final DEF is equal
to this run's and whose GDS has the same layout (KLayout's layout
comparison). Each seed ran with ``-j 2`` and its own ``--out``, in 19 to 23
minutes, three and then five at a time. ``scripts/drc_windows.py`` gives the union, the
same 244 windows as on release 1.3's layout.

=======  ======  ==============  =======  ===========  =====
run      drc     judged markers  windows  new windows  union
=======  ======  ==============  =======  ===========  =====
default  pass    0               62       62           62
seed 1   pass    0               62       49           111
seed 2   pass    0               62       36           147
seed 3   pass    0               62       20           167
seed 4   pass    0               62       24           191
seed 7   pass    0               62       24           215
seed 8   pass    0               62       14           229
seed 13  pass    0               62       8            237
seed 24  pass    0               62       7            244
=======  ======  ==============  =======  ===========  =====

Not checked
-----------

- At FF, sign-off picks ``u_slide.update_im[30]`` on the final layout,
  while the last hold repair counted from
  ``g_lane[1].u_solver.u_copy_b.u_read_data.q[15]``, sign-off's pick on the
  routed layout before the repair. The repair's 1,469 cells move the mean,
  so the pick on the final layout can't be known before it.
