#!/usr/bin/env tclsh
# ------------------------------------------------------------------
# bench_assert_sim.tcl  bench runs with RTL assertions, four states
# ------------------------------------------------------------------

# Usage: tclsh scripts/bench_assert_sim.tcl -cells DIR -out DIR
#            [-design FILE] [-replace {FILE COPY}]
# Runs every bench run of the design file (design.json unless -design
# names another) in the four-state simulator, which
# evaluates the RTL's assertions (the sign-off bench builds without
# them). The simulator command comes from SIM_CMD. -replace swaps one
# RTL file for a copy, for the broken-input case.
# Exit 0 when every run ends in BENCH PASS with no failed assertion,
# 1 when a run fails, 2 when the check cannot run.

package require json

proc stop {message} {
    puts stderr "bench_assert_sim: $message"
    puts "bench_assert_sim: ERROR"
    exit 2
}

set options [dict create -cells "" -out "" -replace "" -design design.json]
if {[llength $argv] % 2} {
    stop "options come in pairs: $argv"
}
foreach {key value} $argv {
    if {![dict exists $options $key]} {
        stop "unknown option $key"
    }
    dict set options $key $value
}
foreach key {-cells -out} {
    if {[dict get $options $key] eq ""} {
        stop "$key is required"
    }
}
if {![info exists ::env(SIM_CMD)] || [string trim $::env(SIM_CMD)] eq ""} {
    stop "SIM_CMD is not set"
}
set out_dir [file normalize [dict get $options -out]]
file mkdir $out_dir

# ------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------

set design_file [dict get $options -design]
if {![file readable $design_file]} {
    stop "cannot read $design_file"
}
set channel [open $design_file r]
set design [json::json2dict [read $channel]]
close $channel

set sources [dict get $design files]
set replace [dict get $options -replace]
if {$replace ne ""} {
    lassign $replace original copy
    set index [lsearch -exact $sources $original]
    if {$index < 0} {
        stop "$original is not a source"
    }
    set sources [lreplace $sources $index $index $copy]
}
foreach macro [dict get $design macros] {
    lappend sources tb/models/$macro.v
}
set cells [glob -nocomplain [file join [dict get $options -cells] *_RVT_*.v]]
if {[llength $cells] == 0} {
    stop "no cell models in [dict get $options -cells]"
}
set bench [dict get $design bench]
set sources [concat $sources $cells [dict get $bench files]]
foreach source $sources {
    if {![file readable $source]} {
        stop "cannot read $source"
    }
}
set period [dict get [lindex [dict get $design clocks] 0] period_ns]

# ------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------

set failed 0
foreach plusargs [dict get $bench plusargs] {
    set name [string map {+ "" " " , = -} $plusargs]
    set log [file join $out_dir $name.log]
    set command [concat $::env(SIM_CMD) [dict get $bench top] --timescale 1ns/1ps \
        $sources $plusargs +period_ns=$period]
    set status [catch {exec {*}$command > $log 2>@1} message]
    set channel [open $log r]
    set text [read $channel]
    close $channel
    set asserts [regexp -all {AssertFail} $text]
    set verdict ""
    foreach line [split $text \n] {
        if {[regexp {^BENCH (PASS|FAIL)} $line -> word]} {
            set verdict $word
        }
    }
    if {$verdict eq ""} {
        puts [format "%-24s ERROR (no BENCH line)" $plusargs]
        incr failed
    } elseif {$status || $asserts || $verdict ne "PASS"} {
        puts [format "%-24s FAIL (bench %s, %d failed assertions)" $plusargs $verdict $asserts]
        incr failed
    } else {
        puts [format "%-24s pass" $plusargs]
    }
}

if {$failed} {
    puts "bench_assert_sim: FAIL ($failed runs)"
    exit 1
}
puts "bench_assert_sim: PASS"
