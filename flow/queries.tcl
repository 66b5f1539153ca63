# ----------------------------------------------------------------------
# queries.tcl  finds macros, registers and region members
# ----------------------------------------------------------------------

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

proc is_register {master} {
  return [regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)} [$master getName]]
}

proc is_physical_only {master} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
}

# Scan twin of a plain flop, or the empty string.
proc scan_twin {master_name} {
  foreach {plain scan} $::scan_flop_map {
    if {[regexp "^${plain}_(ASAP7_75t_\[A-Z\]+)\$" $master_name -> suffix]} {
      return ${scan}_$suffix
    }
  }
  return ""
}

# ----------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------

proc design_areas {block} {
  set db [ord::get_db]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + [master_area $master]}]
      continue
    }
    if {[is_physical_only $master]} {
      continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
      set master [$db findMaster $twin]
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
  return [list $cell_area $macro_area]
}

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

# Directory macros as a dict of way to {half0 half1}.
proc directory_macros {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::dir_master} {
      continue
    }
    if {![regexp $::dir_pattern [plain_name $inst] -> way half]} {
      error "directory macro [plain_name $inst] does not match the way pattern"
    }
    dict set found $way $half $inst
  }
  set ways {}
  foreach way [lsort -integer [dict keys $found]] {
    dict set ways $way [list [dict get $found $way 0] [dict get $found $way 1]]
  }
  return $ways
}

proc replay_macros {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::replay_master} {
      continue
    }
    if {![regexp $::replay_pattern [plain_name $inst] -> index]} {
      error "replay macro [plain_name $inst] does not match the record pattern"
    }
    lappend found [list $index $inst]
  }
  return [lmap item [lsort -integer -index 0 $found] {lindex $item 1}]
}

# ----------------------------------------------------------------------
# Region members
# ----------------------------------------------------------------------

# Registers whose names match a region's patterns, and the pin channel
# of each way's registers.
proc named_members {block} {
  set members {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_physical_only $master]} {
      continue
    }
    set name [plain_name $inst]
    if {[regexp $::way_pattern $name -> way]} {
      if {[is_register $master]} {
        dict lappend members channel[expr {$way / 2}] $inst
      }
      continue
    }
    foreach {region patterns} $::region_patterns {
      foreach pattern $patterns {
        if {[regexp $pattern $name]} {
          dict lappend members $region $inst
          break
        }
      }
    }
  }
  return $members
}

# Combinational cells whose fan-out reaches only the registers of one
# region join that region. The walk goes backwards from the registers'
# inputs and stops at registers, macros and ports.
proc cone_members {seeds} {
  set owner {}
  foreach {region insts} $seeds {
    set queue {}
    foreach inst $insts {
      if {[is_register [$inst getMaster]]} {
        lappend queue $inst
      }
    }
    set seen [dict create]
    set walked [dict create]
    while {[llength $queue] > 0} {
      set next {}
      foreach inst $queue {
        foreach iterm [$inst getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set net [$iterm getNet]
          if {$net eq "NULL" || [dict exists $walked $net]} {
            continue
          }
          dict set walked $net 1
          set driver [$net getFirstOutput]
          if {$driver eq "NULL"} {
            continue
          }
          set source [$driver getInst]
          set master [$source getMaster]
          if {[$master isBlock] || [is_register $master]} {
            continue
          }
          dict set seen $source 1
          lappend next $source
        }
      }
      set queue $next
    }
    foreach inst [dict keys $seen] {
      if {[dict exists $owner $inst] && [dict get $owner $inst] ne $region} {
        dict set owner $inst ""
      } else {
        dict set owner $inst $region
      }
    }
  }
  return $owner
}

proc region_members {block} {
  set members [named_members $block]
  set named {}
  foreach {region insts} $members {
    foreach inst $insts {
      dict set named $inst $region
    }
  }
  set seeds {}
  foreach region $::cone_regions {
    if {[dict exists $members $region]} {
      dict set seeds $region [dict get $members $region]
    }
  }
  dict for {inst region} [cone_members $seeds] {
    if {$region ne "" && ![dict exists $named $inst]} {
      dict lappend members $region $inst
    }
  }
  return $members
}

# ----------------------------------------------------------------------
# Clock domains and synchronizers
# ----------------------------------------------------------------------

