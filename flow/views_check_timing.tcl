# ----------------------------------------------------------------------
# views_check_timing.tcl  reads back the Liberty, SPEF and SDC views
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set views_dir [file normalize [flow_env VIEWS_DIR [file join $repo_root build views]]]
set corners   [flow_env VIEWS_CORNERS {SS TT FF}]
set modes     {func shift}
set passed 0
set failed 0

proc check {name ok detail} {
  if {$ok} {
    incr ::passed
    puts [format "PASS  %-14s %s" $name $detail]
  } else {
    incr ::failed
    puts [format "FAIL  %-14s %s" $name $detail]
  }
}

# Runs a script and returns what it printed, with any error appended
proc captured {script} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  if {$status} {
    append text "\nError: $message"
  }
  return [string trim $text]
}

proc first_lines {text} {
  return [join [lrange [split $text \n] 0 2] " / "]
}

proc port_faults {missing extra turned} {
  set faults {}
  foreach {label names} [list missing $missing extra $extra "direction of" $turned] {
    if {[llength $names] > 0} {
      lappend faults "$label [lrange $names 0 4]"
    }
  }
  return [expr {[llength $faults] == 0 ? "" : "; [join $faults {, }]"}]
}

proc names_of {objects} {
  set names {}
  foreach object $objects {
    lappend names [get_name $object]
  }
  return $names
}

# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------

if {[catch {
  foreach lib [lsort [glob -directory $restricted_libs *_SS_*.lib]] {
    read_liberty $lib
  }
  foreach lib $macro_libs {
    read_liberty $lib
  }
  read_verilog [file join $views_dir $design_name.v]
  link_design $design_name
} message]} {
  puts "FAIL  netlist could not be read: $message"
  exit 1
}

set port_directions {}
foreach port [get_ports *] {
  dict set port_directions [get_name $port] [get_property $port direction]
}

# ----------------------------------------------------------------------
# Liberty, one file a corner
# ----------------------------------------------------------------------

foreach corner $corners {
  set library ${design_name}_$corner
  # A port fault in one model is also reported while a later model is
  # read, as a difference between the two. Those lines are left out,
  # since the ports of each model are compared with the netlist below.
  set text [captured {read_liberty [file join $views_dir $library.lib]}]
  set between "*cell ${design_name}_*/$design_name * not found in cell ${design_name}_*/$design_name*"
  set text [join [lsearch -all -inline -not [split $text \n] $between] \n]
  if {$text ne ""} {
    check liberty_$corner 0 "read: [first_lines $text]"
    continue
  }
  set cell [get_lib_cells -quiet $library/$design_name]
  if {[llength $cell] == 0} {
    check liberty_$corner 0 "no cell $design_name in library $library"
    continue
  }

  # Bus pins come with their bits, and only the bits are compared
  set missing {}
  set extra {}
  set turned {}
  set seen {}
  foreach pin [get_lib_pins $library/$design_name/*] {
    set name [get_name $pin]
    if {[dict exists $port_directions $name]} {
      dict set seen $name 1
      if {[get_property $pin direction] ne [dict get $port_directions $name]} {
        lappend turned $name
      }
    } elseif {[llength [dict keys $port_directions "$name\\\[*"]] == 0} {
      lappend extra $name
    }
  }
  dict for {name direction} $port_directions {
    if {![dict exists $seen $name]} {
      lappend missing $name
    }
  }
  check liberty_$corner [expr {[llength $missing] + [llength $extra] + [llength $turned] == 0}] \
    "[dict size $seen] of [dict size $port_directions] ports[port_faults $missing $extra $turned]"
}

# ----------------------------------------------------------------------
# Constraints by mode
# ----------------------------------------------------------------------

foreach mode $modes {
  set text [captured {read_sdc -mode $mode [file join $views_dir ${design_name}_$mode.sdc]}]
  set clocks [lsort [names_of [all_clocks]]]
  check sdc_$mode [expr {$text eq "" && $clocks eq {clk ring_clk}}] \
    "clocks {$clocks}[expr {$text eq "" ? "" : "; [first_lines $text]"}]"
}

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

set text [captured {read_spef [file join $views_dir $design_name.spef]}]
if {$text ne ""} {
  check spef 0 "read: [first_lines $text]"
} else {
  # A driver whose net has no other pin has no wire, so extraction
  # gives it no entry. Every other unannotated driver is a fault.
  set report [captured {report_parasitic_annotation -report_unannotated}]
  set floating 0
  set loaded {}
  foreach line [split $report \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
      set pin [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL" || [llength [get_pins -quiet -of_objects $net]]
        + [llength [get_ports -quiet -of_objects $net]] == 1} {
      incr floating
    } else {
      lappend loaded $name
    }
  }
  check spef [expr {[llength $loaded] == 0}] \
    "[llength $loaded] unannotated drivers with loads[expr {$loaded eq "" ? "" : " [lrange $loaded 0 4]"}],\
     $floating without loads"
}

puts "views_check_timing: $passed passed, $failed failed"
exit [expr {$failed > 0}]
