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

# Take the memory clock gates off the clock before the tree is built, because the tree builder
# would put the macros behind them on a macro tree of their own and clock them far from their
# registers.
set clock_net [[$block findBTerm clk] getNet]
set memory_gates [dict create]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    error "cts: macro [$inst getName] takes its clock straight from clk, not from a clock gate"
  }
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set macro_pins {}
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[[$load getInst] getMaster] isBlock]} {
      lappend macro_pins $load
    }
  }
  if {[llength $macro_pins]} {
    dict set memory_gates $inst $macro_pins
    $iterm disconnect
  }
}
puts "cts: [dict size $memory_gates] memory clock gates taken off the clock"

# register tree
clock_tree_synthesis -max_slew $clock_max_slew -max_skew $clock_max_skew \
  -distance_between_buffers $clock_buffer_distance
set ::clock_tree_built 1
estimate_parasitics -placement

# Size each buffer of the tree and each memory clock gate one step up its ladder while a pin that
# it drives reads more than the sizing slew at the slow corner, and repeat until none does. The
# tree builder holds its slew limit only roughly, and the buffers that feed the memory gates gain
# a wire after it.
proc size_tree_buffers {stage} {
  global db block clock_sizing_slew clock_buffer_ladder memory_gates memory_gate_ladder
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
      if {[dict exists $memory_gates $driver]} {
        set ladder $memory_gate_ladder
      } else {
        set ladder $clock_buffer_ladder
      }
      if {![regexp {^(BUFx[0-9]+f?|ICGx[0-9p]+(?:DC)?)(_.*)$} $master -> size suffix]} continue
      set step [lsearch -exact $ladder $size]
      if {$step < 0 || $step == [llength $ladder] - 1} continue
      set larger [$db findMaster [lindex $ladder [expr {$step + 1}]]$suffix]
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

# Give the nets of the tree that the clock port reaches through buffers and inverters alone, so
# that no clock gate lies ahead of them. Only nets of the clock's own polarity are given, because
# the tree builder may start the tree with an inverter pair.
proc ungated_tree_nets {} {
  global clock_net
  set found {}
  set nets [list [list $clock_net 0]]
  while {[llength $nets]} {
    set next {}
    foreach entry $nets {
      lassign $entry net inverted
      if {!$inverted} {
        lappend found $net
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} $master -> kind]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend next [list $output [expr {$kind eq "INV" ? !$inverted : $inverted}]]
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

# Give the worst slew at the slow corner on a net of the tree and at its driver's input, which a
# gate hung on the net must not push past the feed limit.
proc feed_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pins [list [get_pins [get_full_name [get_cells [$inst getName]]]/[[$iterm getMTerm] getName]]]
    if {[$iterm isOutputSignal]} {
      lappend pins [get_pins [get_full_name [get_cells [$inst getName]]]/A]
    }
    foreach pin $pins {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

# Size a memory clock branch, the buffer up its ladder until the macro clock pins read at most
# the sizing slew at the slow corner, and the gate up its own until the buffer's input does.
# Stop with an error if the pins still read more than the slew limit at the top of the ladders.
proc size_memory_branch {gate buffer} {
  global db clock_sizing_slew clock_max_slew clock_buffer_ladder memory_gate_ladder
  while 1 {
    estimate_parasitics -placement
    set pins_slew 0.0
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      set pin [get_pins [get_full_name [get_cells [[$iterm getInst] getName]]]/[[$iterm getMTerm] getName]]
      set pins_slew [expr {max($pins_slew, [get_property $pin slew_max])}]
    }
    set input_slew [get_property [get_pins [get_full_name [get_cells [$buffer getName]]]/A] slew_max]
    set changed 0
    foreach {inst slew ladder pattern} [list $buffer $pins_slew $clock_buffer_ladder {^(BUFx[0-9]+f?)(_.*)$} \
                                           $gate $input_slew $memory_gate_ladder {^(ICGx[0-9p]+(?:DC)?)(_.*)$}] {
      if {$slew <= $clock_sizing_slew} continue
      if {![regexp $pattern [[$inst getMaster] getName] -> size suffix]} continue
      set step [lsearch -exact $ladder $size]
      if {$step < 0 || $step == [llength $ladder] - 1} continue
      $inst swapMaster [$db findMaster [lindex $ladder [expr {$step + 1}]]$suffix]
      set changed 1
    }
    if {!$changed} break
  }
  if {$pins_slew > $clock_max_slew} {
    error [format "cts: the macro clock pins behind %s read %.1f ps of slew at the slow corner" \
      [$gate getName] $pins_slew]
  }
}

size_tree_buffers "register tree"

# Hang each memory clock gate on the register tree. The gate drives a buffer, and the buffer the
# macro clock pins, because no gate of the kit drives a pair's two pins within the slew limit.
# Both are placed beside the pins, and the gate is fed from the net of the tree that brings the
# pins closest to the target arrival. The nets in reach are ranked by their driver's arrival,
# the branch and the wire, and the best few are timed with the branch sized.
set target [expr {[mean_clock_arrival clk slow] - $macro_clock_lead}]
set tree_nets {}
foreach net [lrange [ungated_tree_nets] 1 end] {
  set driver [lindex [lmap iterm [$net getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0]
  set pin [get_pins [get_full_name [get_cells [[$driver getInst] getName]]]/[[$driver getMTerm] getName]]
  lappend tree_nets [list $net [clock_arrival $pin slow] $driver]
}
puts [format "cts: %d nets on the ungated tree, macro clock target %.1f ps at the slow corner" \
  [llength $tree_nets] $target]
dict for {gate macro_pins} $memory_gates {
  set pin_x 0
  set pin_y 0
  foreach iterm $macro_pins {
    set box [$iterm getBBox]
    set pin_x [expr {$pin_x + ([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {$pin_y + ([$box yMin] + [$box yMax]) / 2}]
  }
  set pin_x [expr {$pin_x / [llength $macro_pins]}]
  set pin_y [expr {$pin_y / [llength $macro_pins]}]
  $gate setLocation $pin_x $pin_y
  $gate setPlacementStatus PLACED
  set gated_net [[$gate findITerm GCLK] getNet]
  $gated_net setSigType CLOCK

  # buffer between the gate and the macro clock pins
  set name "clkbuf_memory_[regsub -all {[^A-Za-z0-9]+} [$gate getName] _]"
  set buffer [odb::dbInst_create $block [$db findMaster $macro_clock_buffer] $name]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach iterm $macro_pins {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm Y] connect $net
  [$buffer findITerm A] connect $gated_net

  set ranked {}
  foreach entry $tree_nets {
    lassign $entry feed_net driver_arrival feed_driver
    set distance [expr {[net_distance $feed_net $pin_x $pin_y] / double($dbu)}]
    if {$distance > $macro_clock_reach} continue
    lassign [$feed_driver getAvgXY] ok driver_x driver_y
    if {abs($driver_x - $pin_x) + abs($driver_y - $pin_y) > $macro_clock_reach * $dbu} continue
    set guess [expr {$driver_arrival + $memory_branch_delay + $macro_wire_delay * $distance}]
    lappend ranked [list [expr {abs($guess - $target)}] $feed_net]
  }
  set ranked [lsort -real -index 0 $ranked]
  if {![llength $ranked]} {
    error "cts: no tree net within $macro_clock_reach um of [$gate getName]"
  }

  # Size the branch on the likeliest feed before the feeds are timed, so that they are timed with
  # its own delay.
  [$gate findITerm CLK] connect [lindex $ranked 0 1]
  size_memory_branch $gate $buffer
  [$gate findITerm CLK] disconnect

  set probe_iterm [lindex $macro_pins 0]
  set probe [get_pins "[get_full_name [get_cells [[$probe_iterm getInst] getName]]]/[[$probe_iterm getMTerm] getName]"]
  set best {}
  set crowded 0
  set calmest {}
  foreach candidate [lrange $ranked 0 [expr {$macro_clock_candidates - 1}]] {
    set feed_net [lindex $candidate 1]
    [$gate findITerm CLK] connect $feed_net
    estimate_parasitics -placement
    set offset [expr {[clock_arrival $probe slow] - $target}]
    set slew [feed_slew $feed_net]
    [$gate findITerm CLK] disconnect
    if {![llength $calmest] || $slew < [lindex $calmest 0]} {
      set calmest [list $slew $offset $feed_net]
    }
    if {$slew > $memory_feed_slew} {
      incr crowded
      continue
    }
    if {![llength $best] || abs($offset) < abs([lindex $best 0])} {
      set best [list $offset $feed_net]
    }
  }
  if {![llength $best]} {
    puts [format "cts: every feed in reach of %s reads over %.0f ps with the gate on it, the calmest %.1f ps" \
      [$gate getName] $memory_feed_slew [lindex $calmest 0]]
    set best [lrange $calmest 1 2]
  }
  [$gate findITerm CLK] connect [lindex $best 1]
  puts [format "cts: %s (%s, %s, %d macro clock pins) on %s, %+.1f ps from the target, %d feeds too slow" \
    [$gate getName] [[$gate getMaster] getName] [[$buffer getMaster] getName] [llength $macro_pins] \
    [[lindex $best 1] getName] [lindex $best 0] $crowded]
}
size_tree_buffers "memory branches hung"
global_connect
detailed_placement

# Read the constraints again now that the tree is built and its wires estimated, so that the
# port budgets count from the register nearest the mean arrival.
estimate_parasitics -placement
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
