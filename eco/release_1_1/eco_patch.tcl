# ----------------------------------------------------------------------
# eco_patch.tcl  netlist patch on the routed release database
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_eco_stage 12_finish

# Fillers go first, so that the new cells find free sites
remove_fillers

set patch [file join $eco_dir netlist_patch.tcl]
if {![file readable $patch]} {
  fail "no netlist patch at $patch"
}
source $patch
global_connect

set block [ord::get_db_block]
set start [read_names $eco_start_cells]
puts [format "Patch: %d cells added, %d cells in the design" \
  [llength [added_cells $start]] [llength [$block getInsts]]]

save_eco_stage 13_eco_patch
