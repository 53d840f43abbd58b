# ==================================================================
# macros.tcl   SRAM placement from the data flow
# ==================================================================
# Each macro is found by its master and its connections, and placed where
# its data enters or leaves: elastic buffers on the west edge beside their
# lane's pins, tone lists at the north centre, reorder copies in the centre
# facing the transform, prefix buffers on the east edge.

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set core     [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]

proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# The port behind a pin, through buffers and inverters.
proc source_port {iterm} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inputs [lmap term [[$driver getInst] getITerms] {
            expr {[$term isInputSignal] ? $term : [continue]}
        }]
        if {[llength $inputs] != 1} {
            return ""
        }
        set iterm [lindex $inputs 0]
    }
    return ""
}

# Whether the read data reach an output port within so many register stages.
proc reaches_port {inst port_pattern stages} {
    set front {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend front [$iterm getNet]
        }
    }
    set seen [dict create]
    for {set stage 0} {$stage <= $stages} {incr stage} {
        set next_stage {}
        while {[llength $front]} {
            set net [lindex $front end]
            set front [lrange $front 0 end-1]
            if {[dict exists $seen [$net getId]]} continue
            dict set seen [$net getId] 1
            foreach bterm [$net getBTerms] {
                if {[string match $port_pattern [$bterm getName]]} {
                    return 1
                }
            }
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                set cell [$load getInst]
                if {[$cell isBlock]} continue
                set sequential [expr {[[$cell getMaster] findMTerm CLK] ne "NULL"}]
                foreach out [$cell getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        if {$sequential} {
                            lappend next_stage [$out getNet]
                        } else {
                            lappend front [$out getNet]
                        }
                    }
                }
            }
        }
        set front $next_stage
    }
    return 0
}

# On the rows' grid, and low enough on a 2.16 um step to put the pins on M4 tracks.
proc put_macro {inst x y orientation} {
    global core_llx core_lly site_width macro_grid_y
    set x [expr {$core_llx + round(($x - $core_llx) / $site_width) * $site_width}]
    set y [expr {floor($y / $macro_grid_y) * $macro_grid_y}]
    place_macro -macro_name [$inst getName] -location [list $x $y] \
        -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "macros: %-28s %-18s %7.2f %7.2f %s" [$inst getName] \
        [[$inst getMaster] getName] $x $y $orientation]
}

# ------------------------------------------------------------------
# Elastic buffers, west edge, lane 0 at the north
# ------------------------------------------------------------------
set lane_band [expr {($core_ury - $core_lly) / 4.0}]
foreach inst [macros_of fakeregfile_32x46] {
    set clock [source_port [$inst findITerm wclk]]
    if {![regexp {^hrx([0-3])_clk$} $clock -> lane]} {
        error "macros: [$inst getName] is written by '$clock', not by a host lane clock"
    }
    set band_bottom [expr {$core_ury - ($lane + 1) * $lane_band}]
    put_macro $inst $core_llx [expr {$band_bottom + $macro_halo}] \
        [dict get $macro_orientation elastic]
}

# ------------------------------------------------------------------
# Reorder copies and prefix buffers
# ------------------------------------------------------------------
# Both are fakeregfile_64x64; the prefix buffers are the ones whose read
# data reach the DAC ports within a few register stages.
set reorder_macros {}
set prefix_macros  {}
foreach inst [macros_of fakeregfile_64x64] {
    if {[reaches_port $inst dac_data* 3]} {
        lappend prefix_macros $inst
    } else {
        lappend reorder_macros $inst
    }
}
if {[llength $reorder_macros] != 2 || [llength $prefix_macros] != 2} {
    error "macros: expected two reorder and two prefix macros, found\
        [llength $reorder_macros] and [llength $prefix_macros]"
}

set middle_y [expr {($core_lly + $core_ury) / 2.0}]
set height   [expr {[[[lindex $reorder_macros 0] getMaster] getHeight] / double($dbu)}]
set width    [expr {[[[lindex $prefix_macros 0] getMaster] getWidth] / double($dbu)}]

put_macro [lindex $reorder_macros 0] [expr {$core_llx + $reorder_x}] \
    [expr {$middle_y + $reorder_gap / 2.0}] [dict get $macro_orientation reorder]
put_macro [lindex $reorder_macros 1] [expr {$core_llx + $reorder_x}] \
    [expr {$middle_y - $reorder_gap / 2.0 - $height}] [dict get $macro_orientation reorder]

# The DAC pins and port registers take the band between the two.
put_macro [lindex $prefix_macros 0] [expr {$core_urx - $width}] \
    [expr {$middle_y + $dac_band / 2.0}] [dict get $macro_orientation prefix]
put_macro [lindex $prefix_macros 1] [expr {$core_urx - $width}] \
    [expr {$middle_y - $dac_band / 2.0 - $height}] [dict get $macro_orientation prefix]

# ------------------------------------------------------------------
# Tone lists, north centre, above the mapper
# ------------------------------------------------------------------
set list_height [expr {[[[lindex [macros_of fakeram7_64x28] 0] getMaster] getHeight] / double($dbu)}]
set top [expr {$core_ury - $macro_halo - $list_height}]
foreach inst [macros_of fakeram7_64x28] {
    put_macro $inst [expr {$core_llx + $loading_x}] $top [dict get $macro_orientation loading]
    set top [expr {$top - $list_height - $loading_gap - 2 * $macro_halo}]
}
