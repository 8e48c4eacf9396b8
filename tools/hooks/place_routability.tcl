# Routing estimate after placement

# route a copy of the placed design, without timing, and list the crowded places
file mkdir $build/place
set routable [check_routability -report_file $build/place/congestion.rpt]
puts "place: the router's estimate says [expr {$routable ? {it routes} : {it does not route}}] clean"
