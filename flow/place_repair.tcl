# ----------------------------------------------------------------------
# place_repair.tcl  band blockage, repair and detailed placement
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage 5_scan_stitch
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Band blockage
# ----------------------------------------------------------------------

# From here on the fill-bus band keeps a soft blockage in place of the
# empty region that steered global placement, so that only repair
# buffers on wires across the band stand in it. A partial blockage would
# fail the placement check on the fixed taps beneath it, and DEF allows
# a blockage to be soft or partial, not both.
set band [[$block findRegion band] getBoundaries]
foreach box $band {
  set blockage [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  $blockage setSoft
}

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# Every data port gets a buffer of its own, so that the port sees one
# known cell. The fan-out limit gives scan_en and the other wide nets a
# buffer tree.
buffer_ports

# Inputs that the port buffering passes by, such as those that look
# constant, get their buffer one by one.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports || $net eq "NULL"} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0 ||
      ([llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]])} {
    continue
  }
  insert_buffer -net [$net getName] -buffer_cell $port_buffer \
    -buffer_name [string map {[ _ ] _} "port_buffer_[$bterm getName]"] -net_name "port_net"
}

set_max_fanout $repair_max_fanout [current_design]
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_R/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_R/H

# Repair on the routed estimates removed the buffers of l3_ready and
# rst_n and wired the ports straight to logic. Each input's own buffer
# and the net from the port to it are kept as they are from here on.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports || $net eq "NULL"} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] != 1} {
    continue
  }
  set buffer [[lindex $loads 0] getInst]
  if {[regexp {^BUF} [[$buffer getMaster] getName]]} {
    $buffer setDoNotTouch 1
    $net setDoNotTouch 1
  }
}

# ----------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------

detailed_placement -max_displacement $detail_max_disp
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 6_place
write_def     [stage_file place def]
write_verilog [stage_file place v]
