# ----------------------------------------------------------------------
# views_timing.tcl  timing model of the routed block at one corner
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set views_dir [file normalize [flow_env VIEWS_DIR [file join $repo_root build views]]]
set views_sdc [file normalize [flow_env VIEWS_SDC [file join $repo_root constraints dir_slice_views.sdc]]]
set corner    [flow_env VIEWS_CORNER SS]

# ----------------------------------------------------------------------
# Netlist at one corner
# ----------------------------------------------------------------------

# Each corner is written in a session of its own. With several corners
# loaded, the fast model takes the slow corner's clock-to-output, which
# hides hold misses at the chip.
set corner_libs [lsort [glob -nocomplain -directory $restricted_libs \
                          *_${corner}_*.lib *_${corner}_*.lib.gz]]
if {[llength $corner_libs] == 0} {
  fail "no restricted $corner libraries in $restricted_libs"
}

read_technology
foreach lib [concat $corner_libs $macro_libs] {
  read_liberty $lib
}
read_verilog [file join $views_dir $design_name.v]
link_design $design_name

# ----------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------

# The parasitics come first, because the constraints take the port
# delays from the mean clock arrival, which needs the tree's wires.
read_spef [file join $views_dir $design_name.spef]
set ::sdc_test_pins_free 0
set ::clock_tree_built 1
read_sdc $views_sdc

report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------

write_timing_model -library_name ${design_name}_$corner -cell_name $design_name \
  [file join $views_dir ${design_name}_$corner.lib]
