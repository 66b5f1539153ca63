# ----------------------------------------------------------------------
# check_floorplan.tcl  placed design against floorplan and scan targets
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow queries.tcl]

set def_file  [file normalize [flow_env CHECK_DEF [file join $build_dir place.def]]]
set edit_file [flow_env CHECK_EDIT ""]
set passed 0
set failed 0

proc check {name ok detail} {
  if {$ok} {
    incr ::passed
    puts [format "PASS  %-28s %s" $name $detail]
  } else {
    incr ::failed
    puts [format "FAIL  %-28s %s" $name $detail]
  }
}

if {[catch {
  read_technology
  read_def $def_file
  if {$edit_file ne ""} {
    source $edit_file
  }
} message]} {
  puts "FAIL  design could not be read: $message"
  exit 1
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc inside {box x y} {
  return [expr {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]}]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Lines of a generated table, without its comments
proc read_table {file} {
  set handle [open $file]
  set lines {}
  foreach line [split [read $handle] \n] {
    if {$line ne "" && [string index $line 0] ne "#"} {
      lappend lines $line
    }
  }
  close $handle
  return $lines
}

# Entries of the first list that the second lacks
proc missing_from {entries others} {
  set present [dict create]
  foreach entry $others {
    dict set present $entry 1
  }
  set missing {}
  foreach entry $entries {
    if {![dict exists $present $entry]} {
      lappend missing $entry
    }
  }
  return $missing
}

proc region_boxes {name} {
  set region [$::block findRegion $name]
  if {$region eq "NULL"} {
    return {}
  }
  return [$region getBoundaries]
}

proc in_region {boxes inst} {
  lassign [center $inst] x y
  foreach box $boxes {
    if {[inside $box $x $y]} {
      return 1
    }
  }
  return 0
}

# ----------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------

set core_w [um [$core dx]]
set core_h [um [$core dy]]
set aspect [expr {$core_w / $core_h}]
check outline_aspect [expr {abs($aspect - $core_aspect) <= 0.05}] \
  [format "core %.2f x %.2f um, aspect %.3f" $core_w $core_h $aspect]

# The placed or routed utilization counts cells, taps and macros over the
# core, as sign-off does. The starting utilization, which the outline was
# fixed on, is that of the flow's floorplan: the synthesized cells, flops
# at their scan twins' area, and the macros. Later cells (repair, hold
# buffers, an ECO) raise the placed figure only. Spare cells stand in
# the floorplan but count only in the placed figure, where their share
# is given apart.
set cell_area 0.0
set spare_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
  } elseif {[string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + [master_area $master]}]
  } elseif {![is_physical_only $master]} {
    set cell_area [expr {$cell_area + [master_area $master]}]
    if {[is_spare $inst]} {
      set spare_area [expr {$spare_area + [master_area $master]}]
    }
  }
}
set utilization [expr {($cell_area + $tap_area + $macro_area) / ($core_w * $core_h)}]

set floorplan_def [file normalize [flow_env CHECK_FLOORPLAN_DEF [file join $build_dir 1_floorplan.def]]]
if {![file readable $floorplan_def]} {
  fail "cannot read the floorplan DEF $floorplan_def"
}
set channel [open $floorplan_def r]
set in_components 0
set start_area 0.0
foreach line [split [read $channel] \n] {
  if {[string match "COMPONENTS *" $line]} {
    set in_components 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$in_components && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> inst_name master_name]
            && ![string match "${spare_prefix}*" $inst_name]} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      fail "floorplan DEF names the unknown cell $master_name"
    }
    # Flops count at their scan twins' area, as the floorplan sized them
    set twin [scan_twin $master_name]
    if {$twin ne ""} {
      set master [[ord::get_db] findMaster $twin]
    }
    if {![is_physical_only $master]} {
      set start_area [expr {$start_area + [master_area $master]}]
    }
  }
}
close $channel
set start_utilization [expr {$start_area / ($core_w * $core_h)}]
check utilization [expr {abs($start_utilization - $core_utilization) <= 0.01}] \
  [format "starting %.1f %% (synthesized cells and macros), target %.0f %%; placed %.1f %% (cells %.0f um2 with %.0f um2 of spares, taps %.0f um2, macros %.0f um2)" \
     [expr {100 * $start_utilization}] [expr {100 * $core_utilization}] [expr {100 * $utilization}] \
     $cell_area $spare_area $tap_area $macro_area]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

