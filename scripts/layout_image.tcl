# Layout picture

# DEF_FILE and IMAGE_FILE come from the environment
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/asap7
set def_file $::env(DEF_FILE)
set image_file $::env(IMAGE_FILE)
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1000}]

# read the kit's views and the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeregfile_64x64 fakeram_256x64 fakeram7_128x64 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $def_file
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]

# Hide every metal and via layer, so that the grid and the wires leave cells, macros and channels
# in view. save_image takes only one display option, so its inner command gets the whole map.
set display [gui::DisplayControlMap]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    $display set Layers/[$layer getName] 0
  }
}
$display set "Instances/Physical/Fill cell" 0
$display set Instances/Physical/Welltap 0
$display set Misc/Instances/Names 0

# Colour each unit's registers and macros, which keep their hierarchical names, and label the unit
# at their centre. The names hold escaped brackets, which the patterns match with '?'.
set units {
  u_input*                input
  u_convert*              convert
  u_cov*                  covariance
  u_slide*                "sliding sum"
  u_regfile*              "register file"
  {g_lane??0??.u_solver*} "solver, lane 0"
  {g_lane??1??.u_solver*} "solver, lane 1"
  u_output*               output
}
set group 0
foreach {pattern label} $units {
  set count [select -type Inst -name $pattern -highlight $group]
  set x 0
  set y 0
  set cells 0
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr cells
  }
  if {$cells == 0} {
    error "layout_image: no cell of the unit $label matches $pattern"
  }
  gui::add_label [expr {$x / $cells / $dbu}] [expr {$y / $cells / $dbu}] $label
  puts "layout_image: $label in colour $group, $count instances"
  incr group
}

# Label each macro by the store that it holds, a word a line, since the instance names are too
# long to show.
set stores {
  fakeregfile_64x64  FIFO
  fakeram_256x64     ring
  fakeram7_128x64    "running sum"
  fakeregfile_128x64 "factor copy"
}
set line_height 4.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $stores $master]} continue
  set box [$inst getBBox]
  set words [dict get $stores $master]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu + ([llength $words] - 1) * $line_height / 2}]
  foreach word $words {
    gui::add_label $x $y $word
    set y [expr {$y - $line_height}]
  }
  puts "layout_image: $words at [$inst getName]"
}

# Mark the span of the pins on each edge beside the die.
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
foreach side {west east} {
  set low ""
  set high ""
  set pins 0
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      if {([$box xMax] < $middle) != ($side eq "west")} continue
      set low [expr {$low eq "" ? [$box yMin] : min($low, [$box yMin])}]
      set high [expr {$high eq "" ? [$box yMax] : max($high, [$box yMax])}]
      incr pins
    }
  }
  if {$pins == 0} continue
  set x [expr {$side eq "west" ? [$die xMin] / double($dbu) - 1.5 : [$die xMax] / double($dbu) + 1.5}]
  gui::add_ruler $x [expr {$low / double($dbu)}] $x [expr {$high / double($dbu)}] "$pins $side pins"
  puts "layout_image: $pins pins on the $side edge"
}

# Outline each spare cluster in white, drawn on the picture afterwards, since the units take
# every highlight colour. The outlines go to a file of drawing primitives beside the picture, in
# its pixels.
set frame 8.0
set scale [expr {$width / (([$die dx] / double($dbu)) + 2 * $frame)}]
set clusters [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(spare_c[0-9]+_r[0-9]+)_} [$inst getName] -> cluster]} continue
  set box [$inst getBBox]
  if {[dict exists $clusters $cluster]} {
    lassign [dict get $clusters $cluster] x0 y0 x1 y1
    dict set clusters $cluster [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  } else {
    dict set clusters $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set drawing [open $image_file.mvg w]
dict for {cluster box} $clusters {
  lassign $box x0 y0 x1 y1
  set left [expr {(($x0 - [$die xMin]) / double($dbu) + $frame - 1.0) * $scale}]
  set right [expr {(($x1 - [$die xMin]) / double($dbu) + $frame + 1.0) * $scale}]
  set top [expr {(([$die yMax] - $y1) / double($dbu) + $frame - 1.0) * $scale}]
  set bottom [expr {(([$die yMax] - $y0) / double($dbu) + $frame + 1.0) * $scale}]
  puts $drawing [format "rectangle %.0f,%.0f %.0f,%.0f" $left $top $right $bottom]
}
close $drawing
puts "layout_image: [dict size $clusters] spare clusters outlined in $image_file.mvg"

gui::save_image $image_file \
  [expr {[$die xMin] / double($dbu) - $frame}] [expr {[$die yMin] / double($dbu) - $frame}] \
  [expr {[$die xMax] / double($dbu) + $frame}] [expr {[$die yMax] / double($dbu) + $frame}] \
  $width 0 $display
puts "layout_image: wrote $image_file"
