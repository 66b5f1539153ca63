# ----------------------------------------------------------------------
# views_check_lef.tcl  reads back the abstract against netlist and DEF
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set views_dir [file normalize [flow_env VIEWS_DIR [file join $repo_root build views]]]
set def_file  [file normalize [flow_env VIEWS_DEF [file join $build_dir final.def]]]
set lef_file  [file join $views_dir $design_name.lef]
set closed_layers {M1 M2 M3 M4 M5 M6 M7}
set supply_layers {M8 M9}
set passed 0
set failed 0

proc check {name ok detail} {
  if {$ok} {
    incr ::passed
    puts [format "PASS  %-16s %s" $name $detail]
  } else {
    incr ::failed
    puts [format "FAIL  %-16s %s" $name $detail]
  }
}

# ----------------------------------------------------------------------
# Die of the routed layout
# ----------------------------------------------------------------------

# Only the head of the DEF is read, up to its die area
set die {}
set def_units 0
if {[catch {open $def_file r} stream]} {
  puts "FAIL  DEF could not be opened: $stream"
  exit 1
}
while {[gets $stream line] >= 0} {
  regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> def_units
  if {[regexp {^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> x0 y0 x1 y1]} {
    set die [list [expr {($x1 - $x0) / double($def_units)}] [expr {($y1 - $y0) / double($def_units)}]]
    break
  }
}
close $stream
if {$die eq "" || $def_units == 0} {
  puts "FAIL  no die area in $def_file"
  exit 1
}

# ----------------------------------------------------------------------
# Netlist ports and abstract
# ----------------------------------------------------------------------

if {[catch {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_verilog [file join $views_dir $design_name.v]
  link_design $design_name
} message]} {
  puts "FAIL  netlist could not be read: $message"
  exit 1
}

set port_directions {}
foreach bterm [[ord::get_db_block] getBTerms] {
  dict set port_directions [$bterm getName] [$bterm getIoType]
}

set status [catch {read_lef $lef_file} message]
set master [[ord::get_db] findMaster $design_name]
if {$status || $master eq "NULL"} {
  check lef_read 0 "no macro $design_name: $message"
  puts "views_check_lef: $passed passed, $failed failed"
  exit 1
}
check lef_read [expr {[$master getType] eq "BLOCK"}] "macro $design_name, class [$master getType]"

set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
proc port_faults {missing extra turned} {
  set faults {}
  foreach {label names} [list missing $missing extra $extra "direction of" $turned] {
    if {[llength $names] > 0} {
      lappend faults "$label [lrange $names 0 4]"
    }
  }
  return [expr {[llength $faults] == 0 ? "" : "; [join $faults {, }]"}]
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}
set width  [um [$master getWidth]]
set height [um [$master getHeight]]

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

check lef_size [expr {abs($width - [lindex $die 0]) < 0.001 && abs($height - [lindex $die 1]) < 0.001}] \
  "[format {%.3f x %.3f} $width $height] um, DEF die [format {%.3f x %.3f} {*}$die] um"

set missing {}
set extra {}
set turned {}
set inside {}
set supply {}
set seen {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set type [$mterm getSigType]
  if {$type in {POWER GROUND}} {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict lappend supply $name [[$box getTechLayer] getName]
      }
    }
    continue
  }
  if {![dict exists $port_directions $name]} {
    lappend extra $name
    continue
  }
  dict set seen $name 1
  if {[$mterm getIoType] ne [dict get $port_directions $name]} {
    lappend turned $name
  }
  set on_edge 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box xMin] <= 0 || [$box yMin] <= 0
          || [$box xMax] >= [$master getWidth] || [$box yMax] >= [$master getHeight]} {
        set on_edge 1
      }
    }
  }
  if {!$on_edge} {
    lappend inside $name
  }
}
dict for {name direction} $port_directions {
  if {![dict exists $seen $name]} {
    lappend missing $name
  }
}

check lef_pins [expr {[llength $missing] + [llength $extra] + [llength $turned] == 0}] \
  "[dict size $seen] of [dict size $port_directions] ports[port_faults $missing $extra $turned]"
check lef_pin_edges [expr {[llength $inside] == 0}] \
  "[llength $inside] signal pins off the die edge[expr {$inside eq "" ? "" : ": [lrange $inside 0 4]"}]"

set supply_ok [expr {[dict exists $supply VDD] && [dict exists $supply VSS]}]
dict for {name layers} $supply {
  dict set supply $name [lsort -unique $layers]
  foreach layer $layers {
    if {$layer ni $supply_layers} {
      set supply_ok 0
    }
  }
}
check lef_supply $supply_ok "supply pins [expr {$supply eq "" ? "none" : $supply}]"

set open_layers $closed_layers
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer eq "NULL"} {
    continue
  }
  if {[$box xMin] <= 0 && [$box yMin] <= 0
      && [$box xMax] >= [$master getWidth] && [$box yMax] >= [$master getHeight]} {
    set open_layers [lsearch -all -inline -not -exact $open_layers [$layer getName]]
  }
}
check lef_obstructions [expr {[llength $open_layers] == 0}] \
  "layers not closed over the die: [expr {$open_layers eq "" ? "none" : $open_layers}]"

puts "views_check_lef: $passed passed, $failed failed"
exit [expr {$failed > 0}]
