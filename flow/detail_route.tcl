# ----------------------------------------------------------------------
# detail_route.tcl  detailed routing on M2 to M7
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage 10_global_route {slow fast}
set_routing_layers -signal $signal_layers -clock $clock_layers

# Detailed routing is only worth its time once timing is nearly met on
# the routed estimates.
estimate_parasitics -global_routing
set setup_slack [sta::worst_slack -max]
if {$setup_slack < -$route_slack_limit} {
  fail [format "setup slack %.1f ps on routed estimates is beyond the %.0f ps allowed for detailed routing" \
    $setup_slack $route_slack_limit]
}

detailed_route \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer    [lindex [split $signal_layers -] 1] \
  -output_drc           [stage_file route_drc rpt] \
  -verbose              1

save_stage 11_detail_route
