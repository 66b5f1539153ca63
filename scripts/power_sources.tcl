# ----------------------------------------------------------------------
# power_sources.tcl  supply feed points under the chip's Pad straps
# ----------------------------------------------------------------------

# The chip feeds the slice from horizontal Pad straps that cross every
# M9 strap, VDD and VSS alternately. Each crossing with an M9 strap of
# the same net is one feed point of the sign-off drop analysis.
#   tclsh scripts/power_sources.tcl DEF  > lines of the [power] table

set pad_pitch  20.0
set pad_offset {VDD 10.0 VSS 20.0}

if {[llength $argv] != 1} {
  puts stderr "usage: power_sources.tcl DEF"
  exit 2
}
set handle [open [lindex $argv 0]]
set text   [read $handle]
close $handle

if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> dbu]} {
  puts stderr "power_sources: no UNITS line"
  exit 1
}
if {![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> die_x0 die_y0 die_x1 die_y1]} {
  puts stderr "power_sources: no DIEAREA line"
  exit 1
}
set die_top [expr {$die_y1 / double($dbu)}]

# ----------------------------------------------------------------------
# M9 straps of each supply net
# ----------------------------------------------------------------------

set start [string first "\nSPECIALNETS" $text]
set stop  [string first "\nEND SPECIALNETS" $text]
if {$start < 0 || $stop < 0} {
  puts stderr "power_sources: no SPECIALNETS section"
  exit 1
}
set net ""
set straps [dict create VDD {} VSS {}]
foreach line [split [string range $text $start $stop] "\n"] {
  if {[regexp {^\s*-\s+(\S+)} $line -> name]} {
    set net $name
  }
  if {[regexp {M9 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+|\*) (\d+) \)} $line -> width x y0 x1 y1]} {
    if {$x1 ne "*" && $x1 != $x} {
      puts stderr "power_sources: M9 strap of $net at $x is not vertical"
      exit 1
    }
    if {[dict exists $straps $net]} {
      dict lappend straps $net [list [expr {$x / double($dbu)}] \
        [expr {min($y0, $y1) / double($dbu)}] [expr {max($y0, $y1) / double($dbu)}]]
    }
  }
}

# ----------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------

foreach net {VDD VSS} {
  set list [lsort -real -index 0 -unique [dict get $straps $net]]
  if {[llength $list] == 0} {
    puts stderr "power_sources: no M9 strap on $net"
    exit 1
  }
  set points {}
  foreach strap $list {
    lassign $strap x bottom top
    for {set y [dict get $pad_offset $net]} {$y < $die_top} {set y [expr {$y + $pad_pitch}]} {
      if {$y >= $bottom && $y <= $top} {
        lappend points [format {["M9", %.3f, %.3f]} $x $y]
      }
    }
  }
  puts "# $net: [llength $list] M9 straps, [llength $points] points"
  puts "sources.$net = \["
  set last [expr {[llength $points] - 1}]
  for {set i 0} {$i <= $last} {incr i 4} {
    set end [expr {min($i + 3, $last)}]
    set row [join [lrange $points $i $end] ", "]
    puts "  $row[expr {$end < $last ? "," : ""}]"
  }
  puts "\]"
}
