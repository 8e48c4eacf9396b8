# Liberty port timing check

source flow/settings.tcl
source $platform/liberty_suppressions.tcl

proc say {text} {
  puts "check_liberty_ports: $text"
  flush stdout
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

proc elapsed {} {
  format "%.1f s" [expr {([clock milliseconds] - $::started) / 1000.0}]
}

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

proc write_text {path text} {
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}

set handoff [setting HANDOFF_DIR $build/handoff]
set check_dir [setting CHECK_DIR $build/checks/liberty_ports]
set corners [setting LIBERTY_CORNERS {SS TT FF}]
set side [setting LIBERTY_SIDE ""]

# A model slack may differ from the block's by this much, in ps. The model's tables are
# interpolated between slews and loads that the block does not see exactly, which moved a port
# by under 0.6 ps, while a view from another corner or a lost derate moves it by tens of ps.
# Two picoseconds is also well inside the hold margin that the block keeps for chip-level timing.
set tolerance 2.0

# Time each corner in two sessions of its own, the block and then the model, and compare them.
# TIMING_CMD gives the command that starts a session, up to the script's name.
if {$side eq ""} {
  set session [setting TIMING_CMD ""]
  if {$session eq ""} {
    fail "TIMING_CMD gives no command to time each corner with"
  }
  if {![llength $corners]} {
    fail "LIBERTY_CORNERS names no corner"
  }
  set failed {}
  foreach process $corners {
    set folder $check_dir/$process
    file mkdir $folder
    file delete $folder/block.tsv $folder/model.tsv
    set ::env(LIBERTY_CORNERS) $process
    foreach part {block model} {
      set ::env(LIBERTY_SIDE) $part
      set log $folder/$part.log
      set status [catch {exec {*}$session [info script] > $log 2>@1} message details]
      if {[file readable $log]} {
        foreach line [split [read_text $log] \n] {
          if {[string match "check_liberty_ports: *" $line]} {
            puts $line
          }
        }
      }
      if {$status} {
        if {[lindex [dict get $details -errorcode] 0] ne "CHILDSTATUS"} {
          say "$process $part: $message"
        }
        say "$process $part session failed, the end of $log:"
        if {[file readable $log]} {
          puts [join [lrange [split [string trimright [read_text $log]] \n] end-15 end] \n]
        }
        lappend failed $process
        break
      }
    }
    if {$process in $failed} continue

    # port slacks of both sessions, side by side
    set slacks [dict create]
    foreach part {block model} {
      set lines {}
      if {[file readable $folder/$part.tsv]} {
        set lines [split [string trim [read_text $folder/$part.tsv]] \n]
      }
      if {![llength $lines]} {
        say "$process FAIL the $part session left no port slacks in $folder/$part.tsv"
        lappend failed $process
        break
      }
      foreach line $lines {
        lassign [split $line \t] port direction setup hold
        dict set slacks $port $part [list $setup $hold]
      }
    }
    if {$process in $failed} continue
    set compared 0
    set checks 0
    set untimed {}
    set misses {}
    set worst [dict create setup {0.0 -} hold {0.0 -}]
    dict for {port values} $slacks {
      if {![dict exists $values block] || ![dict exists $values model]} {
        lappend misses "$port appears in one session only"
        continue
      }
      set timed 0
      foreach kind {setup hold} block [dict get $values block] model [dict get $values model] {
        if {$block eq "INF" && $model eq "INF"} continue
        if {$block eq "INF" || $model eq "INF"} {
          lappend misses "$port $kind: block $block, model $model"
          set timed 1
          continue
        }
        set difference [expr {$model - $block}]
        incr checks
        set timed 1
        if {abs($difference) > abs([lindex [dict get $worst $kind] 0])} {
          dict set worst $kind [list $difference $port]
        }
        if {abs($difference) > $tolerance} {
          lappend misses [format "%s %s: block %.2f ps, model %.2f ps, off by %+.2f ps" \
            $port $kind $block $model $difference]
        }
      }
      if {$timed} {
        incr compared
      } else {
        lappend untimed $port
      }
    }
    if {[llength $untimed]} {
      say "$process note: no timed path at [join $untimed {, }] in either view"
    }
    foreach kind {setup hold} {
      lassign [dict get $worst $kind] difference port
      say [format "%s worst %s difference %+.2f ps (%s)" $process $kind $difference $port]
    }
    foreach miss [lrange $misses 0 19] {
      say "$process $miss"
    }
    if {[llength $misses] > 20} {
      say "$process and [expr {[llength $misses] - 20}] more"
    }
    if {!$checks} {
      say "$process FAIL no port path found to compare"
      lappend failed $process
    } elseif {[llength $misses]} {
      say [format "%s FAIL %d of %d port slacks differ by more than %.1f ps" $process \
        [llength $misses] $checks $tolerance]
      lappend failed $process
    } else {
      say [format "%s pass: %d ports, %d slacks within %.1f ps, after %s" $process $compared $checks \
        $tolerance [elapsed]]
    }
  }
  if {[llength $failed]} {
    fail "[llength $failed] of [llength $corners] corners failed: [join $failed {, }]"
  }
  say "PASS the models of [join $corners {, }] time every port as the block does"
  exit 0
}

# one corner, one side
set process $corners
if {[llength $process] != 1 || $process ni {SS TT FF}} {
  fail "cannot time the corner '$process'"
}
set corner [string tolower $process]
set folder $check_dir/$process
set netlist $handoff/$design.v
set constraints $handoff/${design}_func.sdc
foreach path [list $netlist $constraints] {
  if {![file readable $path]} {
    fail "$process $side: cannot read $path"
  }
}

# Give the ports of the block as declared in the netlist, as a list of direction, range and name.
proc netlist_ports {path} {
  global design
  set file [open $path]
  set ports {}
  set inside 0
  while {[gets $file line] >= 0} {
    if {[regexp "^\\s*module\\s+$design\\M" $line]} {
      set inside 1
    } elseif {$inside && [regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*(\S+)\s*;} $line -> direction range name]} {
      lappend ports [list $direction $range $name]
    } elseif {$inside && [regexp {^\s*(wire|endmodule)\M} $line]} {
      break
    }
  }
  close $file
  return $ports
}

