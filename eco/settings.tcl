# ----------------------------------------------------------------------
# settings.tcl  settings of the functional ECO stages
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------

set eco_dir            [file normalize [flow_env ECO_BUILD_DIR [file join $repo_root build eco]]]
set eco_start          [file join $build_dir 12_finish.odb]
set eco_start_cells    [file join $eco_dir start_cells.txt]
set eco_reroute_nets   [file join $eco_dir reroute_nets.txt]

# ----------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------

# New module instances that copy an existing one, as pairs of the copy
# and the original. A copied register starts beside its original and
# takes its clock leaf.
set eco_twins          {u_compare_twin u_compare  u_replay.u_seq_twin u_replay}

# ----------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------

set eco_max_disp       {40 20}
# Repair runs on placement estimates, which read the new paths about 45 ps
# faster than the routed layout did in the first ECO run, and new scan
# links lost about 6 ps of hold there. The margins cover both.
set eco_hold_margin    25
set eco_setup_margin   50

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

set eco_diode_cell     {}
set eco_antenna_rounds 3

# Hold ends that keep less than this after routing, on the router's own
# extraction in shift mode at FF, which read the release layout's worst
# hold 7 ps under sign-off's, get a buffer
set eco_route_hold_target 12
set eco_hold_cell      BUFx2_ASAP7_75t_R
