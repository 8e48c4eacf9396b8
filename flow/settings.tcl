# helicon-bf layout settings

# design and platform
set design helicon_bf
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/asap7
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/$design"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set_thread_count $threads
set started [clock milliseconds]

# libraries, at the slow corner
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters {fakeregfile_64x64 fakeram_256x64 fakeram7_128x64 fakeregfile_128x64}
set nldm $platform/lib/NLDM
set liberty_files [list $nldm/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib]
foreach vt {LVT SLVT} {
  lappend liberty_files $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
foreach macro $macro_masters {
  lappend liberty_files $nldm/$macro.lib
}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}
set func_sdc constraints/helicon_bf_func.sdc

# floorplan
set utilization 0.63
set aspect_ratio 1.6
set site_width 0.054
set row_height 0.27
# Keep the core origin and height on multiples of 2.16 um (8 rows), which are also multiples of
# the M4 pitch, so that macros flush with either edge have their pins on M4 tracks.
set core_margin 2.16
set row_group 8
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
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
# M7 straps every 90 tracks, a multiple of three, so that every strap keeps off the reserved tracks.
set strap_m7_pitch_tracks 90
# The M9 straps are the block's supply pins, four pairs to each 40 um of the chip's bump grid.
set mesh_m8 {width 1.6 spacing 3.4 pitch 10.0 offset 1.0}
set mesh_m9 {width 1.6 spacing 3.4 pitch 10.0 offset 1.0}
set macro_strap_m5 {width 0.12 spacing 0.312 pitch 1.08 offset 0.15}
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
set signal_layers M2-M7
set clock_layers M4-M7
set routing_adjustment 0.25

# Load the kit's layout and timing views.
proc read_views {} {
  global tech_lef cell_lefs macro_masters platform liberty_files
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
  }
  foreach lib $liberty_files {
    read_liberty $lib
  }
}

# Read a stage's database, with the views and the wire values.
proc read_stage {stage} {
  global build design platform
  read_views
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
