# ----------------------------------------------------------------------
# floorplan.tcl  outline, macros, regions, band, taps, pins and spares
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] queries.tcl]

read_technology
read_libraries slow
read_verilog $netlist_file
link_design $design_name
read_sdc $sdc_file

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc to_dbu {value} {
  return [expr {round($value * $::dbu)}]
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc add_region {name x1 y1 x2 y2 {with_group 1}} {
  set region [odb::dbRegion_create $::block $name]
  odb::dbBox_create $region [to_dbu $x1] [to_dbu $y1] [to_dbu $x2] [to_dbu $y2]
  $region setRegionType INCLUSIVE
  if {$with_group} {
    odb::dbGroup_create $region $name
  }
  puts [format "Region %-9s %8.2f %8.2f %8.2f %8.2f" $name $x1 $y1 $x2 $y2]
}

proc bterm_names {patterns} {
  set names {}
  foreach bterm [$::block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

proc members_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
      set master [$::db findMaster $twin]
    }
    set area [expr {$area + [master_area $master]}]
  }
  return $area
}

# ----------------------------------------------------------------------
# Core size
# ----------------------------------------------------------------------

# Flops are counted at the area of their scan twins, because the swap
# follows before placement.
lassign [design_areas $block] cell_area macro_area
if {$core_width eq "" || $core_height eq ""} {
  set core_area   [expr {($cell_area + $macro_area) / $core_utilization}]
  set core_height [snap [expr {sqrt($core_area / $core_aspect)}] $placement_grid]
  set core_width  [snap [expr {$core_area / $core_height}] [expr {8 * $site_width}]]
}
puts [format "Cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]
puts [format "Core %.3f x %.3f um, utilization %.2f %%" $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

set core_left   $core_margin
set core_bottom $core_margin
set core_right  [expr {$core_margin + $core_width}]
set core_top    [expr {$core_margin + $core_height}]

initialize_floorplan \
  -die_area  [list 0 0 [expr {$core_right + $core_margin}] [expr {$core_top + $core_margin}]] \
  -core_area [list $core_left $core_bottom $core_right $core_top] \
  -site      $site_name
source [file join $platform_dir openRoad make_tracks.tcl]

# ----------------------------------------------------------------------
# Directory macros
# ----------------------------------------------------------------------

# Each pair of ways faces its pin channel. The even way is mirrored so
# that its pins lie on its east edge, and the odd way keeps them west.
set directory [directory_macros $block]
set ways [dict size $directory]
if {$ways == 0 || $ways % 2} {
  fail "expected an even number of ways of $dir_master, found $ways"
}
set dir_lib    [$db findMaster $dir_master]
set macro_w    [expr {[$dir_lib getWidth] / double($dbu)}]
set macro_h    [expr {[$dir_lib getHeight] / double($dbu)}]
set pairs      [expr {$ways / 2}]
set west_pairs [expr {($pairs + 1) / 2}]
set east_pairs [expr {$pairs - $west_pairs}]
set pair_w     [expr {2 * $macro_w + $pin_channel}]
set back_gap   [expr {2 * $macro_halo}]
set west_w     [expr {$west_pairs * $pair_w + ($west_pairs - 1) * $back_gap}]
set east_w     [expr {$east_pairs * $pair_w + ($east_pairs - 1) * $back_gap}]
set side_w     [expr {($core_width - $west_w - $center_channel - $east_w) / 2}]
if {$side_w < 0} {
  fail "the directory columns need [expr {-2 * $side_w}] um more core width"
}

set macro_grid [expr {8 * $site_width}]
set half0_y    [snap_down [expr {$core_top - $macro_h}] $placement_grid]
set half1_y    [snap_down [expr {$half0_y - $macro_h}] $placement_grid]
set west_x     [expr {$core_left + $side_w}]
set east_x     [expr {$west_x + $west_w + $center_channel}]

set channels {}
dict for {way halves} $directory {
  set pair [expr {$way / 2}]
  if {$pair < $west_pairs} {
    set pair_x [expr {$west_x + $pair * ($pair_w + $back_gap)}]
  } else {
    set pair_x [expr {$east_x + ($pair - $west_pairs) * ($pair_w + $back_gap)}]
  }
  if {$way % 2 == 0} {
    set x [snap $pair_x $macro_grid]
    set orient MY
  } else {
    set x [snap [expr {$pair_x + $macro_w + $pin_channel}] $macro_grid]
    set orient R0
  }
  foreach inst $halves y [list $half0_y $half1_y] {
    $inst setOrient $orient
    $inst setLocation [to_dbu $x] [to_dbu $y]
    $inst setPlacementStatus FIRM
  }
  if {$way % 2 == 0} {
    dict set channels $pair left [expr {$x + $macro_w}]
  } else {
    dict set channels $pair right $x
  }
}

# ----------------------------------------------------------------------
# Replay macros
# ----------------------------------------------------------------------

# The four records stand in one column at the east side of the central
# channel, pins facing west into the channel.
set band_top    [snap_down [expr {$half1_y - $macro_halo}] $placement_grid]
set band_bottom [expr {$band_top - $band_height}]
set center_left  [expr {$west_x + $west_w}]
set center_right $east_x
set replay [replay_macros $block]
set replay_lib [$db findMaster $replay_master]
set replay_w   [expr {[$replay_lib getWidth] / double($dbu)}]
set replay_h   [expr {[$replay_lib getHeight] / double($dbu)}]
set replay_x   [snap_down [expr {$center_right - 2 * $macro_halo - $replay_w}] $macro_grid]
set replay_y   [expr {$band_top + $placement_grid}]
foreach inst $replay {
  $inst setOrient R0
  $inst setLocation [to_dbu $replay_x] [to_dbu $replay_y]
  $inst setPlacementStatus FIRM
  set replay_y [expr {$replay_y + [snap [expr {$replay_h + 2 * $macro_halo}] $placement_grid]}]
}
set ring_bottom [expr {$replay_y}]

# ----------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------

# Each copy takes as much of the south as its area needs at the region
# density, from its own edge inwards.
set members [region_members $block]
set south_h [expr {$band_bottom - $core_bottom}]
foreach region {lead check} {
  set area [members_area [dict get $members $region]]
  set width($region) [snap [expr {min($area / $region_density / $south_h, 0.42 * $core_width)}] $macro_grid]
  puts [format "Region %-9s %8.1f um2 of cells" $region $area]
}
add_region lead  $core_left $core_bottom [expr {$core_left + $width(lead)}] $band_bottom
add_region check [expr {$core_right - $width(check)}] $core_bottom $core_right $band_bottom

foreach region {fill_a fill_b} {
  set area [members_area [dict get $members $region]]
  set width($region) [snap [expr {$area / $fill_density / $band_height}] $macro_grid]
}
add_region fill_a $core_left $band_bottom [expr {$core_left + $width(fill_a)}] $band_top
add_region fill_b [expr {$core_right - $width(fill_b)}] $band_bottom $core_right $band_top

# The ring node and the L3 queue fill the central channel beside and
# above the replay column.
set ring_area [members_area [dict get $members ring]]
puts [format "Region %-9s %8.1f um2 of cells" ring $ring_area]
add_region ring [expr {$center_left + $macro_halo}] [expr {$band_top + $macro_halo}] \
  [expr {$replay_x - $macro_halo}] $core_top
odb::dbBox_create [$block findRegion ring] [to_dbu [expr {$replay_x - $macro_halo}]] \
  [to_dbu $ring_bottom] [to_dbu [expr {$center_right - $macro_halo}]] [to_dbu $core_top]

dict for {pair edges} $channels {
  add_region channel$pair [expr {[dict get $edges left] + $macro_halo}] $half1_y \
    [expr {[dict get $edges right] - $macro_halo}] [expr {$half0_y + $macro_h}]
}

dict for {region insts} $members {
  set group [$block findGroup $region]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "Region %-9s %6d cells" $region [llength $insts]]
}

# ----------------------------------------------------------------------
# Fill-bus band
# ----------------------------------------------------------------------

# The band between the fill stages is a region without a group, which
# the global placer keeps free. Its partial blockage follows after global
# placement, because the placer counts a blockage's area against every
# region and then refuses the lead and check regions as overfull.
add_region band [expr {$core_left + $width(fill_a)}] $band_bottom \
  [expr {$core_right - $width(fill_b)}] $band_top 0

# ----------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------

tapcell \
  -distance        25 \
  -tapcell_master  $tap_cell \
  -endcap_master   $tap_cell \
  -halo_width_x    $macro_halo \
  -halo_width_y    $macro_halo

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

# Each port takes its pin's layer and rectangle from the frozen table,
# so its edge and order stay those of release 1.1 whatever the netlist.
# The supply pins in the table belong to the grid stage.
set handle [open $pin_file]
set pin_table [read $handle]
close $handle
if {![regexp {Database units, (\d+) a micron} $pin_table -> table_dbu] || $table_dbu != $dbu} {
  fail "$pin_file is not in units of 1/$dbu um"
}
set pin_shapes {}
foreach line [split $pin_table \n] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign $line name direction use layer x1 y1 x2 y2
  if {$use ni {POWER GROUND}} {
    dict lappend pin_shapes $name [list $direction $layer $x1 $y1 $x2 $y2]
  }
}