set directory [directory_macros $block]
set bad {}
dict for {way halves} $directory {
  set want [expr {$way % 2 == 0 ? "MY" : "R0"}]
  lassign $halves half0 half1
  foreach inst $halves {
    if {[$inst getOrient] ne $want} {
      lappend bad "[plain_name $inst] [$inst getOrient]"
    }
  }
  if {[[$half0 getBBox] yMin] <= [[$half1 getBBox] yMin]} {
    lappend bad "way $way half 0 not above half 1"
  }
}
check macro_orientation [expr {[llength $bad] == 0}] [join [lrange $bad 0 3] ", "]

set bad {}
dict for {way halves} $directory {
  if {$way % 2} {
    continue
  }
  set west [[lindex $halves 0] getBBox]
  set east [[lindex [dict get $directory [expr {$way + 1}]] 0] getBBox]
  set gap [um [expr {[$east xMin] - [$west xMax]}]]
  if {abs($gap - $pin_channel) > 1.0} {
    lappend bad [format "ways %d-%d channel %.2f um" $way [expr {$way + 1}] $gap]
  }
}
check pin_channels [expr {[llength $bad] == 0}] [join $bad ", "]

set macros [concat {*}[dict values $directory] [replay_macros $block]]
set bad {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] ||
      [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    lappend bad "[plain_name $inst] outside the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend bad "[plain_name $inst] [$inst getPlacementStatus]"
  }
  if {[$box yMin] % round(0.048 * $dbu)} {
    lappend bad "[plain_name $inst] pins off the M4 tracks"
  }
  foreach other $macros {
    set next [$other getBBox]
    if {$other ne $inst && [$box xMax] > [$next xMin] && [$box xMin] < [$next xMax] &&
        [$box yMax] > [$next yMin] && [$box yMin] < [$next yMax]} {
      lappend bad "[plain_name $inst] overlaps [plain_name $other]"
    }
  }
}
check macro_legality [expr {[llength $bad] == 0}] [join [lrange $bad 0 3] ", "]

# Keep-out: no standard cell within the halo of a macro
set halo [expr {round($macro_halo * $dbu) - 1}]
set bad 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_physical_only $master]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      incr bad
      break
    }
  }
}
check macro_keepout [expr {$bad == 0}] "$bad cells inside a macro halo of $macro_halo um"

# Every macro stands where release 1.1 placed it, in the same orientation
set placed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set placed [plain_name $inst] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
set bad {}
set listed 0
foreach line [read_table $frozen_floorplan] {
  if {[lindex $line 0] ne "macro"} {
    continue
  }
  incr listed
  set name [lindex $line 1]
  if {![dict exists $placed $name]} {
    lappend bad "$name missing"
    continue
  }
  lassign [dict get $placed $name] master x y orient
  lassign [lrange $line 2 end] want_master want_x want_y want_orient
  if {$master ne $want_master} {
    lappend bad "$name is $master"
  } elseif {$x != $want_x || $y != $want_y} {
    lappend bad [format "%s moved to (%.3f, %.3f)" $name [um $x] [um $y]]
  } elseif {$orient ne $want_orient} {
    lappend bad "$name turned to $orient"
  }
  dict unset placed $name
}
foreach name [dict keys $placed] {
  lappend bad "$name not in release 1.1"
}
check frozen_macros [expr {$listed > 0 && [llength $bad] == 0}] \
  "$listed macros of release 1.1, [llength $bad] differ: [join [lrange $bad 0 3] {, }]"

# ----------------------------------------------------------------------
# Band and regions
# ----------------------------------------------------------------------

