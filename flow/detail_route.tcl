# ----------------------------------------------------------------------
# detail_route.tcl  detailed routing on M2 to M7
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage 9_global_route
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_route \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer    [lindex [split $signal_layers -] 1] \
  -output_drc           [stage_file route_drc rpt] \
  -verbose              1

save_stage 10_detail_route
