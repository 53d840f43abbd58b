# ==================================================================
# vt_recovery.tcl   Fast-threshold cells back to slower twins
# ==================================================================
# A twin has the same footprint and pins, so placement and routing stay
# valid and only timing is checked again. Needs the scenes and reports of
# the stage that sources it.

proc threshold_twin {master from to} {
    if {![regsub -- "${from}\$" $master $to twin] || ![llength [get_lib_cells -quiet */$twin]]} {
        return ""
    }
    return $twin
}

proc swap_master {cell master} {
    replace_cell $cell [lindex [get_lib_cells */$master] 0]
}

# Worst slack in ps over the cell's pins and every scene.
proc cell_slack {cell side} {
    set worst 1e9
    foreach pin [get_pins -quiet -of_objects $cell] {
        set slack [get_property $pin slack_$side]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc worst_scene_slack {scene side} {
    expr {1e12 * [sta::worst_slack_scene [sta::find_scene $scene] $side]}
}

proc recover_thresholds {out setup_margin} {
    set block [ord::get_db_block]
    set report [open $out/vt_recovery.rpt w]
    puts $report "threshold recovery, setup margin $setup_margin ps, hold margin $::hold_margin ps\n"
    puts $report "before\n[scene_slacks]\n"
    set start [clock seconds]

    # No scene may end under its margin, or under its slack before the
    # recovery where that is less. 0.05 ps covers rounding.
    set floors [dict create]
    foreach scene $::scenes {
        dict set floors $scene max [expr {min([worst_scene_slack $scene max], $setup_margin) - 0.05}]
        dict set floors $scene min [expr {min([worst_scene_slack $scene min], $::hold_margin) - 0.05}]
    }

    # ------------------------------------------------------------------
    # Swaps in batches
    # ------------------------------------------------------------------
    # Cells that drive a clock net keep their threshold, since the tree
    # was balanced with it; registers are candidates. A batch is swapped
    # at once and timed. Where a swapped cell has a pin under the setup
    # margin or under its hold floor, half of those cells go back, worst
    # first, until the rest hold; they are tried again at the next twin.
    set swapped  [dict create]
    set reverts  0
    set skipped  0
    set tried    0
    set pass     0
    foreach {from targets} $::vt_recovery_swaps {
        incr pass
        set candidates {}
        foreach inst [$block getInsts] {
            set master [[$inst getMaster] getName]
            if {[[$inst getMaster] getType] ne "CORE" || ![string match "*$from" $master]} continue
            set drives_clock 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                    set drives_clock 1
                }
            }
            # A cell on no timed path, such as a driver of scan_mode, has no
            # slack to judge a swap by, so it keeps its threshold.
            set cell [get_cells [$inst getName]]
            set slack [cell_slack $cell max]
            if {$drives_clock || [$inst isDoNotTouch] || [dict exists $swapped [get_name $cell]] || $slack >= 1e8} {
                incr skipped
                continue
            }
            lappend candidates [list $cell $master $slack]
        }
        set candidates [lsort -real -decreasing -index 2 $candidates]
        incr tried [llength $candidates]

        foreach to $targets {
            for {set first 0} {$first < [llength $candidates]} {incr first $::vt_recovery_batch} {
                set batch {}
                foreach item [lrange $candidates $first [expr {$first + $::vt_recovery_batch - 1}]] {
                    lassign $item cell master
                    if {[dict exists $swapped [get_name $cell]]} continue
                    set twin [threshold_twin $master $from $to]
                    if {$twin eq ""} continue
                    if {[cell_slack $cell max] < $setup_margin} continue
                    lappend batch [list $cell $master $twin [expr {min([cell_slack $cell min], $::hold_margin)}]]
                }
                foreach item $batch {
                    swap_master [lindex $item 0] [lindex $item 2]
                }
                while {[llength $batch]} {
                    set failed {}
                    set kept {}
                    foreach item $batch {
                        lassign $item cell master twin hold_floor
                        set setup [cell_slack $cell max]
                        set hold [cell_slack $cell min]
                        if {$setup < $setup_margin || $hold < $hold_floor} {
                            lappend failed [list $item [expr {min($setup - $setup_margin, $hold - $hold_floor)}]]
                        } else {
                            lappend kept $item
                        }
                    }
                    if {![llength $failed]} break
                    set index 0
                    foreach entry [lsort -real -increasing -index 1 $failed] {
                        set item [lindex $entry 0]
                        if {$index % 2 == 0} {
                            swap_master [lindex $item 0] [lindex $item 1]
                            incr reverts
                        } else {
                            lappend kept $item
                        }
                        incr index
                    }
                    set batch $kept
                }
                foreach item $batch {
                    lassign $item cell master twin
                    dict set swapped [get_name $cell] [list $cell $master $twin $pass]
                }
            }
        }
    }
    set batch_seconds [expr {[clock seconds] - $start}]

    # ------------------------------------------------------------------
    # Scene check
    # ------------------------------------------------------------------
    # A swap also moves paths that do not pass the cell: its driver sees
    # less load, a slower edge merges into a path at a side input of the
    # next cell, and a swapped register changes the load on its clock leaf.
    # On each path under its floor every swapped cell that shares a net
    # with a cell of the path goes back, and so do the swapped registers on
    # the clock nets of its two ends. Swaps of the latest pass go back
    # first. Where that finds none, the search takes one more ring of
    # cells around the path, up to three.
    set undone 0
    set rings  1
    for {set round 0} {$round < 12} {incr round} {
        set suspects [dict create]
        foreach scene $::scenes {
            foreach side {max min} {
                set floor [dict get $floors $scene $side]
                if {[worst_scene_slack $scene $side] >= $floor} continue
                foreach end [find_timing_paths -scenes $scene -path_delay $side -slack_max $floor \
                                 -group_path_count 1000 -endpoint_path_count 1] {
                    set cells {}
                    foreach point [get_property $end points] {
                        lappend cells {*}[get_cells -quiet -of_objects [get_property $point pin]]
                    }
                    set nets {}
                    if {[llength $cells]} {
                        for {set ring 1} {$ring < $rings} {incr ring} {
                            set nets [get_nets -quiet -of_objects [get_pins -quiet -of_objects $cells]]
                            set cells [get_cells -quiet -of_objects [get_pins -quiet -of_objects $nets]]
                        }
                        set nets [get_nets -quiet -of_objects [get_pins -quiet -of_objects $cells]]
                    }
                    foreach pin [list [get_property $end startpoint] [get_property $end endpoint]] {
                        set register [get_cells -quiet -of_objects $pin]
                        if {![llength $register]} continue
                        set db_register [sta::sta_to_db_inst $register]
                        if {$db_register eq "NULL"} continue
                        foreach iterm [$db_register getITerms] {
                            set net [$iterm getNet]
                            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                                lappend nets [get_nets [$net getName]]
                            }
                        }
                    }
                    foreach net [lsort -unique $nets] {
                        foreach load [get_pins -quiet -of_objects $net] {
                            set name [get_name [get_cells -of_objects $load]]
                            if {[dict exists $swapped $name]} {
                                dict set suspects $name [lindex [dict get $swapped $name] 3]
                            }
                        }
                    }
                }
            }
        }
        if {![dict size $suspects]} {
            if {$rings == 3} break
            incr rings
            continue
        }
        set latest [tcl::mathfunc::max {*}[dict values $suspects]]
        dict for {name level} $suspects {
            if {$level != $latest} continue
            lassign [dict get $swapped $name] cell master
            swap_master $cell $master
            dict unset swapped $name
            incr undone
        }
    }

    # A floor still missed takes back every swap, so that the stage is
    # never worse than without the recovery.
    set missed {}
    foreach scene $::scenes {
        foreach side {max min} {
            set slack [worst_scene_slack $scene $side]
            if {$slack < [dict get $floors $scene $side]} {
                lappend missed [format "%s %s %.2f ps, floor %.2f" $scene $side $slack [dict get $floors $scene $side]]
            }
        }
    }
    if {[llength $missed]} {
        dict for {name item} $swapped {
            swap_master [lindex $item 0] [lindex $item 1]
        }
        set swapped [dict create]
        puts "vt_recovery: WARNING floors missed ([join $missed {, }]), every swap taken back"
        puts $report "floors missed ([join $missed {, }]), every swap taken back\n"
    }

    # ------------------------------------------------------------------
    # Report
    # ------------------------------------------------------------------
    set counts [dict create]
    dict for {name item} $swapped {
        lassign $item cell master twin
        regexp {(_[A-Z]+)$} $master -> from
        regexp {(_[A-Z]+)$} $twin -> to
        dict incr counts "$from->$to"
    }
    set summary [format "%d candidates, %d skipped, %d swapped %s, %d batch reverts, %d undone by the scene check, %d s (batches %d s)" \
        $tried $skipped [dict size $swapped] $counts $reverts $undone [expr {[clock seconds] - $start}] $batch_seconds]
    puts "vt_recovery: $summary"
    puts $report "$summary\n"
    puts $report "after\n[scene_slacks]\n"
    dict for {name item} $swapped {
        puts $report [format "%-64s %-26s -> %s" $name [lindex $item 1] [lindex $item 2]]
    }
    close $report
}
