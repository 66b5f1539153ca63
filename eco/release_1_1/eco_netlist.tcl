# ----------------------------------------------------------------------
# eco_netlist.tcl  netlist of one ECO stage's database
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set stage [flow_env ECO_STAGE 15_eco_repair]
read_libraries slow
read_db [eco_file $stage]
write_verilog -remove_cells $fill_cells [eco_file $stage v]
