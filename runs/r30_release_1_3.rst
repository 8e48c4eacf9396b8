r30: release 1.3 from a clean checkout
======================================

Run r30 built release 1.3 in a clean clone of commit 1d5ea1e with an empty
build folder and an empty home folder, with the lock beside the clone. It
ran ``make -k -j2 signoff SIGNOFF_FLAGS=--record PNR_THREADS=8
SIGNOFF_JOBS=4``, committed the renewed ``runs/signoff.csv`` in the clone
as 4298e9e, and ran ``make -k -j2 release SIGNOFF_JOBS=4`` on the same
build. A first start of the same run without ``--record`` was stopped, since
its release run would have compared the new figures with release 1.2's.

Layout
------

Synthesis to the hand-off views took 16 minutes. The flow's own timing of
the final layout, one mode and corner a session:

=====  ======================  ================
mode   setup WNS               hold WNS
=====  ======================  ================
func   +13.1 ps (SS)           +11.8 ps (FF)
shift  +537.9 ps (SS)          +12.1 ps (FF)
=====  ======================  ================

The reference step took ``u_convert.pivot_index[0]`` as the port reference
in both modes (mean clock arrival 170.39 ps at FF), and the last hold
repair added 1,439 cells in func mode and none in shift mode:

::

   eco: func FF before repair, hold WNS 11.6 ps, port paths 13.2 ps
   eco: func FF after repair, hold WNS 12.1 ps, port paths 13.2 ps (margin 12.0)

The hand-off's LVS netlist check passed:

::

   check_lvs_netlist: PASS 359434 instances, 1128856 pins and ports and 106638 nets agree with the layout

Whole sign-off run
------------------

``make signoff`` ended after 78 minutes with status 2. The whole run passed
every check but one, and ``make checks`` passed:

::

   ERROR faults       0 of 8 items passed, 15 s
           error slow_model_as_fast: the project could not be copied: [Errno 28] No space left on device: ...
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL helicon_bf (not signed off): 28 passed; failed: faults; not applicable: frozen, antenna, rebuilt, levels, record

The disk held the builds of earlier runs and experiments beside this one,
and the fault copies filled it. They were deleted (63 GB freed) while the
release run was at its first checks, before its faults.

======================  ====================  =================
figure                  release 1.2 (r29)     release 1.3 (r30)
======================  ====================  =================
setup                   +21.8 ps              +25.8 ps (SS)
hold                    +7.0 ps               +10.8 ps (FF)
power                   85.8 mW               73.2 mW
IR drop                 VDD 0.88%, VSS 0.91%  VDD 0.78%, VSS 0.78%
clock slew at TT        40.4 ps               38.4 ps
port-register skew      12.0 ps               15.1 ps
synthesized cells       83,143                81,743
wire length             512,430 um            522,811 um
timed endpoints         71,701                72,147
mutants                 28 of 30, 20 of 20    27 of 30, 20 of 20
======================  ====================  =================

The mutants' bars are 26 of 30 and 14 of 20. Three mutants survive: the two
of earlier releases, which ``make mutant-proofs`` proves harmless, and a new
one in the output stage's adder (``hbf_fp_add.sv`` line 97, ``!zero_a``
stuck at 1 in the smaller operand's significand). It only sets the sticky
bit of a zero operand, and a proof on a miter of the adder (``make
mutant-proofs``, commit a03cb30, after this run) shows that it changes no
result.

Release run
-----------

The renewed figures were committed in the clone as 4298e9e, and ``make
release`` on the same build ended after 58 minutes with status 0:

::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       8 of 8 items passed, 150 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS helicon_bf: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The faults include the two new ones: the LVS netlist with two pins of one
NAND2 swapped, which ``check_lvs_netlist`` catches, and the converter's
delta bank loading through its own multiplexer, resynthesized, which
``check_gating`` catches. The sign-off record (doc/signoff_record.rst) is
taken from this run.

DRC windows
-----------

The sign-off DRC ran on the default 62 windows in both runs, and with
further seeds on the layout of a working build of c09529f, whose final DEF
is equal to this run's, each with ``-j 2`` and its own ``--out``, in about
40 minutes each. ``scripts/drc_windows.py`` gives the union.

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

The default draw is the whole sign-off run's, and the release run drew the
same windows. Sixty-four windows were left, 47 of them at least 10% under
macros. The release notes (Weaknesses) list them.
