# helicon-bf hold repair at the fast corner

source flow/settings.tcl
set mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "func"}]
set from [expr {$mode eq "func" ? "route" : "eco"}]
read_stage $from [dict create fast FF]
set block [ord::get_db_block]
set ::clock_tree_built 1
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Port budgets count from the register nearest the mean clock arrival, which sign-off picks at
# each corner alone. Repair hold with the fast corner alone, and count from the register that the
# reference step found with sign-off's timer and extraction, because this extraction puts the
# registers near the mean up to a ps apart from sign-off's and so picks another.
set file [open $build/reference/route_ff_$mode.txt]
set port_reference_pin [string trim [read $file]]
close $file
if {$port_reference_pin ni [lmap pin [all_registers -clock_pins] { get_full_name $pin }]} {
  error "eco: the port reference $port_reference_pin is no register clock pin of the layout"
}
read_sdc constraints/${design}_$mode.sdc

# check that every port budget counts from that pin
write_sdc -no_timestamp $build/eco/${design}_$mode.sdc
set pins [reference_pins $build/eco/${design}_$mode.sdc]
if {![llength $pins] || [llength [lsort -unique $pins]] != 1 || [lindex $pins 0] ne $port_reference_pin} {
  error "eco: the $mode port budgets count from [lsort -unique $pins], not from $port_reference_pin alone"
}
puts "eco: $mode port budgets ([llength $pins]) count from $port_reference_pin"

# Give the worst hold slack of the paths from the inputs and to the outputs.
proc port_hold_slack {} {
  set worst {}
  foreach ports [list [list -from [all_inputs]] [list -to [all_outputs]]] {
    with_output_to_variable text { report_checks -path_delay min {*}$ports -format slack_only }
    if {![regexp {\nclk\s+([-0-9.]+)} $text -> slack]} {
      error "eco: no hold slack read on the port paths"
    }
    lappend worst $slack
  }
  return [tcl::mathfunc::min {*}$worst]
}

define_process_corner -ext_model_index 0 $extraction_rules
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/eco/${design}_$mode.spef
read_spef $build/eco/${design}_$mode.spef
set before [worst_slack -min]
puts [format "eco: %s FF before repair, hold WNS %.1f ps, port paths %.1f ps" $mode $before [port_hold_slack]]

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
puts [format "eco: %s FF after repair, hold WNS %.1f ps, port paths %.1f ps (margin %.1f)" $mode \
  [worst_slack -min] [port_hold_slack] $hold_margin]
