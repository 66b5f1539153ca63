# ----------------------------------------------------------------------
# settings.tcl  physical flow settings by stage
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Design and files
# ----------------------------------------------------------------------

set design_name        dir_slice
set repo_root          [file normalize [file join [file dirname [info script]] ..]]
set platform_dir       [file join $::env(FLOW_HOME) platforms asap7]

proc flow_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set build_dir          [file normalize [flow_env FLOW_BUILD_DIR  [file join $repo_root build flow]]]
set netlist_file       [file normalize [flow_env FLOW_NETLIST    [file join $repo_root build synth dir_slice.v]]]
set sdc_file           [file normalize [flow_env FLOW_SDC        [file join $repo_root constraints dir_slice_func.sdc]]]
set shift_sdc_file     [file normalize [flow_env FLOW_SHIFT_SDC  [file join $repo_root constraints dir_slice_shift.sdc]]]
set restricted_libs    [file normalize [flow_env FLOW_LIBS       [file join $repo_root build libs]]]
set thread_count       [flow_env FLOW_THREADS 8]

# ----------------------------------------------------------------------
# Technology
# ----------------------------------------------------------------------

set tech_lef           [file join $platform_dir lef asap7_tech_1x_201209.lef]
set cell_lefs          [list \
  [file join $platform_dir lef asap7sc7p5t_28_R_1x_220121a.lef] \
  [file join $platform_dir lef asap7sc7p5t_28_L_1x_220121a.lef] \
  [file join $platform_dir lef asap7sc7p5t_28_SL_1x_220121a.lef]]
set macro_lefs         [list \
  [file join $platform_dir lef fakeram_256x64.lef] \
  [file join $platform_dir lef fakeram_32x46.lef]]
set macro_libs         [list \
  [file join $platform_dir lib NLDM fakeram_256x64.lib] \
  [file join $platform_dir lib NLDM fakeram_32x46.lib]]
set site_name          asap7sc7p5t
set row_height         0.270
set site_width         0.054
set tap_cell           TAPCELL_ASAP7_75t_R

# Kit cells that the approved list removes, used only until the
# restricted libraries exist.
set kit_dont_use       {*xp*_ASAP7_75t_* *x1p*_ASAP7_75t_* *x2p*_ASAP7_75t_*
                        *x3p*_ASAP7_75t_* *x4p*_ASAP7_75t_* *x5p*_ASAP7_75t_*
                        *x6p*_ASAP7_75t_* ICG*_ASAP7_75t_SL DHL*_ASAP7_75t_SL
                        DLL*_ASAP7_75t_SL DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL
                        ASYNC_DFF*_ASAP7_75t_SL}

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# Macros and supply straps of release 1.1, which the floorplan check
# holds the layout to, generated from that layout's DEF
set frozen_floorplan   [file join $repo_root flow frozen floorplan.txt]

set core_utilization   0.52
set core_aspect        1.6
set core_margin        2.16
set placement_grid     2.16

# Outline frozen at RTL freeze. Empty values size the core from the
# netlist instead.
set core_width         248.400
set core_height        155.520

set dir_master         fakeram_256x64
set replay_master      fakeram_32x46
set dir_pattern        {u_array[./]g_way\\?\[([0-9]+)\\?\][./]u_half([01])[./]u_ram$}
set replay_pattern     {u_replay[./]u_rec([0-9]+)[./]u_ram$}

set macro_halo         1.08
set pin_channel        8.0
set center_channel     28.0
set band_height        19.44
set band_density       40
set region_density     0.55

# The fill stages leave room beside their flops for the hold buffers
# that the inputs need, since the west and east ends of the band are
# clocked late against the tree's mean arrival.
set fill_density       0.30

# Placement regions as name patterns. Cells without a matching name join
# a region when every register in their fan-out belongs to it.
set region_patterns    {
  lead     {^u_lead[./]}
  check    {^u_check[./]}
  fill_a   {^u_fill_a[./]}
  fill_b   {^u_fill_b[./]}
  ring     {^u_ring[./] ^u_regs[./] ^u_outq[./]u_l3[./]}
}
set cone_regions       {lead check ring}
set way_pattern        {^u_array[./]g_way\\?\[([0-9]+)\\?\][./]}

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

# Every pin keeps its layer and shape from release 1.1, whose abstract
# the chip integrates. The table is generated from that layout's DEF.
set pin_file           [file join $repo_root flow frozen pins.txt]
set pins_south         {req_* srsp_* cmp_* snp_* clk rst_n}
set pins_north         {l3_* ring_* fault_* scan_* test_mode}
set pins_west          {fill_in_*}
set pins_east          {fill_out_*}

