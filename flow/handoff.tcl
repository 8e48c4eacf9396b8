# helicon-bf hand-off views

source flow/settings.tcl
set process [expr {[info exists ::env(HANDOFF_CORNER)] ? $::env(HANDOFF_CORNER) : "TT"}]
set mode [expr {[info exists ::env(HANDOFF_MODE)] ? $::env(HANDOFF_MODE) : "func"}]
set corner [string tolower $process]
read_views [dict create $corner $process]
read_db $build/final/$design.odb
source $platform/setRC.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set out $build/handoff
file mkdir $out
puts "handoff: $mode mode at $process"

# Copy a constraint file into a folder without its set_driving_cell lines, and the files it
# sources from the project likewise. Give the path of the copy.
proc copy_without_drivers {path folder} {
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set kept {}
  foreach line $lines {
    if {[regexp {^\s*set_driving_cell\M} $line]} continue
    if {[regexp {^(\s*source\s+)(constraints/\S+)\s*$} $line -> head inner]} {
      set line "$head[copy_without_drivers $inner $folder]"
    }
    lappend kept $line
  }
  set copy $folder/[file tail $path]
  set file [open $copy w]
  puts -nonewline $file [join $kept \n]
  close $file
  return $copy
}

# wires of this corner
define_process_corner -ext_model_index 0 $extraction_rules
extract_parasitics -ext_model_file $extraction_rules
write_spef $out/${design}_$process.spef
read_spef $out/${design}_$process.spef

# The port budgets count from the register that sign-off's timer picks at TT on the final layout,
# which the reference step found, because this session's extraction can rank another register
# nearest the mean. The views are written without the ports' driving cells, because a timing
# model counts the clock port's driver into every arc and hides hold at the chip level. Read the
# wires again after the constraints, since the timer keeps the wire models made while reading.
set file [open $build/reference/final_tt_$mode.txt]
set port_reference_pin [string trim [read $file]]
close $file
if {$port_reference_pin ni [lmap pin [all_registers -clock_pins] { get_full_name $pin }]} {
  error "handoff: the port reference $port_reference_pin is no register clock pin of the layout"
}
set sdc_folder $out/sdc_$corner
file mkdir $sdc_folder
set ::clock_tree_built 1
read_sdc [copy_without_drivers constraints/${design}_$mode.sdc $sdc_folder]
read_spef $out/${design}_$process.spef
puts [format "handoff: setup WNS %.1f ps, hold WNS %.1f ps" [worst_slack -max] [worst_slack -min]]

# Write the mode's constraints, and check that every port budget counts from the reference.
proc write_constraints {path} {
  global port_reference_pin
  write_sdc -map_hpins $path
  set pins [lsort -unique [reference_pins $path]]
  if {$pins ne [list $port_reference_pin]} {
    error "handoff: the port budgets in $path count from $pins, not from $port_reference_pin alone"
  }
  puts "handoff: wrote $path, its port budgets count from $port_reference_pin"
}

# shift mode gives only its constraints
if {$mode ne "func"} {
  write_constraints $out/${design}_$mode.sdc
  exit
}

# timing model of this corner
write_timing_model -library_name ${design}_$process -cell_name $design $out/${design}_$process.lib

# Set the model's area to the die's in place of the cells' area, because the chip's area
# accounting takes the block's footprint from it.
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_area [format %.3f [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]
set file [open $out/${design}_$process.lib]
set liberty [read $file]
close $file
if {[regexp -all -line {^\s*area\s*:} $liberty] != 1} {
  error "handoff: $out/${design}_$process.lib holds no single area statement"
}
regsub -line {^(\s*area\s*:\s*)[^;]*;} $liberty "\\1$die_area;" liberty
set file [open $out/${design}_$process.lib w]
puts -nonewline $file $liberty
close $file
puts "handoff: model area $die_area um2, the die's"
puts "handoff: wrote $out/${design}_$process.lib and $out/${design}_$process.spef"
if {$process ne "TT"} {
  exit
}

# clock edges at the typical corner, which the tree is held to
set slew 0.0
foreach pin [all_registers -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} continue
  set slew [expr {max($slew, [get_property $pin slew_max])}]
}
puts [format "handoff: clock slew at the registers at most %.1f ps at TT (limit %.1f)" $slew $clock_max_slew]
if {$slew > $clock_max_slew} {
  error "handoff: the clock slew of $slew ps at TT passes the limit of $clock_max_slew ps"
}

# Leave the cells without a Liberty view (fillers and taps) out of the netlist for timing and
# simulation. The LVS netlist keeps them, with the supply connections.
set physical_only [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![llength [get_lib_cells -quiet $master]]} {
    dict incr physical_only $master
  }
}
dict for {master count} $physical_only {
  puts "handoff: left $count instances of $master out of $design.v"
}

# netlist and functional constraints
write_verilog -remove_cells [dict keys $physical_only] $out/$design.v
write_verilog -include_pwr_gnd $out/${design}_lvs.v
puts "handoff: wrote $out/$design.v and, with every cell and the supplies, $out/${design}_lvs.v"
file copy -force $build/final/scan_chains.tsv $out/scan_chains.tsv
write_constraints $out/${design}_func.sdc

# abstract, with the clock port marked and the mirror about the x axis that the integration
# notes allow
source flow/abstract.tcl
set dbu [$block getDbUnitsPerMicron]
set clock_ports [lmap port [get_property [get_clocks clk] sources] {get_full_name $port}]
write_block_abstract $out/$design.lef $clock_ports X

puts "handoff: wrote $out/$design.lef, $out/$design.v and $out/${design}_func.sdc"
