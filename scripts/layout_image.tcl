# Layout picture

# DEF_FILE and IMAGE_FILE come from the environment
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/asap7
set def_file $::env(DEF_FILE)
set image_file $::env(IMAGE_FILE)
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1600}]

# read the kit's views and the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeregfile_64x64 fakeram_256x64 fakeram7_128x64 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $def_file

# Hide M6 and above, so that cells, macros, channels and pins show. save_image takes only one
# display option, so its inner command gets the whole map.
set hidden [gui::DisplayControlMap]
foreach layer {M6 V6 M7 V7 M8 V8 M9} {
  $hidden set Layers/$layer 0
}
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set frame 4.0
gui::save_image $image_file \
  [expr {[$die xMin] / double($dbu) - $frame}] [expr {[$die yMin] / double($dbu) - $frame}] \
  [expr {[$die xMax] / double($dbu) + $frame}] [expr {[$die yMax] / double($dbu) + $frame}] \
  $width 0 $hidden
puts "layout_image: wrote $image_file"
