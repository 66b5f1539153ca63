# ----------------------------------------------------------------------
# eco_hold_fast.tcl  routed hold buffers, shift mode at FF
# ----------------------------------------------------------------------

set hold_corner fast
set hold_from   17_eco_route
set hold_to     18_eco_hold_fast
source [file join [file dirname [info script]] eco_hold_body.tcl]
