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

proc nearest_leaf {macro source} {
  set box [$macro getBBox]
  set x [$box xMin]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  set checked {}
  foreach inst [$::block getInsts] {
    if {![is_scan_flop $inst]} {
      continue
    }
    set leaf [[$inst findITerm CLK] getNet]
    if {![dict exists $checked $leaf]} {
      dict set checked $leaf [reaches_through_buffers $leaf $source]
    }
    if {![dict get $checked $leaf]} {
      continue
    }
    set flop [$inst getBBox]
    set distance [expr {abs([$flop xMin] - $x) + abs([$flop yMin] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    fail "no register leaf of [$source getName] for [plain_name $macro]"
  }
  return [[$best findITerm CLK] getNet]
}

foreach macro $macros {
  [$macro findITerm clk] connect [nearest_leaf $macro [dict get $macro_clock $macro]]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_latency

detailed_placement -max_displacement $detail_max_disp
check_placement -verbose

save_stage 7_cts
