# ----------------------------------------------------------------------
# eco_hold_body.tcl  hold buffers on the routed ECO in shift mode
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

# Repair before routing reads the wires from estimates. A routed scan
# link from a port to a new flop at the head of a chain kept under 2 ps
# of hold in shift mode at FF, and a port-driven chain head kept 5.6 ps
# at SS, where the capture clock is latest. The thin ends of the shift
# mode get a buffer here, at both corners, on the extracted wires, and
# only their nets are routed again. Each corner has a session of its own,
# because with both loaded the fast corner's hold reads several
# picoseconds off.
# The stage runs once for each corner, in a session of its own:
# hold_corner, hold_from and hold_to are set by the script that sources
# this one.
set ::sdc_test_pins_free 0
set ::clock_tree_built 1
load_eco_stage $hold_from $hold_corner $shift_sdc_file
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef [eco_file ${hold_to}_before spef]
read_spef  [eco_file ${hold_to}_before spef]
report_worst_slack -min

# ----------------------------------------------------------------------
# Buffers
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set ends {}
foreach path [find_timing_paths -path_delay min -group_path_count 200 -slack_max $eco_route_hold_target] {
  set pin [get_property $path endpoint]
  if {[$pin is_top_level_port] || [dict exists $ends [get_full_name $pin]]} {
    continue
  }
  dict set ends [get_full_name $pin] [get_property $path slack]
}

global_route -start_incremental
set index 0
set touched {}
dict for {name slack} $ends {
  set pin  [get_pins $name]
  set net  [get_nets -of_objects $pin]
  lappend touched [get_full_name $net]
  set place [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation]
  set buffer [insert_buffer -buffer_cell $eco_hold_cell -load_pins $pin \
                -location [list [expr {[lindex $place 0] / 1000.0}] [expr {[lindex $place 1] / 1000.0}]] \
                -buffer_name eco_hold_${hold_corner}_$index -net_name eco_hold_net_${hold_corner}_$index]
  puts [format "Hold: %s at %.1f ps gets %s" $name $slack [get_full_name $buffer]]
  incr index
}

# Only the buffers move, into free sites beside their loads
set locked {}
foreach inst [$block getInsts] {
  if {![string match eco_hold_${hold_corner}_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement $eco_max_disp
unlock $locked

foreach net [$block getNets] {
  set name [$net getName]
  if {[string match eco_hold_net_${hold_corner}_* $name] || $name in $touched} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
global_route -end_incremental
puts "Hold: $index buffers at the $hold_corner corner"

detailed_route \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer    [lindex [split $signal_layers -] 1] \
  -output_drc           [eco_file route_drc rpt] \
  -verbose              1

check_antennas
check_placement -verbose
save_eco_stage $hold_to
