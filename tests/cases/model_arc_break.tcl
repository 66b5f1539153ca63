#!/usr/bin/env tclsh
# ------------------------------------------------------------------
# model_arc_break.tcl  timing model with one output's arcs moved
# ------------------------------------------------------------------

# Usage: tclsh tests/cases/model_arc_break.tcl IN OUT PIN SHIFT_PS
# Writes a copy of a Liberty timing model in which every cell_rise and
# cell_fall value of the output PIN is moved by SHIFT_PS, so the model
# shows that output earlier or later than the block drives it.

if {[llength $argv] != 4} {
    puts stderr "usage: model_arc_break.tcl IN OUT PIN SHIFT_PS"
    exit 2
}
lassign $argv source target pin shift

proc moved {line shift} {
    set result ""
    set start 0
    foreach span [regexp -all -inline -indices -- {-?[0-9]+(?:\.[0-9]+)?} $line] {
        lassign $span from to
        append result [string range $line $start [expr {$from - 1}]]
        append result [format "%.2f" [expr {[string range $line $from $to] + $shift}]]
        set start [expr {$to + 1}]
    }
    return [append result [string range $line $start end]]
}

set channel [open $source r]
set lines [split [read $channel] \n]
close $channel

set inside_pin 0
set inside_table 0
set changed 0
set kept {}
foreach line $lines {
    if {[regexp {^    pin\("([^"]+)"\)} $line -> name]} {
        set inside_pin [expr {$name eq $pin}]
    }
    if {$inside_pin && [regexp {^\s*cell_(rise|fall)\(} $line]} {
        set inside_table 1
    } elseif {$inside_table && [regexp {^\s*\}} $line]} {
        set inside_table 0
    } elseif {$inside_table && [regexp {[0-9]} $line]} {
        set line [moved $line $shift]
        incr changed
    }
    lappend kept $line
}

if {$changed == 0} {
    puts stderr "model_arc_break: no cell_rise or cell_fall table of pin $pin in $source"
    exit 2
}
file mkdir [file dirname $target]
set channel [open $target w]
puts -nonewline $channel [join $kept \n]
close $channel
puts "model_arc_break: $changed table lines of $pin moved by $shift ps"