set band [region_boxes band]
set blockages {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] || ([$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100)} {
    lappend blockages $blockage
  }
}
if {[llength $band] == 1 && [llength $blockages] > 0} {
  set box [lindex $band 0]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_physical_only $master] && ![$master isBlock] && [in_region $band $inst]} {
      set area [expr {$area + [master_area $master]}]
    }
  }
  set density [expr {100.0 * $area / ([um [$box getDX]] * [um [$box getDY]])}]
  check band_density [expr {$density <= $band_density}] \
    [format "%.1f %% of the band, limit %.0f %%" $density $band_density]
} else {
  check band_density 0 "band region or its blockage missing"
}

set members [named_members $block]
set regions {lead check fill_a fill_b ring}
for {set pair 0} {$pair < [dict size $directory] / 2} {incr pair} {
  lappend regions channel$pair
}
foreach region $regions {
  set boxes [region_boxes $region]
  set outside 0
  set total 0
  if {[dict exists $members $region]} {
    foreach inst [dict get $members $region] {
      if {[is_register [$inst getMaster]]} {
        incr total
        if {![in_region $boxes $inst]} {
          incr outside
        }
      }
    }
  }
  check region_$region [expr {[llength $boxes] > 0 && $total > 0 && $outside == 0}] \
    "$outside of $total registers outside"
}
set lead_box  [lindex [region_boxes lead] 0]
set check_box [lindex [region_boxes check] 0]
check copies_apart [expr {[$lead_box xMax] < [$check_box xMin]}] \
  [format "leader ends at %.1f um, checker starts at %.1f um" [um [$lead_box xMax]] [um [$check_box xMin]]]

# ----------------------------------------------------------------------
# Pins and layers
# ----------------------------------------------------------------------

proc pin_side {bterm} {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[$box yMin] <= [$::die yMin]} { return south }
    if {[$box yMax] >= [$::die yMax]} { return north }
    if {[$box xMin] <= [$::die xMin]} { return west }
    if {[$box xMax] >= [$::die xMax]} { return east }
  }
  return none
}

set bad {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set want ""
  foreach side {south north west east} {
    foreach pattern [set pins_$side] {
      if {[string match $pattern $name]} {
        set want $side
      }
    }
  }
  set side [pin_side $bterm]
  if {$want eq "" || $side ne $want} {
    lappend bad "$name on $side"
  }
}
check pin_sides [expr {[llength $bad] == 0}] "[llength $bad] wrong: [join [lrange $bad 0 3] {, }]"

# Every port, supplies included, keeps the pin shapes of release 1.1
set built {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend built [join [list [$bterm getName] [$bterm getIoType] [$bterm getSigType] \
        [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
  }
}
set frozen  [read_table $pin_file]
set missing [lsort -unique [lmap shape [missing_from $frozen $built] {lindex $shape 0}]]
set extra   [lsort -unique [lmap shape [missing_from $built $frozen] {lindex $shape 0}]]
check frozen_pins [expr {[llength $frozen] > 0 && [llength $missing] + [llength $extra] == 0}] \
  "[llength $frozen] shapes of release 1.1, differing on [llength $missing] of its ports ([join [lrange $missing 0 3] {, }]) and [llength $extra] of the layout's ([join [lrange $extra 0 3] {, }])"

set top_signal [lindex [split $signal_layers -] 1]
set top_clock  [lindex [split $clock_layers -] 1]
set top_level  [[[ord::get_db_tech] findLayer M7] getRoutingLevel]
set bad {}
foreach layer [list $top_signal $top_clock] {
  if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] > $top_level} {
    lappend bad "flow setting reaches $layer"
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
      if {(!$supply && $level > $top_level) || ($supply && [[$box getTechLayer] getName] ne "M9")} {
        lappend bad "[$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
# Signal wires, read from the DEF's regular nets
set channel [open $def_file]
set in_nets 0
while {[gets $channel line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    break
  } elseif {$in_nets && [regexp {(?:ROUTED|NEW)\s+(M8|M9|Pad)\s} $line -> layer]} {
    lappend bad "signal wire on $layer"
    break
  }
}
close $channel
check routing_layers [expr {[llength $bad] == 0}] [join [lrange $bad 0 3] ", "]

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------

# The supply stripes on M5 to M9 of both nets, as center lines, are
# those of release 1.1, which also fixes the chip's feed points on the
# M9 straps.
set built {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ne "STRIPE" ||
          [[$box getTechLayer] getName] ni {M5 M6 M7 M8 M9}} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {[$box getDX] < [$box getDY]} {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend built [join [list strap [$net getName] $layer [$box getDX] $x [$box yMin] $x [$box yMax]]]
      } else {
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend built [join [list strap [$net getName] $layer [$box getDY] [$box xMin] $y [$box xMax] $y]]
      }
    }
  }
}
set frozen  [lsearch -all -inline -index 0 [read_table $frozen_floorplan] strap]
set missing [lmap strap [missing_from $frozen $built] {join [lrange $strap 1 4] " "}]
set extra   [lmap strap [missing_from $built $frozen] {join [lrange $strap 1 4] " "}]
check frozen_straps [expr {[llength $frozen] > 0 && [llength $missing] + [llength $extra] == 0}] \
  "[llength $frozen] straps of release 1.1, [llength $missing] missing ([join [lrange $missing 0 2] {, }]), [llength $extra] new ([join [lrange $extra 0 2] {, }])"

