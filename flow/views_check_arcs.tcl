# ----------------------------------------------------------------------
# views_check_arcs.tcl  timing model arcs against the block's own timing
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set views_dir [file normalize [flow_env VIEWS_DIR [file join $repo_root build views]]]
set views_sdc [file normalize [flow_env VIEWS_SDC [file join $repo_root constraints dir_slice_views.sdc]]]
set corner    [flow_env VIEWS_CORNER SS]
set side      [flow_env VIEWS_ARCS_SIDE block]
set table     [file join $views_dir arcs_$corner.tsv]

# The model may show at most 2 ps more slack than the block at a port,
# which covers the interpolation of its tables. It may show up to 35 ps
# less, because the model writer keeps the hold arcs of the ring inputs
# up to 30 ps tighter than the block at SS. A larger gap on either side
# points at a wrong arc.
set optimistic_limit  2.0
set pessimistic_limit 35.0

# Ports bounded by set_max_delay -ignore_clock_latency, or held by case
# analysis, in the functional mode. The model cannot carry either kind
# of constraint, so these ports are listed and not compared.
set unmatched_ports {rst_n ring_rst_n scan_en test_mode {scan_in\[*\]}}

proc unmatched {name} {
  foreach pattern $::unmatched_ports {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Both sides read the same constraints. Port delays are counted from the
# clock pins, as the chip counts them, because the reference register
# that the mode file picks at the mean clock arrival exists only inside
# the block.
proc read_constraints {} {
  set ::sdc_test_pins_free 0
  set ::clock_tree_built 0
  read_sdc $::views_sdc
  set_propagated_clock [all_clocks]
}

proc clock_ports {} {
  set names {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend names [get_full_name $source]
    }
  }
  return $names
}

# Worst slack of the paths that start or end at a port, or "-" where no
# register is reached. An input without an endpoint still shows a slack
# against its own input delay, so its fan-out is looked at first.
proc port_slack {port side} {
  if {[get_property $port direction] eq "input"} {
    set reached [llength [get_fanout -from $port -endpoints_only -flat]]
  } else {
    set reached [llength [get_fanin -to $port -startpoints_only -flat]]
  }
  set slack [get_property $port slack_$side]
  if {$reached == 0 || $slack eq "INF" || abs($slack) > 1e20} {
    return "-"
  }
  return $slack
}

# ----------------------------------------------------------------------
# Block: routed netlist and its parasitics
# ----------------------------------------------------------------------

if {$side eq "block"} {
  set corner_libs [lsort [glob -nocomplain -directory $restricted_libs *_${corner}_*.lib]]
  if {[llength $corner_libs] == 0} {
    puts "FAIL  no restricted $corner libraries in $restricted_libs"
    exit 1
  }
  foreach lib [concat $corner_libs $macro_libs] {
    read_liberty $lib
  }
  read_verilog [file join $views_dir $design_name.v]
  link_design $design_name
  read_constraints
  read_spef [file join $views_dir $design_name.spef]

  set clocks [clock_ports]
  set stream [open $table.tmp w]
  puts $stream "# port\tdirection\tside\tslack_ps"
  set rows 0
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clocks || [unmatched $name]} {
      continue
    }
    foreach limit {max min} {
      puts $stream "$name\t[get_property $port direction]\t$limit\t[port_slack $port $limit]"
      incr rows
    }
  }
  close $stream
  file rename -force $table.tmp $table
  puts "views_check_arcs: $rows port slacks of the block at $corner in $table"
  exit 0
}

if {$side ne "model"} {
  puts "FAIL  VIEWS_ARCS_SIDE is $side, not block or model"
  exit 1
}

# ----------------------------------------------------------------------
# Model: one instance of the timing model with the block's ports
# ----------------------------------------------------------------------

