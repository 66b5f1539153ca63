# ----------------------------------------------------------------------
# floorplan_bad.tcl  breaks a placed design for the floorplan check
# ----------------------------------------------------------------------

# Sourced by scripts/check_floorplan.tcl after the DEF is read. Each
# edit must make one check fail: the directory macro of way 0 loses its
# mirror, a replay macro moves one macro grid step north, a leader
# register moves into the checker's region, the clock pin moves to the
# north edge, an M8 strap joins the grid, and three spare groups lose a
# flop, a tie and their fixed place.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set macro [$block findInst {u_array.g_way\[0\].u_half0.u_ram}]
$macro setPlacementStatus PLACED
$macro setOrient R0

set macro [$block findInst u_replay.u_rec3.u_ram]
lassign [$macro getLocation] x y
$macro setPlacementStatus PLACED
$macro setLocation $x [expr {$y + round(2.16 * $dbu)}]
$macro setPlacementStatus FIRM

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

set swire [lindex [[$block findNet VDD] getSWires] 0]
odb::dbSBox_create $swire [[ord::get_db_tech] findLayer M8] \
  [$die xMin] [expr {round(30.0 * $dbu)}] [$die xMax] [expr {round(30.8 * $dbu)}] STRIPE

# Group 4 loses its flop. Group 5's buffer drives its second inverter,
# whose input leaves the tie net. Group 6's multiplexer comes loose.
odb::dbInst_destroy [$block findInst spare_4_flop]

set net [odb::dbNet_create $block spare_5_loop]
[[$block findInst spare_5_inv1] findITerm A] disconnect
[[$block findInst spare_5_inv1] findITerm A] connect $net
[[$block findInst spare_5_buf] findITerm Y] connect $net

[$block findInst spare_6_mux] setPlacementStatus PLACED
