# Spare cell clusters

set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set keepout [expr {round($spare_keepout * $dbu)}]

# areas kept clear: the macros and the channel blockages in front of their pins
set kept_clear {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend kept_clear [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  lappend kept_clear [$blockage getBBox]
}

# cluster masters, the flops in a row of their own above the gates
set upper {}
set lower {}
dict for {kind count} $spare_mix {
  set master [$db findMaster ${kind}_ASAP7_75t_L]
  if {$master eq "NULL"} {
    error "spares: no master for $kind"
  }
  for {set index 0} {$index < $count} {incr index} {
    if {[string match DFF* $kind]} {
      lappend upper [list $kind $index $master]
    } else {
      lappend lower [list $kind $index $master]
    }
  }
}
set tie_master [$db findMaster ${spare_tie}_ASAP7_75t_L]
set tie_pin [[lindex [lmap mterm [$tie_master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} continue; set mterm }] 0] getName]
lappend upper [list tie 0 $tie_master]

# Give the clear spot nearest a point, searched on a grid of two rows, or nothing.
proc nearest_clear {x y reach} {
  global kept_clear keepout core row_height dbu
  set step [expr {round(2 * $row_height * $dbu)}]
  set steps [expr {$reach / $step}]
  set best {}
  for {set column -$steps} {$column <= $steps} {incr column} {
    for {set row -$steps} {$row <= $steps} {incr row} {
      set dx [expr {$column * $step}]
      set dy [expr {$row * $step}]
      set distance [expr {abs($dx) + abs($dy)}]
      if {[llength $best] && $distance >= [lindex $best 0]} continue
      set spot_x [expr {$x + $dx}]
      set spot_y [expr {$y + $dy}]
      if {$spot_x < [$core xMin] + $keepout || $spot_x > [$core xMax] - $keepout ||
          $spot_y < [$core yMin] + $step || $spot_y > [$core yMax] - $step} continue
      set clear 1
      foreach box $kept_clear {
        if {$spot_x > [$box xMin] - $keepout && $spot_x < [$box xMax] + $keepout &&
            $spot_y > [$box yMin] - $keepout && $spot_y < [$box yMax] + $keepout} {
          set clear 0
          break
        }
      }
      if {$clear} {
        set best [list $distance $spot_x $spot_y]
      }
    }
  }
  return [lrange $best 1 2]
}

set clock_net [[$block findBTerm clk] getNet]
set site [expr {round($site_width * $dbu)}]
set row [expr {round($row_height * $dbu)}]
lassign $spare_grid columns rows
set pitch_x [expr {[$core dx] / double($columns)}]
set pitch_y [expr {[$core dy] / double($rows)}]
set clusters 0
set dropped {}
set shifted {}
for {set column 0} {$column < $columns} {incr column} {
  for {set grid_row 0} {$grid_row < $rows} {incr grid_row} {
    set x [expr {[$core xMin] + round(($column + 0.5) * $pitch_x)}]
    set y [expr {[$core yMin] + round(($grid_row + 0.5) * $pitch_y)}]
    set name [format "%sc%02d_r%02d" $spare_prefix $column $grid_row]

    # Move a point that falls on or beside a macro or a channel to the nearest clear spot within
    # three quarters of a pitch, because the cells in the channels and beside the macros would
    # otherwise be the farthest from a spare. Drop it if none is clear.
    set moved [nearest_clear $x $y [expr {round(0.75 * min($pitch_x, $pitch_y))}]]
    if {![llength $moved]} {
      lappend dropped $name
      continue
    }
    if {[lindex $moved 0] != $x || [lindex $moved 1] != $y} {
      lappend shifted $name
    }
    lassign $moved x y

    # tie net of the cluster
    set tie [odb::dbInst_create $block $tie_master ${name}_tie]
    set tie_net [odb::dbNet_create $block ${name}_tie_net]
    [$tie findITerm $tie_pin] connect $tie_net

    # two rows of cells, snapped to the sites, centred on the point
    set row_y [expr {[$core yMin] + (($y - [$core yMin]) / $row) * $row}]
    foreach cells [list $lower $upper] offset {0 1} {
      set width 0
      foreach cell $cells {
        incr width [[lindex $cell 2] getWidth]
      }
      set cell_x [expr {[$core xMin] + (($x - $width / 2 - [$core xMin]) / $site) * $site}]
      foreach cell $cells {
        lassign $cell kind index master
        if {$kind eq "tie"} {
          set inst $tie
        } else {
          set inst [odb::dbInst_create $block $master [format "%s_%s_%d" $name [string tolower $kind] $index]]
          foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT" || [$iterm getSigType] ni {SIGNAL CLOCK}} continue
            if {[string match DFF* $kind] && [[$iterm getMTerm] getName] eq "CLK"} {
              $iterm connect $clock_net
            } else {
              $iterm connect $tie_net
            }
          }
        }
        $inst setLocation $cell_x [expr {$row_y + $offset * $row}]
        $inst setPlacementStatus PLACED
        # Flops stay free, because the tree builder stops at a flop that may not be touched.
        if {![string match DFF* $kind]} {
          $inst setDoNotTouch 1
        }
        incr cell_x [$master getWidth]
      }
    }
    $tie_net setDoNotTouch 1
    incr clusters
  }
}
global_connect
puts "spares: $clusters clusters of [llength $lower] gates and [expr {[llength $upper] - 1}] flops on a\
  $columns by $rows grid, [llength $shifted] points moved off macros and channels, [llength $dropped] dropped"
