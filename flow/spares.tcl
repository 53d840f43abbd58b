# ==================================================================
# spares.tcl   Spare cell groups for changes in metal alone
# ==================================================================
# place_spare_groups runs in the floorplan, after the taps: every group is
# created, connected to its tie cell and scan_en, and placed and fixed at
# its grid point, so that the placer packs the logic around it. The gates,
# the tie cells and the tie nets are dont_touch. clock_spare_flops runs on
# the first global placement and gives each spare flip-flop the clock of
# its nearest registers; the stitcher then takes it into a chain of that
# clock's domain.

proc spare_um {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc spare_dbu {value} {
    expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc spare_inside {x y box} {
    lassign $box x0 y0 x1 y1
    expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
}

# Grid points in order: base grid row by row from the south-west, the
# centres of its cells that lie in a dense region, then the extra points.
# A group is named after its point's index.
proc spare_points {} {
    set core [[ord::get_db_block] getCoreArea]
    set urx [spare_um [$core xMax]]
    set ury [spare_um [$core yMax]]
    lassign $::spare_grid_pitch px py
    lassign $::spare_grid_origin ox oy
    set xs {}
    for {set x $ox} {$x < $urx} {set x [expr {$x + $px}]} { lappend xs $x }
    set ys {}
    for {set y $oy} {$y < $ury} {set y [expr {$y + $py}]} { lappend ys $y }
    set points {}
    foreach y $ys {
        foreach x $xs {
            lappend points [list $x $y base]
        }
    }
    foreach y $ys {
        foreach x $xs {
            set cx [expr {$x + $px / 2.0}]
            set cy [expr {$y + $py / 2.0}]
            if {$cx >= $urx || $cy >= $ury} continue
            foreach region $::spare_dense_regions {
                if {[spare_inside $cx $cy $region]} {
                    lappend points [list $cx $cy dense]
                    break
                }
            }
        }
    }
    foreach point $::spare_extra_points {
        lappend points [list {*}$point extra]
    }
    return $points
}

proc spare_lvt {x y} {
    foreach region $::spare_lvt_regions {
        if {[spare_inside $x $y $region]} {
            return 1
        }
    }
    return 0
}

# Boxes (dbu) that no group may touch: each macro with its halo, and the
# DAC strip as place.tcl fences it.
proc spare_keep_out {} {
    set block [ord::get_db_block]
    set halo  [spare_dbu $::macro_halo]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![$inst isBlock]} continue
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
    set core [$block getCoreArea]
    set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
    set half [spare_dbu [expr {$::dac_band / 2.0}]]
    lappend boxes [list [expr {[$core xMax] - [spare_dbu $::dac_strip]}] [expr {$middle_y - $half}] \
                        [$core xMax] [expr {$middle_y + $half}]]
    return $boxes
}

proc spare_overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# The row whose bottom edge is at y and which spans x0 to x1, or NULL.
proc spare_row {y x0 x1} {
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {[$box yMin] == $y && [$box xMin] <= $x0 && [$box xMax] >= $x1} {
            return $row
        }
    }
    return NULL
}

# Packs the cells of one row from x0, past cells already placed there.
# Returns {end {name x} ...} or "" where the row ends first.
proc spare_pack {cells x0 y taken} {
    set site [spare_dbu $::site_width]
    set x $x0
    set places {}
    foreach {name width} $cells {
        set moved 1
        while {$moved} {
            set moved 0
            foreach box $taken {
                lassign $box bx0 by0 bx1 by1
                if {$by0 <= $y && $y < $by1 && $x < $bx1 && $bx0 < $x + $width} {
                    set x [expr {$x0 + (($bx1 - $x0 + $site - 1) / $site) * $site}]
                    set moved 1
                }
            }
        }
        lappend places $name $x
        set x [expr {$x + $width}]
    }
    list $x $places
}

