# ----------------------------------------------------------------------
# eco_finish.tcl  filler cells, final DEF and netlist of the ECO
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_eco_stage 18_eco_hold_slow

filler_placement $fill_cells
global_connect
check_placement -verbose

save_eco_stage 19_eco_finish
write_def     [eco_file final def]
write_verilog -remove_cells $fill_cells [eco_file final v]
