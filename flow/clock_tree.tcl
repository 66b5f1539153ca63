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
# level above them can follow in the next pass. The fixed spare flops
# belong to no group and are passed by.
proc load_group {net} {
  set groups {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [is_spare [$iterm getInst]]} {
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

# ----------------------------------------------------------------------
# Port register leaves
# ----------------------------------------------------------------------

# Port budgets count from the mean arrival of clk, and sign-off holds
# every register on a port path near it, the chain ends in shift mode
# included. The tree builder fed the L3 port registers in the north of
# the central channel from its latest branch, on leaves of 25 to 30
# sinks that spanned the pin group, 34 ps after the mean. Port
# registers further from the mean than port_leaf_offset therefore move
# to branches of their own, a few nearby registers a leaf, and a gated
# register moves with its clock gate. Each branch is fed from the net
# above it, or from a nearby net of the same tree, and sized, so that
# the largest offset of all port registers falls, or else their time
# beyond the offset. Tried one at a time against the branch alone, the
# first leaves slowed the trunk above the L3 group and its other
# branches by up to 30 ps, so every port register is judged at each try.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc clock_latency {iterm} {
  set pin [get_pins [$iterm getName /]]
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
}

proc pin_slew {iterm} {
  return [get_property [get_pins [$iterm getName /]] slew_max_rise]
}

proc is_clk_flop {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [is_register $master] && ![regexp {^ICG} [$master getName]] &&
                [$inst findITerm CLK] ne "NULL" && [clock_root $inst] eq $::port_clock}]
}

proc mean_latency {block} {
  set sum 0.0
  set sinks 0
  foreach inst [$block getInsts] {
    if {[is_clk_flop $inst]} {
      set sum [expr {$sum + [clock_latency [$inst findITerm CLK]]}]
      incr sinks
    }
  }
  return [expr {$sum / $sinks}]
}

