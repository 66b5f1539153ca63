# ----------------------------------------------------------------------
# global_place.tcl  timing-driven global placement
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage 3_scan_swap
set_routing_layers -signal $signal_layers -clock $clock_layers

# Band blockage for global placement alone. The empty band region does
# not keep the shared logic out of the band, which then filled to 43%
# at placement and 50% once routed. A partial blockage holds the placer
# to a lower density there. It is removed before legalization, because
# the placement check reports the fixed taps beneath a partial blockage,
# and the soft blockage of the next stage takes over.
set block [ord::get_db_block]
set band_blockages {}
foreach box [[$block findRegion band] getBoundaries] {
  set blockage [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  $blockage setMaxDensity $band_place_density
  lappend band_blockages $blockage
}

global_placement \
  -density      $place_density \
  -timing_driven \
  -pad_left     1 \
  -pad_right    1

foreach blockage $band_blockages {
  odb::dbBlockage_destroy $blockage
}

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 4_global_place