proc place_spare_groups {} {
    set db     [ord::get_db]
    set block  [ord::get_db_block]
    set core   [$block getCoreArea]
    set site   [spare_dbu $::site_width]
    set row_h  [spare_dbu $::row_height]
    set scan_enable [[$block findBTerm scan_en] getNet]
    set keep_out    [spare_keep_out]
    lassign $::spare_grid_pitch px py
    set max_shift [expr {int([spare_dbu [expr {$px / 2.0}]] / $site)}]

    # Cells already in the rows: taps and end caps
    set taken {}
    foreach inst [$block getInsts] {
        if {[$inst isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
        set box [$inst getBBox]
        lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    set first_row {}
    set second_row {}
    set in_second 0
    foreach {name master} $::spare_cells {
        if {$name eq [lindex $::spare_flops 1]} {
            set in_second 1
        }
        if {$in_second} { lappend second_row $name } else { lappend first_row $name }
    }

    set groups 0
    set cells  0
    set lvt_groups 0
    set dropped {}
    set index -1
    foreach point [spare_points] {
        incr index
        lassign $point px_um py_um kind
        set lvt [spare_lvt $px_um $py_um]
        set masters [dict create]
        foreach {name master} $::spare_cells {
            if {$lvt && $name ni $::spare_flops && $name ne $::spare_tie} {
                regsub {_R$} $master _L master
            }
            set found [$db findMaster $master]
            if {$found eq "NULL"} {
                error "spares: no master $master"
            }
            dict set masters $name $found
        }
        set widths1 [concat {*}[lmap name $first_row { list $name [[dict get $masters $name] getWidth] }]]
        set widths2 [concat {*}[lmap name $second_row { list $name [[dict get $masters $name] getWidth] }]]
        set width [expr {max([tcl::mathop::+ {*}[dict values $widths1]], [tcl::mathop::+ {*}[dict values $widths2]])}]

        # Two rows centred on the point, the first below it
        set row_index [expr {round(([spare_dbu $py_um] - [$core yMin]) / double($row_h)) - 1}]
        set y1 [expr {[$core yMin] + $row_index * $row_h}]
        set y2 [expr {$y1 + $row_h}]
        set start [expr {[$core xMin] + round(([spare_dbu $px_um] - $width / 2 - [$core xMin]) / double($site)) * $site}]

        set found ""
        for {set step 0} {$step <= $max_shift && $found eq ""} {incr step} {
            foreach sign {1 -1} {
                if {$step == 0 && $sign < 0} continue
                set x0 [expr {$start + $sign * $step * $site}]
                lassign [spare_pack $widths1 $x0 $y1 $taken] end1 places1
                lassign [spare_pack $widths2 $x0 $y2 $taken] end2 places2
                set box [list $x0 $y1 [expr {max($end1, $end2)}] [expr {$y2 + $row_h}]]
                if {[lindex $box 0] < [$core xMin] || [lindex $box 2] > [$core xMax]
                    || [lindex $box 1] < [$core yMin] || [lindex $box 3] > [$core yMax]} continue
                set clear 1
                foreach keep $keep_out {
                    if {[spare_overlaps $box $keep]} { set clear 0; break }
                }
                if {!$clear} continue
                set row1 [spare_row $y1 $x0 [lindex $box 2]]
                set row2 [spare_row $y2 $x0 [lindex $box 2]]
                if {$row1 eq "NULL" || $row2 eq "NULL"} continue
                set found [list $box $row1 $places1 $row2 $places2]
                break
            }
        }
        if {$found eq ""} {
            lappend dropped [format "%d (%.1f %.1f)" $index $px_um $py_um]
            continue
        }
        lassign $found box row1 places1 row2 places2

        # Cells, tie net and connections
        set group "$::spare_prefix$index"
        set tie_net [odb::dbNet_create $block "${group}_$::spare_tie_net"]
        foreach {row places} [list $row1 $places1 $row2 $places2] {
            foreach {name x} $places {
                set inst [odb::dbInst_create $block [dict get $masters $name] "${group}_$name"]
                $inst setOrient [$row getOrient]
                $inst setLocation $x [[$row getBBox] yMin]
                $inst setPlacementStatus FIRM
                set bbox [$inst getBBox]
                lappend taken [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
                incr cells
                if {$name eq $::spare_tie} {
                    foreach iterm [$inst getITerms] {
                        if {[$iterm isOutputSignal]} { $iterm connect $tie_net }
                    }
                    $inst setDoNotTouch 1
                } elseif {$name in $::spare_flops} {
                    [$inst findITerm D] connect $tie_net
                    [$inst findITerm SE] connect $scan_enable
                } else {
                    foreach iterm [$inst getITerms] {
                        if {[$iterm isInputSignal]} { $iterm connect $tie_net }
                    }
                    $inst setDoNotTouch 1
                }
            }
        }
        $tie_net setDoNotTouch 1
        incr groups
        incr lvt_groups $lvt
        puts [format "spares: %-10s %-5s %s at %.3f %.3f" $group $kind [expr {$lvt ? "LVT" : "RVT"}] \
            [spare_um [lindex $box 0]] [spare_um [lindex $box 1]]]
    }
    puts "spares: $groups groups ($lvt_groups LVT), $cells cells placed and fixed"
    if {[llength $dropped]} {
        puts "spares: points without a group: [join $dropped {, }]"
    }
}

# ------------------------------------------------------------------
# Clocks of the spare flip-flops
# ------------------------------------------------------------------
# The clock port behind a clock pin, through buffers and clock gates.
proc spare_clock_root {iterm} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set iterm [$driver findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$driver findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

proc clock_spare_flops {} {
    set block [ord::get_db_block]
    set registers {}
    set spares {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^(SDFH|DFFHQN|DFFH|DFF)} $master]} continue
        if {[string match "$::spare_prefix*" [$inst getName]]} {
            lappend spares $inst
            continue
        }
        set root [spare_clock_root [$inst findITerm CLK]]
        if {$root eq ""} continue
        set box [$inst getBBox]
        lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $root]
    }
    set chosen [dict create]
    foreach inst $spares {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set near {}
        foreach register $registers {
            lassign $register rx ry root
            lappend near [list [expr {abs($rx - $x) + abs($ry - $y)}] $root]
        }
        set near [lrange [lsort -integer -index 0 $near] 0 [expr {$::spare_clock_neighbours - 1}]]
        set votes [dict create]
        foreach item $near {
            dict incr votes [lindex $item 1]
        }
        # Most votes; the nearest register decides a tie.
        set best [lindex $near 0 1]
        dict for {root count} $votes {
            if {$count > [dict get $votes $best]} {
                set best $root
            }
        }
        dict set chosen $inst $best
    }

    # A clock that no group won goes to both flip-flops of the group
    # nearest to its registers' centre, among the groups on the clock that
    # most groups take.
    set sums [dict create]
    foreach register $registers {
        lassign $register rx ry root
        dict incr sums "$root x" $rx
        dict incr sums "$root y" $ry
        dict incr sums "$root n"
    }
    set common [lindex [lsort -stride 2 -index 1 -integer -decreasing [spare_tally $chosen]] 0]
    foreach root [lsort -unique [lmap register $registers { lindex $register 2 }]] {
        if {$root in [dict values $chosen]} continue
        set n [dict get $sums "$root n"]
        set cx [expr {[dict get $sums "$root x"] / $n}]
        set cy [expr {[dict get $sums "$root y"] / $n}]
        set best_group ""
        set best_distance 0
        dict for {inst clock} $chosen {
            if {$clock ne $common} continue
            set box [$inst getBBox]
            set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $cx) + abs(([$box yMin] + [$box yMax]) / 2 - $cy)}]
            if {$best_group eq "" || $distance < $best_distance} {
                set best_group [spare_group_of $inst]
                set best_distance $distance
            }
        }
        if {$best_group eq ""} {
            error "spares: no group left for clock $root"
        }
        dict for {inst clock} $chosen {
            if {[spare_group_of $inst] eq $best_group} {
                dict set chosen $inst $root
            }
        }
        puts [format "spares: %s takes %s, %.1f um from its registers' centre" $best_group $root \
            [spare_um $best_distance]]
    }

    dict for {inst root} $chosen {
        [$inst findITerm CLK] connect [[$block findBTerm $root] getNet]
    }
    puts "spares: [llength $spares] spare flip-flops clocked: [spare_tally $chosen]"
}

# Counts of each value of a dictionary
proc spare_tally {mapping} {
    set counts [dict create]
    foreach value [dict values $mapping] {
        dict incr counts $value
    }
    return $counts
}

proc spare_group_of {inst} {
    regsub {_[^_]+$} [$inst getName] {} group
    return $group
}
