#!/usr/bin/env tclsh
# ------------------------------------------------------------------
# scan_shift_sim.tcl  scan shift simulation of the routed netlist
# ------------------------------------------------------------------

# Usage: tclsh scripts/scan_shift_sim.tcl -netlist FILE -cells DIR
#            -macros FILES -out DIR [-top NAME] [-chains N]
# The simulator command comes from the environment (SIM_CMD), and takes
# the bench's top module followed by its source files.
# Exit 0 on a pass, 1 on a failed chain, 2 when the check cannot run.

proc stop {message} {
    puts stderr "scan_shift_sim: $message"
    puts "scan_shift_sim: ERROR"
    exit 2
}

set options [dict create -netlist "" -cells "" -macros "" -out "" -top dir_slice -chains 16 \
    -bench [file join [file dirname [info script]] .. tb scan_shift_tb.sv]]
if {[llength $argv] % 2} {
    stop "options come in pairs: $argv"
}
foreach {key value} $argv {
    if {![dict exists $options $key]} {
        stop "unknown option $key"
    }
    dict set options $key $value
}
foreach key {-netlist -cells -out} {
    if {[dict get $options $key] eq ""} {
        stop "$key is required"
    }
}
if {![info exists ::env(SIM_CMD)] || [string trim $::env(SIM_CMD)] eq ""} {
    stop "SIM_CMD is not set"
}
set chain_count [dict get $options -chains]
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
# Netlist
# ------------------------------------------------------------------

set netlist [file normalize [dict get $options -netlist]]
set text [read_file $netlist]
if {![regexp "module\\s+[dict get $options -top]\\s*\\(" $text]} {
    stop "no module [dict get $options -top] in $netlist"
}

# Scan inputs and the buffers and inverters that may sit between a
# register and the next scan input, keyed by net.
set si_loads [dict create]
set path_loads [dict create]
set scan_flops [dict create]
set masters [dict create]
set statement {\n\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+ |[A-Za-z_][A-Za-z0-9_$]*)\s*\(([^;]*)\);}
foreach {all cell inst pins} [regexp -all -inline $statement $text] {
    dict set masters $cell 1
    if {![regexp {^(SDF|BUF|CKBUF|HB|INV|CKINV|AND2|NAND2)} $cell]} {
        continue
    }
    set inst [string trim $inst]
    set connections [dict create]
    foreach {all pin net} [regexp -all -inline {\.([A-Za-z0-9_]+)\s*\(\s*(\\\S+ |[^()\s]+)\s*\)} $pins] {
        dict set connections $pin [string trim $net]
    }
    if {[string match SDF* $cell]} {
        foreach pin {SI QN} {
            if {![dict exists $connections $pin]} {
                stop "scan flop $inst has no $pin connection"
            }
        }
        dict set scan_flops $inst [dict get $connections QN]
        dict lappend si_loads [dict get $connections SI] $inst
    } elseif {[regexp {^N?AND2} $cell] && ![dict exists $connections Y]} {
        # A spare gate's output is left open and carries no chain
        continue
    } elseif {[regexp {^N?AND2} $cell]} {
        # The gate that holds a scan output low in functional mode passes
        # the chain in test mode, whichever input the chain takes. Timing
        # repair may rebuild it as a NAND2 with an inverter behind it.
        set invert [string match NAND2* $cell]
        foreach pin {A B} {
            dict lappend path_loads [dict get $connections $pin] [list [dict get $connections Y] $invert]
        }
    } elseif {[dict exists $connections A] && [dict exists $connections Y]} {
        set invert [regexp {^(INV|CKINV)} $cell]
        dict lappend path_loads [dict get $connections A] [list [dict get $connections Y] $invert]
    }
}
foreach {all target source} [regexp -all -inline {\n\s*assign\s+(\S+)\s*=\s*(\S+)\s*;} $text] {
    dict lappend path_loads $source [list $target 0]
}
unset text
if {[dict size $scan_flops] == 0} {
    stop "no scan flop in $netlist"
}

# ------------------------------------------------------------------
# Chain trace
# ------------------------------------------------------------------

# Scan inputs and the scan output reached from a net through buffers
# and inverters, each with the inversion on the way.
proc reached {net chain} {
    set found {}
    set queue [list [list $net 0]]
    set seen [dict create]
    while {[llength $queue] > 0} {
        set next {}
        foreach item $queue {
            lassign $item current invert
            if {[dict exists $seen $current]} {
                continue
            }
            dict set seen $current 1
            if {$current eq "scan_out\[$chain\]"} {
                lappend found [list port $current $invert]
            }
            if {[dict exists $::si_loads $current]} {
                foreach inst [dict get $::si_loads $current] {
                    lappend found [list flop $inst $invert]
                }
            }
            if {[dict exists $::path_loads $current]} {
                foreach load [dict get $::path_loads $current] {
                    lassign $load output inverting
                    lappend next [list $output [expr {$invert ^ $inverting}]]
                }
            }
        }
        set queue $next
    }
    return $found
}

