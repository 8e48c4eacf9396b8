# Clock tree slew check

source flow/settings.tcl
source $platform/liberty_suppressions.tcl

proc say {text} {
  puts "check_clock_slew: $text"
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

set def_file [setting DEF_FILE ""]
set spef_file [setting SPEF_FILE ""]
set modes [setting CLOCK_SLEW_MODES {func shift}]
set corners [setting CLOCK_SLEW_CORNERS {SS TT FF}]

# Run each mode and corner in a session of its own, since a session holds one set of constraints.
# TIMING_CMD gives the command that starts a session, up to the script's name.
if {[llength $modes] * [llength $corners] > 1} {
  if {[setting SDC_FILE ""] ne "" && [llength $modes] > 1} {
    fail "SDC_FILE holds the constraints of one mode, so name that mode in CLOCK_SLEW_MODES"
  }
  set session [setting TIMING_CMD ""]
  if {$session eq ""} {
    fail "TIMING_CMD gives no command to time each mode and corner with"
  }
  set failed {}
  foreach mode $modes {
    foreach corner $corners {
      set ::env(CLOCK_SLEW_MODES) $mode
      set ::env(CLOCK_SLEW_CORNERS) $corner
      if {[catch {exec {*}$session [info script] >@ stdout 2>@ stderr} message details]} {
        if {[lindex [dict get $details -errorcode] 0] ne "CHILDSTATUS"} {
          say "FAIL $mode $corner: $message"
        }
        lappend failed "$mode $corner"
      }
    }
  }
  if {[llength $failed]} {
    fail "[llength $failed] of [expr {[llength $modes] * [llength $corners]}] runs failed: [join $failed {, }]"
  }
  say "pass every mode and corner that is judged"
  exit 0
}
set mode $modes
set corner $corners

# inputs
set sdc_file [setting SDC_FILE constraints/${design}_$mode.sdc]
foreach {label path} [list layout $def_file constraints $sdc_file] {
  if {![file readable $path]} {
    fail "$mode $corner: cannot read the $label file '$path'"
  }
}
if {$spef_file ne "" && ![file readable $spef_file]} {
  fail "$mode $corner: cannot read the parasitics file '$spef_file'"
}

# Give the smallest set_max_transition that applies to clock paths in an SDC and the files it sources.
proc clock_transition_limit {path} {
  set limit ""
  set text [read [set channel [open $path]]]
  close $channel
  foreach line [split [string map {"\\\n" " "} $text] "\n"] {
    set line [string trim $line]
    if {[regexp {^source\s+(\S+)} $line -> sourced] && [file readable $sourced]} {
      set inner [clock_transition_limit $sourced]
      if {$inner ne "" && ($limit eq "" || $inner < $limit)} {
        set limit $inner
      }
    }
    if {![regexp {^set_max_transition\s} $line] || [string match *-data_path* $line]} continue
    foreach word [lrange [regexp -all -inline {\S+} $line] 1 end] {
      if {[string is double -strict $word]} {
        if {$limit eq "" || $word < $limit} {
          set limit $word
        }
        break
      }
    }
  }
  return $limit
}

set sdc_limit [clock_transition_limit $sdc_file]
if {$sdc_limit ne ""} {
  set limit $sdc_limit
  set judged 1
  say "$mode $corner: the SDC sets $limit ps of transition on clock paths"
} else {
  set limit 60.0
  set judged [expr {$corner eq "TT"}]
  say "$mode $corner: the SDC sets no clock transition, so $limit ps holds at TT[expr {$judged ? {} : {, and this corner is only reported}}]"
}

# layout and libraries at this corner
set liberty_files [lmap file $liberty_files { string map [list _SS_ _${corner}_] $file }]
foreach file $liberty_files {
  if {![file readable $file]} {
    fail "$mode $corner: no library $file"
  }
}
say "$mode $corner: reading $def_file"
read_views
read_def $def_file
read_sdc $sdc_file
set_propagated_clock [all_clocks]
if {$spef_file ne ""} {
  read_spef $spef_file
} else {
  say "$mode $corner: note: no SPEF given, parasitics are estimated from the placement"
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# slew at every pin of the clock network
set checked 0
set worst_slew 0.0
set worst_pin ""
set over {}
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} continue
  incr checked
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew > $limit} {
    lappend over [list $slew [get_full_name $pin]]
  }
}
if {!$checked} {
  fail "$mode $corner: no pin of a clock network found"
}
say [format "%s %s: %d clock pins, worst %.1f ps at %s" $mode $corner $checked $worst_slew $worst_pin]
foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 9] {
  say [format "%s %s:   %.1f ps at %s" $mode $corner {*}$entry]
}

if {!$judged} {
  say [format "%s %s: reported only, %d pins over %.0f ps" $mode $corner [llength $over] $limit]
  exit 0
}
if {[llength $over]} {
  fail [format "%s %s: %d of %d clock pins over %.0f ps" $mode $corner [llength $over] $checked $limit]
}
say [format "pass %s %s: every clock pin within %.0f ps" $mode $corner $limit]
exit 0
