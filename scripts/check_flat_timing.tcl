# Flat timing of the delivered netlist

source flow/settings.tcl

proc say {text} {
  puts "check_flat_timing: $text"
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

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

proc elapsed {} {
  format "%.1f s" [expr {([clock milliseconds] - $::started) / 1000.0}]
}

set handoff [setting HANDOFF_DIR $build/handoff]
set check_dir [setting CHECK_DIR $build/checks/flat_timing]
set corners [setting FLAT_CORNERS {SS TT FF}]
set process [setting FLAT_CORNER ""]

# Time each corner in a session of its own, which TIMING_CMD starts, up to the script's name.
if {$process eq ""} {
  set session [setting TIMING_CMD ""]
  if {$session eq ""} {
    fail "TIMING_CMD gives no command to time each corner with"
  }
  if {![llength $corners]} {
    fail "FLAT_CORNERS names no corner"
  }
  file mkdir $check_dir
  set failed {}
  foreach process $corners {
    set log $check_dir/$process.log
    file delete $log
    set ::env(FLAT_CORNER) $process
    set status [catch {exec {*}$session [info script] > $log 2>@1} message details]
    set passed 0
    if {[file readable $log]} {
      foreach line [split [read_text $log] \n] {
        if {[string match "check_flat_timing: *" $line]} {
          puts $line
        }
        if {[string match "check_flat_timing: $process pass: *" $line]} {
          set passed 1
        }
      }
    }
    if {$status && [lindex [dict get $details -errorcode] 0] ne "CHILDSTATUS"} {
      say "$process: $message"
    }
    if {$status || !$passed} {
      say "$process session failed, the end of $log:"
      if {[file readable $log]} {
        puts [join [lrange [split [string trimright [read_text $log]] \n] end-15 end] \n]
      }
      lappend failed $process
    }
  }
  if {[llength $failed]} {
    fail "[llength $failed] of [llength $corners] corners failed: [join $failed {, }]"
  }
  say "PASS the netlist links from Liberty alone and every loaded net has parasitics at\
    [join $corners {, }]"
  exit 0
}

# check one corner
if {[llength $process] != 1 || $process ni {SS TT FF}} {
  fail "cannot time the corner '$process'"
}
set netlist $handoff/$design.v
set spef $handoff/${design}_$process.spef
set constraints $handoff/${design}_func.sdc
foreach path [list $netlist $spef $constraints] {
  if {![file readable $path]} {
    fail "$process: cannot read $path"
  }
}

# Read the kit's Liberty of the corner and the memories', as the layout does, but no LEF, so
# that every cell the netlist names must come from a timing view.
say "$process: reading the kit's $process libraries and $netlist, without LEF"
foreach lib [kit_liberty $process] {
  read_liberty $lib
}
read_verilog $netlist
link_design $design

# count the instances without a Liberty cell
set masters [dict create]
foreach inst [get_cells *] {
  dict incr masters [get_property $inst ref_name]
}
set instances 0
set unlinked 0
set boxes {}
dict for {master count} $masters {
  incr instances $count
  if {![llength [get_lib_cells -quiet $master]]} {
    incr unlinked $count
    lappend boxes "$master ($count)"
  }
}
if {!$instances} {
  fail "$process: no instance in $netlist"
}
set linked [expr {$instances - $unlinked}]
say "$process: $linked of $instances instances linked to a Liberty cell"
if {$unlinked} {
  fail "$process: $unlinked instances of [llength $boxes] masters have no Liberty cell and stay\
    black boxes: [join $boxes {, }]"
}

# read the corner's parasitics and list the drivers without them
say "$process: reading $spef"
read_spef $spef
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set lists [dict create]
set counts [dict create]
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
    set section $kind
    dict set counts $kind $count
    dict set lists $kind {}
  } elseif {[string trim $line] ne ""} {
    if {$section eq ""} {
      fail "$process: cannot read the annotation report line '$line'"
    }
    dict lappend lists $section [string trim $line]
  }
}
foreach kind {unannotated {partially unannotated}} {
  if {![dict exists $counts $kind]} {
    fail "$process: the annotation report gives no count of $kind drivers"
  }
  if {[dict get $counts $kind] != [llength [dict get $lists $kind]]} {
    fail "$process: the annotation report counts [dict get $counts $kind] $kind drivers\
      and lists [llength [dict get $lists $kind]]"
  }
}

# Pass over a driver whose net reaches no other pin or port, because such a net has no wire and
# so no entry in the SPEF.
set loadless 0
set missing {}
foreach name [dict get $lists unannotated] {
  set driver [get_pins -quiet $name]
  if {![llength $driver]} {
    set driver [get_ports -quiet $name]
  }
  if {[llength $driver] != 1} {
    fail "$process: cannot find the unannotated driver $name"
  }
  set net [get_nets -quiet -of_objects $driver]
  set ends 1
  if {[llength $net]} {
    set ends [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
  }
  if {$ends > 1} {
    lappend missing $name
  } else {
    incr loadless
  }
}
set partial [dict get $lists {partially unannotated}]
set nets [llength [get_nets *]]
set annotated [expr {$nets - [dict get $counts unannotated]}]
say "$process: $annotated of $nets nets annotated, $loadless unannotated nets drive no load"
if {[llength $missing] || [llength $partial]} {
  foreach name [lrange [concat $missing $partial] 0 19] {
    say "$process: no parasitics at $name"
  }
  fail "$process: [llength $missing] loaded nets have no parasitics and [llength $partial] have\
    them in part"
}

# time the func mode
say "$process: reading $constraints"
read_sdc $constraints
if {![llength [all_clocks]]} {
  fail "$process: $constraints defines no clock"
}
set setup [worst_slack -max]
set hold [worst_slack -min]
foreach slack [list $setup $hold] {
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    fail "$process: no timed path, worst slack '$slack'"
  }
}
say [format "%s pass: %d instances linked, %d nets annotated, setup WNS %.1f ps, hold WNS %.1f ps,\
  after %s" $process $linked $annotated $setup $hold [elapsed]]
exit 0
