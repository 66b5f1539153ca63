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
# Leaf drivers
# ----------------------------------------------------------------------

# The tree builder left some leaf drivers of the central channel 60 um
# from their registers, below the replay column, which gave the L3 port
# registers 120 ps of slew and put them 80 ps behind the mean. Cells of
# no group are legalized outside a region, so each leaf driver farther
# than this from the middle of its registers joins their group and is
# moved there, and detailed placement settles it.
set leaf_reach [expr {15.0 * [$block getDbUnitsPerMicron]}]
set moved 0
foreach inst [$block getInsts] {
  if {![regexp {^clkbuf_leaf_} [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  set sum_x 0.0
  set sum_y 0.0
  set sinks 0
  set groups {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    dict set groups [[$iterm getInst] getGroup] 1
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
    set group [lindex [dict keys $groups] 0]
    if {[dict size $groups] == 1 && $group ne "NULL" && [$inst getGroup] eq "NULL"} {
      $group addInst $inst
    }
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

proc add_clock_buffer {master input name x y} {
  set buffer [odb::dbInst_create $::block $master "clkbuf_$name"]
  set net    [odb::dbNet_create $::block "clknet_$name"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $net
}

# Each macro gets a clock buffer of its own beside the nearest ungated
# leaf driver, fed from the same net as that driver, so that the macro
# is clocked about with the registers. Hung straight on a leaf, the
# 25 fF pin and the long wire to it had slowed that leaf's registers to
# 290 ps of slew. A macro farther than the reach below gets a second
# buffer at its pin, because the wire alone took its own slew past the
# 320 ps limit at the slow corner.
set macro_buffer  [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set pin_buffer    [[ord::get_db] findMaster BUFx8_ASAP7_75t_R]
set macro_reach   40.0
set dbu           [$block getDbUnitsPerMicron]
set halo_dbu      [expr {round($macro_halo * $dbu)}]
set drivers       {}
set used          {}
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
  set distance [expr {$best_distance / double($dbu)}]
  if {$distance > $macro_reach} {
    set box [$macro getBBox]
    if {abs($x - [$box xMin]) < abs($x - [$box xMax])} {
      set buffer_x [expr {[$box xMin] - $halo_dbu - [$pin_buffer getWidth]}]
    } else {
      set buffer_x [expr {[$box xMax] + $halo_dbu}]
    }
    set net [add_clock_buffer $pin_buffer $net macro_pin_$name $buffer_x $y]
  }
  $pin connect $net
  puts [format "Macro %-36s beside %-24s %6.1f um away" [plain_name $macro] [$best getName] $distance]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_latency

detailed_placement -max_displacement $detail_max_disp
check_placement -verbose

save_stage 7_cts