set tech [ord::get_db_tech]
set unlisted {}
set wrong {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![dict exists $pin_shapes $name]} {
    lappend unlisted $name
    continue
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach shape [dict get $pin_shapes $name] {
    lassign $shape direction layer x1 y1 x2 y2
    if {$direction ne [$bterm getIoType]} {
      lappend wrong "$name is [$bterm getIoType], listed $direction"
    }
    odb::dbBox_create $bpin [$tech findLayer $layer] $x1 $y1 $x2 $y2
  }
  $bpin setPlacementStatus FIRM
  dict unset pin_shapes $name
}
if {[llength $unlisted] > 0} {
  fail "ports with no entry in $pin_file ([llength $unlisted]): [join [lrange $unlisted 0 9] {, }]"
}
if {[dict size $pin_shapes] > 0} {
  fail "entries of $pin_file with no port ([dict size $pin_shapes]): [join [lrange [dict keys $pin_shapes] 0 9] {, }]"
}
if {[llength $wrong] > 0} {
  fail "ports changed direction: [join [lrange $wrong 0 9] {, }]"
}
puts "Pins from $pin_file: [llength [$block getBTerms]] ports"

# The fill bus abuts the next slice, so each output pin must keep the
# layer and height of its input twin on the west edge.
proc pin_box {bterm} {
  return [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match fill_in_* $name]} {
    continue
  }
  regsub {^fill_in_} $name fill_out_ twin_name
  set twin [$block findBTerm $twin_name]
  if {$twin eq "NULL"} {
    fail "$name has no twin $twin_name"
  }
  set box      [pin_box $bterm]
  set twin_box [pin_box $twin]
  if {[$box getTechLayer] ne [$twin_box getTechLayer] ||
      [$box yMin] != [$twin_box yMin] || [$box yMax] != [$twin_box yMax]} {
    fail "$twin_name is not level with $name on [[$box getTechLayer] getName]"
  }
}

