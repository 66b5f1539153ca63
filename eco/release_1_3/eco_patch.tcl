# ----------------------------------------------------------------------
# eco_patch.tcl  spare cells connected and their nets routed
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_eco_stage [file join $release_dir 12_finish.odb]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# Netlist edits between the two incremental global routes, so that the
# router takes up exactly the nets they touch
global_route -start_incremental

# The patches go in the order of their names, since a later one may use
# a net that an earlier one made
set eco_spares_taken {}
set touched {}
foreach patch [lsort [glob -directory $eco_dir patch_*.tcl]] {
  source $patch
  lappend touched {*}[read_names [file rootname $patch].nets]
}

set rerouted 0
foreach name [lsort -unique $touched] {
  set net [eco_net $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
foreach {spare cell} $eco_spares_taken {
  [eco_inst $spare] setDoNotTouch 1
}

global_route -end_incremental -congestion_report_file [eco_file congestion rpt]

puts [format "Patch: %d spare cells taken, %d nets with wires removed, %d cells before and %d after" \
  [expr {[llength $eco_spares_taken] / 2}] $rerouted $cells_before [llength [$block getInsts]]]

save_eco_stage 13_eco_patch
