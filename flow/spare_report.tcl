# ==================================================================
# spare_report.tcl   Spare cell groups of a layout, for metal ECOs
# ==================================================================
# A stage with the design loaded sources this file and calls
# write_spare_report. Run on its own, it reads INPUT_DB and writes
# OUT_FILE.

proc spare_report_um {value} {
    format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc spare_report_net {iterm} {
    if {$iterm eq "NULL"} {
        return NULL
    }
    $iterm getNet
}

# The clock port behind a clock pin, through buffers, inverters and clock
# gates: {port ""}, or {"" reason} where the trace stops.
proc spare_report_clock {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return [list "" "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is unconnected"]
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] ""]
            }
        }
        set driver NULL
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq "NULL"} {
            return [list "" "net [$net getName] has no driver"]
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB|INV|CKINV)[^_]*_ASAP7} $master]} {
            set iterm [$inst findITerm A]
        } elseif {[regexp {^ICG[^_]*_ASAP7} $master]} {
            set iterm [$inst findITerm CLK]
        } else {
            return [list "" "net [$net getName] is driven by [$inst getName] ($master)"]
        }
        if {$iterm eq "NULL"} {
            return [list "" "[$inst getName] ($master) has no clock input"]
        }
    }
    return [list "" "more than 64 stages above the pin"]
}

# Scan flip-flops whose SI is reached from a net through buffers,
# inverters and lock-up latches.
proc spare_report_scan_loads {net depth} {
    set found {}
    if {$net eq "NULL" || $depth > 24} {
        return $found
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        set pin    [[$iterm getMTerm] getName]
        if {$pin eq "SI" && [$master findMTerm SE] ne "NULL"} {
            lappend found $inst
        } elseif {$pin eq "A" && [regexp {^(BUF|HB|INV|CKINV)[^_]*_ASAP7} [$master getName]]} {
            lappend found {*}[spare_report_scan_loads [spare_report_net [$inst findITerm Y]] [expr {$depth + 1}]]
        } elseif {$pin eq "D" && [regexp {^DLL[^_]*_ASAP7} [$master getName]]} {
            lappend found {*}[spare_report_scan_loads [spare_report_net [$inst findITerm Q]] [expr {$depth + 1}]]
        }
    }
    return $found
}

# Chain and 1-based position of every chained flip-flop, by name, traced
# from each scan_in port.
proc spare_report_chains {} {
    set block  [ord::get_db_block]
    set places [dict create]
    set chains {}
    foreach bterm [$block getBTerms] {
        if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain]} {
            lappend chains $chain
        }
    }
    foreach chain [lsort -integer $chains] {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set position 0
        while {1} {
            set next [lsort -unique [lmap inst [spare_report_scan_loads $net 0] {
                expr {[dict exists $places [$inst getName]] ? [continue] : $inst}
            }]]
            if {[llength $next] != 1} {
                if {[llength $next] > 1} {
                    puts "spare_report: chain $chain branches to [llength $next] scan inputs after position $position"
                }
                break
            }
            set flop [lindex $next 0]
            incr position
            dict set places [$flop getName] [list $chain $position]
            set output [$flop findITerm QN]
            if {$output eq "NULL"} {
                set output [$flop findITerm Q]
            }
            set net [spare_report_net $output]
        }
        puts "spare_report: chain $chain traced, $position flip-flops"
    }
    return $places
}

# DEF's names for odb's orientations and placement states
proc spare_report_orient {orient} {
    dict get {R0 N R90 W R180 S R270 E MY FN MYR90 FW MX FS MXR90 FE} $orient
}

