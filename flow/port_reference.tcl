# helicon-bf port reference

source flow/settings.tcl
set mode $::env(REFERENCE_MODE)
set process $::env(REFERENCE_CORNER)
set stage $::env(REFERENCE_STAGE)
set out $build/reference
file mkdir $out
set name ${stage}_[string tolower $process]_$mode
set liberty_files [kit_liberty $process]

# The kit's clock gates hold their clock arc to the condition that the enable or the scan enable
# is high, and this timer then passes no rising edge once case analysis sets the scan enable, so
# whole branches drop out of the mean in shift mode. Read the flops' library without that
# condition, as sign-off does.
set flops [lsearch -inline -glob $liberty_files *_SEQ_*]
set file [open $flops]
set text [read $file]
close $file
set dropped [regsub -all {(timing_type : combinational_fall;\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n} $text {\1} text]
if {!$dropped} {
  error "reference: no conditional clock arc found in $flops"
}
set copy $out/${name}_[file tail $flops]
set file [open $copy w]
puts -nonewline $file $text
close $file
puts "reference: $dropped clock gate arcs made unconditional in $copy"
set at [lsearch -exact $liberty_files $flops]
set liberty_files [lreplace $liberty_files $at $at $copy]
read_views
read_def $build/$stage/$design.def
source $platform/setRC.tcl
puts "reference: $mode mode at $process, layout of the $stage stage read"

# extract with the kit's rules and the via resistances of setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $out/$name.spef
read_spef $out/$name.spef
puts [format "reference: extracted after %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]

# read the constraints once the tree is built, which picks the register nearest the mean
set ::clock_tree_built 1
read_sdc constraints/${design}_$mode.sdc
write_sdc -no_timestamp $out/$name.sdc

# write the one pin that the port budgets count from
set pins [reference_pins $out/$name.sdc]
if {[llength [lsort -unique $pins]] != 1} {
  error "reference: the $mode constraints name [llength [lsort -unique $pins]] reference pins, not one"
}
set pin [lindex $pins 0]
set file [open $out/$name.txt w]
puts $file $pin
close $file
puts [format "reference: %s port budgets (%d) count from %s, the mean clock arrival is %.2f ps, after %.1f s" \
  $mode [llength $pins] $pin [mean_clock_arrival clk] [expr {([clock milliseconds] - $started) / 1000.0}]]