# Write the worst setup and hold slack through every port but the clocks, INF where none.
proc write_port_slacks {path} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set lines {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    set setup [get_property $port slack_max]
    set hold [get_property $port slack_min]
    lappend lines [join [list $name [get_property $port direction] $setup $hold] \t]
  }
  write_text $path "[join [lsort $lines] \n]\n"
  return [llength $lines]
}

if {$side eq "block"} {
  say "$process block: reading $netlist and the kit's $process libraries"
  read_views [dict create $corner $process]
  read_verilog $netlist
  link_design $design

  # parasitics of the hand-off at this corner
  set spef $handoff/${design}_$process.spef
  if {![file readable $spef]} {
    fail "$process block: cannot read $spef"
  }
  say "$process block: reading $spef"
  read_spef $spef
  with_output_to_variable annotation { report_parasitic_annotation }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    fail "$process block: no annotation report after reading $spef"
  }
  set nets [llength [get_nets *]]
  say "$process block: $unannotated of $nets nets have no parasitics"
  if {$unannotated > $nets / 100} {
    fail "$process block: more than 1% of the nets have no parasitics in $spef"
  }

  # Split the hand-off constraints into the port delays and the rest, which both sessions read
  # as they stand. The top of the file names the design, which the model session lacks.
  # A bound that ignores the clock latency is timed with the latency counted in both sessions,
  # because the model holds the latency inside its arcs and cannot leave it out. The bound itself
  # is judged on the block alone.
  set delays {}
  set rest {}
  foreach line [split [string map [list "\\\n" " "] [read_text $constraints]] \n] {
    if {[regexp {^\s*current_design\M} $line]} continue
    if {[regexp {^\s*set_(input|output)_delay\M} $line]} {
      lappend delays $line
      continue
    }
    if {[regexp {^\s*set_(max|min)_delay\M.*\s-ignore_clock_latency\M} $line]} {
      regsub {\s-ignore_clock_latency\M} $line "" line
      say "$process block: timed with the clock latency counted: [regsub -all {\s+} [string trim $line] { }]"
    }
    lappend rest $line
  }
  if {![llength $delays]} {
    fail "$process block: $constraints sets no port delay"
  }
  file mkdir $folder
  write_text $folder/clock.sdc "[join $rest \n]\n"
  read_sdc $folder/clock.sdc

  # A delay that counts from a register's clock pin counts here from clk, with that pin's
  # arrival at this corner added, so that the model, which has no such pin, reads the same.
  set arrivals [dict create]
  set rewritten {}
  foreach line $delays {
    if {[regexp {^(\s*set_\w+_delay\s+)([-0-9.eE+]+)(.*?)\s-reference_pin\s+\[get_pins\s+\{([^\}]+)\}\](.*)$} \
           $line -> head value middle pin tail]} {
      if {![dict exists $arrivals $pin]} {
        set found [get_pins -quiet $pin]
        if {![llength $found]} {
          fail "$process block: no reference pin $pin in the netlist"
        }
        dict set arrivals $pin [clock_arrival $found $corner]
        say [format "%s block: clock arrival at the reference pin %s is %.2f ps" $process $pin \
          [dict get $arrivals $pin]]
      }
      set line [format "%s%.3f%s%s" $head [expr {$value + [dict get $arrivals $pin]}] $middle $tail]
    } elseif {[string match "*-reference_pin*" $line]} {
      fail "$process block: cannot read the reference pin in '$line'"
    }
    lappend rewritten $line
  }
  write_text $folder/ports.sdc "[join $rewritten \n]\n"
  read_sdc $folder/ports.sdc
  say "$process block: [llength $delays] port delays against clk in $folder/ports.sdc"

  set count [write_port_slacks $folder/block.tsv]
  say "$process block: wrote the slacks of $count ports after [elapsed]"
  exit 0
}

