# helicon-bf layout settings

# design and platform
set design helicon_bf
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/asap7
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/$design"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set_thread_count $threads
set started [clock milliseconds]

# libraries
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters {fakeregfile_64x64 fakeram_256x64 fakeram7_128x64 fakeregfile_128x64}
set nldm $platform/lib/NLDM

# Give the Liberty files of one process corner (SS, TT or FF). The macros have a typical view
# only, which every corner reads.
proc kit_liberty {process} {
  global nldm macro_masters
  set files [list $nldm/asap7sc7p5t_SEQ_LVT_${process}_nldm_220123.lib]
  foreach vt {LVT SLVT} {
    lappend files $nldm/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz \
      $nldm/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
      $nldm/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz \
      $nldm/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
  }
  foreach macro $macro_masters {
    lappend files $nldm/$macro.lib
  }
  return $files
}
set liberty_files [kit_liberty SS]

set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}
set func_sdc constraints/helicon_bf_func.sdc

# Timing corners from the clock tree on. Placement times the slow corner alone.
set corner_process {slow SS fast FF}

# floorplan
set utilization 0.63
set aspect_ratio 1.6
set site_width 0.054
set row_height 0.27
# Keep the core origin and height on multiples of 2.16 um (8 rows), which are also multiples of
# the M4 pitch, so that macros flush with either edge have their pins on M4 tracks.
set core_margin 2.16
set row_group 8
# The outline frozen with the RTL, a core of 3,888 sites by 480 rows (209.952 x 129.600 um) in a
# die of 214.272 x 133.920 um. A later netlist must fit it.
set frozen_core {3888 480}
set bands {input 0.15 covariance 0.30 converter 0.10 solver 0.40 output 0.05}
# Each macro pair sits at a share of its band's free width from the west end, with its pins
# facing inward (toward each other) or west.
set pair_position {fifo {0.0 inward} ring {0.65 west} sum {0.65 inward} factor {0.5 west}}
# The fakeram inputs need about 50 ps of hold at every corner, so the channel in front of each
# pin edge holds five hold buffers an input at half density.
set hold_buffer BUFx2_ASAP7_75t_L
set hold_buffers_per_input 5
set channel_fill 0.5
set macro_row_halo {1.08 1.08}
set tap_distance 25
set tap_cell TAPCELL_ASAP7_75t_L
set pin_layers {M4 M5}
set reserved_layer M7
set reserved_every 3

# power grid
set rail_width 0.018
set rail_pitch 0.54
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set strap_m6 {width 0.416 spacing 0.096 pitch 5.4 offset 0.513}
# M7 straps every 15 tracks, a multiple of three, so that every strap keeps off the reserved tracks.
set strap_m7_pitch_tracks 15
# The M9 straps are the block's supply pins, four pairs to each 40 um of the chip's bump grid.
set mesh_m8 {width 2.0 spacing 2.0 pitch 8.0 offset 5.84}
set mesh_m9 {width 3.8 spacing 1.2 pitch 10.0 offset 1.0}
set macro_strap_m5 {width 0.12 spacing 0.312 pitch 1.08 offset 0.15}
# M5 pairs beside each macro sit this far into the rows and keep this clear of a core pair.
set side_strap_inset 0.2
set side_strap_clearance 0.3
# End the macro grids half a row halo short of the rows, so that the core straps still reach
# the rails beside the north and south macros.
set macro_grid_halo {1.08 0.54}
# The kit's deck wants wider cut spacing than pdngen's via arrays give above M6.
set cut_pitch_v6 0.078
set cut_pitch_v8 0.114

# scan
set scan_chains 16
set scan_chain_limit 1500
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_buffer BUFx4f_ASAP7_75t_L
set scan_fanout 24
set scan_density 0.70

# placement
set place_density 0.70
# Aim the routability swelling below full demand, because the clock tree and hold buffers come
# later and land in the densest multiplier areas.
set routability_target 0.85
set signal_layers M2-M7
set clock_layers M4-M7
set routing_adjustment 0.25

# spare cells, a cluster at each point of a grid over the standard-cell area away from the
# macros and their channels
set spare_prefix spare_
set spare_grid {10 6}
set spare_mix {NAND2x1 3 NOR2x1 2 INVx1 4 AOI21x1 1 OAI21x1 1 AO22x1 1 XOR2x1 1 BUFx2 1 DFFHQNx1 1}
set spare_tie TIELOx1
set spare_keepout 4.0
set spare_reach 40.0

