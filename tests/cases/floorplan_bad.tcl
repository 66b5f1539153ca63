# ----------------------------------------------------------------------
# floorplan_bad.tcl  breaks a placed design for the floorplan check
# ----------------------------------------------------------------------

# Sourced by scripts/check_floorplan.tcl after the DEF is read. Each
# edit must make one check fail: the directory macro of way 0 loses its
# mirror, a replay macro moves one macro grid step north, a leader
# register moves into the checker's region, the clock pin moves to the
# north edge, an M8 strap joins the grid, three spare groups lose a
# flop, a tie and their fixed place, and three spare flops lose their
# tied data, their clock leaf and their chain.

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

# The flop of a group leaves its chain, whose next stage takes the
# flop's scan input instead
proc bypass_flop {flop} {
  set input [[$flop findITerm SI] getNet]
  set output [[$flop findITerm QN] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $flop} {
      $iterm disconnect
      $iterm connect $input
    }
  }
}

# Group 4 loses its flop, and its chain closes over the gap. Group 5's
# buffer drives its second inverter, whose input leaves the tie net.
# Group 6's multiplexer comes loose.
set flop [$block findInst spare_4_flop]
bypass_flop $flop
odb::dbInst_destroy $flop

set net [odb::dbNet_create $block spare_5_loop]
[[$block findInst spare_5_inv1] findITerm A] disconnect
[[$block findInst spare_5_inv1] findITerm A] connect $net
[[$block findInst spare_5_buf] findITerm Y] connect $net

[$block findInst spare_6_mux] setPlacementStatus PLACED

# Group 7's flop takes its data from a net of its own, group 8's flop
# is clocked from its tie, and group 9's flop leaves its chain.
set flop [$block findInst spare_7_flop]
[$flop findITerm D] disconnect
[$flop findITerm D] connect [odb::dbNet_create $block spare_7_data]

set flop [$block findInst spare_8_flop]
set tie_net [[$flop findITerm D] getNet]
[$flop findITerm CLK] disconnect
[$flop findITerm CLK] connect $tie_net

bypass_flop [$block findInst spare_9_flop]
