# helicon-bf placement

source flow/settings.tcl
read_stage scan
set block [ord::get_db_block]
read_sdc $func_sdc
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

# port buffers
buffer_ports -inputs -outputs

# global placement, from the places that the chains were stitched on
global_placement -timing_driven -routability_driven -routability_target_rc_metric $routability_target -incremental \
  -density $place_density

# spare cell clusters, placed before legalization
source flow/spares.tcl

# repair slew, capacitance and fanout, then legalize
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# supply nets in one piece, now that every cell is placed
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "place: $net is not connected throughout"
  }
}

# timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts [format "place: setup WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]

# utilization of the core by cells, taps and macros
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy])}]
puts [format "place: %d instances, utilization %.1f%%" [llength [$block getInsts]] [expr {100 * $area / $core_area}]]
report_design_area

# the tools' own reports, such as a routing estimate
run_hooks PLACE_HOOKS

write_stage place
