# ----------------------------------------------------------------------
# shift_repair.tcl  hold repair in scan shift
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

# Shift mode times the scan ports against the tree's mean arrival and
# holds scan_en high, so the paths from the scan inputs and along the
# chains get their own hold repair. Setup in shift has a 10 ns period.
set ::clock_tree_built 1
load_stage 8_cts_repair {slow fast} $shift_sdc_file
set_routing_layers -signal $signal_layers -clock $clock_layers

estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement -max_displacement $detail_max_disp
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

save_stage 9_shift_repair
