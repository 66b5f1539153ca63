# ------------------------------------------------------------------
# eco_synth.tcl  gatesyn mapping of the ECO patch onto spare cells
# ------------------------------------------------------------------

# Run as: gatesyn tools/eco_synth.tcl  (settings come from the
# environment, see tools/eco.mk)
set top     $::env(ECO_SYNTH_TOP)
set libs    $::env(ECO_SYNTH_LIBS)
set cells   $::env(ECO_SYNTH_CELLS)
set sources $::env(ECO_SYNTH_SOURCES)
set out     $::env(ECO_SYNTH_OUT)
set period  $::env(ECO_SYNTH_PERIOD)

set_thread_count 1

# Only the masters of the spare groups may be used
read_liberty {*}$libs
set_dont_use *
unset_dont_use $cells

read_rtl -top $top {*}$sources
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
link_design $top

file mkdir $out
synthesize -effort medium -period $period

write_netlist $out/$top.v
report_cell_usage > $out/cells.rpt
report_cell_usage