# Port that clocks a register, found through buffers, inverters and
# clock gates. Results are kept per net.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  set trail {}
  while {$net ne "NULL"} {
    if {[info exists ::clock_root_of($net)]} {
      set root $::clock_root_of($net)
      break
    }
    lappend trail $net
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      set root [[lindex $bterms 0] getName]
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set root ""
      break
    }
    set source [$driver getInst]
    set clock_pin [$source findITerm CLK]
    if {$clock_pin eq "NULL"} {
      set clock_pin [$source findITerm A]
    }
    if {$clock_pin eq "NULL"} {
      set root ""
      break
    }
    set net [$clock_pin getNet]
  }
  if {$net eq "NULL"} {
    set root ""
  }
  foreach walked $trail {
    set ::clock_root_of($walked) $root
  }
  return $root
}

# First stage of a synchronizer: its D comes straight from a register
# of the other clock domain.
proc is_sync_first_stage {inst} {
  set data [$inst findITerm D]
  if {$data eq "NULL" || [$data getNet] eq "NULL"} {
    return 0
  }
  set driver [[$data getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  set source [$driver getInst]
  if {![is_register [$source getMaster]] || [$source findITerm CLK] eq "NULL"} {
    return 0
  }
  return [expr {[clock_root $source] ne [clock_root $inst]}]
}

proc is_scan_flop {inst} {
  return [expr {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"}]
}

# ----------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------

proc is_spare {inst} {
  return [string match "${::spare_prefix}*" [$inst getName]]
}

# Zones of spare groups as {name xMin yMin xMax yMax pitch_x pitch_y}
# in database units, from the frozen floorplan alone. The south below
# the band and the central channel take the dense pitch, the side
# strips beside the macro columns and the pin channels the sparse one.
proc spare_zones {block} {
  set dbu  [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set band [lindex [[$block findRegion band] getBoundaries] 0]
  set halo [expr {round($::macro_halo * $dbu)}]
  set dense  [lmap value $::spare_dense_pitch  {expr {round($value * $dbu)}}]
  set sparse [lmap value $::spare_sparse_pitch {expr {round($value * $dbu)}}]

  set zones [list [list south [$core xMin] [$core yMin] [$core xMax] [$band yMin] {*}$dense]]

  # The comparators stand in the band between the two copies' regions
  set lead  [lindex [[$block findRegion lead] getBoundaries] 0]
  set check [lindex [[$block findRegion check] getBoundaries] 0]
  lappend zones [list band [$lead xMax] [$band yMin] [$check xMin] [$band yMax] {*}$dense]
  foreach box [[$block findRegion ring] getBoundaries] {
    lappend zones [list central [$box xMin] [$box yMin] [$box xMax] [$box yMax] {*}$dense]
  }

  set west [$core xMax]
  set east [$core xMin]
  foreach macro [concat {*}[dict values [directory_macros $block]]] {
    set west [expr {min($west, [[$macro getBBox] xMin])}]
    set east [expr {max($east, [[$macro getBBox] xMax])}]
  }
  lappend zones [list west_strip [$core xMin] [$band yMax] [expr {$west - $halo}] [$core yMax] {*}$sparse]
  lappend zones [list east_strip [expr {$east + $halo}] [$band yMax] [$core xMax] [$core yMax] {*}$sparse]
  foreach region [$block getRegions] {
    if {[string match channel* [$region getName]]} {
      foreach box [$region getBoundaries] {
        lappend zones [list [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] {*}$sparse]
      }
    }
  }
  return $zones
}

# One target a group, as {zone x y}: the middle of its share of the
# zone, with y on the bottom edge of a row. A zone is split into as
# many columns and rows as keep their pitch within the zone's.
proc spare_targets {block} {
  set dbu    [$block getDbUnitsPerMicron]
  set bottom [[$block getCoreArea] yMin]
  set row_h  [expr {round($::row_height * $dbu)}]
  set targets {}
  foreach zone [spare_zones $block] {
    lassign $zone name x1 y1 x2 y2 pitch_x pitch_y
    set columns [expr {max(1, int(ceil(double($x2 - $x1) / $pitch_x - 1e-6)))}]
    set rows    [expr {max(1, int(ceil(double($y2 - $y1) / $pitch_y - 1e-6)))}]
    for {set row 0} {$row < $rows} {incr row} {
      set y [expr {$y1 + (2 * $row + 1) * ($y2 - $y1) / (2 * $rows)}]
      set y [expr {$bottom + ($y - $bottom) / $row_h * $row_h}]
      for {set column 0} {$column < $columns} {incr column} {
        lappend targets [list $zone [expr {$x1 + (2 * $column + 1) * ($x2 - $x1) / (2 * $columns)}] $y]
      }
    }
  }
  return $targets
}
