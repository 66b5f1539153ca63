# ------------------------------------------------------------------
# path_classes.tcl  setup slack by path class on extracted layout
# ------------------------------------------------------------------

# Reads a layout with its extracted parasitics and constraints from the
# environment (CLASS_ODB, CLASS_SPEF, CLASS_LIBS, CLASS_SDC) and prints,
# for each path class, the endpoints that miss, the worst slack, the
# logic depth of the worst path (cells between launch and capture) and
# its ends. CLASS_TSV names a file for every endpoint under
# CLASS_SLACK_MAX (in the libraries' unit, ps for the kit, default
# 200). A missing input stops the script with exit 2.

foreach name {CLASS_ODB CLASS_SPEF CLASS_LIBS CLASS_SDC} {
  if {![info exists ::env($name)]} {
    puts "path_classes: $name is not set"
    exit 2
  }
}
set slack_max 200
if {[info exists ::env(CLASS_SLACK_MAX)]} {
  set slack_max $::env(CLASS_SLACK_MAX)
}

suppress_message STA 1212
suppress_message STA 1010
foreach lib $::env(CLASS_LIBS) {
  read_liberty $lib
}
read_db $::env(CLASS_ODB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(CLASS_SPEF)] 1]
read_spef $::env(CLASS_SPEF)
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc $::env(CLASS_SDC)

# ------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------

# The first class whose start and end patterns both match takes the
# path. A start of a port is its name, a start of a register its output.
set classes {
  ingress_reload  {^u_ingress\.u_(reload|ret|req_(lead|check))}  {^u_ingress\.u_req_(lead|check)\.u_port\.}
  ec_stage        {^(u_array\.g_way|u_lag\.c0_q|u_(lead|check)/b_)} {^u_(lead|check)/c_}
  tc_stage        {^u_(lead|check)/c_}                         {^u_(lead|check)/d_}
  ob_stage        {^u_(lead|check)/d_}                         {^u_(lead|check)/e_}
  queue_to_port   {^u_outq\.}                                 {^u_outq\.u_(cmp|snp|l3)\.u_port_[ab]\.}
  status_write    {^u_compare\.}                              {^u_replay\.g_status}
  replay_read     {^u_replay\.u_rec[0-9]+\.u_ram}              {.}
  fill_bus        {^(fill_in_|u_fill_a)}                       {.}
  fill_bus_out    {.}                                          {^(fill_out_|u_fill_b)}
  port_inputs     {^[a-z_0-9]+(\[[0-9]+\])?$}                  {.}
  port_outputs    {.}                                          {^[a-z_0-9]+(\[[0-9]+\])?$}
  other           {.}                                          {.}
}

proc class_of {start end} {
  foreach {name from to} $::classes {
    if {[regexp $from $start] && [regexp $to $end]} {
      return $name
    }
  }
}

# ------------------------------------------------------------------
# Endpoints
# ------------------------------------------------------------------

proc data_part {path} {
  set pins [lreverse [$path pins]]
  set first 0
  for {set index 0} {$index < [llength $pins]} {incr index} {
    if {[string match -nocase */clk [get_full_name [lindex $pins $index]]]} {
      set first [expr {$index + 1}]
    }
  }
  return [lrange $pins $first end]
}

set ends [sta::find_timing_paths -path_delay max -group_path_count 1000000 \
            -endpoint_path_count 1 -slack_max $slack_max]
set table {}
if {[info exists ::env(CLASS_TSV)]} {
  set table [open $::env(CLASS_TSV) w]
}
foreach {name from to} $classes {
  set count($name) 0
  set failing($name) 0
}
foreach end $ends {
  set data [data_part [$end path]]
  set cells {}
  foreach pin [lrange $data 1 end-1] {
    set cell [get_full_name [$pin instance]]
    if {$cell ni $cells} {
      lappend cells $cell
    }
  }
  set start [get_full_name [lindex $data 0]]
  set finish [get_full_name [lindex $data end]]
  set slack [expr {[$end slack] * 1e12}]
  set name [class_of [regsub {/[A-Za-z0-9_]+(\[[0-9]+\])?$} $start ""] [regsub {/[A-Z0-9]+$} $finish ""]]
  incr count($name)
  if {$slack < 0} {
    incr failing($name)
  }
  if {![info exists worst($name)] || $slack < [lindex $worst($name) 0]} {
    set worst($name) [list $slack [llength $cells] $start $finish]
  }
  if {$table ne ""} {
    puts $table [format "%s\t%.1f\t%d\t%s\t%s" $name $slack [llength $cells] $start $finish]
  }
}
if {$table ne ""} {
  close $table
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

puts [format "%-15s %8s %8s %10s %6s  %s" class endpoints missing "worst ps" depth "worst path"]
foreach {name from to} $classes {
  if {![info exists worst($name)]} {
    puts [format "%-15s %8d %8d %10s %6s  %s" $name 0 0 - - "no endpoint under $slack_max ps"]
    continue
  }
  lassign $worst($name) slack depth start finish
  puts [format "%-15s %8d %8d %10.1f %6d  %s -> %s" $name $count($name) $failing($name) $slack $depth $start $finish]
}
