# ----------------------------------------------------------------------
# global_route.tcl  global routing and timing on routed estimates
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage 9_shift_repair {slow fast}
set_routing_layers -signal $signal_layers -clock $clock_layers

# Setup repair rebuffers the scan enable tree and other wide nets with no
# fan-out bound of its own, so the placement bound holds here too.
set_max_fanout $repair_max_fanout [current_design]

set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file [stage_file congestion rpt]

# Repair on the routed estimates, with the touched nets routed again
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold  -hold_margin  $hold_margin

# Chains of hold buffers can break the slew limit, which the estimates
# here read about a tenth low.
repair_design -slew_margin $slew_margin
detailed_placement -max_displacement $detail_max_disp
global_route -end_incremental -congestion_report_file [stage_file congestion_repair rpt]

# The hold buffers' own wires move hold by up to 25 ps once they are
# routed, so hold is repaired once more on the rerouted estimates.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin
detailed_placement -max_displacement $detail_max_disp
global_route -end_incremental -congestion_report_file [stage_file congestion_hold rpt]

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage 10_global_route
