# helicon-bf metal-only change

source flow/settings.tcl
set start $::env(ECO_START)
set changes_file $::env(ECO_CHANGES)
file mkdir $build/final
read_views
read_db $start
source $platform/setRC.tcl
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
puts "eco_change: start $start, changes $changes_file"

# Give every instance with its master, origin, orientation and placement status.
proc cell_table {} {
  global block
  set table [dict create]
  foreach inst [$block getInsts] {
    dict set table [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $table
}
set cells_before [cell_table]

# read the connections, one pin a line: instance, pin, net now, net after
set file [open $changes_file]
set edits {}
foreach line [split [read $file] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {[llength $line] != 4} {
    error "eco_change: cannot read the line '$line' of $changes_file"
  }
  lappend edits $line
}
close $file
if {![llength $edits]} {
  error "eco_change: $changes_file holds no connection"
}

# Check each pin against the start before anything is changed.
foreach edit $edits {
  lassign $edit name pin from to
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_change: no instance $name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco_change: $name has no pin $pin"
  }
  set net [$iterm getNet]
  set now [expr {$net eq "NULL" ? "-" : [$net getName]}]
  if {$now ne $from} {
    error "eco_change: $name/$pin is on $now, not on $from as the change expects"
  }
}

# edits, inside an incremental global route
global_route -start_incremental
set touched {}
set kept_instances {}
set kept_nets {}
foreach edit $edits {
  lassign $edit name pin from to
  set inst [$block findInst $name]
  set iterm [$inst findITerm $pin]

  # Lift dont_touch for the edit alone. The spares and their tie nets carry it so that no repair
  # takes them, and the database refuses to rewire a cell or net under it.
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend kept_instances $inst
  }
  if {$from ne "-"} {
    set old [$block findNet $from]
    if {[$old isDoNotTouch]} {
      $old setDoNotTouch 0
      lappend kept_nets $old
    }
    $iterm disconnect
    lappend touched $from
  }
  set new [$block findNet $to]
  if {$new eq "NULL"} {
    set new [odb::dbNet_create $block $to]
    puts "eco_change: new net $to"
  }
  $iterm connect $new
  lappend touched $to
  puts "eco_change: $name/$pin $from -> $to"
}
foreach inst [lsort -unique $kept_instances] {
  $inst setDoNotTouch 1
}
foreach net [lsort -unique $kept_nets] {
  $net setDoNotTouch 1
}

# Remove the wires of every touched net, so that the router joins its pins afresh.
set touched [lsort -unique $touched]
foreach name $touched {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco_change: [llength $touched] nets touched: [join $touched {, }]"
global_route -end_incremental

# Route the touched nets in detail. ECO_ROUTE_ARGS holds the router's own options that keep
# antenna repair to metal, because a diode or repeater would add a cell to frozen base layers.
set route_args [expr {[info exists ::env(ECO_ROUTE_ARGS)] ? $::env(ECO_ROUTE_ARGS) : ""}]
detailed_route -output_drc $build/final/eco_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1 {*}$route_args

# checks: no cell added, removed, moved or resized, and a clean route
set cells_after [cell_table]
set changed {}
dict for {name row} $cells_before {
  if {![dict exists $cells_after $name]} {
    lappend changed "$name removed"
  } elseif {[dict get $cells_after $name] ne $row} {
    lappend changed "$name from {$row} to {[dict get $cells_after $name]}"
  }
}
dict for {name row} $cells_after {
  if {![dict exists $cells_before $name]} {
    lappend changed "$name added ([lindex $row 0])"
  }
}
foreach line [lrange $changed 0 19] {
  puts "eco_change: changed cell $line"
}
if {[llength $changed]} {
  error "eco_change: [llength $changed] cells added, removed, moved or resized against $start"
}
puts "eco_change: [dict size $cells_after] instances, none added, removed, moved or resized"

set unrouted [lmap name $touched {
  if {[[$block findNet $name] getWire] ne "NULL"} continue
  set name
}]
if {[llength $unrouted]} {
  error "eco_change: touched nets left without wires: [join $unrouted {, }]"
}

set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $build/final/eco_antenna.rpt]
puts "eco_change: $violations routing violations, $antennas antenna violations"
if {$violations || $antennas} {
  error "eco_change: $violations routing and $antennas antenna violations left, see $build/final/eco_drc.rpt"
}

# final views, written before extraction, which drops the router's patches
write_stage final
write_verilog $build/final/$design.v
file copy -force [file dirname $start]/scan_chains.tsv $build/final/scan_chains.tsv

define_process_corner -ext_model_index 0 $extraction_rules
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/final/$design.spef