set block_slack {}
if {[catch {open $table r} stream]} {
  puts "FAIL  arcs_$corner    no block table: $stream"
  puts "views_check_arcs: 0 passed, 1 failed"
  exit 1
}
while {[gets $stream line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  lassign [split $line \t] name direction limit slack
  dict set block_slack $name $limit $slack
}
close $stream

# The wrapper takes its port declarations from the routed netlist
set declarations {}
set ports {}
set stream [open [file join $views_dir $design_name.v] r]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^\s;]+)\s*;} $line -> direction range name]} {
    lappend declarations "  [string trim $line]"
    lappend ports $name
  } elseif {[llength $ports] > 0 && ![regexp {^\s*$} $line]} {
    break
  }
}
close $stream

set wrapper [file join $views_dir arcs_wrapper.v]
set stream [open $wrapper w]
puts $stream "module ${design_name}_model ([join $ports {, }]);"
puts $stream [join $declarations \n]
puts $stream "  $design_name u_model ([join [lmap port $ports {format ".%s(%s)" $port $port}] {, }]);"
puts $stream "endmodule"
close $stream

read_liberty [file join $views_dir ${design_name}_$corner.lib]
foreach lib $macro_libs {
  read_liberty $lib
}
read_verilog $wrapper
link_design ${design_name}_model
read_constraints

set clocks [clock_ports]
set compared 0
set faults {}
set worst_optimistic  {0.0 -}
set worst_pessimistic {0.0 -}
set lines {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clocks || [unmatched $name]} {
    continue
  }
  foreach limit {max min} {
    set model [port_slack $port $limit]
    if {![dict exists $block_slack $name $limit]} {
      lappend faults "$name $limit: not in the block table"
      continue
    }
    set block [dict get $block_slack $name $limit]
    if {$block eq "-" && $model eq "-"} {
      continue
    }
    if {$block eq "-" || $model eq "-"} {
      lappend faults "$name $limit: block $block, model $model"
      continue
    }
    set gap [expr {$model - $block}]
    incr compared
    lappend lines [format "%-24s %-4s %10.2f %10.2f %8.2f" $name $limit $block $model $gap]
    if {$gap > [lindex $worst_optimistic 0]} {
      set worst_optimistic [list $gap "$name $limit"]
    }
    if {$gap < [lindex $worst_pessimistic 0]} {
      set worst_pessimistic [list $gap "$name $limit"]
    }
    if {$gap > $optimistic_limit || -$gap > $pessimistic_limit} {
      lappend faults [format "%s %s: block %.2f ps, model %.2f ps" $name $limit $block $model]
    }
  }
}

set report [file join $views_dir arcs_$corner.rpt]
set stream [open $report w]
puts $stream "Model ${design_name}_$corner against the routed netlist and its parasitics"
puts $stream "Allowed: at most $optimistic_limit ps more slack and $pessimistic_limit ps less in the model"
puts $stream "Not compared: [join [concat [lsort $clocks] [string map {\\ {}} $unmatched_ports]] {, }]"
puts $stream "Port delays count from the clock pins, not from the mean clock arrival"
puts $stream "of the mode file, so these slacks are not the slice's sign-off slacks."
puts $stream ""
puts $stream [format "%-24s %-4s %10s %10s %8s" port side block model gap]
puts $stream [join $lines \n]
close $stream

set detail [format "%d port slacks, model %+.2f to %+.2f ps of the block (%s; %s)" $compared \
  [lindex $worst_pessimistic 0] [lindex $worst_optimistic 0] \
  [lindex $worst_pessimistic 1] [lindex $worst_optimistic 1]]
if {$compared == 0} {
  lappend faults "no port compared"
}
if {[llength $faults] == 0} {
  puts [format "PASS  %-10s %s" arcs_$corner $detail]
  puts "views_check_arcs: 1 passed, 0 failed"
  exit 0
}
puts [format "FAIL  %-10s %s; %d outside: %s" arcs_$corner $detail [llength $faults] \
  [join [lrange $faults 0 4] "; "]]
puts "views_check_arcs: 0 passed, 1 failed"
exit 1
