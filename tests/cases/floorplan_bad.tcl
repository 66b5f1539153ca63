# ----------------------------------------------------------------------
# floorplan_bad.tcl  breaks a placed design for the floorplan check
# ----------------------------------------------------------------------

# Sourced by scripts/check_floorplan.tcl after the DEF is read. Each
# edit must make one check fail: the directory macro of way 0 loses its
# mirror, a leader register moves into the checker's region, and the
# clock pin moves to the north edge.

set block [ord::get_db_block]

set macro [$block findInst {u_array.g_way\[0\].u_half0.u_ram}]
$macro setPlacementStatus PLACED
$macro setOrient R0

foreach inst [$block getInsts] {
  if {[regexp {^u_lead[./]} [$inst getName]] && [$inst findITerm SI] ne "NULL"} {
    set box [lindex [[$block findRegion check] getBoundaries] 0]
    $inst setLocation [expr {[$box xMin] + 1000}] [expr {[$box yMin] + 1080}]
    break
  }
}

set die [$block getDieArea]
place_pin -pin_name clk -layer M5 -pin_size {0.024 0.24} \
  -location [list [expr {[$die xMax] / 2000.0}] [expr {[$die yMax] / 1000.0}]]
