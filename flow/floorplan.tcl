# helicon-bf floorplan

source flow/settings.tcl
read_views
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$build/synth/$design.v"}]
read_verilog $netlist
link_design $design
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Find a master in the loaded libraries.
proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "floorplan: no master $name"
  }
  return $master
}

# sum the cell area, each flop at the size of its scan twin
set twins [dict create]
foreach {plain scan} $scan_twins {
  foreach vt {L SL} {
    dict set twins ${plain}_ASAP7_75t_$vt ${scan}_ASAP7_75t_$vt
  }
}
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $twins $name]} {
    set master [find_master [dict get $twins $name]]
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: cells %.1f um2 with scan, macros %.1f um2 in %d instances" \
  $cell_area $macro_area [llength $macros]]

# size the core for the target utilization and the die for its aspect ratio
set core_needed [expr {($cell_area + $macro_area) / $utilization}]
set margin $core_margin
set widening [expr {2 * $margin * ($aspect_ratio - 1)}]
set core_height [expr {(sqrt($widening * $widening + 4 * $aspect_ratio * $core_needed) - $widening) \
  / (2 * $aspect_ratio)}]
set group_height [expr {$row_group * $row_height}]
set rows [expr {$row_group * round($core_height / $group_height)}]
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2 * $margin}]
set die_width [expr {$aspect_ratio * $die_height}]
set sites [expr {int(floor(($die_width - 2 * $margin) / $site_width))}]

# Keep the outline frozen with the RTL, which the limits hold, and report the size that the
# netlist alone would give.
puts [format "floorplan: the netlist at %.0f%% asks for %d rows of %d sites" [expr {100 * $utilization}] \
  $rows $sites]
lassign $frozen_core sites rows
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2 * $margin}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um (%d rows of %d sites), utilization %.1f%%" \
  $die_width $die_height $core_width $core_height $rows $sites \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# band edges, west to east
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$margin + $core_width}]
set core_y1 [expr {$margin + $core_height}]
set band_start [dict create]
set band_width [dict create]
set x $core_x0
foreach {band share} $bands {
  dict set band_start $band $x
  dict set band_width $band [expr {$share * $core_width}]
  set x [expr {$x + $share * $core_width}]
}

# Give the width of the pin-escape channel in front of a macro's pin edge.
proc channel_width {master} {
  global dbu hold_buffer hold_buffers_per_input channel_fill macro_row_halo site_width
  set inputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      incr inputs
    }
  }
  set buffer [find_master $hold_buffer]
  set buffer_area [expr {[$buffer getWidth] * [$buffer getHeight] / double($dbu * $dbu)}]
  set edge [expr {[$master getHeight] / double($dbu)}]
  set room [expr {$hold_buffers_per_input * $inputs * $buffer_area / ($edge * $channel_fill)}]
  set width [expr {[lindex $macro_row_halo 0] + $room}]
  return [expr {$site_width * ceil($width / $site_width)}]
}

# Keep the placer out of a pin-escape channel and its mouth, from x0 to x1 along a macro of the
# given height on the south or north edge.
proc block_channel {x0 x1 height edge} {
  global block dbu core_y0 core_y1
  set mouth [expr {$x1 - $x0}]
  if {$edge eq "south"} {
    set box [list $x0 $core_y0 $x1 [expr {$core_y0 + $height + $mouth}]]
  } else {
    set box [list $x0 [expr {$core_y1 - $height - $mouth}] $x1 $core_y1]
  }
  set blockage [odb::dbBlockage_create $block {*}[lmap value $box { expr {round($value * $dbu)} }]]
  $blockage setSoft
}

