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
set eco_hold_margin    15
set eco_setup_margin   0

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

set eco_diode_cell     {}
set eco_antenna_rounds 3
