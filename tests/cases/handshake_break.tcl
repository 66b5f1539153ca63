#!/usr/bin/env tclsh
# ----------------------------------------------------------------------
# handshake_break.tcl  ingress copy without its handshake check
# ----------------------------------------------------------------------

# Usage: tclsh tests/cases/handshake_break.tcl RTL_FILE OUTPUT
# The port fault of the ingress is tied low, so neither a take that
# differs from the port handshake nor a frame flop that differs from
# its twin reaches the fatal state.

if {[llength $argv] != 2} {
    puts stderr "usage: handshake_break.tcl RTL_FILE OUTPUT"
    exit 2
}
lassign $argv source output

set channel [open $source r]
set text [read $channel]
close $channel

set count [regsub -all {assign port_fault = [^;]*;} $text {assign port_fault = 1'b0;} broken]
if {$count != 1} {
    puts stderr "handshake_break: expected one port fault assignment in $source, found $count"
    exit 2
}
file mkdir [file dirname $output]
set channel [open $output w]
puts -nonewline $channel $broken
close $channel
puts "handshake_break: port fault tied low in $output"
