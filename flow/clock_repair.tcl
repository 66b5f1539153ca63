# ----------------------------------------------------------------------
# clock_repair.tcl  setup and hold repair behind the tree
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

# Port budgets follow the built tree, so the constraints are read again
# with the tree flag set.
set ::clock_tree_built 1
load_stage 7_cts {slow fast}
set_routing_layers -signal $signal_layers -clock $clock_layers

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold  -hold_margin  $hold_margin
detailed_placement -max_displacement $detail_max_disp
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage 8_cts_repair