# ----------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------

# Groups by number, each a dict of role to instance
set groups {}
set bad_names {}
foreach inst [$block getInsts] {
  if {![is_spare $inst]} {
    continue
  }
  if {[regexp "^${spare_prefix}(\\d+)_(\\w+)\$" [$inst getName] -> number role]} {
    dict set groups $number $role $inst
  } else {
    lappend bad_names [$inst getName]
  }
}

set roles [dict create tie $spare_tie {*}$spare_group]
set targets [spare_targets $block]
set bad $bad_names
for {set number 0} {$number < max([llength $targets], [dict size $groups])} {incr number} {
  if {![dict exists $groups $number]} {
    lappend bad "group $number missing"
    continue
  }
  set members [dict get $groups $number]
  dict for {role master} $roles {
    if {![dict exists $members $role]} {
      lappend bad "${spare_prefix}${number}_$role missing"
    } elseif {[[[dict get $members $role] getMaster] getName] ne $master} {
      lappend bad "${spare_prefix}${number}_$role is not $master"
    }
  }
  foreach role [dict keys $members] {
    if {![dict exists $roles $role]} {
      lappend bad "${spare_prefix}${number}_$role is no role of a group"
    }
  }
}
check spare_groups [expr {[dict size $groups] == [llength $targets] && [llength $bad] == 0}] \
  "[dict size $groups] groups of [dict size $roles] cells for [llength $targets] grid points: [join [lrange $bad 0 3] {, }]"

# Each group lies fixed inside the zone of its grid point
set bad {}
dict for {number members} $groups {
  set zone [lindex $targets $number 0]
  lassign $zone zone_name x1 y1 x2 y2
  dict for {role inst} $members {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend bad "[$inst getName] [$inst getPlacementStatus]"
    } elseif {$zone ne "" && ([$box xMin] < $x1 || [$box xMax] > $x2 || [$box yMin] < $y1 || [$box yMax] > $y2)} {
      lappend bad "[$inst getName] outside $zone_name"
    }
  }
}
check spare_fixed [expr {[llength $bad] == 0}] "[llength $bad] cells: [join [lrange $bad 0 3] {, }]"

