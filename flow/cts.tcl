# helicon-bf clock tree

source flow/settings.tcl
read_stage place $corner_process
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
read_sdc $func_sdc
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# Take the macro clock pins off the clock before the tree is built, because the tree builder
# would put them on a macro tree of their own and clock them far from their registers.
set clock_net [[$block findBTerm clk] getNet]
set macro_pins [dict create]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    dict lappend macro_pins $inst [[$iterm getMTerm] getName]
    $iterm disconnect
  }
}
puts "cts: [dict size $macro_pins] macros taken off the clock"

# register tree
clock_tree_synthesis -max_slew $clock_max_slew -max_skew $clock_max_skew
set ::clock_tree_built 1
estimate_parasitics -placement

# Size each buffer of the tree one step up its ladder while a pin that it drives reads more than
# the sizing slew at the slow corner, and repeat until none does. The tree builder holds its slew
# limit only roughly, and the buffers that feed the macro buffers gain a wire after it.
proc size_tree_buffers {stage} {
  global db block clock_sizing_slew clock_buffer_ladder
  set swaps 0
  set rounds 0
  set changed 0
  for {set round 1} {$round <= 8} {incr round} {
    set rounds $round
    estimate_parasitics -placement
    set changed 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} continue
      set driver ""
      set worst 0.0
      foreach iterm [$net getITerms] {
        set pin [get_pins [get_full_name [get_cells [[$iterm getInst] getName]]]/[[$iterm getMTerm] getName]]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || $worst <= $clock_sizing_slew} continue
      set master [[$driver getMaster] getName]
      if {![regexp {^(BUFx[0-9]+f?)(_.*)$} $master -> size suffix]} continue
      set step [lsearch -exact $clock_buffer_ladder $size]
      if {$step < 0 || $step == [llength $clock_buffer_ladder] - 1} continue
      set larger [$db findMaster [lindex $clock_buffer_ladder [expr {$step + 1}]]$suffix]
      if {$larger eq "NULL"} continue
      $driver swapMaster $larger
      incr changed
    }
    incr swaps $changed
    if {!$changed} break
  }
  estimate_parasitics -placement
  puts [format "cts: %s, %d clock buffers sized up in %d rounds, %d still sized up in the last" \
    $stage $swaps $rounds $changed]
}

# Give the nets of the tree that the clock port reaches through buffers alone, so that no clock
# gate lies ahead of them.
proc ungated_tree_nets {} {
  global clock_net
  set found {}
  set nets [list $clock_net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      lappend found $net
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

# Give the distance from a point to the nearest pin of a net.
proc net_distance {net x y} {
  set nearest Inf
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok pin_x pin_y
    if {$ok} {
      set nearest [expr {min($nearest, abs($pin_x - $x) + abs($pin_y - $y))}]
    }
  }
  return $nearest
}

size_tree_buffers "register tree"

# Hang each macro on the register tree: a buffer of its own beside its clock pins, fed from the
# net of the tree that brings the pins closest to the target arrival. The nets in reach are
# ranked by their driver's arrival, the new buffer and the wire, and the best few are timed.
set target [expr {[mean_clock_arrival clk slow] - $macro_clock_lead}]
set tree_nets {}
foreach net [lrange [ungated_tree_nets] 1 end] {
  set driver [lindex [lmap iterm [$net getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0]
  set pin [get_pins [get_full_name [get_cells [[$driver getInst] getName]]]/[[$driver getMTerm] getName]]
  lappend tree_nets [list $net [clock_arrival $pin slow] $driver]
}
puts [format "cts: %d nets on the ungated tree, macro clock target %.1f ps at the slow corner" \
  [llength $tree_nets] $target]
dict for {macro pins} $macro_pins {
  set box [[$macro findITerm [lindex $pins 0]] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set name "clkbuf_macro_[regsub -all {[^A-Za-z0-9]+} [$macro getName] _]"
  set buffer [odb::dbInst_create $block [$db findMaster $macro_clock_buffer] $name]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    [$macro findITerm $pin] connect $net
  }
  set ranked {}
  foreach entry $tree_nets {
    lassign $entry feed_net driver_arrival feed_driver
    set distance [expr {[net_distance $feed_net $pin_x $pin_y] / double($dbu)}]
    if {$distance > $macro_clock_reach} continue
    lassign [$feed_driver getAvgXY] ok driver_x driver_y
    if {abs($driver_x - $pin_x) + abs($driver_y - $pin_y) > $macro_clock_reach * $dbu} continue
    set guess [expr {$driver_arrival + $macro_buffer_delay + $macro_wire_delay * $distance}]
    lappend ranked [list [expr {abs($guess - $target)}] $feed_net]
  }
  set probe [get_pins "[get_full_name [get_cells [$macro getName]]]/[lindex $pins 0]"]
  set best {}
  foreach candidate [lrange [lsort -real -index 0 $ranked] 0 [expr {$macro_clock_candidates - 1}]] {
    set feed_net [lindex $candidate 1]
    [$buffer findITerm A] connect $feed_net
    estimate_parasitics -placement
    set offset [expr {[clock_arrival $probe slow] - $target}]
    if {![llength $best] || abs($offset) < abs([lindex $best 0])} {
      set best [list $offset $feed_net]
    }
    [$buffer findITerm A] disconnect
  }
  if {![llength $best]} {
    error "cts: no tree net within $macro_clock_reach um of [$macro getName]"
  }
  [$buffer findITerm A] connect [lindex $best 1]
  puts [format "cts: %s (%s) on %s, %+.1f ps from the target" [$macro getName] [join $pins " "] \
    [[lindex $best 1] getName] [lindex $best 0]]
}
size_tree_buffers "macro buffers hung"
global_connect
detailed_placement

# Read the constraints again now that the tree is built, so that the port budgets count from
# the mean register arrival.
read_sdc $func_sdc
estimate_parasitics -placement
report_clock_tree cts-built [dict keys $corner_process]

# setup, then hold with a margin, at both corners
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# timing at both corners
estimate_parasitics -placement
foreach corner [dict keys $corner_process] {
  report_checks -path_delay max -scene $corner -group_path_count 3 -format full_clock_expanded
  report_checks -path_delay min -scene $corner -group_path_count 3 -format full_clock_expanded
  puts [format "cts: %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner \
    [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
    [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew
report_clock_tree cts [dict keys $corner_process]
report_design_area

write_stage cts
