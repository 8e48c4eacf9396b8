# helicon-bf routing

source flow/settings.tcl
read_stage cts $corner_process
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set_dont_use $dont_use
set_wire_rc -clock -layer $clock_wire_layer

# Read the constraints on the tree's estimated wires, because the port budgets count from the
# register nearest the mean arrival as the timer sees it then. They are read once, since the
# timer can't safely replace an input delay that has a reference pin, so the repairs below count
# from that register. The last hold repair counts from the one that sign-off picks.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $func_sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
file mkdir $build/route

# The macro pins are small M4 squares on one edge. Where M5 tracks run over or just beside a pin
# column, the router drops vias onto the pins whose M4 enclosures break spacing to the next pin
# or to the macro's own supply pins. Keep M5 off a band along each pin column, so that every pin
# is entered on M4 from the channel.
set pin_layer [[ord::get_db_tech] findLayer $macro_pin_layer]
set guard_layer [[ord::get_db_tech] findLayer $macro_guard_layer]
set reach [expr {round($macro_guard_reach * $dbu)}]
set guards 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set transform [odb::dbTransform]
  $transform setOrient [$inst getOrient]
  $transform setOffset [$inst getOrigin]
  set columns {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $pin_layer} continue
        set rect [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        $transform apply $rect
        dict lappend columns [list [$rect xMin] [$rect xMax]] [$rect yMin] [$rect yMax]
      }
    }
  }
  dict for {column ys} $columns {
    lassign $column x0 x1
    odb::dbObstruction_create $block $guard_layer [expr {$x0 - $reach}] [tcl::mathfunc::min {*}$ys] \
      [expr {$x1 + $reach}] [tcl::mathfunc::max {*}$ys]
    incr guards
  }
}
puts "route: $guards $macro_guard_layer guards over macro pin columns"

# Remove a report and the router's markers behind it. An incremental route that finds nothing
# crowded stores no markers and writes the old ones again, so each route starts from none.
proc clear_congestion {report} {
  global block
  file delete $report
  set category [$block findMarkerCategory "Global route"]
  if {$category ne "NULL"} {
    odb::dbMarkerCategory_destroy $category
  }
}

# Give the boxes, in microns, of the crowded gcell edges that a congestion report lists.
proc crowded_boxes {report} {
  if {![file exists $report]} {
    return {}
  }
  set file [open $report]
  set boxes [regexp -all -inline -line {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} [read $file]]
  close $file
  return [lmap {all x0 y0 x1 y1} $boxes { list $x0 $y0 $x1 $y1 }]
}

