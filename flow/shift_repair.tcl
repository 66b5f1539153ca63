# ----------------------------------------------------------------------
# shift_repair.tcl  hold repair in scan shift
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

# Shift mode times the scan ports against the tree's mean arrival and
# holds scan_en high, so the paths from the scan inputs and along the
# chains get their own hold repair. Setup in shift has a 10 ns period.
set ::clock_tree_built 1
load_stage 8_cts_repair {slow fast} $shift_sdc_file
set_routing_layers -signal $signal_layers -clock $clock_layers

estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin

# ----------------------------------------------------------------------
# Scan inputs
# ----------------------------------------------------------------------

# The scan inputs are timed against one register near the mean arrival,
# and a chain head behind a clock gate can be clocked 25 to 45 ps later
# than that register once routed. A 15 ps margin on the estimates left
# scan_in[1] 10 ps short of hold at the fast corner, and 40 ps left the
# head behind an R0 capture gate 8 ps short (clocked 43 ps late), so
# every load of a scan input's buffer gets buffers in front of it until
# its path has the wider margin below. Scan inputs are only timed in
# shift, at a 10 ns period, so the buffers cost no functional slack.
set scan_in_margin 70
set scan_in_buffer BUFx2_ASAP7_75t_R
set block [ord::get_db_block]
set added 0
foreach port [get_ports scan_in*] {
  set port_net [[$block findBTerm [get_full_name $port]] getNet]
  foreach iterm [$port_net getITerms] {
    set head_net [[[$iterm getInst] findITerm Y] getNet]
    foreach load [$head_net getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      set pin [get_pins [$load getName /]]
      for {set count 0} {$count < 6} {incr count} {
        if {[get_property $pin slack_min] >= $scan_in_margin} {
          break
        }
        set name scan_in_hold_[incr added]
        insert_buffer -net [[$load getNet] getName] -load_pins [list [$load getName /]] \
          -buffer_cell $scan_in_buffer -buffer_name $name -net_name ${name}_net
        estimate_parasitics -placement
      }
      puts [format "Scan input load %-44s hold slack %6.1f ps, %d buffers" [$load getName /] \
        [get_property $pin slack_min] $count]
    }
  }
}
detailed_placement -max_displacement $detail_max_disp
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

save_stage 9_shift_repair
