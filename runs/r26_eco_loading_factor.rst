r26: the loading factor change as a metal-only ECO on release 1.2
=================================================================

This run carried the damaged loading factor change (eco/README.rst) into
the release 1.2 layout of run r23, with two spare cells and the metal
layers alone. The release 1.2 build was copied from the main build folder
and only read. Every layout session ran at 3 or 4 threads.

The change
----------

``find_eps_logic.py --changes`` found the same nets on the release 1.2 DEF
as on release 1.1 (sign ``_027582_``, exponent all ones ``_028062_``,
inverted reset ``net1968``, reset ``net1973``), proved the patched ``D`` of
all 31 ``eps`` bits with the spares' Liberty functions, and chose two spares
of cluster ``c01_r01``, 7.5 and 8.2 um at most from the five ``AO21``
cells. It wrote 11 pin connections. On the changed DEF it refused, because
the five ``D`` pins no longer match the released rule. Its spare search on
the changed DEF no longer counts the two used spares as free, and gives
``spare_c01_r01_nor2x1_0`` and ``spare_c01_r01_nand2x1_1`` as the next
nearest.

``flow/eco_change.tcl`` rewired the 11 pins and routed the seven touched
nets in 8 s of detailed routing. The first iteration left three spacing
markers (M2, M4, M6) and the second none::

  eco_change: 7 nets touched: _027582_, _028062_, eco_eps_intact, eco_eps_reset, net1968, net1973, spare_c01_r01_tie_net
  eco_change: 363154 instances, none added, removed, moved or resized
  eco_change: 0 routing violations, 0 antenna violations

The router also reports 8 markers among cells and supplies that it does
not count. The release route and hold repair stages report the same 8
(tools/logs/r26_eco.txt). With a spare inverter moved by one site during the route, the
script stopped with ``eco_change: 1 cells added, removed, moved or resized``.

Wires
-----

``eco/compare_wires.py`` found components, pins, special nets, rows,
blockages and the die area unchanged, 2 nets added and 9 nets with changed
wires: the seven touched ones and two neighbours that the router moved
aside (``_026928_`` on M4 to M6, ``net1335`` on M6). The sign net and the
reset net ran up to M7 before, and they are routed afresh from end to end,
so the change reaches M7:

=======  ==================  =======  ==================
layer    nets with changes   layer    nets with changes
=======  ==================  =======  ==================
M1       0 (vias only)       V1       7
M2       7                   V2       7
M3       7                   V3       6
M4       7                   V4       5
M5       5                   V5       4
M6       5                   V6       2
M7       2                   V7       0
M8, M9   0                   V8, V9   0
=======  ==================  =======  ==================

A trial in a scratch folder that kept the wires of the three nets that only
gain a load, and one that kept the wires of all five existing nets and let
the router trim them, also ended with 0 violations. They changed 9 and 7
nets, and both still reached M7 (the first through ``net1973``, the second
through a piece of it that the router trimmed). Only the second left V6
alone, so the stage keeps the plain recipe of removing every touched net's
wires.

Timing
------

The flow's timing of the changed layout, one mode and corner a session,
gives the same worst slacks as release 1.2 at every corner in both modes (func SS setup +16.7 ps, func TT hold +10.4 ps, func FF hold
+12.0 ps). The paths into the shadow ``eps`` registers (``make
eco-eps-timing``, func mode):

========================================  ==========  ==========  ==========
figure                                    SS          TT          FF
========================================  ==========  ==========  ==========
setup, five reset-one bits, release 1.2   +428.7 ps   +563.8 ps   +636.0 ps
setup, five reset-one bits, changed       +407.6 ps   +549.9 ps   +626.3 ps
hold, five reset-one bits, release 1.2    +89.9 ps    +58.5 ps    +40.0 ps
hold, five reset-one bits, changed        +89.8 ps    +58.7 ps    +39.9 ps
setup through the NAND2 spare             +446.5 ps   +580.9 ps   +652.1 ps
hold through the NAND2 spare              +151.2 ps   +100.7 ps   +69.7 ps
slew at the five AO21 B pins              72.1 ps     50.3 ps     39.0 ps
========================================  ==========  ==========  ==========

The worst setup path into the five bits still runs through the exponent
decode and ``eps_usable``. It loses 21 ps at SS, most of it in the
``AND5x1`` that drives ``_028062_``, which now also reaches the NOR2 spare
over a longer wire (41.7 to 57.6 ps). The 26 other bits lose the same. The hand-off views were written again from the changed layout, with
the clock slew at the registers at most 43.0 ps at TT.

Spares and equivalence
----------------------

``make check_spares`` on the changed DEF lists the two spares in use and
still passes, with 167 ``NAND2x1`` and 111 ``NOR2x1`` free and every kind's
largest distance as in run r23 (33.9 um at most).

The patched copy was synthesized (83,081 cells, 17,775 registers) and the
project's equivalence proof of the changed layout's netlist against the
patched RTL passed in about a minute. As a bad input, the release 1.2
netlist against the patched RTL failed after about 19 minutes as not
equivalent, with the first difference at a memory's write data in the
solver (tools/logs/r26_eco.txt).

Sign-off
--------

``signoff/helicon_bf_eco.toml`` runs in the patched copy (``make
eco-layout-signoff``). ``signoff validate`` accepts it. The first run, of
``--only frozen,routing,equiv``, failed the frozen check on M1::

  fail layer/M1: 6 changes: _027582_ (VIA12 new at 32.697 34.605), _028062_ (VIA12 new at 32.805 34.677), ...

The draft froze M1, because the router draws no M1 wire, but the check
counts the lower enclosure of each new VIA12 on a cell pin as an M1 change.
With M1 free, a second run of ``--only
frozen,routing,equiv,antenna,slack,electrical`` ended in ``SIGNOFF
PARTIAL`` with every check that it ran passed:

============  ========  =================================================
check         verdict   detail
============  ========  =================================================
frozen        pass      12 of 12 items
equiv         pass      6 of 6 items, against the resynthesized netlist
routing       pass      6 of 6 items, 0 router violations
slack         pass      33 of 33 items
electrical    pass      13 of 13 items
antenna       N/A       the kit has no antenna rules
============  ========  =================================================

Its figures were ``cells_added``, ``cells_removed``, ``cells_resized`` and
``cells_moved`` 0, and ``nets_rerouted`` 9 against the bound of 14. Sign-off
reads setup at +21.8 ps (func, SS) and hold at +7.5 ps (FF, both modes).
The worst hold path runs from ``scan_in[7]`` into the port register
``u_input.u_port.q[22]``, and no net of the change lies on it.
``signoff run signoff/helicon_bf.toml --only slack`` on the release 1.2
layout, in the same session, gives setup +21.8 ps and hold +7.0 ps on the
same path, so the change moved no worst slack by more than 0.5 ps. Note
that the release itself reads hold at FF 3 ps under the flow's 10 ps aim.

Not examined
------------

- The goals were not judged, because they need the checks that this run
  left out. The figures above were read against their bounds by hand.
- The full sign-off run of the changed layout, with DRC, LVS, IR drop,
  power, gate simulation and the bench in the copy, was not made. The fault runs of the release configuration are left out of the
  ECO configuration.
- The lock is not renewed. The patch changes the locked bench and cases.
