#!/usr/bin/env tclsh
# ------------------------------------------------------------------
# replay_port_break.tcl  broken replay unit: write during replay reads
# ------------------------------------------------------------------

# Usage: tclsh tests/cases/replay_port_break.tcl IN OUT
# Writes a copy of dir_replay.v whose record write also fires on every
# replay read, so the single-port assertion must fail.

lassign $argv source target
set channel [open $source r]
set text [read $channel]
close $channel

set good "wire         record_write = commit_lookup;"
set bad  "wire         record_write = commit_lookup || scan_read;"
if {[string first $good $text] < 0} {
    puts stderr "replay_port_break: the record write line was not found"
    exit 2
}
file mkdir [file dirname $target]
set channel [open $target w]
puts -nonewline $channel [string map [list $good $bad] $text]
close $channel
