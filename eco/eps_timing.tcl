# eps register timing

source flow/settings.tcl
set process $::env(TIMING_CORNER)
set corner [string tolower $process]
set label $::env(TIMING_LABEL)
read_stage final [dict create $corner $process]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $func_sdc
read_spef $build/final/$design.spef

# D pins of the shadow eps registers, the five whose reset value is 1 apart
set reset_one {}
set reset_zero {}
foreach inst [$block getInsts] {
  if {![regexp {^u_input\.u_shadow\.q\\\[(\d+)\\\]} [$inst getName] -> bit]} continue
  set eps_bit [expr {$bit - 19}]
  if {$eps_bit < 0} continue
  if {$eps_bit in {23 26 27 28 29}} {
    lappend reset_one [get_pins [$inst getName]/D]
  } else {
    lappend reset_zero [get_pins [$inst getName]/D]
  }
}
if {[llength $reset_one] != 5 || [llength $reset_zero] != 26} {
  error "eps_timing: found [llength $reset_one] reset-one and [llength $reset_zero] reset-zero eps registers, not 5 and 26"
}

# Give the worst slack of a kind into a list of pins.
proc worst_into {pins kind} {
  set paths [find_timing_paths -to $pins -path_delay $kind -group_path_count 1]
  if {![llength $paths]} {
    error "eps_timing: no $kind path into [llength $pins] pins"
  }
  return [get_property [lindex $paths 0] slack]
}

report_checks -to $reset_one -path_delay max -format full_clock_expanded
report_checks -to $reset_one -path_delay min -format full_clock_expanded
set slacks [dict create setup_one [worst_into $reset_one max] hold_one [worst_into $reset_one min] \
  setup_zero [worst_into $reset_zero max] hold_zero [worst_into $reset_zero min]]
puts [format "eps_timing: %s %s reset-one bits setup %.1f ps, hold %.1f ps; other bits setup %.1f ps, hold %.1f ps" \
  $label $process {*}[dict values $slacks]]

# Hold every eps register to the flow's own margins, which are those of the release layout.
set misses {}
dict for {name slack} $slacks {
  set margin [expr {[string match setup* $name] ? $setup_margin : $hold_margin}]
  if {$slack < $margin} {
    lappend misses [format "%s %.1f ps under the margin of %.1f ps" $name $slack $margin]
  }
}

# paths through the two spares, on the changed layout alone
foreach name {eco_eps_intact eco_eps_reset} {
  set net [get_nets -quiet $name]
  if {![llength $net]} continue
  set setup [get_property [lindex [find_timing_paths -through $net -path_delay max] 0] slack]
  set hold [get_property [lindex [find_timing_paths -through $net -path_delay min] 0] slack]
  set slew 0.0
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  puts [format "eps_timing: %s %s through %s setup %.1f ps, hold %.1f ps, load slew at most %.1f ps" \
    $label $process $name $setup $hold $slew]
}

if {[llength $misses]} {
  error "eps_timing: FAIL $label $process [join $misses {, }]"
}
puts "eps_timing: PASS $label $process every eps register within the margins (setup $setup_margin ps, hold $hold_margin ps)"
