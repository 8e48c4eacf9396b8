# helicon-bf final database

source flow/settings.tcl
read_stage route $corner_process
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $func_sdc

# fill every row gap, and tie the fillers to the supplies
filler_placement $filler_cells
global_connect
check_placement -verbose
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "final: $net is not connected throughout"
  }
}

# count the cells as sign-off does, fill and taps aside
set counts [dict create]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match FILLER* $name]} {
    dict incr counts filler
  } elseif {[string match TAPCELL* $name]} {
    dict incr counts tap
  } elseif {[[$inst getMaster] isBlock]} {
    dict incr counts macro
  } else {
    dict incr counts cell
    if {[string match *_SL $name]} {
      dict incr counts slvt
    }
  }
}
puts [format "final: %d cells (%.1f%% SLVT), %d macros, %d taps, %d fillers" [dict get $counts cell] \
  [expr {100.0 * [dict get $counts slvt] / [dict get $counts cell]}] [dict get $counts macro] \
  [dict get $counts tap] [dict get $counts filler]]

# final views, written before extraction, which drops the router's patches
write_stage final
write_verilog $build/final/$design.v
file copy -force $build/scan/scan_chains.tsv $build/final/scan_chains.tsv

# timing on extracted wires at both corners
define_process_corner -ext_model_index 0 $extraction_rules
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/final/$design.spef
read_spef $build/final/$design.spef
foreach corner [dict keys $corner_process] {
  puts [format "final: %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner \
    [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
    [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
