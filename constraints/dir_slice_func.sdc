# ------------------------------------------------------------------
# dir_slice_func.sdc  functional mode constraints of dir_slice
# ------------------------------------------------------------------

# Units are ps and fF, as in the ASAP7 Liberty

# ------------------------------------------------------------------
# Grades
# ------------------------------------------------------------------

# The slice comes in two speed grades of one RTL: 950 MHz, which this
# file gives unless ::dir_slice_grade names another, and 850 MHz. The
# chip budgets each interface as a share of the main clock period, so
# the 950 MHz budgets are the 850 MHz ones scaled by 1052.6/1176 and
# rounded up to the next picosecond (specification, section 8).
if {![info exists ::dir_slice_grade]} {
    set ::dir_slice_grade 950
}
switch -- $::dir_slice_grade {
    850 {
        set clk_period    1176
        set cluster_delay 530
        set l3_delay      640
        set fill_delay    590
    }
    950 {
        set clk_period    1052.6
        set cluster_delay 475
        set l3_delay      573
        set fill_delay    529
    }
    default {
        error "dir_slice_func.sdc: no grade $::dir_slice_grade"
    }
}

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

create_clock -name clk      -period $clk_period [get_ports clk]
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

# The flow may leave the test pins free, so that shift paths are
# repaired for hold along with the functional ones
if {![info exists ::sdc_test_pins_free] || !$::sdc_test_pins_free} {
    # Test mode is off in functional operation
    set_case_analysis 0 [get_ports test_mode]
    # Scan shift is off in functional operation
    set_case_analysis 0 [get_ports scan_en]
}

# ------------------------------------------------------------------
# Port drive and load
# ------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ------------------------------------------------------------------
# Port budgets against the mean clock arrival
# ------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set main [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Cluster interface, south edge
set cluster_in  [get_ports {req_valid req_data[*] srsp_valid srsp_data[*] cmp_ready snp_ready}]
set cluster_out [get_ports {req_ready srsp_ready cmp_valid cmp_data[*] snp_valid snp_data[*]}]
set_input_delay  {*}$main -max $cluster_delay $cluster_in
set_input_delay  {*}$main -min 0   $cluster_in
set_output_delay {*}$main -max $cluster_delay $cluster_out
set_output_delay {*}$main -min 0   $cluster_out

# L3 requests, north edge
set l3_in  [get_ports l3_ready]
set l3_out [get_ports {l3_valid l3_data[*]}]
set_input_delay  {*}$main -max $l3_delay $l3_in
set_input_delay  {*}$main -min 0   $l3_in
set_output_delay {*}$main -max $l3_delay $l3_out
set_output_delay {*}$main -min 0   $l3_out

# Fill bus, west to east
set fill_in  [get_ports {fill_in_valid fill_in_data[*]}]
set fill_out [get_ports {fill_out_valid fill_out_data[*]}]
set_input_delay  {*}$main -max $fill_delay $fill_in
set_input_delay  {*}$main -min 0   $fill_in
set_output_delay {*}$main -max $fill_delay $fill_out
set_output_delay {*}$main -min 0   $fill_out

# Faults, north edge
set fault_out [get_ports {fault_fatal fault_replay fault_ecc}]
set_output_delay {*}$main -max $fill_delay $fault_out
set_output_delay {*}$main -min 0   $fault_out

# Register ring, north edge, on its own clock
set ring_in  [get_ports {ring_in_valid ring_in_data[*] ring_node_id[*]}]
set ring_out [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay  {*}$ring -max 4000 $ring_in
set_input_delay  {*}$ring -min 0    $ring_in
set_output_delay {*}$ring -max 4000 $ring_out
set_output_delay {*}$ring -min 0    $ring_out

# ------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------

# Scan enable is held low in functional operation, so no flop samples
# scan_in and scan_out carries no data. The ports have no budget in
# this mode and are bounded to one main clock period instead.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {scan_in[*]}]
# A held scan input has no hold relation to either clock
set_false_path -hold -from [get_ports {scan_in[*]}]
# Each scan output passes an AND gate with test_mode, so with test_mode
# held low it is constant and has no path. Only while the flow leaves the
# test pins free does a path reach it, and it is bounded like the inputs.
if {[info exists ::sdc_test_pins_free] && $::sdc_test_pins_free} {
    # The scan outputs are bounded like the inputs
    set_max_delay $clk_period -ignore_clock_latency -to [get_ports {scan_out[*]}]
    # Scan outputs are not strobed in functional operation
    set_false_path -hold -to [get_ports {scan_out[*]}]
}

# ------------------------------------------------------------------
# Asynchronous inputs
# ------------------------------------------------------------------

# rst_n asserts asynchronously and is released through reset_sync.
# Its wire is bounded to one main clock period so that assertion
# reaches every synchronizer within a cycle, and it has no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no clock, so there is no hold relation to check
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n asserts asynchronously and is released through its own
# reset_sync, bounded like rst_n
set_max_delay $clk_period -ignore_clock_latency -from [get_ports ring_rst_n]
# ring_rst_n has no clock, so there is no hold relation to check
set_false_path -hold -from [get_ports ring_rst_n]

# ------------------------------------------------------------------
# clk and ring_clk crossings
# ------------------------------------------------------------------

# The ring handshake passes its request and acknowledge through
# two-flop synchronizers. Address, write flag, data and their parity are
# held stable until the acknowledge, and the read data and its parity
# while the acknowledge is high. The held data must settle within the
# first period of the receiving synchronizer, so every path between the
# two clocks is bounded to one main clock period.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The clocks are asynchronous, so there is no hold relation to check
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# The same bound applies from clk to ring_clk
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The clocks are asynchronous, so there is no hold relation to check
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
