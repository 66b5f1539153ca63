#!/usr/bin/env tclsh
# ----------------------------------------------------------------------
# scan_break.tcl  netlist copy with one scan flop broken
# ----------------------------------------------------------------------

# Usage: tclsh tests/cases/scan_break.tcl si|se NETLIST OUTPUT
# The flop is the 1000th scan flop of the netlist. With si its scan
# input is tied low, which cuts its chain in two. With se its scan
# enable is tied low, so the chain stays whole but that flop loads its
# functional input during the shift.

if {[llength $argv] != 3 || [lindex $argv 0] ni {si se}} {
    puts stderr "usage: scan_break.tcl si|se NETLIST OUTPUT"
    exit 2
}
lassign $argv mode netlist output

set channel [open $netlist r]
set text [read $channel]
close $channel

set pin [string toupper $mode]
set found 0
set start 0
while {[regexp -indices -start $start {\n\s*SDF[A-Za-z0-9_]+\s[^;]*;} $text range]} {
    incr found
    set start [expr {[lindex $range 1] + 1}]
    if {$found < 1000} {
        continue
    }
    set cell [string range $text {*}$range]
    set broken [regsub "\\.$pin\\(\[^()\]+\\)" $cell ".$pin\(1'b0\)"]
    if {$broken eq $cell} {
        puts stderr "scan_break: no $pin pin on [string trim $cell]"
        exit 2
    }
    regexp {SDF\S+\s+(\S+)} $cell -> name
    set text [string replace $text {*}$range $broken]
    set channel [open $output w]
    puts -nonewline $channel $text
    close $channel
    puts "scan_break: $pin of $name tied low in $output"
    exit 0
}
puts stderr "scan_break: $netlist has fewer than 1000 scan flops"
exit 2