set chains {}
set members [dict create]
set trace_errors {}
set on_chain [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net "scan_in\[$chain\]"
    set length 0
    set invert 0
    while 1 {
        set found [reached $net $chain]
        if {[llength $found] != 1} {
            set names [lmap item $found {lindex $item 1}]
            lappend trace_errors "chain $chain: net $net after $length flops reaches [llength $found] scan inputs or outputs ($names)"
            set length -1
            break
        }
        lassign [lindex $found 0] kind name inverting
        set invert [expr {$invert ^ $inverting}]
        if {$kind eq "port"} {
            break
        }
        if {[dict exists $on_chain $name]} {
            lappend trace_errors "chain $chain: flop $name is already on chain [dict get $on_chain $name]"
            set length -1
            break
        }
        dict set on_chain $name $chain
        dict lappend members $chain $name
        incr length
        # The scan flop has only QN, so every stage inverts
        set invert [expr {$invert ^ 1}]
        set net [dict get $scan_flops $name]
    }
    lappend chains [list $chain $length $invert]
}

set off_chain [expr {[dict size $scan_flops] - [dict size $on_chain]}]
if {$off_chain != 0 && [llength $trace_errors] == 0} {
    lappend trace_errors "$off_chain of [dict size $scan_flops] scan flops are on no chain"
}

set order "# Written by scripts/scan_shift_sim.tcl from $netlist\n"
dict for {chain names} $members {
    foreach name $names {
        append order "$chain $name\n"
    }
}
write_file [file join $out_dir chain_order.txt] $order

# ------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------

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
set sources $kit_models
foreach flavor {L SL} {
    if {![llength [lsearch -all -inline -regexp [dict keys $masters] "_ASAP7_75t_${flavor}\$"]]} {
        continue
    }
    foreach model $kit_models {
        set copy [file join $out_dir models [file rootname [file tail $model]]_$flavor.v]
        file mkdir [file dirname $copy]
        write_file $copy [regsub -all {_ASAP7_75t_R\M} [read_file $model] "_ASAP7_75t_$flavor"]
        lappend sources $copy
    }
}
foreach model [dict get $options -macros] {
    read_file $model
    lappend sources [file normalize $model]
}

# ------------------------------------------------------------------
# Bench
# ------------------------------------------------------------------

set lengths [lmap item $chains {expr {max([lindex $item 1], 0)}}]
set inverts [lmap item $chains {lindex $item 2}]
set package "// Written by scripts/scan_shift_sim.tcl from $netlist\n"
append package "`timescale 1ns/1ps\n"
append package "package scan_chains_pkg;\n"
append package "  localparam int CHAINS = $chain_count;\n"
append package "  localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};\n"
append package "  localparam bit INVERT \[CHAINS\] = '{[join $inverts {, }]};\n"
append package "endpackage\n"
write_file [file join $out_dir scan_chains_pkg.sv] $package

set bench [file normalize [dict get $options -bench]]
read_file $bench
set sources [concat [list [file join $out_dir scan_chains_pkg.sv]] $sources [list $netlist $bench]]

set log [file join $out_dir scan_shift_sim.log]
set simulated 0
if {[llength $trace_errors] == 0} {
    set simulated 1
    set status [catch {exec {*}$::env(SIM_CMD) scan_shift_tb {*}$sources >& $log}]
    set sim_log [read_file $log]
}

# ------------------------------------------------------------------
# Results
# ------------------------------------------------------------------

set results [dict create]
set verdict ""
if {$simulated} {
    foreach line [split $sim_log \n] {
        if {[regexp {^SCAN chain\s+(\d+)\s+length\s+(\d+)\s+compared\s+(\d+)\s+mismatches\s+(\d+)\s+first\s+(-?\d+)$} \
                [string trim $line] -> chain length compared mismatches first]} {
            dict set results $chain [list $length $compared $mismatches $first]
        } elseif {[regexp {^SCAN (PASS|FAIL)$} [string trim $line] -> word]} {
            set verdict $word
        } elseif {[string match SCAN* [string trim $line]]} {
            stop "cannot parse the line '[string trim $line]' of $log"
        }
    }
}

puts [format "%-6s %-7s %-7s %-10s %-11s %s" Chain Length Invert Compared Mismatches Result]
set failed 0
foreach item $chains {
    lassign $item chain length invert
    if {$length < 0} {
        puts [format "%-6d %-7s %-7s %-10s %-11s %s" $chain - - - - "FAIL (trace)"]
        set failed 1
        continue
    }
    if {!$simulated} {
        puts [format "%-6d %-7d %-7d %-10s %-11s %s" $chain $length $invert - - "not simulated"]
        continue
    }
    if {![dict exists $results $chain]} {
        puts [format "%-6d %-7d %-7d %-10s %-11s %s" $chain $length $invert - - "FAIL (no result)"]
        set failed 1
        continue
    }
    lassign [dict get $results $chain] sim_length compared mismatches first
    set result PASS
    if {$sim_length != $length || $compared == 0 || $mismatches != 0} {
        set result "FAIL (first mismatch at shift $first)"
        set failed 1
    }
    puts [format "%-6d %-7d %-7d %-10d %-11d %s" $chain $length $invert $compared $mismatches $result]
}
foreach error $trace_errors {
    puts "scan_shift_sim: $error"
}
puts "scan_shift_sim: [dict size $scan_flops] scan flops, [dict size $on_chain] on chains"

if {[llength $trace_errors] > 0} {
    puts "scan_shift_sim: FAIL"
    exit 1
}
if {$verdict eq "" || [dict size $results] != $chain_count} {
    puts stderr [join [lrange [split $sim_log \n] end-20 end] \n]
    stop "the simulation gave no verdict, see $log"
}
if {$status != 0 && $verdict eq "PASS"} {
    stop "the simulation ended with an error after its verdict, see $log"
}
if {$failed || $verdict ne "PASS" || $status != 0} {
    puts "scan_shift_sim: FAIL"
    exit 1
}
puts "scan_shift_sim: PASS"
