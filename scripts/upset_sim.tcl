#!/usr/bin/env tclsh
# ------------------------------------------------------------------
# upset_sim.tcl  single upsets forced in the RTL
# ------------------------------------------------------------------

# Usage: tclsh scripts/upset_sim.tcl -sources FILES -cells DIR
#            -macros FILES -out DIR [-name NAME] [-release N.M]
#            [-before DIR -before-name NAME]
# The simulator command comes from the environment (SIM_CMD), and takes
# the bench's top module followed by its source files. -release names
# an earlier release whose sources are given, and defines RELEASE_N_M
# for the bench in a source file of its own ahead of the others, so
# that the bench forces that release's own register names. -before names
# the output folder of an earlier run, whose outcomes are printed beside
# this run's.
# Exit 0 when every case passes, 1 when a case fails, 2 when the check
# cannot run.

proc stop {message} {
    puts stderr "upset_sim: $message"
    puts "upset_sim: ERROR"
    exit 2
}

set options [dict create -sources "" -cells "" -macros "" -out "" -name "this run" \
    -release "" -before "" -before-name "before" \
    -bench [file join [file dirname [info script]] .. tb upset_tb.sv]]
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
file delete -force [file join $out_dir cases.tsv]

proc read_file {path} {
    if {![file readable $path]} {
        stop "cannot read $path"
    }
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

# ------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------

set sources {}
set cells_dir [dict get $options -cells]
set models [lsort [glob -nocomplain -directory $cells_dir asap7sc7p5t_*.v]]
if {[llength $models] == 0} {
    stop "no cell models in $cells_dir"
}
lappend models [file join $cells_dir empty.v]
foreach source [concat $models [dict get $options -macros] [dict get $options -sources] \
                    [list [dict get $options -bench]]] {
    read_file $source
    lappend sources [file normalize $source]
}

# Release define
set release [dict get $options -release]
file delete -force [file join $out_dir release.sv]
if {$release ne ""} {
    if {![regexp {^([0-9]+)\.([0-9]+)$} $release -> major minor]} {
        stop "-release takes a release number such as 1.1, not '$release'"
    }
    set define_file [file join $out_dir release.sv]
    set channel [open $define_file w]
    puts $channel "`define RELEASE_${major}_${minor}"
    close $channel
    set sources [linsert $sources 0 $define_file]
}

# ------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------

set log [file join $out_dir upset_sim.log]
set status [catch {exec {*}$::env(SIM_CMD) upset_tb {*}$sources >& $log}]
set sim_log [read_file $log]

# Case lines: number, result, forced signal, expected and seen outcome
set cases [dict create]
set verdict ""
set counted -1
foreach line [split $sim_log \n] {
    set line [string trim $line]
    if {[regexp {^UPSET case (\d+) (PASS|FAIL) \| (.*) \| (.*) \| (.*)$} $line -> number result forced expected seen]} {
        if {[dict exists $cases $number]} {
            stop "case $number is reported twice in $log"
        }
        dict set cases $number [list $result $forced $expected $seen]
    } elseif {[regexp {^UPSET (PASS|FAIL)$} $line -> verdict]} {
    } elseif {[regexp {^UPSET cases (\d+) passed, (\d+) failed$} $line -> passed failed]} {
        set counted [expr {$passed + $failed}]
    } elseif {[string match UPSET* $line]} {
        stop "cannot parse the line '$line' of $log"
    }
}
if {$verdict eq ""} {
    puts stderr [join [lrange [split $sim_log \n] end-20 end] \n]
    stop "the simulation gave no verdict, see $log"
}
set numbers [lsort -integer [dict keys $cases]]
set count [llength $numbers]
if {$count == 0 || $count != $counted || [lindex $numbers 0] != 1 || [lindex $numbers end] != $count} {
    stop "the bench reported cases '$numbers' and a count of $counted, not 1 to $count"
}

# ------------------------------------------------------------------
# Results
# ------------------------------------------------------------------

# One line a case, tab-separated, for a later run's -before
set channel [open [file join $out_dir cases.tsv] w]
foreach number $numbers {
    puts $channel [join [concat $number [dict get $cases $number]] \t]
}
close $channel

set failed 0
puts [format "%-4s %-6s %-78s %-15s %s" Case Result Forced Expected Seen]
foreach number $numbers {
    lassign [dict get $cases $number] result forced expected seen
    puts [format "%-4s %-6s %-78s %-15s %s" $number $result $forced $expected $seen]
    if {$result ne "PASS"} {
        incr failed
    }
}

# Outcomes of the earlier run beside this run's
set before_dir [dict get $options -before]
if {$before_dir ne ""} {
    set before [dict create]
    foreach line [split [string trim [read_file [file join $before_dir cases.tsv]]] \n] {
        set fields [split $line \t]
        if {[llength $fields] != 5} {
            stop "cannot parse the line '$line' of [file join $before_dir cases.tsv]"
        }
        dict set before [lindex $fields 0] [lrange $fields 1 end]
    }
    puts ""
    puts [format "%-4s %-78s %s" Case Forced "[dict get $options -before-name] / [dict get $options -name]"]
    foreach number $numbers {
        lassign [dict get $cases $number] result forced expected seen
        if {[dict exists $before $number]} {
            lassign [dict get $before $number] before_result before_forced before_expected before_seen
            if {$before_forced ne $forced} {
                stop "case $number forces '$before_forced' in [dict get $options -before-name]"
            }
            set before_text "$before_result, $before_seen"
        } else {
            set before_text "not run"
        }
        puts [format "%-4s %-78s %s" $number $forced "[dict get $options -before-name]: $before_text"]
        puts [format "%-4s %-78s %s" "" "" "[dict get $options -name]: $result, $seen"]
    }
}

if {$status != 0 && $verdict eq "PASS"} {
    stop "the simulation ended with an error after its verdict, see $log"
}
if {($failed == 0) != ($verdict eq "PASS")} {
    stop "the verdict $verdict disagrees with $failed failed cases, see $log"
}
if {$failed} {
    puts "upset_sim: FAIL ($failed of [dict size $cases] cases)"
    exit 1
}
puts "upset_sim: PASS"