# clock tree, in ps
set clock_max_slew 60
set clock_max_skew 30
set clock_wire_layer M5
# Buffer the tree's long wires, because a trunk net of 90 um from a BUFx24, which no sizing can
# mend, read 73 ps at TT after routing.
set clock_buffer_distance 50
# Size the tree's buffers up until the placement estimate reads at most this slew at the slow
# corner. The routed tree read up to 20 ps above the estimate at its longest nets, and TT reads
# 1.3 times faster than SS, so 40 ps keeps the routed tree under 60 ps at TT.
set clock_sizing_slew 40
set clock_buffer_ladder {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
# Each memory port's clock gate drives a buffer beside the clock pins, and the gate is hung on the
# register tree where those pins see the mean register arrival less a lead, because the fakeram
# inputs ask for 50 ps of hold. A memory clock pin loads the buffer with about 25 fF, and the two
# pins of a pair with 50 fF, which gave 73 ps of slew at TT from a BUFx6f, so the buffer starts
# large. The largest gate of the kit gives 44 ps into one pin at SS, and 82 ps into a pair.
set macro_clock_buffer BUFx12f_ASAP7_75t_L
set memory_gate_ladder {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5 ICGx6p67DC ICGx8DC}
set macro_clock_lead 25
set macro_clock_candidates 12
# A memory gate's feed net must have its driver within the reach too, because a net hung from a
# far driver brought 66 ps of slew at TT to a macro buffer over its long wire. A gate's clock pin
# loads the wire far less than that buffer did, so the reach is twice the buffer's 40 um, which
# lets the later branches of the tree reach the target.
set macro_clock_reach 80
set memory_branch_delay 55
# A feed net must read at most this slew at the slow corner with the gate on it, in the placement
# estimate. Routed nets read up to 20 ps more, and TT 1.3 times less than SS, so 50 ps keeps the
# routed tree under 60 ps at TT. Five gates on one trunk net, with no such bound, brought 75 ps at
# TT to a tree buffer's input.
set memory_feed_slew 50
set macro_wire_delay 1.0
set setup_margin 0
# Hold is repaired to 10 ps, the 4 to 6 ps that flat timing at the chip reads worse inside a block
# and the rest for the reroute and extraction after the last repair.
set hold_margin 10

# routing, M7 at the top so that M8 and M9 carry only the grid
set bottom_layer M2
set top_layer M7
set macro_pin_layer M4
set macro_guard_layer M5
set macro_guard_reach 0.06
set spread_rounds 3
set spread_margin 1.0
set extraction_rules $platform/rcx_patterns.rules

# final and hand-off
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Load the kit's layout and timing views, at the slow corner alone or at the corners named in a
# dictionary of corner and process.
proc read_views {{corners {}}} {
  global tech_lef cell_lefs macro_masters platform liberty_files
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
  }
  if {![llength $corners]} {
    foreach lib $liberty_files {
      read_liberty $lib
    }
    return
  }
  define_corners {*}[dict keys $corners]
  dict for {corner process} $corners {
    foreach lib [kit_liberty $process] {
      read_liberty -corner $corner $lib
    }
  }
}

# Read a stage's database, with the views and the wire values.
proc read_stage {stage {corners {}}} {
  global build design platform
  read_views $corners
  read_db $build/$stage/$design.odb
  source $platform/setRC.tcl
}

# Write a stage's database and its DEF.
proc write_stage {stage} {
  global build design
  file mkdir $build/$stage
  write_db $build/$stage/$design.odb
  write_def $build/$stage/$design.def
  puts [format "%s: wrote %s/%s/%s.def after %.1f s" $stage $build $stage $design \
    [expr {([clock milliseconds] - $::started) / 1000.0}]]
}

# Source the scripts that the flow names in a variable of the environment, such as a tool's
# own reports.
proc run_hooks {variable} {
  if {[info exists ::env($variable)]} {
    foreach hook $::env($variable) {
      uplevel #0 [list source $hook]
    }
  }
}

# Give the reference pin of every port budget in constraints that write_sdc wrote.
proc reference_pins {path} {
  set file [open $path]
  set text [read $file]
  close $file
  lmap {match pin} [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]+)\}\]} $text] { set pin }
}

# Give a pin's clock arrival at a corner, midway between early and late as sign-off takes it.
proc clock_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clk arrival at [get_full_name $pin] ($corner)"
  }
  return [expr {($early + $late) / 2}]
}

# Report, at each corner, the spread of the register clock arrivals, the registers on port paths
# and the macro clock pins against the mean, and the slowest clock edge at a register.
proc report_clock_tree {stage corners} {
  global clock_max_slew macro_masters
  set inputs [lmap port [all_inputs] { if {[get_name $port] eq "clk"} continue; set port }]
  set port_registers {}
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
                      [get_fanin -to [all_outputs] -startpoints_only -flat]] {
    set inst [get_cells -of_objects $pin]
    if {[string match SDFH* [get_property $inst ref_name]] && [get_full_name $inst] ni $port_registers} {
      lappend port_registers [get_full_name $inst]
    }
  }
  set registers {}
  set macro_pins {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} {
      lappend macro_pins $pin
    } elseif {[string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend registers $pin
    }
  }
  set slew 0.0
  foreach pin $registers {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  puts [format "%s: %d registers, %d on port paths, clock slew at most %.1f ps (limit %.1f)" \
    $stage [llength $registers] [llength $port_registers] $slew $clock_max_slew]
  foreach corner $corners {
    set arrivals [dict create]
    foreach pin $registers {
      dict set arrivals [get_full_name [get_cells -of_objects $pin]] [clock_arrival $pin $corner]
    }
    set values [dict values $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set port_offset 0.0
    foreach inst $port_registers {
      set offset [expr {[dict get $arrivals $inst] - $mean}]
      if {abs($offset) > abs($port_offset)} {
        set port_offset $offset
        set worst $inst
      }
    }
    puts [format "%s: %s mean arrival %.1f ps, registers %.1f to %.1f, port registers within %.1f (%s)" \
      $stage $corner $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
      $port_offset $worst]
    foreach pin $macro_pins {
      puts [format "%s: %s macro %s at %+.1f ps" $stage $corner [get_full_name $pin] \
        [expr {[clock_arrival $pin $corner] - $mean}]]
    }
  }
}

