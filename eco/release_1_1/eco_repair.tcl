# ----------------------------------------------------------------------
# eco_repair.tcl  setup, slew and hold repair of the new paths
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_eco_stage 14_eco_place {slow fast}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_max_fanout $repair_max_fanout [current_design]

set start [read_names $eco_start_cells]
set held  [hold_unchanged $start]

# Repair moves neighbours to make room for its buffers, so the release
# cells are locked from here until the last legalization.
set locked [lock_unchanged $start]

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold  -hold_margin  $eco_hold_margin

detailed_placement -max_displacement $eco_max_disp
unlock $locked
release_held $held
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
puts [format "Repair: %d cells added by the patch and repair" [llength [added_cells $start]]]

save_eco_stage 15_eco_repair
