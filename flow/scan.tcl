# helicon-bf scan insertion

source flow/settings.tcl
read_stage pdn
set db [ord::get_db]
set block [ord::get_db_block]

# Give the net of a port, made if the port has none yet.
proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Give the net on a pin of an instance, or NULL.
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

# swap every flop for its scan twin, keeping its name and nets
set scan_en [port_net scan_en]
set twins [dict create]
foreach {plain scan} $scan_twins {
  foreach vt {L SL} {
    dict set twins ${plain}_ASAP7_75t_$vt [$db findMaster ${scan}_ASAP7_75t_$vt]
  }
}
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $twins $name]} continue
  set inst_name [$inst getName]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [pin_net $inst $pin]
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [dict get $twins $name] $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$twin findITerm $pin] connect $net
    }
  }
  [$twin findITerm SE] connect $scan_en
  incr swapped
}
global_connect
set leftover [llength [lsearch -all -regexp [lmap inst [$block getInsts] { [$inst getMaster] getName }] {^(DFF|ASYNC)}]]
puts "scan: swapped $swapped flops, $leftover flops without a scan twin"
if {$leftover} {
  error "scan: $leftover flops have no scan twin"
}

# first placement, for the order of the chains
global_placement -density $scan_density

# collect the scan flops with their places
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y]
}
set count [llength $flops]
set length [expr {int(ceil($count / double($scan_chains)))}]
puts "scan: $count flops in $scan_chains chains of at most $length"
if {$length > $scan_chain_limit} {
  error "scan: chains of $length flops exceed the limit of $scan_chain_limit"
}

# Give the flops whose data pin a net reaches through buffers and inverters alone.
proc flops_behind {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        if {[string match SDFH* $cell] && [[$iterm getMTerm] getName] eq "D"} {
          lappend found $inst
        } elseif {[regexp {^(BUF|INV|HB)} $cell]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

# The first stage of the reset synchronizer must feed only its second stage, so the second
# stage follows it in the chain and no chain ends on it.
set follower [dict create]
foreach first [flops_behind [port_net rst_n]] {
  set second [flops_behind [pin_net $first QN]]
  if {[llength $second] != 1} {
    error "scan: synchronizer stage [$first getName] feeds [llength $second] flops"
  }
  dict set follower $first [lindex $second 0]
  puts "scan: [$first getName] is followed by [[lindex $second 0] getName]"
}
set held [dict values $follower]

# Order the flops of a band east along its lower half and back west along its upper half.
proc band_order {band} {
  set by_y [lsort -integer -index 2 $band]
  set half [expr {[llength $by_y] / 2}]
  set lower [lsort -integer -index 1 [lrange $by_y 0 [expr {$half - 1}]]]
  set upper [lsort -integer -decreasing -index 1 [lrange $by_y $half end]]
  return [lmap entry [concat $lower $upper] { lindex $entry 0 }]
}

# cut the flops into bands by height, and give each band to the chain whose scan_in is as high
set free [lmap entry $flops { if {[lindex $entry 0] in $held} continue; set entry }]
set by_y [lsort -integer -index 2 $free]
set ports {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  lappend ports [list $chain [lindex [$bterm getFirstPinLocation] 2]]
}
set band_size [expr {int(ceil([llength $free] / double($scan_chains)))}]
set chains [dict create]
set band 0
foreach entry [lsort -integer -index 1 $ports] {
  set chain [lindex $entry 0]
  set members [lrange $by_y [expr {$band * $band_size}] [expr {($band + 1) * $band_size - 1}]]
  set order {}
  foreach inst [band_order $members] {
    lappend order $inst
    if {[dict exists $follower $inst]} {
      lappend order [dict get $follower $inst]
    }
  }
  dict set chains $chain $order
  incr band
}

# Reconnect the driver of a scan output to the last flop of its chain.
proc drive_scan_out {port net} {
  global db block scan_buffer
  set port_side [port_net $port]
  foreach iterm [$port_side getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      set cell [[$driver getMaster] getName]
      if {[string match BUF* $cell]} {
        foreach input [$driver getITerms] {
          if {[$input isInputSignal]} {
            $input connect $net
            return
          }
        }
      }
      $iterm disconnect
    }
  }
  set buffer [odb::dbInst_create $block [$db findMaster $scan_buffer] ${port}_buffer]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_side
}

# stitch the chains and record their order
file mkdir $build/scan
set record [open $build/scan/scan_chains.tsv w]
puts $record "chain\tposition\tinstance\tcell\tinversions"
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set order [dict get $chains $chain]
  set previous [port_net "scan_in\[$chain\]"]
  set position 0
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [pin_net $inst QN]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous
    }
    puts $record "$chain\t$position\t[$inst getName]\t[[$inst getMaster] getName]\t$position"
    incr position
  }
  drive_scan_out "scan_out\[$chain\]" $previous
  puts $record "$chain\t$position\tscan_out\[$chain\]\tport\t$position"
  puts "scan: chain $chain has $position flops"
  if {$position > $scan_chain_limit} {
    error "scan: chain $chain exceeds the limit of $scan_chain_limit flops"
  }
}
close $record

# remove tie cells that drive nothing now
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
        set used 1
      } else {
        odb::dbNet_destroy $net
      }
    }
  }
  if {!$used} {
    odb::dbInst_destroy $inst
  }
}

# Cut a list of {iterm x y} into groups of at most limit, splitting the longer side at its middle.
proc split_sinks {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [split_sinks [lrange $sorted $half end] $limit]]
}

# buffer scan_en as a tree, level by level from the flops up to one buffer at the port
set sinks {}
foreach iterm [$scan_en getITerms] {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    lassign [[$iterm getInst] getLocation] x y
  }
  lappend sinks [list $iterm $x $y]
}
set buffer_master [$db findMaster $scan_buffer]
set level 0
set buffers 0
while {1} {
  set groups [split_sinks $sinks $scan_fanout]
  set next {}
  set index 0
  foreach group $groups {
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 2 }]] / double([llength $group]))}]
    set buffer [odb::dbInst_create $block $buffer_master scan_en_buffer_${level}_$index]
    set net [odb::dbNet_create $block scan_en_${level}_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach sink $group {
      [lindex $sink 0] connect $net
    }
    [$buffer findITerm Y] connect $net
    set input [$buffer findITerm A]
    $input connect $scan_en
    lappend next [list $input $x $y]
    incr index
    incr buffers
  }
  puts "scan: scan_en level $level has $index buffers"
  set sinks $next
  incr level
  if {[llength $sinks] == 1} break
}
global_connect
puts "scan: scan_en tree of $buffers buffers in $level levels"

write_stage scan