# ----------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------

# Groups of spare gates and a scan flop stand on a grid over the rows,
# fixed, for a later metal-only fix. Every gate input and the flop's D
# are on the group's tie cell, and every gate output is open. The flop
# is clocked and on scan_en from here on, so that the tree builder takes
# it as a sink and the stitch puts it on a chain. It is the one spare
# without dont_touch, because the tree builder stops at a dont_touch
# sink.
set handle [open [file join $restricted_libs approved_cells.txt]]
set approved [split [string trim [read $handle]] \n]
close $handle
set spare_clock_net [[$block findBTerm $spare_clock] getNet]
set scan_en_net     [$block findNet $scan_en_port]
if {$spare_clock_net eq "NULL" || $scan_en_net eq "NULL"} {
  fail "no net on $spare_clock or $scan_en_port for the spare flops"
}
set group_width 0
set group_masters {}
foreach {role name} [concat tie $spare_tie $spare_group] {
  set master [$db findMaster $name]
  if {$master eq "NULL" || $name ni $approved} {
    fail "spare cell $name is not on the approved list"
  }
  lappend group_masters $role $master
  incr group_width [$master getWidth]
}

# Free spans of each row, with taps and end caps taken out
set site_w [expr {round($site_width * $dbu)}]
set row_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
proc take_span {y x1 x2} {
  set spans {}
  foreach span [dict get $::row_spans $y] {
    lassign $span left right orient
    if {$x2 <= $left || $x1 >= $right} {
      lappend spans $span
      continue
    }
    if {$x1 > $left} {
      lappend spans [list $left $x1 $orient]
    }
    if {$x2 < $right} {
      lappend spans [list $x2 $right $orient]
    }
  }
  dict set ::row_spans $y $spans
}
foreach inst [$block getInsts] {
  if {[is_physical_only [$inst getMaster]] && [$inst isPlaced]} {
    set box [$inst getBBox]
    take_span [$box yMin] [$box xMin] [$box xMax]
  }
}

