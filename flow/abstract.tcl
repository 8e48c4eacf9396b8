# helicon-bf abstract view

# Give the parts of rectangle a that lie outside rectangle b, each as {x0 y0 x1 y1}.
proc rect_minus {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  if {$bx0 >= $ax1 || $bx1 <= $ax0 || $by0 >= $ay1 || $by1 <= $ay0} {
    return [list $a]
  }
  set parts {}
  if {$bx0 > $ax0} { lappend parts [list $ax0 $ay0 $bx0 $ay1] }
  if {$bx1 < $ax1} { lappend parts [list $bx1 $ay0 $ax1 $ay1] }
  set x0 [expr {max($ax0, $bx0)}]
  set x1 [expr {min($ax1, $bx1)}]
  if {$by0 > $ay0} { lappend parts [list $x0 $ay0 $x1 $by0] }
  if {$by1 < $ay1} { lappend parts [list $x0 $by1 $x1 $ay1] }
  return $parts
}

# Give the die less every keep-out, as rectangles.
proc die_minus {die keepouts} {
  set rects [list $die]
  foreach keepout $keepouts {
    set next {}
    foreach rect $rects {
      lappend next {*}[rect_minus $rect $keepout]
    }
    set rects $next
  }
  return $rects
}

# Write a length in database units as microns.
proc microns {value} {
  global dbu
  set text [format %.4f [expr {double($value) / $dbu}]]
  return [string trimright [string trimright $text 0] .]
}

proc lef_rect {rect} {
  return "RECT [join [lmap value $rect {microns $value}]]"
}

# Write the block as a LEF abstract. Every signal pin is reached from the die edge on its own
# layer, so that layer is cleared around the pin by the layer's spacing. The reserved layer is
# obstructed between the reserved tracks, each kept clear by half its width and the spacing.
# Every other routing layer up to the one below the supply pins, and every cut layer up to the
# one below them, is obstructed over the whole die. The supply pins' layer carries only the
# supply pins, as in the block.
proc write_block_abstract {path clock_ports symmetry} {
  global block tech dbu reserved_layer reserved_every
  set die_box [$block getDieArea]
  set die [list [$die_box xMin] [$die_box yMin] [$die_box xMax] [$die_box yMax]]
  lassign $die die_x0 die_y0 die_x1 die_y1

  # pins and their access keep-outs
  set pins {}
  set keepouts {}
  set supply_layer ""
  foreach term [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
                  [$block getBTerms]] {
    set shapes {}
    foreach bpin [$term getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lappend shapes [list [$layer getName] $rect]
        if {[$term getSigType] in {POWER GROUND}} {
          set supply_layer $layer
          continue
        }

        # extend the pin to the edge it touches and clear the layer's spacing round it
        lassign $rect x0 y0 x1 y1
        set spacing [$layer getSpacing]
        if {$x0 == $die_x0} {
          set keepout [list $die_x0 [expr {$y0 - $spacing}] [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]]
        } elseif {$x1 == $die_x1} {
          set keepout [list [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] $die_x1 [expr {$y1 + $spacing}]]
        } elseif {$y0 == $die_y0} {
          set keepout [list [expr {$x0 - $spacing}] $die_y0 [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]]
        } elseif {$y1 == $die_y1} {
          set keepout [list [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] [expr {$x1 + $spacing}] $die_y1]
        } else {
          error "abstract: pin [$term getName] on [$layer getName] touches no die edge"
        }
        dict lappend keepouts [$layer getName] $keepout
      }
    }
    lappend pins [list $term $shapes]
  }
  if {$supply_layer eq ""} {
    error "abstract: the block has no supply pins"
  }

  # reserved tracks
  set layer [$tech findLayer $reserved_layer]
  set clearance [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  set index 0
  set tracks 0
  foreach track [[$block findTrackGrid $layer] getGridX] {
    if {$index % $reserved_every == 0} {
      dict lappend keepouts $reserved_layer \
        [list [expr {$track - $clearance}] $die_y0 [expr {$track + $clearance}] $die_y1]
      incr tracks
    }
    incr index
  }

  # obstructions, layer by layer from the lowest routing layer to the supply pins' layer
  set obstructions {}
  set started 0
  foreach layer [$tech getLayers] {
    set type [$layer getType]
    if {$layer eq $supply_layer} break
    if {$type eq "ROUTING"} { set started 1 }
    if {!$started || $type ni {ROUTING CUT}} continue
    set name [$layer getName]
    set rects [die_minus $die [expr {[dict exists $keepouts $name] ? [dict get $keepouts $name] : {}}]]
    lappend obstructions [list $name $rects]
  }

  # write the view
  set file [open $path w]
  puts $file "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
  puts $file "UNITS\n  DATABASE MICRONS $dbu ;\nEND UNITS\n"
  set name [$block getName]
  puts $file "MACRO $name\n  CLASS BLOCK ;\n  FOREIGN $name 0 0 ;\n  ORIGIN 0 0 ;"
  puts $file "  SIZE [microns [expr {$die_x1 - $die_x0}]] BY [microns [expr {$die_y1 - $die_y0}]] ;"
  puts $file "  SYMMETRY $symmetry ;"
  foreach pin $pins {
    lassign $pin term shapes
    set use [$term getSigType]
    if {[$term getName] in $clock_ports} { set use CLOCK }
    puts $file "  PIN [$term getName]\n    DIRECTION [$term getIoType] ;\n    USE $use ;"
    puts $file "    PORT"
    set current ""
    foreach shape $shapes {
      lassign $shape layer rect
      if {$layer ne $current} {
        puts $file "      LAYER $layer ;"
        set current $layer
      }
      puts $file "        [lef_rect $rect] ;"
    }
    puts $file "    END\n  END [$term getName]"
  }
  set count 0
  puts $file "  OBS"
  foreach obstruction $obstructions {
    lassign $obstruction layer rects
    puts $file "    LAYER $layer ;"
    foreach rect $rects {
      puts $file "      [lef_rect $rect] ;"
      incr count
    }
  }
  puts $file "  END\nEND $name\n\nEND LIBRARY"
  close $file
  puts "abstract: [llength $pins] pins, $tracks reserved $reserved_layer tracks free,\
    $count obstructions on [llength $obstructions] layers"
}
