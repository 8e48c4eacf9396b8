# helicon-bf synthesis

# arguments: output folder, constraints, sources
lassign $argv out_dir sdc
set sources [lrange $argv 2 end]
file mkdir $out_dir
set platform $env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
set threads [expr {[info exists env(SYNTH_THREADS)] ? $env(SYNTH_THREADS) : 8}]
set_thread_count $threads

# libraries: LVT flops first, since the first library also sets the units
read_liberty $nldm/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach vt {LVT SLVT} {
  read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
set macros {fakeregfile_64x64 fakeram_256x64 fakeram7_128x64 fakeregfile_128x64}
foreach macro $macros {
  read_liberty $nldm/$macro.lib
}

# layout views, for the wire estimate
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

# DFFHQx4 has no scan twin, and scan flops are put in after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# sources, at another size where LANES is given
set defines {}
if {[info exists env(LANES)]} {
  set defines [list -define HBF_LANES=$env(LANES)]
}
read_rtl -top helicon_bf {*}$defines $sources

# registers as written, so that the layout and the RTL pair by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# constraints
read_sdc -read_dir /opt/signoff $sdc

# Mark every instantiated clock gate, because an always-enabled one is removed otherwise.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "synth: [llength $gates] instantiated clock gates kept"
if {[llength $gates]} {
  set_dont_touch $gates
}

# build, keeping the inner stages as hints for the equivalence proof
synthesize -stages $out_dir/stages
report_results
report_results > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/checks.txt
report_cell_usage > $out_dir/cell_usage.txt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/helicon_bf.v

# count cells as sign-off does, buffers and ties aside
set all_cells [get_cells *]
set buffers 0
set ties 0
set flops 0
set memories 0
foreach cell $all_cells {
  set name [get_property $cell ref_name]
  if {[get_property $cell is_buffer]} {
    incr buffers
  } elseif {[string match TIE* $name]} {
    incr ties
  }
  if {[string match DFF* $name]} {
    incr flops
  } elseif {$name in $macros} {
    incr memories
  }
}
set logic [expr {[llength $all_cells] - $buffers - $ties}]
set count [open $out_dir/cell_count.txt w]
puts $count "synth_cells [llength $all_cells]"
puts $count "buffers $buffers"
puts $count "ties $ties"
puts $count "logic_cells $logic"
puts $count "flops $flops"
puts $count "macros $memories"
close $count
puts "synth: [llength $all_cells] cells, $logic logic cells, $flops flops, $memories macros"
