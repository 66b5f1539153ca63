#!/usr/bin/env tclsh
# ------------------------------------------------------------------
# check_cells.tcl  cell list, SLVT share and register copies of a netlist
# ------------------------------------------------------------------

# Usage: tclsh scripts/check_cells.tcl -netlist FILE -approved FILE
#            [-physical FILE] [-macros NAMES] [-top NAME] [-max_slvt PCT]
#            [-copies {PREFIX_A PREFIX_B ...}]
# Exit 0 on a pass, 1 on a failed rule, 2 when the check cannot run.
# Each pair of -copies names two instance prefixes that must hold the
# same registers, as the two copies of a duplicated port register do.

proc stop {message} {
    puts stderr "check_cells: $message"
    puts "check_cells: ERROR"
    exit 2
}

set options [dict create -netlist "" -approved "" -physical "" -macros "" -top "" -max_slvt 35 -copies ""]
if {[llength $argv] % 2} {
    stop "options come in pairs: $argv"
}
foreach {key value} $argv {
    if {![dict exists $options $key]} {
        stop "unknown option $key"
    }
    dict set options $key $value
}
foreach key {-netlist -approved} {
    if {[dict get $options $key] eq ""} {
        stop "$key is required"
    }
}
if {[llength [dict get $options -copies]] % 2} {
    stop "-copies takes pairs of instance prefixes"
}

