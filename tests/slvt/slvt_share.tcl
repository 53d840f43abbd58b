#!/usr/bin/env tclsh
# ==================================================================
# slvt_share.tcl   Share of SLVT cells in a netlist or DEF
# ==================================================================
# Usage: tclsh slvt_share.tcl FILE [LIMIT_PERCENT]
# FILE is a structural Verilog netlist (.v) or a DEF (.def).

proc fail {message} {
    puts "FAIL slvt: $message"
    exit 1
}

if {[llength $argv] < 1 || [llength $argv] > 2} {
    fail "usage: slvt_share.tcl FILE \[LIMIT_PERCENT\]"
}
set path  [lindex $argv 0]
set limit [expr {[llength $argv] == 2 ? [lindex $argv 1] : 25.0}]

if {![file readable $path]} {
    fail "cannot read $path"
}
if {[catch {
    set channel [open $path r]
    set text [read $channel]
    close $channel
} message]} {
    fail "cannot read $path: $message"
}

# ------------------------------------------------------------------
# Masters of the instances
# ------------------------------------------------------------------

set masters {}
if {[regexp -nocase {\.def$} $path]} {
    set start [string first "\nCOMPONENTS " $text]
    set end   [string first "\nEND COMPONENTS" $text]
    if {$start < 0 || $end < $start} {
        fail "no COMPONENTS section in $path"
    }
    set body [string range $text $start $end]
    if {![regexp {^\s*COMPONENTS\s+(\d+)} $body -> declared]} {
        fail "unreadable COMPONENTS line in $path"
    }
    foreach {-> master} [regexp -all -inline {(?n)^\s*-\s+\S+\s+(\S+)} $body] {
        lappend masters $master
    }
    if {[llength $masters] != $declared} {
        fail "read [llength $masters] components of the $declared that $path declares"
    }
} else {
    # An instance line starts with its master, then the instance name
    # (plain or escaped), then the opening parenthesis of its pins. A
    # hierarchical netlist is flattened by counting each module once for
    # every instance of it.
    set pattern {(?n)^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(}
    set modules {}
    foreach body [split [string map [list endmodule \x01] $text] \x01] {
        if {![regexp {(?:^|\n)\s*module\s+([^\s(;]+)} $body -> name]} {
            continue
        }
        set instances {}
        foreach {-> master instance} [regexp -all -inline $pattern $body] {
            if {$master ni {module input output inout wire assign reg}} {
                lappend instances $master
            }
        }
        dict set modules $name $instances
    }
    if {[dict size $modules] == 0} {
        fail "no module found in $path"
    }
    set children {}
    dict for {name instances} $modules {
        foreach master $instances {
            if {[dict exists $modules $master]} {
                lappend children $master
            }
        }
    }
    set tops [lmap name [dict keys $modules] {expr {$name in $children ? [continue] : $name}}]
    if {[llength $tops] != 1} {
        fail "expected one top module in $path, found [llength $tops]: $tops"
    }
    proc flatten {modules name} {
        set result {}
        foreach master [dict get $modules $name] {
            if {[dict exists $modules $master]} {
                lappend result {*}[flatten $modules $master]
            } else {
                lappend result $master
            }
        }
        return $result
    }
    set masters [flatten $modules [lindex $tops 0]]
}

# ------------------------------------------------------------------
# Counts by threshold voltage
# ------------------------------------------------------------------
# Standard cells are the kit's *_ASAP7_75t_<VT> masters. Taps, fillers
# and decaps carry no logic and are left out, and so are the macros.

array set count {R 0 L 0 SL 0 SRAM 0}
set physical 0
set other    0
set others   {}
foreach master $masters {
    if {![regexp {^(.*)_ASAP7_75t_([A-Z]+)$} $master -> base threshold]} {
        incr other
        dict incr others $master
        continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $base]} {
        incr physical
        continue
    }
    if {![info exists count($threshold)]} {
        set count($threshold) 0
    }
    incr count($threshold)
}

set cells 0
foreach threshold [array names count] {
    incr cells $count($threshold)
}
if {$cells == 0} {
    fail "no standard cell found in $path"
}
set share [expr {100.0 * $count(SL) / $cells}]

puts "SLVT share of $path"
puts [format "  %-24s %8s %8s" "threshold" "cells" "share"]
foreach {threshold label} {R RVT L LVT SL SLVT SRAM SRAM} {
    puts [format "  %-24s %8d %7.2f%%" $label $count($threshold) [expr {100.0 * $count($threshold) / $cells}]]
}
puts [format "  %-24s %8d" "standard cells" $cells]
puts [format "  %-24s %8d" "taps, fillers, decaps" $physical]
puts [format "  %-24s %8d" "macros and others" $other]
dict for {master number} $others {
    puts [format "    %-22s %8d" $master $number]
}

if {$share > $limit} {
    puts [format "FAIL slvt: %.2f%% SLVT, above the limit of %.2f%%" $share $limit]
    exit 1
}
puts [format "PASS slvt: %.2f%% SLVT, limit %.2f%%" $share $limit]
