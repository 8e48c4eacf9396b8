# Vectorless power estimate of a placed layout
set p $::env(FLOW_HOME)/platforms/asap7
set nldm $p/lib/NLDM
read_lef $p/lef/asap7_tech_1x_201209.lef
read_lef $p/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $p/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach m {fakeregfile_64x64 fakeram_256x64 fakeram7_128x64 fakeregfile_128x64} { read_lef $p/lef/$m.lef }
foreach vt {LVT SLVT} {
  foreach f [glob $nldm/asap7sc7p5t_*_${vt}_TT_nldm_*.lib*] { read_liberty $f }
}
foreach m {fakeregfile_64x64 fakeram_256x64 fakeram7_128x64 fakeregfile_128x64} { read_liberty $nldm/$m.lib }
read_def $::env(DEF)
read_sdc $::env(SDC)
source $p/setRC.tcl
estimate_parasitics -placement
foreach a {0.05 0.1 0.2} {
  set_power_activity -global -activity $a
  set_power_activity -input -activity $a
  puts "activity $a"
  report_power
}