# Each group takes the free span nearest its target, in its own row or
# up to two rows away and inside its zone, with its left edge on a site.
set row_h [expr {round($row_height * $dbu)}]
set core_x [[$block getCoreArea] xMin]
set index 0
set zone_groups {}
foreach target [spare_targets $block] {
  lassign $target zone target_x target_y
  lassign $zone zone_name zone_x1 zone_y1 zone_x2 zone_y2
  set best ""
  foreach offset {0 1 -1 2 -2} {
    set y [expr {$target_y + $offset * $row_h}]
    if {$y < $zone_y1 || $y + $row_h > $zone_y2 || ![dict exists $row_spans $y]} {
      continue
    }
    foreach span [dict get $row_spans $y] {
      lassign $span left right orient
      set left  [expr {max($left, $zone_x1)}]
      set right [expr {min($right, $zone_x2)}]
      set x [expr {min(max($target_x - $group_width / 2, $left), $right - $group_width)}]
      set x [expr {$core_x + int(ceil(double($x - $core_x) / $site_w)) * $site_w}]
      if {$x + $group_width > $right} {
        continue
      }
      set distance [expr {abs($x + $group_width / 2 - $target_x) + abs($y - $target_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $x $y $orient]
      }
    }
  }
  if {$best eq ""} {
    fail [format "no room for spare group %d in %s near (%.2f, %.2f)" $index $zone_name \
      [expr {$target_x / double($dbu)}] [expr {$target_y / double($dbu)}]]
  }
  lassign $best distance x y orient
  take_span $y $x [expr {$x + $group_width}]

  set tie_net [odb::dbNet_create $block ${spare_prefix}${index}_low]
  foreach {role master} $group_masters {
    set inst [odb::dbInst_create $block $master ${spare_prefix}${index}_$role]
    if {$role eq "flop"} {
      [$inst findITerm D] connect $tie_net
      [$inst findITerm CLK] connect $spare_clock_net
      [$inst findITerm SE] connect $scan_en_net
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || ($role eq "tie" && [$iterm isOutputSignal])} {
          $iterm connect $tie_net
        }
      }
      $inst setDoNotTouch 1
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr x [$master getWidth]
  }
  $tie_net setDoNotTouch 1
  dict incr zone_groups $zone_name
  incr index
}

set group_area [expr {$group_width * $row_h / double($dbu * $dbu)}]
dict for {zone_name count} $zone_groups {
  puts [format "Spare groups %-11s %4d" $zone_name $count]
}
puts [format "Spare groups %d of %d cells, %.1f um2" $index [expr {[llength $group_masters] / 2}] \
  [expr {$index * $group_area}]]

save_stage 1_floorplan
