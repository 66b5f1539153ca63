# ----------------------------------------------------------------------
# floorplan.tcl  outline, macros, regions, band, pins and taps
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
# Taps and pins
# ----------------------------------------------------------------------

tapcell \
  -distance        25 \
  -tapcell_master  $tap_cell \
  -endcap_master   $tap_cell \
  -halo_width_x    $macro_halo \
  -halo_width_y    $macro_halo

set core_center [expr {($core_left + $core_right) / 2}]
set north_center [expr {($center_left + $center_right) / 2}]
set_io_pin_constraint -pin_names [bterm_names $pins_south] -region \
  bottom:[expr {$core_center - $south_pin_span / 2}]-[expr {$core_center + $south_pin_span / 2}]
set_io_pin_constraint -pin_names [bterm_names $pins_north] -region \
  top:[expr {$north_center - $north_pin_span / 2}]-[expr {$north_center + $north_pin_span / 2}]
set_io_pin_constraint -pin_names [bterm_names $pins_west] -region left:$band_bottom-$band_top
set_io_pin_constraint -pin_names [bterm_names $pins_east] -region right:$band_bottom-$band_top
place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers

# The fill bus abuts the next slice, so each output pin takes the layer
# and height of its input twin on the west edge.
set die_right [expr {[[$block getDieArea] xMax] / double($dbu)}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match fill_in_* $name]} {
    continue
  }
  set box   [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set y     [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set size  [list [expr {([$box xMax] - [$box xMin]) / double($dbu)}] \
                  [expr {([$box yMax] - [$box yMin]) / double($dbu)}]]
  regsub {^fill_in_} $name fill_out_ twin
  place_pin -pin_name $twin -layer $layer -location [list $die_right $y] -pin_size $size \
    -force_to_die_boundary
}

save_stage 1_floorplan