proc port_registers {patterns} {
  set inputs {}
  set outputs {}
  foreach port [get_ports $patterns] {
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  set cells {}
  if {[llength $inputs] > 0} {
    lappend cells {*}[get_fanout -from $inputs -endpoints_only -flat -only_cells]
  }
  if {[llength $outputs] > 0} {
    lappend cells {*}[get_fanin -to $outputs -startpoints_only -flat -only_cells]
  }
  set registers {}
  foreach cell $cells {
    if {[get_full_name $cell] eq ""} {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    if {[is_clk_flop $inst]} {
      dict set registers $inst 1
    }
  }
  return [dict keys $registers]
}

# The port registers' largest offset from the mean and their time
# beyond port_leaf_offset summed, or an empty list where a register
# passes both its bound in the given dict and the floor
proc port_spread {iterms mean {bounds {}} {floor 0.0}} {
  set worst 0.0
  set excess 0.0
  foreach iterm $iterms {
    set offset [expr {abs([clock_latency $iterm] - $mean)}]
    if {$offset > $floor && [dict exists $bounds $iterm] && $offset > [dict get $bounds $iterm]} {
      return {}
    }
    set worst [expr {max($worst, $offset)}]
    set excess [expr {$excess + max(0.0, $offset - $::port_leaf_offset)}]
  }
  return [list $worst $excess]
}

# Whether a spread is better than another: a smaller largest offset, or
# the same with less time beyond the offset
proc better_spread {spread than} {
  lassign $spread worst excess
  lassign $than than_worst than_excess
  return [expr {$worst < $than_worst - 0.1 || ($worst <= $than_worst + 0.1 && $excess < $than_excess - 0.1)}]
}

# The bound of each port register while a branch is tried: within the
# offset or, beyond it, within its own time, either by the harm allowed.
# A branch may also move another register as far from the mean as its
# own registers end, and no further.
proc port_bounds {iterms mean} {
  set bounds {}
  foreach iterm $iterms {
    dict set bounds $iterm [expr {max(abs([clock_latency $iterm] - $mean), $::port_leaf_offset) + $::port_leaf_harm}]
  }
  return $bounds
}

proc worst_slew {iterms} {
  set slew 0.0
  foreach iterm $iterms {
    set slew [expr {max($slew, [pin_slew $iterm])}]
  }
  return $slew
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Nets from a leaf up through buffers, to the clock gate or port above
proc feed_nets {net} {
  set nets {}
  while {$net ne "NULL"} {
    lappend nets $net
    set driver [$net getFirstOutput]
    if {[llength [$net getBTerms]] > 0 || $driver eq "NULL" ||
        ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $nets
}

# Registers as {iterm x y} in clusters of at most the given count and
# span (um), halved along the longer side
proc split_cluster {members count span} {
  set xs [lmap member $members {lindex $member 1}]
  set ys [lmap member $members {lindex $member 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set reach  [expr {round($span * [$::block getDbUnitsPerMicron])}]
  if {[llength $members] <= $count && $width <= $reach && $height <= $reach} {
    return [list $members]
  }
  set members [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $members]
  set half [expr {[llength $members] / 2}]
  return [concat [split_cluster [lrange $members 0 [expr {$half - 1}]] $count $span] \
                 [split_cluster [lrange $members $half end] $count $span]]
}

# Nets that the tree's buffers drive, as {net top x y}, with the net
# at the top of their branch and the place of their driver
proc tree_nets {} {
  set nets {}
  foreach net [$::block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^clkbuf_} [[$driver getInst] getName]]} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    lappend nets [list $net [lindex [feed_nets $net] end] $x $y]
  }
  return $nets
}

# The nets above a register and the nearest others of its branch
proc feed_choices {net location} {
  set feeds [feed_nets $net]
  set top [lindex $feeds end]
  lassign $location x y
  set nearby {}
  foreach item [tree_nets] {
    lassign $item other other_top other_x other_y
    if {$other_top eq $top && $other ni $feeds && ![string match clknet_*port_* [$other getName]]} {
      lappend nearby [list $other [expr {abs($other_x - $x) + abs($other_y - $y)}]]
    }
  }
  set nearby [lrange [lsort -integer -index 1 $nearby] 0 [expr {$::port_feed_nearby - 1}]]
  return [concat $feeds [lmap item $nearby {lindex $item 0}]]
}

proc center_of {members} {
  set count [llength $members]
  return [list [expr {round([tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / double($count))}] \
               [expr {round([tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / double($count))}]]
}

proc reconnect {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# A buffer and its output net at a place, with the given loads
proc new_clock_buffer {master name location loads} {
  set buffer [odb::dbInst_create $::block $master clkbuf_$name]
  set net    [odb::dbNet_create $::block clknet_$name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  foreach iterm $loads {
    reconnect $iterm $net
  }
  return $buffer
}

proc output_net_of {buffer} {
  return [[$buffer findITerm Y] getNet]
}

proc report_port_groups {port_by_group when} {
  set mean [mean_latency $::block]
  dict for {group iterms} $port_by_group {
    set offsets [lmap iterm $iterms {expr {[clock_latency $iterm] - $mean}}]
    puts [format "Port group %-8s %5d registers, %+6.1f to %+6.1f ps from the mean %s" $group [llength $iterms] \
      [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $when]
  }
}

set port_by_group {}
dict for {group patterns} $port_groups {
  dict set port_by_group $group [lmap inst [port_registers $patterns] {$inst findITerm CLK}]
}
report_port_groups $port_by_group "before the branches"
set port_iterms [lsort -unique [concat {*}[dict values $port_by_group]]]
set leaf_masters [lmap name $cts_buffers {[ord::get_db] findMaster $name}]
set leaf_master  [[ord::get_db] findMaster [lindex $port_leaf_masters 0]]
set branches 0

for {set pass 1} {$pass <= $port_leaf_passes} {incr pass} {
  set mean [mean_latency $block]
  set spread [port_spread $port_iterms $mean]
  puts [format "Port leaves, pass %d: mean arrival %.1f ps, port registers up to %.1f ps from it, %.1f ps beyond the offset" \
    $pass $mean {*}$spread]
  set moved 0
  dict for {group iterms} $port_by_group {
    # Registers behind a clock gate move with their gate, alone
    set sinks {}
    foreach iterm $iterms {
      if {abs([clock_latency $iterm] - $mean) <= $port_leaf_offset} {
        continue
      }
      set sink $iterm
      set driver [[lindex [feed_nets [$iterm getNet]] end] getFirstOutput]
      if {$driver ne "NULL" && [regexp {^ICG} [[[$driver getInst] getMaster] getName]]} {
        set sink [[$driver getInst] findITerm CLK]
      }
      dict lappend sinks $sink $iterm
    }
    set domains {}
    dict for {sink watched} $sinks {
      set late [expr {[tcl::mathop::+ {*}[lmap iterm $watched {expr {[clock_latency $iterm] - $mean}}]] > 0}]
      lassign [[$sink getInst] getLocation] x y
      set gate [expr {$sink in $watched ? "" : $sink}]
      dict lappend domains [list [lindex [feed_nets [$sink getNet]] end] $late $gate] [list $sink $x $y $watched]
    }
    set branch_members {}
    dict for {domain members} $domains {
      lappend branch_members {*}[split_cluster $members [llength $members] $port_branch_span]
    }

    foreach candidates $branch_members {
      # Sinks whose registers earlier branches brought near the mean stay
      set members {}
      foreach member $candidates {
        foreach iterm [lindex $member 3] {
          if {abs([clock_latency $iterm] - $mean) > $port_leaf_offset} {
            lappend members $member
            break
          }
        }
      }
      if {[llength $members] == 0} {
        continue
      }
      set sinks    [lmap member $members {lindex $member 0}]
      set iterms   [concat {*}[lmap member $members {lindex $member 3}]]
      set old_nets [lmap sink $sinks {$sink getNet}]
      set before   [lmap iterm $iterms {expr {[clock_latency $iterm] - $mean}}]
      set bounds   [port_bounds $port_iterms $mean]
      set feeds [feed_choices [lindex $old_nets 0] [center_of $members]]
      set feed_slews [lmap feed $feeds {expr {max($port_leaf_slew, [worst_slew [net_loads $feed]] + $port_feed_slew)}}]

      set name port_${group}_$branches
      set leaves {}
      foreach cluster [split_cluster $members $port_leaf_sinks $port_leaf_span] {
        lappend leaves [new_clock_buffer $leaf_master leaf_${name}_[llength $leaves] [center_of $cluster] \
          [lmap member $cluster {lindex $member 0}]]
      }
      if {[llength $leaves] > 1} {
        set head [new_clock_buffer [lindex $leaf_masters 0] $name [center_of $members] \
          [lmap leaf $leaves {$leaf findITerm A}]]
      } else {
        set head [lindex $leaves 0]
      }
      set branch [concat $sinks [lmap leaf $leaves {$leaf findITerm A}]]

      # A relay halfway to the feeding net gives one level more, where
      # that net is too early and the net below it too late
      set relay [new_clock_buffer [lindex $leaf_masters 0] ${name}_relay [center_of $members] {}]
      set relay_net [output_net_of $relay]
      set leaf_choices [expr {[llength $leaves] > 1 ? $port_leaf_masters : [list [$leaf_master getName]]}]
      set best [list $spread "" "" "" 0]
      foreach feed $feeds feed_slew $feed_slews {
        set driver [$feed getFirstOutput]
        if {$driver ne "NULL"} {
          lassign [[$driver getInst] getLocation] feed_x feed_y
          lassign [$head getLocation] head_x head_y
          $relay setLocation [expr {($feed_x + $head_x) / 2}] [expr {($feed_y + $head_y) / 2}]
        }
        foreach relays {0 1} {
          if {$relays} {
            reconnect [$relay findITerm A] $feed
            reconnect [$head findITerm A] $relay_net
          } else {
            [$relay findITerm A] disconnect
            reconnect [$head findITerm A] $feed
          }
          foreach leaf_name $leaf_choices {
            foreach leaf $leaves {
              $leaf swapMaster [[ord::get_db] findMaster $leaf_name]
            }
            foreach master $leaf_masters {
              $head swapMaster $master
              estimate_parasitics -placement
              if {[worst_slew [concat $branch [$head findITerm A]]] > $feed_slew || [worst_slew $sinks] > $port_leaf_slew ||
                  [worst_slew [net_loads $feed]] > $feed_slew} {
                continue
              }
              set reach [tcl::mathfunc::max {*}[lmap iterm $iterms {expr {abs([clock_latency $iterm] - $mean)}}]]
              set trial [port_spread $port_iterms $mean $bounds $reach]
              if {[llength $trial] > 0 && [better_spread $trial [lindex $best 0]]} {
                set best [list $trial $feed $master $leaf_name $relays [$relay getLocation]]
              }
            }
          }
        }
      }

      lassign $best trial feed master leaf_name relays relay_location
      if {$feed eq ""} {
        foreach sink $sinks old $old_nets {
          reconnect $sink $old
        }
        foreach buffer [lsort -unique [concat $leaves $head $relay]] {
          set net [output_net_of $buffer]
          odb::dbInst_destroy $buffer
          odb::dbNet_destroy $net
        }
        estimate_parasitics -placement
        puts [format "Port branch %-14s %3d registers stay, %+6.1f to %+6.1f ps" $name [llength $iterms] \
          [tcl::mathfunc::min {*}$before] [tcl::mathfunc::max {*}$before]]
        continue
      }

      set buffers [lsort -unique [concat $leaves $head]]
      if {$relays} {
        reconnect [$relay findITerm A] $feed
        reconnect [$head findITerm A] $relay_net
        $relay setLocation {*}$relay_location
        lappend buffers $relay
      } else {
        reconnect [$head findITerm A] $feed
        odb::dbInst_destroy $relay
        odb::dbNet_destroy $relay_net
      }
      foreach leaf $leaves {
        $leaf swapMaster [[ord::get_db] findMaster $leaf_name]
      }
      $head swapMaster $master
      foreach buffer $buffers {
        set group_of_loads [load_group [output_net_of $buffer]]
        if {$group_of_loads ne "NULL"} {
          $group_of_loads addInst $buffer
        }
      }
      foreach old [lsort -unique $old_nets] {
        set driver [$old getFirstOutput]
        if {[llength [$old getITerms]] == 1 && $driver ne "NULL" && [regexp {^clkbuf_} [[$driver getInst] getName]]} {
          odb::dbInst_destroy [$driver getInst]
          odb::dbNet_destroy $old
        }
      }
      estimate_parasitics -placement
      set after [lmap iterm $iterms {expr {[clock_latency $iterm] - $mean}}]
      puts [format "Port branch %-14s %3d registers on %2d leaves of %s from %-22s %d relays %-20s %+6.1f to %+6.1f ps, then %+6.1f to %+6.1f ps" \
        $name [llength $iterms] [llength $leaves] [string map {_ASAP7_75t_R {}} $leaf_name] [$feed getName] $relays [$master getName] \
        [tcl::mathfunc::min {*}$before] [tcl::mathfunc::max {*}$before] [tcl::mathfunc::min {*}$after] [tcl::mathfunc::max {*}$after]]
      set spread $trial
      incr branches
      incr moved
    }
  }
  detailed_placement -max_displacement $detail_max_disp
  if {$moved == 0} {
    break
  }
}
estimate_parasitics -placement
report_port_groups $port_by_group "after"
puts "Port branches added: $branches"

report_clock_skew
report_clock_latency
check_placement -verbose

save_stage 7_cts
