# ------------------------------------------------------------------
# stage_slack.tcl  worst setup slack of the lookup stages
# ------------------------------------------------------------------

# Reads a routed database with its parasitics and constraints from the
# environment (STAGE_ODB, STAGE_SPEF, STAGE_LIBS, STAGE_SDC) and prints
# the worst setup slack of each stage of the request lane, in the
# libraries' time unit (ps for the kit). A stage whose start or end
# cells match nothing stops the script with exit 2.

foreach name {STAGE_ODB STAGE_SPEF STAGE_LIBS STAGE_SDC} {
  if {![info exists ::env($name)]} {
    puts "stage_slack: $name is not set"
    exit 2
  }
}

suppress_message STA 1212
foreach lib $::env(STAGE_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_ODB)
read_spef $::env(STAGE_SPEF)
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]

# Stages: name, start cells, end cells
set stages {
  macro_to_r0     {u_array.g_way*.u_half*.u_ram}  {u_array.g_way*.r0_q*}
  ec_leader       {u_array.g_way*.r0_q*}          {u_lead/c_*}
  ec_checker      {u_lag.c0_q*}                   {u_check/c_*}
  r0_to_c0        {u_array.g_way*.r0_q*}          {u_lag.c0_q*}
  set_term_lead   {u_lead/b_set_term*}            {u_lead/c_*}
  set_term_check  {u_check/b_set_term*}           {u_check/c_*}
  tc_leader       {u_lead/c_*}                    {u_lead/d_*}
  tc_checker      {u_check/c_*}                   {u_check/d_*}
}

# STAGE_NAMES runs a subset, for a release without the address terms
set wanted {}
foreach {name from to} $stages {
  lappend wanted $name
}
if {[info exists ::env(STAGE_NAMES)]} {
  foreach name $::env(STAGE_NAMES) {
    if {$name ni $wanted} {
      puts "stage_slack: no stage $name"
      exit 2
    }
  }
  set wanted $::env(STAGE_NAMES)
}

foreach {name from to} $stages {
  if {$name ni $wanted} {
    continue
  }
  set starts [get_cells -quiet $from]
  set ends   [get_cells -quiet $to]
  if {[llength $starts] == 0 || [llength $ends] == 0} {
    puts "stage_slack: $name matches [llength $starts] start and [llength $ends] end cells"
    exit 2
  }
  set paths [find_timing_paths -path_delay max -from $starts -to $ends -group_path_count 1]
  if {[llength $paths] == 0} {
    puts [format "%-16s no path" $name]
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  puts [format "%-16s %8.1f ps  %s -> %s" $name $slack \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
