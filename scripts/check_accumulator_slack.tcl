# Accumulator loop slack check

source flow/settings.tcl
source $platform/liberty_suppressions.tcl

proc say {text} {
  puts "check_accumulator_slack: $text"
}

proc fail {text} {
  say "FAIL $text"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# inputs
set def_file [setting DEF_FILE ""]
set spef_file [setting SPEF_FILE ""]
set sdc_file [setting SDC_FILE $func_sdc]
foreach {label path} [list layout $def_file constraints $sdc_file] {
  if {![file readable $path]} {
    fail "cannot read the $label file '$path'"
  }
}
if {$spef_file ne "" && ![file readable $spef_file]} {
  fail "cannot read the parasitics file '$spef_file'"
}

# layout at the slow corner
say "reading $def_file"
read_views
read_def $def_file
set block [ord::get_db_block]

# Take the clock as built when the clock port no longer drives the registers directly.
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
  fail "the layout has no clk port"
}
set clock_fanout [llength [[$clock_port getNet] getITerms]]
set ::clock_tree_built [expr {$clock_fanout <= 64}]

say "reading $sdc_file"
read_sdc $sdc_file
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
  say "clock tree found, clocks propagated"
} else {
  say "note: no clock tree, clk drives $clock_fanout pins directly, so clocks are ideal"
}

if {$spef_file ne ""} {
  say "reading $spef_file"
  read_spef $spef_file
} else {
  say "note: no SPEF given, parasitics are estimated from the placement"
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# accumulator registers of every covariance lane
set pattern {^u_cov\.g_lane\[\d+\]\.u_lane\.acc_(re|im)\[\d+\]}
set registers {}
set lanes [dict create]
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  if {[regexp $pattern $name]} {
    lappend registers $cell
    regexp {g_lane\[(\d+)\]} $name -> lane
    dict incr lanes $lane
  }
}
if {![llength $registers]} {
  fail "no accumulator registers match $pattern"
}
dict for {lane count} $lanes {
  say "lane $lane: $count accumulator flops"
}

# worst setup path from the accumulators back to them
set paths [find_timing_paths -from $registers -to $registers -path_delay max -group_path_count 1 -sort_by_slack]
if {![llength $paths]} {
  fail "no timed path from the accumulators to themselves"
}
set worst [lindex $paths 0]
set slack [get_property $worst slack]
set from [get_full_name [get_property $worst startpoint]]
set to [get_full_name [get_property $worst endpoint]]

# Print the path only now, because a new report frees the path found above.
report_checks -from $registers -to $registers -path_delay max -format full_clock_expanded -digits 1

set verdict [expr {$slack < 0 ? "FAIL" : "pass"}]
say [format "%s worst setup slack %.1f ps at SS, from %s to %s" $verdict $slack $from $to]
exit [expr {$slack < 0 ? 1 : 0}]
