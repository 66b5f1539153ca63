# ----------------------------------------------------------------------
# global_place.tcl  timing-driven global placement
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage 3_scan_swap
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement \
  -density      $place_density \
  -timing_driven \
  -pad_left     1 \
  -pad_right    1

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 4_global_place
