# helicon-bf timing of the final layout, one mode and corner a session

source flow/settings.tcl
set mode $::env(TIMING_MODE)
set process $::env(TIMING_CORNER)
set corner [string tolower $process]
read_stage final [dict create $corner $process]
set ::clock_tree_built 1

# Read the wires before the constraints, because the port budgets count from the register nearest
# the mean clock arrival as the constraints find it when they are read. Read them again after,
# because the timer keeps the reduced wire models that it made while the constraints were read.
read_spef $build/final/$design.spef
read_sdc constraints/${design}_$mode.sdc
read_spef $build/final/$design.spef

# slack and limits
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators
set setup [worst_slack -max]
set hold [worst_slack -min]
set line [format "timing: %s %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $mode \
  $process $setup [total_negative_slack -max] $hold [total_negative_slack -min]]
puts $line
set file [open $build/timing/${mode}_$process.txt w]
puts $file $line
close $file