# ----------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------

set spare_prefix       spare_
set spare_group        {inv0  INVx1_ASAP7_75t_R    inv1  INVx1_ASAP7_75t_R
                        nand0 NAND2x1_ASAP7_75t_R  nand1 NAND2x1_ASAP7_75t_R
                        nor0  NOR2x1_ASAP7_75t_R   nor1  NOR2x1_ASAP7_75t_R
                        mux   AO22x1_ASAP7_75t_R   aoi   AOI21x1_ASAP7_75t_R
                        oai   OAI21x1_ASAP7_75t_R  buf   BUFx2_ASAP7_75t_R
                        flop  SDFHx1_ASAP7_75t_R}
set spare_tie          TIELOx1_ASAP7_75t_R
set spare_clock        clk

# Grid pitches across and up in um, dense in the south and the central
# channel, sparse in the side strips and pin channels
set spare_dense_pitch  {10.8 8.64}
set spare_sparse_pitch {21.6 17.28}

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------

set rail_width         0.018
set strap_width        1.600
set strap_spacing      1.200
set m9_pitch           10.8
set m9_pair_gap        2.4
set grid_macro_halo    0.54
set m8_resistance      8.4e-3
set m9_resistance      8.9e-3

# Via arrays in the stacks down to M2 and M4 are spread beyond the
# kit's default cut pitch to keep the cut spacing rules. A stack's M7
# pad spans its cut columns across M7's direction, and the deck takes
# only widths up to 640 nm that are not an even multiple of the 32 nm
# minimum width. At 0.34 um (1.07 um pads) every stack broke the upper
# bound, and at 0.16 um the pads of two and four columns (192 and
# 512 nm) broke the multiple rule. At 0.17 um they are 202, 372 and
# 542 nm wide.
set stack_cut_pitch    {0.17 0.08}

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

set scan_chains_clk    15
set scan_chain_ring    15
set scan_flop_map      {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_en_port       scan_en
set scan_in_port       scan_in
set scan_out_port      scan_out
set test_mode_port     test_mode
set scan_gate_cell     AND2x2_ASAP7_75t_R

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

set place_density      0.70
set band_place_density 30
set detail_max_disp    {500 100}
set repair_max_fanout  24
set port_buffer        BUFx2_ASAP7_75t_R

# ----------------------------------------------------------------------
# Routing layers and clock tree
# ----------------------------------------------------------------------

set signal_layers      M2-M7
set clock_layers       M4-M7
set clock_wire_layer   M5
set cts_buffers        {BUFx12f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx4f_ASAP7_75t_R}
set cts_root_buffer    BUFx12f_ASAP7_75t_R

# Port registers of port_clock that the tree stage moves to branches of
# their own, by the ports of each group. Offsets from the mean arrival and
# slews are in ps on the slow-corner estimates, spans in um. A port
# register further from the mean than port_leaf_offset moves, and no
# other may move beyond the offset, or beyond its own offset, by more
# than port_leaf_harm. A leaf takes at most port_leaf_sinks registers
# within port_leaf_span, and a branch's leaves lie within
# port_branch_span. The leaves' clock pins stay under port_leaf_slew,
# and the net that feeds a branch may gain port_feed_slew at its loads.
# The nearest port_feed_nearby nets of the tree are tried besides those
# above the registers.
set port_clock         clk
set port_groups        {
  cluster  {req_* srsp_* cmp_* snp_*}
  l3       {l3_*}
  fill     {fill_in_* fill_out_*}
  fault    {fault_*}
  scan     {scan_in* scan_out*}
}
set port_leaf_offset   12
set port_leaf_harm     4
set port_leaf_sinks    16
set port_leaf_span     20
set port_branch_span   60
set port_leaf_slew     45
set port_feed_slew     10
set port_feed_nearby   6
set port_leaf_masters  {BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx4f_ASAP7_75t_R}
set port_leaf_passes   5

set route_adjustment   0.25
set slew_margin        15

# Slacks and margins in ps, the unit of the libraries. Repair meets
# setup with 40 ps in hand on its estimates, because with none the
# extracted layout of release 1.2 kept only 37 ps at SS, on the ingress
# reload and the EC stage.
set route_slack_limit  60
set hold_margin        15
set setup_margin       40

set fill_cells         {FILLER_ASAP7_75t_R   FILLERxp5_ASAP7_75t_R
                        FILLER_ASAP7_75t_L   FILLERxp5_ASAP7_75t_L
                        FILLER_ASAP7_75t_SL  FILLERxp5_ASAP7_75t_SL}
