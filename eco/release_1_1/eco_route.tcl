# ----------------------------------------------------------------------
# eco_route.tcl  routing of the nets that the patch touched
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_eco_stage 16_eco_shift {slow fast}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# The nets whose pins changed or moved are listed for the record. Routed
# alone, with every other wire kept, their global route overflowed by
# about 4,400 tracks around the replay buffer, where the twins sit, and
# the router stalled at hundreds of violations. Every signal and clock
# net is therefore routed again from a new global route, with the
# placement frozen.
set block [ord::get_db_block]
set changed [read_names $eco_reroute_nets]
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
global_route -congestion_report_file [eco_file congestion rpt]
puts "Route: [dict size $changed] nets with changed or moved pins, $rerouted nets routed again"

detailed_route \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer    [lindex [split $signal_layers -] 1] \
  -output_drc           [eco_file route_drc rpt] \
  -verbose              1

check_antennas
save_eco_stage 17_eco_route
