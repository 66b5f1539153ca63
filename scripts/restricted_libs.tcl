#!/usr/bin/env tclsh
# ------------------------------------------------------------------
# restricted_libs.tcl  ASAP7 libraries cut to the approved cell list
# ------------------------------------------------------------------

# Usage: tclsh scripts/restricted_libs.tcl KIT_LIB_DIR KIT_LEF_DIR OUT_DIR
if {[llength $argv] != 3} {
    puts stderr "usage: restricted_libs.tcl KIT_LIB_DIR KIT_LEF_DIR OUT_DIR"
    exit 2
}
lassign $argv kit_lib_dir kit_lef_dir out_dir
file mkdir $out_dir

set families {AO INVBUF OA SEQ SIMPLE}
set flavors  {LVT RVT SLVT}
set corners  {SS TT FF}

# ------------------------------------------------------------------
# Rules
# ------------------------------------------------------------------

# A drive strength with a fraction: xp33, xp5, x1p5, x2p67, x5p33DC
proc fractional_drive {cell} {
    regexp {x[0-9]*p[0-9]+[A-Za-z]*_ASAP7_75t_[A-Z]+$} $cell
}

proc input_count {text} {
    set count 0
    set starts [regexp -all -indices -line -inline {^\s*pin\s*\(} $text]
    lappend starts [list [string length $text] 0]
    for {set i 0} {$i < [llength $starts] - 1} {incr i} {
        set from [lindex $starts $i 0]
        set to   [lindex $starts [expr {$i + 1}] 0]
        if {[regexp {direction\s*:\s*"?(\w+)} [string range $text $from $to] -> direction]
            && $direction eq "input"} {
            incr count
        }
    }
    return $count
}

proc sequential {text} {
    expr {[regexp -line {^\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(} $text]
          || [regexp {clock_gating_integrated_cell\s*:} $text]}
}

# Empty when the cell stays, else the reason for its removal
proc removal_reason {cell flavor text} {
    if {[fractional_drive $cell]} {
        return "fractional drive"
    }
    set inputs [input_count $text]
    if {$inputs > 6} {
        return "$inputs inputs"
    }
    if {$flavor eq "SLVT" && [sequential $text]} {
        return "SLVT sequential"
    }
    return ""
}

# ------------------------------------------------------------------
# Liberty reading
# ------------------------------------------------------------------

proc read_text {path} {
    set channel [open $path rb]
    if {[string match *.gz $path]} {
        zlib push gunzip $channel
    }
    fconfigure $channel -translation auto -encoding utf-8
    set text [read $channel]
    close $channel
    return $text
}

proc brace_balance {text} {
    expr {[regexp -all {\{} $text] - [regexp -all {\}} $text]}
}

# Splits a library into {head cells tail}, cells as {name text} pairs.
# Every cell span must be brace-balanced and hold nothing but
# whitespace and comments after its closing brace, else the file is
# refused rather than cut in the wrong place.
proc split_library {path text} {
    set headers [regexp -all -indices -line -inline \
        {^[ \t]*cell[ \t]*\([ \t]*"?([A-Za-z0-9_]+)"?[ \t]*\)[ \t]*\{} $text]
    if {![llength $headers]} {
        error "$path: no cell groups found"
    }
    set library_end [string last "\}" $text]
    set head [string range $text 0 [expr {[lindex $headers 0 0] - 1}]]
    set cells {}
    for {set i 0} {$i < [llength $headers]} {incr i 2} {
        set from [lindex $headers $i 0]
        set name [string range $text {*}[lindex $headers [expr {$i + 1}]]]
        if {$i + 2 < [llength $headers]} {
            set to [expr {[lindex $headers [expr {$i + 2}] 0] - 1}]
        } else {
            set to [expr {$library_end - 1}]
        }
        set span [string range $text $from $to]
        if {[brace_balance $span] != 0} {
            error "$path: cell $name is not brace-balanced"
        }
        set close [string last "\}" $span]
        set rest [string range $span [expr {$close + 1}] end]
        if {![regexp {^(\s|/\*([^*]|\*+[^*/])*\*+/)*$} $rest]} {
            error "$path: unexpected text after cell $name"
        }
        lappend cells $name $span
    }
    set tail [string range $text $library_end end]
    if {[brace_balance $head] != 1 || [string trim $tail] ne "\}"} {
        error "$path: library group not closed where expected"
    }
    return [list $head $cells $tail]
}

# ------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------

set approved {}
set removed  {}
set written  0

foreach flavor $flavors {
    foreach corner $corners {
        foreach family $families {
            set pattern "asap7sc7p5t_${family}_${flavor}_${corner}_nldm_*.lib*"
            set paths [lsort [glob -nocomplain -directory $kit_lib_dir $pattern]]
            if {[llength $paths] == 0} {
                puts stderr "restricted_libs: no Liberty for $pattern in $kit_lib_dir"
                exit 1
            }

            # The oldest release is the one the flow platform names
            set path [lindex $paths 0]
            if {[catch {split_library $path [read_text $path]} parts]} {
                puts stderr "restricted_libs: $parts"
                exit 1
            }
            lassign $parts head cells tail

            set kept {}
            foreach {name span} $cells {
                set reason [removal_reason $name $flavor $span]
                if {$reason eq ""} {
                    lappend kept $span
                    dict set approved $name $flavor
                } else {
                    dict set removed $name $reason
                }
            }

            set output [file join $out_dir [regsub {\.gz$} [file tail $path] ""]]
            if {![llength $kept]} {
                file delete $output
                puts "restricted_libs: [file tail $path] has no approved cell, not written"
                continue
            }
            set channel [open $output.tmp w]
            fconfigure $channel -translation lf -encoding utf-8
            puts -nonewline $channel $head
            foreach span $kept {
                puts -nonewline $channel $span
            }
            puts $channel $tail
            close $channel
            file rename -force $output.tmp $output
            incr written
            puts [format "restricted_libs: %-48s %3d of %3d cells" \
                [file tail $output] [llength $kept] [expr {[llength $cells] / 2}]]
        }
    }
}

# ------------------------------------------------------------------
# Physical-only cells
# ------------------------------------------------------------------

# Taps, fillers and decaps have no Liberty view and drive nothing, so
# no rule applies to them. They stay approved in every flavor.
set physical {}
foreach lef [glob -directory $kit_lef_dir asap7sc7p5t_28_{L,R,SL}_1x_*.lef] {
    set channel [open $lef r]
    set text [read $channel]
    close $channel
    foreach {match name} [regexp -all -inline -line {^MACRO\s+(\S+)} $text] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $name] && ![dict exists $approved $name]} {
            dict set physical $name 1
        }
    }
}
if {![dict size $physical]} {
    puts stderr "restricted_libs: no physical-only cells found in $kit_lef_dir"
    exit 1
}

# ------------------------------------------------------------------
# Lists
# ------------------------------------------------------------------

# A cell removed at one corner is removed at all of them
foreach name [dict keys $removed] {
    dict unset approved $name
}

set channel [open [file join $out_dir approved_cells.txt] w]
foreach name [lsort [concat [dict keys $approved] [dict keys $physical]]] {
    puts $channel $name
}
close $channel

set channel [open [file join $out_dir physical_cells.txt] w]
foreach name [lsort [dict keys $physical]] {
    puts $channel $name
}
close $channel

set channel [open [file join $out_dir dont_use.txt] w]
foreach name [lsort [dict keys $removed]] {
    puts $channel $name
}
close $channel

set channel [open [file join $out_dir removed_cells.txt] w]
foreach name [lsort [dict keys $removed]] {
    puts $channel [format "%-32s %s" $name [dict get $removed $name]]
}
close $channel

puts [format "restricted_libs: %d libraries, %d cells approved, %d physical-only, %d removed" \
    $written [dict size $approved] [dict size $physical] [dict size $removed]]
