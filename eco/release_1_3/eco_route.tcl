# ----------------------------------------------------------------------
# eco_route.tcl  detailed routing of the patched nets
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_eco_stage [eco_file 13_eco_patch]
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_route \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer    [lindex [split $signal_layers -] 1] \
  -output_drc           [eco_file route_drc rpt] \
  -verbose              1

save_eco_stage 14_eco_route
