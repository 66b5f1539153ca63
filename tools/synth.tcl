# ------------------------------------------------------------------
# synth.tcl  gatesyn synthesis of dir_slice on the restricted libraries
# ------------------------------------------------------------------

# Run as: gatesyn tools/synth.tcl  (settings come from the environment,
# see tools/tools.mk)
set top      $::env(SYNTH_TOP)
set libs     $::env(SYNTH_LIBS)
set macros   $::env(SYNTH_MACRO_LIBS)
set sources  $::env(SYNTH_SOURCES)
set includes $::env(SYNTH_INCLUDES)
set params   $::env(SYNTH_PARAMS)
set sdc      $::env(SYNTH_SDC)
set out      $::env(SYNTH_OUT)
set threads  $::env(SYNTH_THREADS)

set_thread_count $threads

# ------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------

# The first library sets the units, so the macros come last
read_liberty {*}$libs
read_liberty {*}$macros

# Flops map to DFFHQN only, which the flow swaps for SDFH after the
# floorplan. DFFHQx4 has no scan twin, scan cells are the flow's, and
# latches and negative-edge flops have no place in the design.
set_dont_use {
    DFFHQx4_ASAP7_75t_*
    DFFLQNx*_ASAP7_75t_*
    DFFLQx4_ASAP7_75t_*
    SDFH*_ASAP7_75t_*
    SDFL*_ASAP7_75t_*
    DHLx*_ASAP7_75t_*
    DLLx*_ASAP7_75t_*
}

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------

set read_options {}
foreach dir $includes {
    lappend read_options -include $dir
}
foreach param $params {
    lappend read_options -parameter $param
}
read_rtl -top $top {*}$read_options {*}$sources

# The two pipeline copies must stay apart, register for register
set_keep_hierarchy dir_pipe
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

link_design $top

# Instantiated clock gates stay, also where their enable is constant
set gates {}
foreach cell [get_cells -hierarchical *] {
    if {[string match ICGx* [get_property $cell ref_name]]} {
        lappend gates $cell
    }
}
if {[llength $gates]} {
    set_dont_touch $gates
}
puts "synth: [llength $gates] instantiated clock gates kept"

read_sdc -read_dir /opt/signoff $sdc

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

file mkdir $out
file delete -force $out/stages
synthesize -effort medium -stages $out/stages

# ------------------------------------------------------------------
# Results
# ------------------------------------------------------------------

write_netlist $out/$top.v
write_register_record $out/registers.tsv
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 > $out/timing.rpt
report_results
