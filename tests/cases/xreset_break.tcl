#!/usr/bin/env tclsh
# ----------------------------------------------------------------------
# xreset_break.tcl  port register copy without its reset
# ----------------------------------------------------------------------

# Usage: tclsh tests/cases/xreset_break.tcl RTL_FILE OUTPUT
# The valid flop of the duplicated port register loses its reset, so
# every output channel built on it starts and stays unknown until a
# transfer, which an idle bench never makes.

if {[llength $argv] != 2} {
    puts stderr "usage: xreset_break.tcl RTL_FILE OUTPUT"
    exit 2
}
lassign $argv source output

set channel [open $source r]
set text [read $channel]
close $channel

set count [regsub -all {if \(rst \|\| clear\)} $text {if (clear)} broken]
if {$count != 1} {
    puts stderr "xreset_break: expected one reset of the valid flop in $source, found $count"
    exit 2
}
file mkdir [file dirname $output]
set channel [open $output w]
puts -nonewline $channel $broken
close $channel
puts "xreset_break: reset of the valid flop removed in $output"
