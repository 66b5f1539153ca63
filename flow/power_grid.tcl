# ----------------------------------------------------------------------
# power_grid.tcl  rails, M9 strap pairs, stacks to rails and macros
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] queries.tcl]

load_stage 1_floorplan

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_left  [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]

# ----------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# ----------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains Core -pins {M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins

# One VDD and VSS pair of M9 straps runs down the middle of every macro
# column and of every pin channel, so that the rows of a channel lie
# under a whole pair. Further pairs fill the gaps at the regular pitch,
# the central channel and the side strips among them.
set pair_width [expr {2 * $strap_width + $strap_spacing}]
set directory  [directory_macros $block]
set replay     [replay_macros $block]
set columns {}
foreach macro [concat {*}[dict values $directory] $replay] {
  set box [$macro getBBox]
  lappend columns [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}
dict for {way halves} $directory {
  if {$way % 2 == 0} {
    set west [[lindex $halves 0] getBBox]
    set east [[lindex [dict get $directory [expr {$way + 1}]] 0] getBBox]
    lappend columns [expr {([$west xMax] + [$east xMin]) / 2.0 / $dbu}]
  }
}
set columns [lsort -real -unique $columns]

# The grid builder leaves out a strap that comes within about 2 um of
# the next pair, so a gap gets only as many fill pairs as keep
# m9_pair_gap between neighbours.
set straps {}
set last [expr {$core_left - $m9_pitch / 2}]
foreach x [concat $columns [expr {$core_right + $m9_pitch / 2}]] {
  set gap  [expr {$x - $last}]
  set fill [expr {int(floor($gap / $m9_pitch))}]
  while {$fill > 0 && $gap / ($fill + 1) < $pair_width + $m9_pair_gap} {
    incr fill -1
  }
  for {set i 1} {$i <= $fill} {incr i} {
    lappend straps [expr {$last + $i * $gap / ($fill + 1)}]
  }
  if {$x < $core_right} {
    lappend straps $x
  }
  set last $x
}

# The offset places the centerline of a pair's first strap, not its
# edge, so it is taken from the pair's center less half a strap pitch.
foreach x $straps {
  set first  [expr {$x - ($strap_width + $strap_spacing) / 2}]
  set offset [expr {round(($first - $core_left) / 0.08) * 0.08}]
  add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing \
    -pitch [expr {2 * $pair_width}] -offset $offset -number_of_straps 1
}
puts "M9 strap pairs: [llength $straps]"

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 4 -cut_pitch $stack_cut_pitch

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

# The macros' supply pins run across them on M4, so the M9 straps over
# each column reach every pin through a via stack. The grid's halo is
# kept below the rows' own, because stacks stop at it and the rails at
# the edge of the rows would otherwise lose theirs.
define_pdn_grid -macro -name macros -cells [list $dir_master $replay_master] \
  -halo [lrepeat 4 $grid_macro_halo] -voltage_domains Core
add_pdn_connect -grid macros -layers {M4 M9} -max_columns 4 -cut_pitch $stack_cut_pitch

pdngen

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 2_grid
