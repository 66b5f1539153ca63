# ----------------------------------------------------------------------
# eco_place.tcl  legal places for the new cells
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_eco_stage 13_eco_patch

# The patch puts each new cell at the middle of what it connects to,
# and twins on their first copies, which piled the replay twins onto
# the replay registers. Global placement of the new cells alone spreads
# them into the free sites around, with the netlist left as it is.
set start  [read_names $eco_start_cells]
set locked [lock_unchanged $start]
global_placement -incremental -routability_driven -density $place_density -keep_resize_below_overflow 0
detailed_placement -max_displacement $eco_max_disp
unlock $locked
check_placement -verbose

save_eco_stage 14_eco_place