if {$side eq "model"} {
  set abstract $handoff/$design.lef
  set model $handoff/${design}_$process.lib
  foreach path [list $abstract $model $folder/clock.sdc $folder/ports.sdc] {
    if {![file readable $path]} {
      fail "$process model: cannot read $path"
    }
  }

  # The kit's libraries of the corner come first, so that units and thresholds are the same
  # as in the block session, and the memory derates find their cells.
  say "$process model: reading $model with the kit's $process libraries"
  read_views [dict create $corner $process]
  read_lef $abstract
  read_liberty -corner $corner $model

  # one instance of the block with every port on a top port of the same name
  set ports [netlist_ports $netlist]
  if {![llength $ports]} {
    fail "$process model: no ports of $design in $netlist"
  }
  set wrapper $folder/wrapper.v
  set text "module ${design}_wrapper ([join [lmap port $ports {lindex $port 2}] {, }]);\n"
  foreach port $ports {
    lassign $port direction range name
    append text "  [string trim "$direction $range"] $name;\n"
  }
  append text "  $design block ([join [lmap port $ports {format .%s(%s) [lindex $port 2] [lindex $port 2]}] {, }]);\n"
  append text "endmodule\n"
  write_text $wrapper $text
  say "$process model: wrote $wrapper with [llength $ports] ports"
  read_verilog $wrapper
  link_design ${design}_wrapper

  # The model holds the clock latency in every arc and the derates in its setup and hold tables.
  # Its clock-to-output arcs are written without derates and take the session's, as any cell's
  # do, and no arc holds the clock uncertainty. So the model reads the block's constraints as
  # they stand, derates and uncertainty included.
  read_sdc $folder/clock.sdc
  read_sdc $folder/ports.sdc
  set count [write_port_slacks $folder/model.tsv]
  say "$process model: wrote the slacks of $count ports after [elapsed]"
  exit 0
}

fail "LIBERTY_SIDE names no side of the check: '$side'"
