# ----------------------------------------------------------------------
# eco_finish.tcl  final DEF and netlist of the spare-cell ECO
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_eco_stage [eco_file 14_eco_route]
set block [ord::get_db_block]

# Spare groups by zone: a group counts as used once any of its cells is
# off the tie net
set used_cells 0
set zone_total [dict create]
set zone_used [dict create]
set group_used [dict create]
foreach target [spare_targets $block] {
  dict incr zone_total [lindex $target 0 0]
}
foreach inst [$block getInsts] {
  if {![is_spare $inst] || [string match "*_tie" [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && ![string match "${spare_prefix}*_low" [$net getName]]} {
      incr used_cells
      regexp "^${spare_prefix}(\\d+)_" [$inst getName] -> number
      dict set group_used $number 1
      break
    }
  }
}
set index 0
foreach target [spare_targets $block] {
  if {[dict exists $group_used $index]} {
    dict incr zone_used [lindex $target 0 0]
  }
  incr index
}
dict for {zone total} $zone_total {
  set used [expr {[dict exists $zone_used $zone] ? [dict get $zone_used $zone] : 0}]
  puts [format "Spare groups %-11s %4d used %4d left" $zone $used [expr {$total - $used}]]
}
puts [format "Spare cells used %d" $used_cells]

# Share of flops on the scan chains
set flops 0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match "SDF*" $master]} {
    incr scan_flops
    incr flops
  } elseif {[string match "DFF*" $master] || [string match "ASYNC_DFF*" $master]} {
    if {![is_spare $inst] || [$inst findITerm CLK] eq "NULL" ||
        [string match "${spare_prefix}*_low" [[[$inst findITerm CLK] getNet] getName]] == 0} {
      incr flops
    }
  }
}
puts [format "Scan flops %d of %d flops, %.2f %%" $scan_flops $flops [expr {100.0 * $scan_flops / $flops}]]

write_def     [eco_file final def]
write_verilog -remove_cells $fill_cells [eco_file final v]
save_eco_stage 15_eco_finish
