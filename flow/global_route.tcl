# ----------------------------------------------------------------------
# global_route.tcl  global routing and timing on routed estimates
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage 8_cts_repair {slow fast}
set_routing_layers -signal $signal_layers -clock $clock_layers

set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route \
  -congestion_report_file [stage_file congestion rpt] \
  -allow_congestion

estimate_parasitics -global_routing
report_worst_slack -max -corner slow
report_worst_slack -min -corner fast
report_tns

save_stage 9_global_route