proc read_file {path} {
    if {![file readable $path]} {
        stop "cannot read $path"
    }
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc read_list {path} {
    set names {}
    foreach line [split [read_file $path] "\n"] {
        set line [string trim $line]
        if {$line ne "" && ![string match #* $line]} {
            dict set names $line 1
        }
    }
    return $names
}

# ------------------------------------------------------------------
# Lists
# ------------------------------------------------------------------

set approved [read_list [dict get $options -approved]]
if {![dict size $approved]} {
    stop "the approved list is empty"
}
set physical {}
if {[dict get $options -physical] ne ""} {
    set physical [read_list [dict get $options -physical]]
}
set macros {}
foreach name [dict get $options -macros] {
    dict set macros $name 1
}

# ------------------------------------------------------------------
# Netlist parsing
# ------------------------------------------------------------------

set text [read_file [dict get $options -netlist]]

# Comments, attributes and compiler directives
regsub -all {/\*.*?\*/} $text " " text
regsub -all {//[^\n]*} $text " " text
regsub -all {\(\*.*?\*\)} $text " " text
regsub -all -line {^\s*`.*$} $text " " text

# Escaped names lose their backslash. One that holds a character of
# the statement syntax cannot be split safely, so it stops the check.
foreach name [regexp -all -inline {\\\S+} $text] {
    if {[regexp {[;(),]} $name]} {
        stop "escaped name $name cannot be parsed"
    }
}
regsub -all {\\(\S+)} $text {\1} text

set declarations {input output inout wire reg tri supply0 supply1 assign parameter localparam defparam}
set modules {}
set current ""

foreach statement [split $text ";"] {
    set statement [string trim [regsub -all {\s+} $statement " "]]
    while {[regexp {^endmodule\M\s*(.*)$} $statement -> rest]} {
        if {$current eq ""} {
            stop "endmodule outside a module"
        }
        set current ""
        set statement $rest
    }
    if {$statement eq ""} {
        continue
    }
    if {[regexp {^module (\S+?)\s*(\(|#|$)} $statement -> name]} {
        if {$current ne ""} {
            stop "module $name starts inside $current"
        }
        set current $name
        dict set modules $name {}
        continue
    }
    if {$current eq ""} {
        stop "text outside a module: [string range $statement 0 60]"
    }
    if {[lindex [split $statement " "] 0] in $declarations} {
        continue
    }
    if {[regexp {^(\S+)\s*(?:#\s*\(.*\))?\s*(\S+)\s*\(.*\)$} $statement -> cell instance]} {
        dict lappend modules $current $cell $instance
        continue
    }
    stop "unparsed statement in $current: [string range $statement 0 60]"
}
if {$current ne ""} {
    stop "module $current has no endmodule"
}
if {![dict size $modules]} {
    stop "no module in the netlist"
}

# ------------------------------------------------------------------
# Top and hierarchy
# ------------------------------------------------------------------

set top [dict get $options -top]
if {$top eq ""} {
    set used {}
    dict for {name instances} $modules {
        foreach {cell instance} $instances {
            dict set used $cell 1
        }
    }
    set tops {}
    foreach name [dict keys $modules] {
        if {![dict exists $used $name]} {
            lappend tops $name
        }
    }
    if {[llength $tops] != 1} {
        stop "cannot choose a top among: $tops"
    }
    set top [lindex $tops 0]
}
if {![dict exists $modules $top]} {
    stop "top module $top not found"
}

# Leaf cell counts of a module, as a dictionary of cell name to count
proc leaf_counts {module {depth 0}} {
    global modules leaf_cache
    if {[info exists leaf_cache($module)]} {
        return $leaf_cache($module)
    }
    if {$depth > 64} {
        stop "hierarchy deeper than 64 levels at $module"
    }
    set counts {}
    foreach {cell instance} [dict get $modules $module] {
        if {[dict exists $modules $cell]} {
            dict for {leaf count} [leaf_counts $cell [expr {$depth + 1}]] {
                dict incr counts $leaf $count
            }
        } else {
            dict incr counts $cell
        }
    }
    set leaf_cache($module) $counts
    return $counts
}

proc register {cell} {
    regexp {^(DFF|SDF)} $cell
}

# Names in the first list and not in the second
proc names_missing {first second} {
    set seen [dict create]
    foreach name $second {
        dict set seen $name 1
    }
    set result {}
    foreach name $first {
        if {![dict exists $seen $name]} {
            lappend result $name
        }
    }
    return $result
}

# ------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------

set standard 0
set slvt     0
set forbidden {}
set unknown   {}
set flavors   {R 0 L 0 SL 0}

dict for {cell count} [leaf_counts $top] {
    if {[dict exists $macros $cell]} {
        continue
    }
    if {![dict exists $approved $cell]} {
        if {[regexp {_ASAP7_75t_(R|L|SL)$} $cell]} {
            dict incr forbidden $cell $count
        } else {
            dict incr unknown $cell $count
        }
        continue
    }
    if {[dict exists $physical $cell]} {
        continue
    }
    incr standard $count
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $cell -> flavor]} {
        dict incr flavors $flavor $count
    }
}

puts "check_cells: netlist [dict get $options -netlist], top $top"
puts [format "%-24s %10s %10s" instance cells registers]
# A flat netlist keeps the hierarchy in its instance names (u_lead/...)
set groups [dict create "(top level)" {}]
foreach {cell instance} [dict get $modules $top] {
    if {[dict exists $modules $cell]} {
        dict set groups $instance [leaf_counts $cell]
        continue
    }
    set group "(top level)"
    set slash [string first "/" $instance]
    if {$slash > 0} {
        set group [string range $instance 0 [expr {$slash - 1}]]
    }
    if {![dict exists $groups $group]} {
        dict set groups $group {}
    }
    set counts [dict get $groups $group]
    dict incr counts $cell
    dict set groups $group $counts
}
set total_cells 0
set total_registers 0
foreach {instance counts} $groups {
    set cells 0
    set registers 0
    dict for {cell count} $counts {
        if {[dict exists $physical $cell] || [dict exists $macros $cell]} {
            continue
        }
        incr cells $count
        if {[register $cell]} {
            incr registers $count
        }
    }
    incr total_cells $cells
    incr total_registers $registers
    puts [format "%-24s %10d %10d" $instance $cells $registers]
}
puts [format "%-24s %10d %10d" total $total_cells $total_registers]

set macro_count 0
dict for {cell count} [leaf_counts $top] {
    if {[dict exists $macros $cell]} {
        incr macro_count $count
    }
}
puts [format "%-24s %10d" macros $macro_count]

if {$standard == 0} {
    stop "no standard cell found in $top"
}

# Registers of each copy, by name below its prefix
set copy_faults {}
foreach {first second} [dict get $options -copies] {
    set names [dict create $first {} $second {}]
    foreach {cell instance} [dict get $modules $top] {
        if {![register $cell]} {
            continue
        }
        foreach prefix [list $first $second] {
            if {[string first "$prefix." $instance] == 0} {
                dict lappend names $prefix [string range $instance [string length "$prefix."] end]
            }
        }
    }
    set only_first  [lsort [names_missing [dict get $names $first] [dict get $names $second]]]
    set only_second [lsort [names_missing [dict get $names $second] [dict get $names $first]]]
    puts [format "%-24s %10d %10d  %s" copies [llength [dict get $names $first]] \
        [llength [dict get $names $second]] "$first / $second"]
    if {[llength [dict get $names $first]] == 0} {
        lappend copy_faults "$first holds no register"
    } elseif {[llength $only_first] || [llength $only_second]} {
        lappend copy_faults "$first and $second differ in [expr {[llength $only_first] + [llength $only_second]}]\
            registers ([join [lrange [concat $only_first $only_second] 0 2] {, }])"
    }
}
foreach {flavor label} {L LVT R RVT SL SLVT} {
    puts [format "%-24s %10d %9.1f%%" $label [dict get $flavors $flavor] \
        [expr {100.0 * [dict get $flavors $flavor] / $standard}]]
}

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

set failed 0

# No SLVT sequential cell may stand on the approved list, whether the
# netlist uses one or not
dict for {cell flag} $approved {
    if {[regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC_DFF)\S*_ASAP7_75t_SL$} $cell]} {
        puts "check_cells: FAIL approved list holds the SLVT sequential cell $cell"
        set failed 1
    }
}
foreach fault $copy_faults {
    puts "check_cells: FAIL copies $fault"
    set failed 1
}
dict for {cell count} $forbidden {
    puts "check_cells: FAIL cell $cell ($count) is not on the approved list"
    set failed 1
}
dict for {cell count} $unknown {
    puts "check_cells: FAIL cell $cell ($count) is neither a library cell nor a listed macro"
    set failed 1
}
set share [expr {100.0 * [dict get $flavors SL] / $standard}]
set limit [dict get $options -max_slvt]
if {$share > $limit} {
    puts [format "check_cells: FAIL SLVT share %.1f%% is over %s%%" $share $limit]
    set failed 1
}

if {$failed} {
    puts "check_cells: FAIL"
    exit 1
}
puts "check_cells: PASS"