proc spare_report_status {status} {
    dict get {NONE UNPLACED UNPLACED UNPLACED SUGGESTED PLACED PLACED PLACED
              LOCKED FIXED FIRM FIXED COVER COVER} $status
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------
# Nothing is written when a fault is found: the faults go to the log and
# the call fails, so that no stale or partial report is read.
proc write_spare_report {out_file {source ""}} {
    set block  [ord::get_db_block]
    set prefix $::spare_prefix
    set kinds  [dict keys $::spare_cells]
    file delete -force $out_file

    # Spare cells by group
    set groups [dict create]
    set faults {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match "$prefix*" $name]} continue
        set rest [string range $name [string length $prefix] end]
        if {![regexp {^(0|[1-9][0-9]*)_(.+)$} $rest -> index kind] || $kind ni $kinds} {
            lappend faults "spare cell $name ([[$inst getMaster] getName]) belongs to no group"
            continue
        }
        dict set groups $index $kind $inst
    }
    if {![dict size $groups] && ![llength $faults]} {
        error "spare_report: no spare cells (${prefix}*) in the design"
    }

    set chain_places [spare_report_chains]

    set lines {}
    set group_count 0
    set cell_count  0
    set thresholds  [dict create]
    set clocks      [dict create]
    set chains      [dict create]
    foreach index [lsort -integer [dict keys $groups]] {
        set group "$prefix$index"
        set members [dict get $groups $index]

        # Centre of the cells' bounding box, threshold of the gates
        set x0 {}
        set gate_vts {}
        foreach {kind inst} $members {
            set box [$inst getBBox]
            if {$x0 eq ""} {
                lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
            }
            set x0 [expr {min($x0, [$box xMin])}]
            set y0 [expr {min($y0, [$box yMin])}]
            set x1 [expr {max($x1, [$box xMax])}]
            set y1 [expr {max($y1, [$box yMax])}]
            if {$kind ni $::spare_flops && $kind ne $::spare_tie} {
                regexp {_([A-Z]+)$} [[$inst getMaster] getName] -> vt
                lappend gate_vts $vt
            }
        }
        set gate_vts [lsort -unique $gate_vts]
        switch -- $gate_vts {
            L       { set threshold LVT }
            R       { set threshold RVT }
            default {
                lappend faults "group $group has gates of threshold [join [list {*}$gate_vts none] {, }]"
                set threshold -
            }
        }
        dict incr thresholds $threshold
        lappend lines [format "group %s centre %s %s threshold %s cells %d" $group \
            [spare_report_um [expr {($x0 + $x1) / 2.0}]] [spare_report_um [expr {($y0 + $y1) / 2.0}]] \
            $threshold [expr {[llength $members] / 2}]]
        incr group_count

        # Cells in the order of the settings
        foreach kind $kinds {
            if {![dict exists $members $kind]} continue
            set inst [dict get $members $kind]
            lassign [$inst getLocation] x y
            set line [format "cell %s %s %s %s %s %s %s dont_touch %d" $group [$inst getName] \
                [[$inst getMaster] getName] [spare_report_um $x] [spare_report_um $y] \
                [spare_report_orient [$inst getOrient]] [spare_report_status [$inst getPlacementStatus]] \
                [$inst isDoNotTouch]]
            incr cell_count
            if {$kind in $::spare_flops} {
                set clock_pin [$inst findITerm CLK]
                if {$clock_pin eq "NULL"} {
                    lassign [list "" "[[$inst getMaster] getName] has no CLK pin"] port reason
                } else {
                    lassign [spare_report_clock $clock_pin] port reason
                }
                if {$port eq ""} {
                    lappend faults "spare flip-flop [$inst getName]: clock traces to no port, $reason"
                    append line " clock -"
                } else {
                    append line " clock $port"
                    dict incr clocks $port
                }
                if {[dict exists $chain_places [$inst getName]]} {
                    lassign [dict get $chain_places [$inst getName]] chain position
                    append line " chain $chain position $position"
                    dict incr chains $chain
                } else {
                    lappend faults "spare flip-flop [$inst getName] is in no scan chain"
                }
            }
            lappend lines $line
        }

        # Tie net
        set net [$block findNet "${group}_$::spare_tie_net"]
        if {$net eq "NULL"} {
            lappend faults "group $group has no tie net ${group}_$::spare_tie_net"
            continue
        }
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        lappend lines [format "net %s dont_touch %d loads %d" [$net getName] [$net isDoNotTouch] $loads]
    }
    lappend lines "end groups $group_count cells $cell_count"

    if {[llength $faults]} {
        foreach fault $faults {
            puts "spare_report: FAIL $fault"
        }
        error "spare_report: faults in the spare cells: [llength $faults], $out_file not written"
    }

    set channel [open $out_file w]
    puts $channel "# Spare cells of [$block getName], generated by flow/spare_report.tcl"
    if {$source ne ""} {
        puts $channel "# Layout: $source"
    }
    puts $channel "# Places in um at the cell origin, centre of the group's cells' bounding box,"
    puts $channel "# orientation and placement status as DEF names them, loads of a tie net"
    puts $channel "# counted over its input pins. Flip-flops give the clock port and the"
    puts $channel "# position in their scan chain, counted from 1 at scan_in."
    puts $channel [join $lines "\n"]
    close $channel

    # Summary
    set flop_count [tcl::mathop::+ 0 {*}[dict values $clocks]]
    puts "spare_report: $group_count groups ([join [lmap {vt count} $thresholds { list $count $vt }] {, }]),\
        $cell_count cells, $flop_count flip-flops"
    puts "spare_report: flip-flops per clock: [join [lmap {port count} [lsort -stride 2 $clocks] { list $port $count }] {, }]"
    puts "spare_report: flip-flops per chain: [join [lmap {chain count} [lsort -stride 2 -integer $chains] { list $chain $count }] {, }]"
    puts "spare_report: wrote $out_file"
}

# ------------------------------------------------------------------
# Run on its own
# ------------------------------------------------------------------
if {[ord::get_db_block] eq "NULL"} {
    source flow/settings.tcl
    foreach name {INPUT_DB OUT_FILE} {
        if {![info exists ::env($name)]} {
            error "spare_report: $name is not set"
        }
    }
    file delete -force $::env(OUT_FILE)
    read_db $::env(INPUT_DB)
    write_spare_report $::env(OUT_FILE) $::env(INPUT_DB)
}
