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
# buffers, an ECO) raise the placed figure only.
set cell_area 0.0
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
  } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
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
  [format "starting %.1f %% (synthesized cells and macros), target %.0f %%; placed %.1f %% (cells %.0f um2, taps %.0f um2, macros %.0f um2)" \
     [expr {100 * $start_utilization}] [expr {100 * $core_utilization}] [expr {100 * $utilization}] \
     $cell_area $tap_area $macro_area]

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