# Every gate input and the flop's D are on the group's tie net, which
# reaches nothing else, and every gate output but the tie's is open,
# except on the spares that a metal-only change took: those are off the
# tie net and drive a net. The flop's clock, scan pins and output are
# checked apart.
set used_spares {}
set used_file [flow_env CHECK_SPARES_USED ""]
if {$used_file ne ""} {
  set handle [open $used_file]
  set used_spares [split [string trim [read $handle]] \n]
  close $handle
}
set bad_inputs {}
set bad_outputs {}
set bad_used {}
dict for {number members} $groups {
  set tie_net NULL
  if {[dict exists $members tie]} {
    foreach iterm [[dict get $members tie] getITerms] {
      if {[$iterm isOutputSignal]} {
        set tie_net [$iterm getNet]
      }
    }
  }
  if {$tie_net ne "NULL"} {
    foreach iterm [$tie_net getITerms] {
      if {![is_spare [$iterm getInst]] || ![string match "${spare_prefix}${number}_*" [[$iterm getInst] getName]]} {
        lappend bad_inputs "[$tie_net getName] reaches [$iterm getName /]"
      }
    }
    if {[llength [$tie_net getBTerms]] > 0} {
      lappend bad_inputs "[$tie_net getName] reaches a port"
    }
  }
  dict for {role inst} $members {
    if {[$inst getName] in $used_spares} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && ($net eq "NULL" || $net eq $tie_net)} {
          lappend bad_used "[$iterm getName /] not connected"
        }
        if {[$iterm isOutputSignal] && ($net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2)} {
          lappend bad_used "[$iterm getName /] drives nothing"
        }
      }
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {$role eq "flop" && $pin ne "D"} {
        continue
      }
      if {[$iterm isInputSignal] && ($net eq "NULL" || $net ne $tie_net)} {
        lappend bad_inputs "[$iterm getName /] not tied"
      }
      if {[$iterm isOutputSignal] && $role ne "tie" && $net ne "NULL" &&
          [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend bad_outputs "[$iterm getName /] drives [$net getName]"
      }
    }
  }
}
check spare_ties [expr {[llength $bad_inputs] == 0}] \
  "[llength $bad_inputs] faults: [join [lrange $bad_inputs 0 3] {, }]"
check spare_outputs [expr {[llength $bad_outputs] == 0}] \
  "[llength $bad_outputs] faults: [join [lrange $bad_outputs 0 3] {, }]"

# Each spare flop is clocked by a net of the spare_clock tree that the
# port reaches through buffers alone, no clock gate, or by the port's own
# net before the tree is built.
proc clock_leaf_fault {leaf port} {
  set net $leaf
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "on [$net getName], which has no driver"
    }
    set master [[$driver getInst] getMaster]
    if {![regexp {^BUF} [$master getName]]} {
      return "behind [[$driver getInst] getName] ([$master getName])"
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$net eq "NULL"} {
    return "open"
  }
  set name [[lindex [$net getBTerms] 0] getName]
  if {$name ne $port} {
    return "from port $name"
  }
  return ""
}

set bad {}
set flops 0
dict for {number members} $groups {
  if {![dict exists $members flop]} {
    continue
  }
  incr flops
  set inst [dict get $members flop]
  set fault [clock_leaf_fault [[$inst findITerm CLK] getNet] $spare_clock]
  if {$fault ne ""} {
    lappend bad "[$inst getName]/CLK not on a $spare_clock leaf, $fault"
  }
}
check spare_clocks [expr {$flops > 0 && [llength $bad] == 0}] \
  "$flops flops, [llength $bad] faults: [join [lrange $bad 0 3] {, }]"

if {$used_file ne ""} {
  check spare_used [expr {[llength $bad_used] == 0 && [llength $used_spares] > 0}] \
    "[llength $used_spares] spares taken, [llength $bad_used] faults: [join [lrange $bad_used 0 3] {, }]"
}

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

# What drives a scan path net, through buffers and inverters: a port,
# a scan flop or nothing.
proc scan_source {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [list port [[lindex [$net getBTerms] 0] getName]]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[is_scan_flop $inst]} {
      return [list flop $inst]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      break
    }
    # The gate that holds a scan output low in functional mode takes the
    # chain on either input, also where repair has rebuilt it as a NAND2.
    if {[regexp {^N?AND2} [[$inst getMaster] getName]]} {
      foreach pin {A B} {
        set found [scan_source [[$inst findITerm $pin] getNet]]
        if {[lindex $found 0] eq "flop"} {
          return $found
        }
      }
    }
    set net [$input getNet]
  }
  return {none {}}
}