# Give the movable cells that overlap any of the boxes, each widened by a margin in microns.
proc cells_near {boxes margin} {
  global block dbu
  set found {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} continue
    set cell [$inst getBBox]
    foreach box $boxes {
      lassign [lmap value $box { expr {round($value * $dbu)} }] x0 y0 x1 y1
      set reach [expr {round($margin * $dbu)}]
      if {[$cell xMax] > $x0 - $reach && [$cell xMin] < $x1 + $reach &&
          [$cell yMax] > $y0 - $reach && [$cell yMin] < $y1 + $reach} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# global route
clear_congestion $build/route/congestion_first.rpt
global_route -congestion_report_file $build/route/congestion_first.rpt -verbose
puts "route: first global route leaves [llength [crowded_boxes $build/route/congestion_first.rpt]] crowded gcell edges"

# repair on the global routes, then route the changed nets again
estimate_parasitics -global_routing
foreach corner [dict keys $corner_process] {
  puts [format "route: %s on global routes, setup WNS %.1f ps, hold WNS %.1f ps" $corner \
    [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}
global_route -start_incremental
repair_design

# Repair setup on the global routes only where a corner misses the margin. Otherwise the repair
# resizes the whole design from paths that already meet: in release 1.1 it took 8 SLVT full
# adders out of the accumulator loop, and with the spare cells it swapped about 4,000 cells to
# SLVT, with no gain in the worst slack (runs r22 and r23).
if {[worst_slack -max] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
clear_congestion $build/route/congestion.rpt
global_route -end_incremental -congestion_report_file $build/route/congestion.rpt

# The crowded edges lie where the M5 straps cross the densest logic. Pad the cells around each
# one by a site on either side for one legalization, which moves a few of them out, and route
# the moved nets again. Each round reaches further, since nets that only pass an edge move only
# with cells further away.
set boxes [crowded_boxes $build/route/congestion.rpt]
set round 0
while {[llength $boxes] && $round < $spread_rounds} {
  incr round
  set cells [cells_near $boxes [expr {$round * $spread_margin}]]
  global_route -start_incremental
  set_placement_padding -instances $cells -left 1 -right 1
  detailed_placement
  set_placement_padding -instances $cells -left 0 -right 0
  clear_congestion $build/route/congestion.rpt
global_route -end_incremental -congestion_report_file $build/route/congestion.rpt
  puts "route: round $round spread [llength $cells] cells around [llength $boxes] crowded gcell edges"
  set boxes [crowded_boxes $build/route/congestion.rpt]
}
# A few edges can stay one track over the derated capacity where nets only pass through. They
# are reported, and the detailed route below must still end clean.
puts "route: global route leaves [llength $boxes] crowded gcell edges"
if {[llength $boxes]} {
  puts "route: WARNING global routing overflows on [llength $boxes] gcell edges, see $build/route/congestion.rpt"
}
estimate_parasitics -global_routing
foreach corner [dict keys $corner_process] {
  puts [format "route: %s after repair, setup WNS %.1f ps, hold WNS %.1f ps" $corner \
    [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}
write_db $build/route/global.odb

# detailed route
detailed_route -output_drc $build/route/drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1

# the tools' own repair on extracted wires
run_hooks ROUTE_HOOKS

# Split the router's markers into those on the grid alone and the rest.
proc split_markers {report} {
  set file [open $report]
  set text [read $file]
  close $file
  set grid {}
  set other {}
  foreach {all kind sources box} [regexp -all -inline -line \
      {^violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = (.*)$} $text] {
    set nets [lmap source $sources { regsub {^net:} $source {} }]
    if {[llength $nets] && [llength [lsearch -all -inline -not -regexp $nets {^(VDD|VSS)$}]] == 0} {
      lappend grid "$kind $box"
    } else {
      lappend other "$kind $box"
    }
  }
  return [list $grid $other]
}

# checks
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $build/route/antenna.rpt]
lassign [split_markers $build/route/drc.rpt] grid_markers signal_markers
puts "route: $violations routing violations ([llength $grid_markers] on the grid alone), $antennas antenna violations"
if {[llength $grid_markers] + [llength $signal_markers] != $violations} {
  error "route: $build/route/drc.rpt lists [expr {[llength $grid_markers] + [llength $signal_markers]}] of $violations violations"
}
if {[llength $signal_markers] || $antennas} {
  error "route: [llength $signal_markers] routing and $antennas antenna violations left, see $build/route/drc.rpt"
}

# Write the database before extraction, which drops the router's patches.
write_stage route

# Markers on the supply shapes alone come from the grid, which the router cannot move, so they
# are left for the grid stage and fail sign-off until it is mended.
foreach marker $grid_markers {
  puts "route: WARNING grid marker $marker"
}

# timing on extracted wires
define_process_corner -ext_model_index 0 $extraction_rules
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/route/$design.spef
read_spef $build/route/$design.spef
foreach corner [dict keys $corner_process] {
  report_checks -path_delay max -scene $corner -group_path_count 3 -format full_clock_expanded
  report_checks -path_delay min -scene $corner -group_path_count 3 -format full_clock_expanded
  puts [format "route: %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner \
    [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
    [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_wire_length -summary
report_clock_tree route [dict keys $corner_process]
