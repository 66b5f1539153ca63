# ----------------------------------------------------------------------
# finish.tcl  filler cells, final DEF and netlist
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage 11_detail_route

# Fillers carry only the rails, so they go in after routing without
# touching a signal wire.
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage 12_finish
write_def     [stage_file final def]
write_verilog -remove_cells $fill_cells [stage_file final v]