# Place two macros side by side on the south or north core edge. Facing inward, their pin edges
# face each other across one shared channel. Facing west, both pin edges face west, each behind
# a channel of its own.
proc place_pair {first second band share edge facing} {
  global dbu band_start band_width core_y0 core_y1 site_width
  set widths {}
  set channels {}
  foreach inst [list $first $second] {
    set master [$inst getMaster]
    lappend widths [expr {[$master getWidth] / double($dbu)}]
    lappend channels [channel_width $master]
  }
  lassign $widths first_w second_w
  lassign $channels first_ch second_ch
  set height [expr {max([[$first getMaster] getHeight], [[$second getMaster] getHeight]) / double($dbu)}]
  set pair_w [expr {$first_w + $first_ch + $second_w + $second_ch}]
  if {$pair_w > [dict get $band_width $band]} {
    error [format "floorplan: %.3f um of macros and channels do not fit the %s band" $pair_w $band]
  }
  set x0 [expr {[dict get $band_start $band] + $share * ([dict get $band_width $band] - $pair_w)}]
  set x0 [expr {$site_width * round($x0 / $site_width)}]
  if {$facing eq "inward"} {
    set places [list $x0 MY [expr {$x0 + $first_w + $first_ch + $second_ch}] R0]
    set channel_boxes [list [expr {$x0 + $first_w}] [expr {$x0 + $first_w + $first_ch + $second_ch}]]
  } else {
    set second_x [expr {$x0 + $first_ch + $first_w + $second_ch}]
    set places [list [expr {$x0 + $first_ch}] R0 $second_x R0]
    set channel_boxes [list $x0 [expr {$x0 + $first_ch}] [expr {$second_x - $second_ch}] $second_x]
  }
  foreach inst [list $first $second] {x orient} $places {
    set inst_h [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    set y [expr {$edge eq "south" ? $core_y0 : $core_y1 - $inst_h}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
  }
  foreach {channel_x0 channel_x1} $channel_boxes {
    block_channel $channel_x0 $channel_x1 $height $edge
  }
  puts [format "floorplan: %s and %s on the %s edge from x %.3f, facing %s" \
    [$first getName] [$second getName] $edge $x0 $facing]
}

# Give the instances of a macro master, sorted by name.
proc instances_of {master_name} {
  global macros
  set found {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -index 0 $found] { lindex $entry 1 }]
}

# Give the length of the common start of two names.
proc common_start {first second} {
  set length 0
  while {$length < [string length $first] &&
         [string index $first $length] eq [string index $second $length]} {
    incr length
  }
  return $length
}

# find the macros by master
set fifo [instances_of fakeregfile_64x64]
set ring [instances_of fakeram_256x64]
set sum [instances_of fakeram7_128x64]
set factor [instances_of fakeregfile_128x64]
foreach {group count} [list fifo 2 ring 2 sum 2 factor 4] {
  if {[llength [set $group]] != $count} {
    error "floorplan: expected $count $group macros, found [llength [set $group]]"
  }
}

# pair the factor macros of each lane by their longest common name
lassign $factor first second third fourth
set best -1
foreach partner [list $second $third $fourth] {
  set length [common_start [$first getName] [$partner getName]]
  if {$length > $best} {
    set best $length
    set mate $partner
  }
}
set lane_0 [list $first $mate]
set lane_1 [lmap inst $factor { if {$inst in $lane_0} continue; set inst }]
puts "floorplan: solver lane 0 uses [lmap inst $lane_0 { $inst getName }]"
puts "floorplan: solver lane 1 uses [lmap inst $lane_1 { $inst getName }]"

# place the macros
foreach {group band edge} {fifo input south ring covariance south sum covariance north
                          lane_0 solver south lane_1 solver north} {
  lassign [dict get $pair_position [string map {lane_0 factor lane_1 factor} $group]] share facing
  place_pair {*}[set $group] $band $share $edge $facing
}

# taps, with rows cut around the macros
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x [lindex $macro_row_halo 0] -halo_width_y [lindex $macro_row_halo 1]

# pins, with the output stream east and all else west
set east_pins {}
set west_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match out_* $name]} {
    lappend east_pins $name
  } elseif {$name ni {clk rst_n}} {
    lappend west_pins $name
  }
}
set middle [expr {$die_height / 2}]
place_pin -pin_name clk -layer [lindex $pin_layers 0] -location [list 0 $middle] -force_to_die_boundary
place_pin -pin_name rst_n -layer [lindex $pin_layers 0] -location [list 0 [expr {$middle - 1.0}]] \
  -force_to_die_boundary
set fifo_top [expr {$core_y0 + [[[lindex $fifo 0] getMaster] getHeight] / double($dbu) + 2.0}]
set_io_pin_constraint -pin_names $west_pins -region left:*
set_io_pin_constraint -pin_names $east_pins -region right:*
set_io_pin_constraint -pin_names [lsort -dictionary [lsearch -all -inline $west_pins in_data*]] -group -order
place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1] \
  -exclude left:0-$fifo_top -exclude top:* -exclude bottom:*

# Reserve one track in three of the reserved layer over the whole die for the chip's bus.
set layer [$tech findLayer $reserved_layer]
set grid [$block findTrackGrid $layer]
set half [expr {[$layer getWidth] / 2}]
set reserved 0
set index 0
foreach track [$grid getGridX] {
  if {$index % $reserved_every == 0} {
    odb::dbObstruction_create $block $layer [expr {$track - $half}] 0 [expr {$track + $half}] \
      [expr {round($die_height * $dbu)}]
    incr reserved
  }
  incr index
}
puts "floorplan: reserved $reserved of $index $reserved_layer tracks"

write_stage floorplan
