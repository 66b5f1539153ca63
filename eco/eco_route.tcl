# ----------------------------------------------------------------------
# eco_route.tcl  routing of the nets that the patch touched
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_eco_stage 16_eco_shift {slow fast}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# Only the nets whose pins changed or moved lose their wires
set block [ord::get_db_block]
set nets [dict create]
foreach net [$block getNets] {
  dict set nets [plain [$net getName]] $net
}
set rerouted 0
global_route -start_incremental
dict for {name unused} [read_names $eco_reroute_nets] {
  if {![dict exists $nets $name]} {
    fail "net $name of the reroute list is not in the design"
  }
  set net [dict get $nets $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
global_route -end_incremental -congestion_report_file [eco_file congestion rpt]
puts "Route: $rerouted nets routed again"

detailed_route \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer    [lindex [split $signal_layers -] 1] \
  -output_drc           [eco_file route_drc rpt] \
  -verbose              1

check_antennas
save_eco_stage 17_eco_route
