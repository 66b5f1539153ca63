# ----------------------------------------------------------------------
# scan_stitch.tcl  scan chains stitched by location
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] queries.tcl]

load_stage 4_global_place

set db    [ord::get_db]
set block [ord::get_db_block]
set clock_ports [dict create clk $scan_chains_clk ring_clk 1]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------
# Scan flops by clock domain
# ----------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  set root [clock_root $inst]
  if {![dict exists $clock_ports $root]} {
    fail "scan flop [plain_name $inst] is clocked from '$root'"
  }
  lassign [center $inst] x y
  dict lappend flops $root [list $inst $x $y]
}

# ----------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------

# Each chain covers one vertical strip of the die. It runs south down
# the strip's west half and back north up its east half, so that both of
# its ends lie near the scan ports on the north edge.
proc strip_order {members} {
  set members [lsort -integer -index 1 $members]
  set half [expr {[llength $members] / 2}]
  set west [lsort -integer -decreasing -index 2 [lrange $members 0 [expr {$half - 1}]]]
  set east [lsort -integer -index 2 [lrange $members $half end]]
  return [lmap item [concat $west $east] {lindex $item 0}]
}

# A chain must not end on the first stage of a synchronizer, so such a
# flop is moved to the head of its chain.
proc chain_tail_safe {chain} {
  set tail [lindex $chain end]
  if {![is_sync_first_stage $tail]} {
    return $chain
  }
  return [linsert [lrange $chain 0 end-1] 0 $tail]
}

# In shift mode the chain ends are the port registers, which sign-off
# holds near the mean clock arrival. Spare flops, alone on the sparse
# grid, and gated flops came up to 38 ps late there. Each end therefore
# takes the nearest flop that is clocked straight from the port and is
# no spare, and the tail no synchronizer.
proc plain_end {inst tail} {
  return [expr {![is_spare $inst] && [llength [[[$inst findITerm CLK] getNet] getBTerms]] > 0 &&
                !($tail && [is_sync_first_stage $inst])}]
}

proc chain_ends_plain {chain} {
  for {set index 0} {$index < [llength $chain]} {incr index} {
    if {[plain_end [lindex $chain $index] 0]} {
      set chain [linsert [lreplace $chain $index $index] 0 [lindex $chain $index]]
      break
    }
  }
  for {set index [expr {[llength $chain] - 1}]} {$index > 0} {incr index -1} {
    if {[plain_end [lindex $chain $index] 1]} {
      set chain [concat [lreplace $chain $index $index] [list [lindex $chain $index]]]
      break
    }
  }
  return $chain
}

set chains {}
set ring_members [dict get $flops ring_clk]
dict set chains $scan_chain_ring [chain_ends_plain [chain_tail_safe [strip_order $ring_members]]]

set main [lsort -integer -index 1 [dict get $flops clk]]
set count [llength $main]
for {set chain 0} {$chain < $scan_chains_clk} {incr chain} {
  set first [expr {$chain * $count / $scan_chains_clk}]
  set last  [expr {($chain + 1) * $count / $scan_chains_clk - 1}]
  dict set chains $chain [chain_ends_plain [chain_tail_safe [strip_order [lrange $main $first $last]]]]
}

# ----------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# The RTL ties each scan output low. The tie goes, and a buffer drives
# the port from the chain's last flop through an AND with test_mode.
# Most chains end on a data register without reset, so the gate holds
# the port at 0 in functional mode instead of letting it follow that
# register, which is unknown after reset.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set gate_master   [$db findMaster $scan_gate_cell]
set test_mode_net [port_net $test_mode_port]
dict for {chain members} $chains {
  set previous [port_net "$scan_in_port\[$chain\]"]
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[plain_name $inst]_scan_qn"]
      [$inst findITerm QN] connect $previous
    }
  }

  set out_net [port_net "$scan_out_port\[$chain\]"]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
    }
  }
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $test_mode_net
  [$gate findITerm Y] connect $gated

  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $gated
  [$buffer findITerm Y] connect $out_net

  lassign [center [lindex $members end]] x y
  foreach inst [list $gate $buffer] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }

  puts [format "Chain %2d  %-8s %5d flops" $chain \
    [clock_root [lindex $members 0]] [llength $members]]
}

# Tie cells left without loads
foreach inst [$block getInsts] {
  if {![regexp {^TIE} [[$inst getMaster] getName]]} {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set loads [expr {$loads + [llength [[$iterm getNet] getITerms]] - 1 + [llength [[$iterm getNet] getBTerms]]}]
    }
  }
  if {$loads == 0} {
    odb::dbInst_destroy $inst
  }
}
global_connect

save_stage 5_scan_stitch
