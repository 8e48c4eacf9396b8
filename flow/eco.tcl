# helicon-bf hold repair at the fast corner

source flow/settings.tcl
set mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "func"}]
set from [expr {$mode eq "func" ? "route" : "eco"}]
read_stage $from [dict create fast FF]
set block [ord::get_db_block]
set ::clock_tree_built 1
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# The port budgets count from the register nearest the mean clock arrival. With both corners
# loaded that register is chosen for the two together and can sit several ps off the fast
# corner's mean, as it never does where sign-off times one corner alone. Repair hold here with
# the fast corner alone, so that its port paths are judged as sign-off judges them.
read_sdc constraints/${design}_$mode.sdc
define_process_corner -ext_model_index 0 $extraction_rules
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/eco/${design}_$mode.spef
read_spef $build/eco/${design}_$mode.spef
set before [worst_slack -min]
puts [format "eco: %s FF before repair, hold WNS %.1f ps" $mode $before]

# The last repair aims 2 ps over the hold margin. Sign-off read hold at FF 0.3 ps worse than the
# flow's own timing did on the first layout of release 1.1 (+9.8 against +10.1 ps).
set hold_margin [expr {$hold_margin + 2}]

# the tools' own repair on extracted wires, rerouting what it changes
set cells_before [llength [$block getInsts]]
run_hooks ECO_HOOKS
set added [expr {[llength [$block getInsts]] - $cells_before}]

# checks
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $build/eco/antenna_$mode.rpt]
puts "eco: $mode $added cells added, $violations routing violations, $antennas antenna violations"
if {$violations || $antennas} {
  error "eco: $violations routing and $antennas antenna violations left after the $mode repair"
}
write_stage eco

extract_parasitics -ext_model_file $extraction_rules
write_spef $build/eco/${design}_$mode.spef
read_spef $build/eco/${design}_$mode.spef
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
puts [format "eco: %s FF after repair, hold WNS %.1f ps (margin %.1f)" $mode [worst_slack -min] $hold_margin]
