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

# A new scan flop joins the shortest chain, just ahead of that chain's
# flop nearest to it, so the chains stay within 2% of each other. The
# chains were stitched by place, and the nearest 40 flops of the replay
# area all lay on one or two chains, which then grew by 80 flops. The
# count bounds the flops looked at (0: all of the clock domain).
set eco_chain_choices  0

# New flops that a clock leaf may take. A twin joins its first copy's
# leaf while that has room, else the nearest leaf with room.
set eco_leaf_growth    3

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
