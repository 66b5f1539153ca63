#!/usr/bin/env tclsh
# ------------------------------------------------------------------
# xreset_sim.tcl  four-state reset simulation of the slice
# ------------------------------------------------------------------

# Usage: tclsh scripts/xreset_sim.tcl -sources FILES -cells DIR
#            -macros FILES -out DIR
# FILES is the RTL or one netlist. The simulator command comes from the
# environment (SIM_CMD), and takes the bench's top module followed by
# its source files.
# Exit 0 on a pass, 1 on an unknown control output, 2 when the check
# cannot run.

proc stop {message} {
    puts stderr "xreset_sim: $message"
    puts "xreset_sim: ERROR"
    exit 2
}

set options [dict create -sources "" -cells "" -macros "" -out "" \
    -bench [file join [file dirname [info script]] .. tb xreset_tb.sv]]
if {[llength $argv] % 2} {
    stop "options come in pairs: $argv"
}
foreach {key value} $argv {
    if {![dict exists $options $key]} {
        stop "unknown option $key"
    }
    dict set options $key $value
}
foreach key {-sources -cells -out} {
    if {[dict get $options $key] eq ""} {
        stop "$key is required"
    }
}
if {![info exists ::env(SIM_CMD)] || [string trim $::env(SIM_CMD)] eq ""} {
    stop "SIM_CMD is not set"
}
set out_dir [file normalize [dict get $options -out]]
file mkdir $out_dir

proc read_file {path} {
    if {![file readable $path]} {
        stop "cannot read $path"
    }
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_file {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# ------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------

set design {}
set flavors [dict create]
foreach source [dict get $options -sources] {
    set text [read_file $source]
    foreach flavor {L SL} {
        if {[regexp "_ASAP7_75t_$flavor\\M" $text]} {
            dict set flavors $flavor 1
        }
    }
    lappend design [file normalize $source]
}

# The kit's models hold the regular threshold flavor only. Copies for
# the low and super-low flavors are written to the build folder with
# the module names changed. The primitives are guarded by defines, so
# each is compiled once.
set cells_dir [dict get $options -cells]
set kit_models [lsort [glob -nocomplain -directory $cells_dir asap7sc7p5t_*.v]]
if {[llength $kit_models] == 0} {
    stop "no cell models in $cells_dir"
}
lappend kit_models [file join $cells_dir empty.v]
set models $kit_models
foreach flavor [dict keys $flavors] {
    foreach model $kit_models {
        set copy [file join $out_dir models [file rootname [file tail $model]]_$flavor.v]
        file mkdir [file dirname $copy]
        write_file $copy [regsub -all {_ASAP7_75t_R\M} [read_file $model] "_ASAP7_75t_$flavor"]
        lappend models $copy
    }
}
foreach model [dict get $options -macros] {
    read_file $model
    lappend models [file normalize $model]
}

set bench [file normalize [dict get $options -bench]]
read_file $bench

# ------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------

set log [file join $out_dir xreset_sim.log]
set status [catch {exec {*}$::env(SIM_CMD) xreset_tb {*}$models {*}$design $bench >& $log}]
set sim_log [read_file $log]

set results {}
set verdict ""
set ready ""
set before ""
foreach line [split $sim_log \n] {
    set line [string trim $line]
    if {[regexp {^XRESET output (\S+) samples (\d+) unknown (\d+) first (-?[0-9.]+)$} $line -> name samples unknown first]} {
        lappend results [list $name $samples $unknown $first]
    } elseif {[regexp {^XRESET ready after release (-?\d+) cycles$} $line -> ready]} {
    } elseif {[regexp {^XRESET unknown before reset (\d+) cycles$} $line -> before]} {
    } elseif {[regexp {^XRESET (PASS|FAIL)$} $line -> word]} {
        set verdict $word
    } elseif {[string match XRESET* $line]} {
        stop "cannot parse the line '$line' of $log"
    }
}
if {$verdict eq ""} {
    puts stderr [join [lrange [split $sim_log \n] end-20 end] \n]
    stop "the simulation gave no verdict, see $log"
}

# Control outputs that the bench must report
set expected {req_ready srsp_ready cmp_valid snp_valid l3_valid fill_out_valid
              fault_fatal fault_replay fault_ecc ring_out_valid}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend expected "scan_out\[$chain\]"
}
set reported [lmap item $results {lindex $item 0}]
if {[lsort $reported] ne [lsort $expected]} {
    stop "the bench reported '$reported', not the control outputs"
}

# ------------------------------------------------------------------
# Results
# ------------------------------------------------------------------

puts [format "%-16s %-8s %-8s %-12s %s" Output Samples Unknown "First (ns)" Result]
set failed 0
foreach item $results {
    lassign $item name samples unknown first
    set result PASS
    if {$samples == 0 || $unknown != 0} {
        set result FAIL
        set failed 1
    }
    if {$first < 0} {
        set first -
    }
    puts [format "%-16s %-8d %-8d %-12s %s" $name $samples $unknown $first $result]
}
puts "xreset_sim: control outputs unknown in $before cycles before the reset"
puts "xreset_sim: req_ready rose $ready cycles after the release"

if {$status != 0 && $verdict eq "PASS"} {
    stop "the simulation ended with an error after its verdict, see $log"
}
if {$failed || $verdict ne "PASS" || $status != 0} {
    puts "xreset_sim: FAIL"
    exit 1
}
puts "xreset_sim: PASS"
