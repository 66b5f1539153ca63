# ------------------------------------------------------------------
# dir_slice_shift.sdc  scan shift mode constraints of dir_slice
# ------------------------------------------------------------------

# Units are ps and fF, as in the ASAP7 Liberty

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

create_clock -name clk      -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they take 10%
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram_32x46}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ------------------------------------------------------------------
# Test pins
# ------------------------------------------------------------------

# Test mode opens the clock gates and bypasses the reset synchronizers
set_case_analysis 1 [get_ports test_mode]
# Scan shift holds every flop on its chain
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------
# Port drive and load
# ------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ------------------------------------------------------------------
# Scan port budgets against the mean clock arrival
# ------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set main [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Scan chains, north edge. Chains 0 to 14 run on clk and chain 15 on
# ring_clk.
set scan_main_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set scan_main_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay  {*}$main -max 3000 $scan_main_in
set_input_delay  {*}$main -min 0    $scan_main_in
set_output_delay {*}$main -max 3000 $scan_main_out
set_output_delay {*}$main -min 0    $scan_main_out
set_input_delay  {*}$ring -max 3000 [get_ports {scan_in[15]}]
set_input_delay  {*}$ring -min 0    [get_ports {scan_in[15]}]
set_output_delay {*}$ring -max 3000 [get_ports {scan_out[15]}]
set_output_delay {*}$ring -min 0    [get_ports {scan_out[15]}]

# ------------------------------------------------------------------
# Functional ports
# ------------------------------------------------------------------

set functional_in  [get_ports {req_valid req_data[*] srsp_valid srsp_data[*] cmp_ready snp_ready l3_ready fill_in_valid fill_in_data[*] ring_in_valid ring_in_data[*] ring_node_id[*]}]
set functional_out [get_ports {req_ready srsp_ready cmp_valid cmp_data[*] snp_valid snp_data[*] l3_valid l3_data[*] fill_out_valid fill_out_data[*] fault_fatal fault_replay fault_ecc ring_out_valid ring_out_data[*]}]

# The tester holds the functional inputs still while scan enable keeps
# every flop on its chain, so they have no budget in shift. Each is
# bounded to one shift period instead.
set_max_delay 10000 -ignore_clock_latency -from $functional_in
# Held inputs have no hold relation to either clock
set_false_path -hold -from $functional_in
# Functional outputs follow the chains during shift and are not
# strobed, so they are bounded to one shift period as well
set_max_delay 10000 -ignore_clock_latency -to $functional_out
# Outputs that are not strobed have no hold relation
set_false_path -hold -to $functional_out

# ------------------------------------------------------------------
# Asynchronous inputs
# ------------------------------------------------------------------

# The bound of functional mode is one main clock period of the grade,
# 950 MHz unless ::dir_slice_grade names 850 (as in dir_slice_func.sdc)
if {![info exists ::dir_slice_grade]} {
    set ::dir_slice_grade 950
}
switch -- $::dir_slice_grade {
    850     { set func_period 1176 }
    950     { set func_period 1052.6 }
    default { error "dir_slice_shift.sdc: no grade $::dir_slice_grade" }
}

# rst_n is asynchronous, and keeps the bound of functional mode
set_max_delay $func_period -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no clock, so there is no hold relation to check
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n is asynchronous, and keeps the bound of functional mode
set_max_delay $func_period -ignore_clock_latency -from [get_ports ring_rst_n]
# ring_rst_n has no clock, so there is no hold relation to check
set_false_path -hold -from [get_ports ring_rst_n]

# ------------------------------------------------------------------
# clk and ring_clk crossings
# ------------------------------------------------------------------

# The clocks stay asynchronous in shift. Chains never cross between
# them, and functional crossings keep the bound of functional mode.
set_max_delay $func_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The clocks are asynchronous, so there is no hold relation to check
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# The same bound applies from clk to ring_clk
set_max_delay $func_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The clocks are asynchronous, so there is no hold relation to check
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