# Each chain is traced back from its scan output through the SI pins.
set chained [dict create]
set lengths {}
set bad {}
for {set chain 0} {$chain <= $scan_chain_ring} {incr chain} {
  set port [$block findBTerm "$scan_out_port\[$chain\]"]
  set net [$port getNet]
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  if {$driver eq "NULL" || [regexp {^TIE} [[[$driver getInst] getMaster] getName]]} {
    lappend bad "chain $chain not stitched"
    lappend lengths 0
    continue
  }
  set inst [$driver getInst]
  set kind flop
  if {![is_scan_flop $inst]} {
    lassign [scan_source [[$inst findITerm A] getNet]] kind inst
  }
  if {$kind ne "flop"} {
    lappend bad "chain $chain has no flop at its output"
    lappend lengths 0
    continue
  }
  if {[is_sync_first_stage $inst]} {
    lappend bad "chain $chain ends on a synchronizer"
  }
  set want [expr {$chain == $scan_chain_ring ? "ring_clk" : "clk"}]
  set length 0
  while {1} {
    if {[dict exists $chained $inst]} {
      lappend bad "chain $chain loops or meets another"
      break
    }
    dict set chained $inst $chain
    incr length
    if {[clock_root $inst] ne $want} {
      lappend bad "chain $chain holds [plain_name $inst] of [clock_root $inst]"
    }
    lassign [scan_source [[$inst findITerm SI] getNet]] kind source
    if {$kind eq "port"} {
      if {$source ne "$scan_in_port\[$chain\]"} {
        lappend bad "chain $chain starts at $source"
      }
      break
    }
    if {$kind ne "flop"} {
      lappend bad "chain $chain broken before [plain_name $inst]"
      break
    }
    set inst $source
  }
  lappend lengths $length
}
set loose 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst] && ![dict exists $chained $inst]} {
    incr loose
  }
}
set main [lrange $lengths 0 [expr {$scan_chains_clk - 1}]]
set spread [expr {[tcl::mathfunc::max {*}$main] - [tcl::mathfunc::min {*}$main]}]
check scan_chains [expr {[llength $bad] == 0}] [join [lrange $bad 0 3] ", "]
check scan_coverage [expr {$loose == 0}] "$loose scan flops on no chain"

# Every spare flop shifts on a chain of its clock, with SE on scan_en
set bad {}
set flops 0
dict for {number members} $groups {
  if {![dict exists $members flop]} {
    continue
  }
  incr flops
  set inst [dict get $members flop]
  if {![is_scan_flop $inst]} {
    lappend bad "[$inst getName] is no scan flop"
    continue
  }
  if {![dict exists $chained $inst]} {
    lappend bad "[$inst getName] on no chain"
  } elseif {[dict get $chained $inst] == $scan_chain_ring} {
    lappend bad "[$inst getName] on the ring_clk chain"
  }
  if {[scan_source [[$inst findITerm SE] getNet]] ne [list port $scan_en_port]} {
    lappend bad "[$inst getName]/SE not on $scan_en_port"
  }
}
check spare_chains [expr {$flops > 0 && [llength $bad] == 0}] \
  "$flops flops, [llength $bad] faults: [join [lrange $bad 0 3] {, }]"

check scan_balance [expr {$spread <= [tcl::mathfunc::max {*}$main] / 50 + 1}] \
  "clk chains [tcl::mathfunc::min {*}$main] to [tcl::mathfunc::max {*}$main] flops, ring chain [lindex $lengths end]"

# scan_en reaches every scan flop through a buffer tree
set overloaded 0
set queue [list [[$block findBTerm $scan_en_port] getNet]]
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set loads [expr {[llength [$net getITerms]] - ([llength [$net getBTerms]] == 0)}]
  if {$loads > $repair_max_fanout} {
    incr overloaded
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [$inst findITerm SE] eq "NULL" && [$inst findITerm Y] ne "NULL"} {
      lappend queue [[$inst findITerm Y] getNet]
    }
  }
}
check scan_enable_tree [expr {$overloaded == 0}] "$overloaded nets over a fan-out of $repair_max_fanout"

puts "check_floorplan: $passed passed, $failed failed"
exit [expr {$failed > 0}]
