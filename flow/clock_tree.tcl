# ----------------------------------------------------------------------
# clock_tree.tcl  clk and ring_clk trees
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] queries.tcl]

load_stage 6_place
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------

# The tree builder would put the SRAMs on a macro tree of their own,
# clocked well ahead of the flops. Their clock pins come off the net
# for the build and join the leaf net of the nearest register after.
set macros [concat {*}[dict values [directory_macros $block]] [replay_macros $block]]
set macro_clock {}
foreach macro $macros {
  set pin [$macro findITerm clk]
  dict set macro_clock $macro [$pin getNet]
  $pin disconnect
}

# ----------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------

clock_tree_synthesis \
  -root_buf                 $cts_root_buffer \
  -buf_list                 $cts_buffers \
  -sink_clustering_enable \
  -balance_levels

# A leaf net stands for the macro's own clock net only if the tree
# reaches it from that net through buffers alone. A leaf behind a clock
# gate would gate the macro.
proc reaches_through_buffers {net source} {
  while {$net ne "NULL"} {
    if {$net eq $source} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# Ungated leaf nets of a clock and the places of their drivers
proc ungated_leaves {source} {
  set leaves {}
  set checked {}
  foreach inst [$::block getInsts] {
    if {![is_scan_flop $inst]} {
      continue
    }
    set leaf [[$inst findITerm CLK] getNet]
    if {[dict exists $checked $leaf]} {
      continue
    }
    dict set checked $leaf 1
    set driver [$leaf getFirstOutput]
    if {$driver ne "NULL" && [reaches_through_buffers $leaf $source]} {
      set box [[$driver getInst] getBBox]
      dict set leaves $leaf [list [$box xMin] [$box yMin]]
    }
  }
  return $leaves
}

proc clock_pin_center {macro} {
  set box [[$macro findITerm clk] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each macro joins the ungated leaf whose driver is nearest to its clock
# pin, one macro to a leaf, so that no leaf carries a long wire to
# several macros. The registers next to the macros are mostly behind
# clock gates, whose leaves would gate the macros.
set leaves {}
set used {}
foreach macro $macros {
  set source [dict get $macro_clock $macro]
  if {![dict exists $leaves $source]} {
    dict set leaves $source [ungated_leaves $source]
  }
  lassign [clock_pin_center $macro] x y
  set best ""
  set best_distance 0
  dict for {leaf place} [dict get $leaves $source] {
    if {[dict exists $used $leaf]} {
      continue
    }
    lassign $place leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    fail "no free register leaf of [$source getName] for [plain_name $macro]"
  }
  dict set used $best 1
  [$macro findITerm clk] connect $best
  puts [format "Macro %-36s on %-24s %6.1f um away" [plain_name $macro] [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_latency

detailed_placement -max_displacement $detail_max_disp
check_placement -verbose

save_stage 7_cts
