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
# for the build and get buffers of their own after.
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

# ----------------------------------------------------------------------
# Tree buffers
# ----------------------------------------------------------------------

# Cells of no group are legalized outside every region, so the tree
# builder's buffers for a region's registers land in gaps beside it and
# are later pushed along the row. One leaf driver of the L3 port
# registers went 90 um east, which gave its registers 84 ps of slew and
# put them 64 ps behind the mean. Each tree buffer whose loads all lie
# in one group therefore joins that group. Leaves go first, so that the
# level above them can follow in the next pass.
proc load_group {net} {
  set groups {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    dict set groups [[$iterm getInst] getGroup] 1
  }
  if {[dict size $groups] != 1} {
    return NULL
  }
  return [lindex [dict keys $groups] 0]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

set grouped 0
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst [$block getInsts] {
    if {![regexp {^clkbuf_} [$inst getName]] || [$inst getGroup] ne "NULL"} {
      continue
    }
    set net [output_net $inst]
    if {$net eq "NULL"} {
      continue
    }
    set group [load_group $net]
    if {$group ne "NULL"} {
      $group addInst $inst
      incr grouped
    }
  }
}
puts "Tree buffers joined to their loads' group: $grouped"

# A leaf driver farther than this from the middle of its registers is
# moved there before legalization.
set leaf_reach [expr {15.0 * [$block getDbUnitsPerMicron]}]
set moved 0
foreach inst [$block getInsts] {
  if {![regexp {^clkbuf_leaf_} [$inst getName]]} {
    continue
  }
  set net [output_net $inst]
  set sum_x 0.0
  set sum_y 0.0
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr sinks
  }
  if {$sinks == 0} {
    continue
  }
  set center_x [expr {round($sum_x / $sinks)}]
  set center_y [expr {round($sum_y / $sinks)}]
  lassign [$inst getLocation] x y
  if {abs($x - $center_x) + abs($y - $center_y) > $leaf_reach} {
    $inst setLocation $center_x $center_y
    incr moved
  }
}
puts "Leaf drivers moved to their registers: $moved"
detailed_placement -max_displacement $detail_max_disp

# ----------------------------------------------------------------------
# Macro clock buffers
# ----------------------------------------------------------------------

# A leaf stands for the macro's own clock net only if the tree reaches
# it from that net through buffers alone. A leaf behind a clock gate
# would gate the macro.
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

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Ungated leaf drivers of a clock
proc ungated_leaf_drivers {source} {
  set drivers {}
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
      lappend drivers [$driver getInst]
    }
  }
  return $drivers
}

# A buffer that is placed inside a region joins the region's group,
# because legalization would otherwise push it out of the region and
# away from its pin. Pin buffers beside the channels had landed 20 to
# 45 um away, which left four macro clock pins at 54 to 80 ps of slew.
proc join_region_at {inst x y} {
  foreach group [$::block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $group addInst $inst
        return
      }
    }
  }
}

proc add_clock_buffer {master input name x y} {
  set buffer [odb::dbInst_create $::block $master "clkbuf_$name"]
  set net    [odb::dbNet_create $::block "clknet_$name"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  join_region_at $buffer $x $y
  return $net
}

# Each macro gets a clock buffer of its own beside the nearest ungated
# leaf driver, fed from the same net as that driver, so that the macro
# is clocked about with the registers. Hung straight on a leaf, the
# 25 fF pin and the long wire to it had slowed that leaf's registers to
# 290 ps of slew. A macro whose buffer lies farther than the reach below
# once legalized gets a second buffer at its pin, because at 35 to 40 um
# the wire alone took the pin to 65 and 80 ps of slew at TT.
set macro_buffer  [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set pin_buffer    [[ord::get_db] findMaster BUFx8_ASAP7_75t_R]
set dbu           [$block getDbUnitsPerMicron]
set macro_reach   [expr {30.0 * $dbu}]
set halo_dbu      [expr {round($macro_halo * $dbu)}]
set drivers       {}
set used          {}
set macro_buffers {}
foreach macro $macros {
  set source [dict get $macro_clock $macro]
  if {![dict exists $drivers $source]} {
    dict set drivers $source [ungated_leaf_drivers $source]
  }
  set pin [$macro findITerm clk]
  lassign [iterm_center $pin] x y

  set best ""
  set best_distance 0
  foreach driver [dict get $drivers $source] {
    if {[dict exists $used $driver]} {
      continue
    }
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    fail "no free ungated leaf of [$source getName] for [plain_name $macro]"
  }
  dict set used $best 1

  set name [string map {. _ [ _ ] _ / _} [plain_name $macro]]
  set net  [add_clock_buffer $macro_buffer [[$best findITerm A] getNet] macro_$name {*}[$best getLocation]]
  $pin connect $net
  dict set macro_buffers $macro [$block findInst clkbuf_macro_$name]
  puts [format "Macro %-36s beside %-24s %6.1f um away" [plain_name $macro] [$best getName] [expr {$best_distance / double($dbu)}]]
}
detailed_placement -max_displacement $detail_max_disp

dict for {macro buffer} $macro_buffers {
  set pin [$macro findITerm clk]
  lassign [iterm_center $pin] x y
  lassign [$buffer getLocation] buffer_x buffer_y
  set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
  if {$distance <= $macro_reach} {
    continue
  }
  set box [$macro getBBox]
  if {abs($x - [$box xMin]) < abs($x - [$box xMax])} {
    set pin_x [expr {[$box xMin] - $halo_dbu - [$pin_buffer getWidth]}]
  } else {
    set pin_x [expr {[$box xMax] + $halo_dbu}]
  }
  set net [$pin getNet]
  $pin disconnect
  set name [string map {. _ [ _ ] _ / _} [plain_name $macro]]
  $pin connect [add_clock_buffer $pin_buffer $net macro_pin_$name $pin_x $y]
  puts [format "Macro %-36s pin buffer, macro buffer %6.1f um away" [plain_name $macro] [expr {$distance / double($dbu)}]]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_latency

detailed_placement -max_displacement $detail_max_disp
check_placement -verbose

save_stage 7_cts
