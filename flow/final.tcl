# helicon-bf final database

source flow/settings.tcl
read_stage eco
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

# Extract the final wires. Timing is read from this SPEF one mode and corner a session, as
# sign-off reads it, because port budgets chosen with several corners loaded can be off at one.
define_process_corner -ext_model_index 0 $extraction_rules
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/final/$design.spef
report_design_area
