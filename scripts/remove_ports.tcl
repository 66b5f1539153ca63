#!/usr/bin/env tclsh
# ------------------------------------------------------------------
# remove_ports.tcl  copy of a netlist without some top outputs
# ------------------------------------------------------------------

# Usage: tclsh scripts/remove_ports.tcl IN.v TOP PATTERN OUT.v
# Outputs of TOP that match PATTERN become plain wires in the copy.
if {[llength $argv] != 4} {
    puts stderr "usage: remove_ports.tcl IN.v TOP PATTERN OUT.v"
    exit 2
}
lassign $argv input top pattern output

proc stop {message} {
    puts stderr "remove_ports: $message"
    exit 2
}

if {![file readable $input]} {
    stop "cannot read $input"
}
set channel [open $input r]
set text [read $channel]
close $channel

# ------------------------------------------------------------------
# Top module
# ------------------------------------------------------------------

if {![regexp -indices "(?:^|\n)\\s*module\\s+\\\\?$top\\s*\\(" $text found]} {
    stop "module $top not found in $input"
}
set start [lindex $found 0]
set close [string first ";" $text $start]
set finish [string first "endmodule" $text $close]
if {$close < 0 || $finish < 0} {
    stop "module $top is not complete"
}
set header [string range $text $start $close]
set body   [string range $text [expr {$close + 1}] [expr {$finish - 1}]]

# ------------------------------------------------------------------
# Header
# ------------------------------------------------------------------

if {![regexp {^(.*?\()(.*)(\)\s*;)$} $header -> head list tail]} {
    stop "cannot read the port list of $top"
}
set kept {}
set removed {}
foreach port [split $list ","] {
    set name [string trim $port]
    if {[string match $pattern [string trimleft $name "\\"]]} {
        lappend removed $name
    } else {
        lappend kept $name
    }
}
if {![llength $removed]} {
    stop "no port of $top matches $pattern"
}
set header "$head[join $kept {, }]$tail"

# ------------------------------------------------------------------
# Declarations
# ------------------------------------------------------------------

foreach name $removed {
    set quoted [regsub -all {[][\\$.*+?(){}^|]} $name {\\&}]
    set expression "(^|\n)(\\s*)output(\\s*(\\\[\[^\]\]*\\\])?\\s*)$quoted\\s*;"
    if {[regsub $expression $body "\\1\\2wire\\3$name;" body] != 1} {
        stop "no single output declaration of $name in $top"
    }
}

# ------------------------------------------------------------------
# Copy
# ------------------------------------------------------------------

set channel [open $output w]
puts -nonewline $channel [string range $text 0 [expr {$start - 1}]]
puts -nonewline $channel $header
puts -nonewline $channel $body
puts -nonewline $channel [string range $text $finish end]
close $channel
puts "remove_ports: [join $removed { }] taken off $top in $output"
