r31: clock arrivals of release 1.3 for the integration notes
============================================================

Run r31 rebuilt release 1.3's layout in a working checkout of 2813851,
whose RTL, constraints and flow equal those of the release commit 4298e9e,
with ``make handoff PNR_THREADS=8 STA_THREADS=8 SYNTH_THREADS=8`` from an
empty build folder, in 9 minutes. The build gave r30's figures: the flow's
timing of the final layout (func +13.1 ps setup at SS, +11.8 ps hold at FF;
shift +537.9 ps and +12.1 ps), the port reference
``u_convert.pivot_index[0]`` in both modes, the last hold repair from
11.6 ps to 12.1 ps in func mode, and 359,434 instances and 1,128,856 pins
in the LVS netlist check.

Each corner was then timed in a session of its own, with that corner's
Liberty, the hand-off's SPEF of that corner and the functional constraints
as the hand-off copies them, without driving cells. The session's script,
run from the project's root with ``CLOCK_CORNER`` set to SS, TT and FF:

::

   source flow/settings.tcl
   set process $::env(CLOCK_CORNER)
   set corner [string tolower $process]
   read_stage final [dict create $corner $process]
   set ::clock_tree_built 1
   read_spef $build/handoff/${design}_$process.spef
   read_sdc $build/handoff/sdc_$corner/${design}_func.sdc
   read_spef $build/handoff/${design}_$process.spef
   report_clock_tree final [list $corner]

``report_clock_tree`` (flow/settings.tcl) takes each register's clock
arrival midway between early and late, and the registers at the ports as
those in the fan-out of the inputs and the fan-in of the outputs, 239 of
17,836:

::

   final: ss mean arrival 269.1 ps, registers 252.7 to 293.1, port registers within 15.8 (u_regfile.row_bank[0].u_next.q[104]$_DFF_P_)
   final: tt mean arrival 200.7 ps, registers 186.7 to 217.2, port registers within 10.5 (u_regfile.row_bank[0].u_next.q[104]$_DFF_P_)
   final: ff mean arrival 161.8 ps, registers 149.0 to 174.9, port registers within 8.2 (u_regfile.row_bank[3].u_next.q[73]$_DFF_P_)

Against release 1.1 (run r20: 224.6, 170.1 and 139.3 ps) the mean arrival
is 44.5 ps later at SS, 30.6 ps at TT and 22.5 ps at FF. The integration
notes (Clock and reset) now give release 1.3.1's figures, from run r32.
