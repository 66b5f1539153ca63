# ----------------------------------------------------------------------
# eco_hold_slow.tcl  routed hold buffers, shift mode at SS
# ----------------------------------------------------------------------

set hold_corner slow
set hold_from   18_eco_hold_fast
set hold_to     18_eco_hold_slow
source [file join [file dirname [info script]] eco_hold_body.tcl]
