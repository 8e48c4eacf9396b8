# helicon-bf power grid

source flow/settings.tcl
read_stage floorplan
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Give the offset from the core edge of the first strap on the reserved layer that lies on a
# track the chip leaves to the block, one past a reserved track. The stripe offset places the
# strap's centre, so the strap sits on that track and keeps the layer's spacing to the reserved
# tracks on either side.
proc free_track_offset {} {
  global block tech dbu reserved_layer reserved_every
  set layer [$tech findLayer $reserved_layer]
  set tracks [[$block findTrackGrid $layer] getGridX]
  set core_x0 [[$block getCoreArea] xMin]
  set half [expr {[$layer getWidth] / 2}]
  set index 1
  while {[lindex $tracks $index] - $half < $core_x0} {
    incr index $reserved_every
  }
  return [expr {([lindex $tracks $index] - $core_x0) / double($dbu)}]
}

# Add straps with settings given as a dictionary of option names and values.
proc add_straps {grid layer settings} {
  set options {}
  dict for {key value} $settings {
    lappend options -$key $value
  }
  add_pdn_stripe -grid $grid -layer $layer {*}$options
}

# core grid: rails, straps and the upper mesh
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_straps core M5 $strap_m5
add_straps core M6 $strap_m6
# Give the rows beside each macro a strap pair of their own, because the core straps stop at the
# macro's halo and can leave those rows fed from one side only, up to a whole pitch away. A pair
# that would crowd a core pair and its via stacks moves past it.
set core_x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set core_x1 [expr {[[$block getCoreArea] xMax] / double($dbu)}]
set strap_width [dict get $strap_m5 width]
set strap_gap [dict get $strap_m5 spacing]
set strap_pitch [dict get $strap_m5 pitch]
set pair_width [expr {2 * $strap_width + $strap_gap}]
set first_pair [expr {$core_x0 + [dict get $strap_m5 offset] - $strap_width / 2}]
set row_halo [lindex $macro_row_halo 0]
set side_offsets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set east [expr {[$box xMax] / double($dbu) + $row_halo + $side_strap_inset}]
  set west [expr {[$box xMin] / double($dbu) - $row_halo - $side_strap_inset - $pair_width}]
  foreach x [list $east $west] step {1 -1} {
    set core [expr {$first_pair + $strap_pitch * round(($x - $first_pair) / $strap_pitch)}]
    if {$x < $core + $pair_width + $side_strap_clearance && $x + $pair_width + $side_strap_clearance > $core} {
      set x [expr {$core + $step * ($pair_width + $side_strap_clearance)}]
    }
    if {$x < $core_x0 || $x + $pair_width > $core_x1} continue
    lappend side_offsets [expr {$x - $core_x0 + $strap_width / 2}]
  }
}
foreach offset [lsort -real -unique $side_offsets] {
  add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_gap \
    -pitch [expr {$core_x1 - $core_x0}] -offset $offset -number_of_straps 1
}
puts "pdn: [llength [lsort -unique $side_offsets]] M5 strap pairs beside the macros"


# M7 straps take one track each, and VDD and VSS stand three tracks apart, so both stay off
# the reserved tracks.
set m7 [$tech findLayer M7]
set m7_pitch [expr {[$m7 getPitchX] / double($dbu)}]
set m7_width [expr {[$m7 getWidth] / double($dbu)}]
add_pdn_stripe -grid core -layer M7 -width $m7_width \
  -spacing [expr {$reserved_every * $m7_pitch - $m7_width}] \
  -pitch [expr {$strap_m7_pitch_tracks * $m7_pitch}] -offset [free_track_offset]
add_straps core M8 $mesh_m8
add_straps core M9 $mesh_m9
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_v6
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $cut_pitch_v6
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_v8

# macro grid: M5 straps over each macro down to its M4 supply pins
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
  -halo [concat $macro_grid_halo $macro_grid_halo]
add_straps macros M5 $macro_strap_m5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

# Lift the reservations on M7 while the grid is built and put them back after, because pdngen
# drops every M7 strap beside one of them and leaves a single strap a net.
set reservations {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq $reserved_layer} {
    lappend reservations [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbObstruction_destroy $obstruction
  }
}
pdngen

# Carry each M7 strap 60 nm past its end, because pdngen stops it flush with the outer M8 strap
# and the deck wants 11 nm of M7 beyond the V7 cuts there.
set m7_end [expr {round(0.06 * $dbu)}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m7} continue
      set x0 [$box xMin]
      set x1 [$box xMax]
      set y0 [$box yMin]
      set y1 [$box yMax]
      odb::dbSBox_create $swire $m7 $x0 [expr {$y0 - $m7_end}] $x1 [expr {$y0 + $m7_end}] STRIPE
      odb::dbSBox_create $swire $m7 $x0 [expr {$y1 - $m7_end}] $x1 [expr {$y1 + $m7_end}] STRIPE
    }
  }
}

foreach box $reservations {
  odb::dbObstruction_create $block [$tech findLayer $reserved_layer] {*}$box
}

# check that no supply shape on the reserved layer covers a reserved track
set layer [$tech findLayer $reserved_layer]
set tracks [[$block findTrackGrid $layer] getGridX]
set reserved {}
for {set index 0} {$index < [llength $tracks]} {incr index $reserved_every} {
  lappend reserved [lindex $tracks $index]
}
set half [expr {[$layer getWidth] / 2}]
set shapes 0
set clashes 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set boxes [$box getViaBoxes]
      } else {
        set boxes [list $box]
      }
      foreach shape $boxes {
        if {[$shape getTechLayer] ne $layer} continue
        incr shapes
        set x0 [$shape xMin]
        set x1 [$shape xMax]
        foreach track $reserved {
          if {$track + $half > $x0 && $track - $half < $x1} {
            incr clashes
            break
          }
        }
      }
    }
  }
}
puts "pdn: $shapes supply shapes on $reserved_layer, $clashes on reserved tracks"
if {$clashes} {
  error "pdn: the grid covers reserved $reserved_layer tracks"
}

write_stage pdn
