# ----------------------------------------------------------------------
# views.tcl  abstract, netlist, parasitics and constraints for hand-off
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set views_dir [file normalize [flow_env VIEWS_DIR [file join $repo_root build views]]]
file mkdir $views_dir

# ----------------------------------------------------------------------
# Routed layout
# ----------------------------------------------------------------------

# The hand-off constraints hold the test pins at their functional
# values, as sign-off does, and not free as the flow leaves them.
set ::sdc_test_pins_free 0
set ::clock_tree_built 1

read_libraries slow
read_db [file normalize [flow_env VIEWS_ODB [stage_file 12_finish]]]
read_sdc -mode func  $sdc_file
read_sdc -mode shift $shift_sdc_file
set_wire_values

# ----------------------------------------------------------------------
# Netlist and parasitics
# ----------------------------------------------------------------------

write_verilog -remove_cells $fill_cells [file join $views_dir $design_name.v]

extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef [file join $views_dir $design_name.spef]

# ----------------------------------------------------------------------
# Constraints by mode
# ----------------------------------------------------------------------

write_sdc -mode func  [file join $views_dir ${design_name}_func.sdc]
write_sdc -mode shift [file join $views_dir ${design_name}_shift.sdc]

# ----------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------

# M1 to M7 are closed over the whole die after writing, so that the
# chip routes nothing across the block below its grid. Closing every
# occupied layer would also cover the M9 supply pins, which the chip's
# grid must land on, so the M8 straps and M9 ends stay as drawn.
set lef_file [file join $views_dir $design_name.lef]
write_abstract_lef $lef_file

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_rect [format "     RECT  %.3f %.3f %.3f %.3f ;" \
  [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
set closed_layers {M1 M2 M3 M4 M5 M6 M7}

set stream [open $lef_file r]
set lines [split [read $stream] \n]
close $stream

set kept {}
set in_obs 0
set layer ""
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
    set in_obs 0
    set layer ""
  } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    lappend kept $line
    if {$layer in $closed_layers} {
      lappend kept $die_rect
    }
    continue
  } elseif {$in_obs && $layer in $closed_layers} {
    continue
  }
  lappend kept $line
}

set stream [open $lef_file w]
puts -nonewline $stream [join $kept \n]
close $stream
