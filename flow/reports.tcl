# ==================================================================
# reports.tcl   Timing, clock and area reports of a stage
# ==================================================================

# Worst and total slack of each scene, in ps.
proc scene_slacks {} {
    set lines {}
    foreach scene $::scenes {
        set handle [sta::find_scene $scene]
        lappend lines [format "%-11s  setup %8.1f  tns %10.1f  hold %8.1f  tns %10.1f" $scene \
            [expr {1e12 * [sta::worst_slack_scene $handle max]}] \
            [expr {1e12 * [sta::total_negative_slack_scene_cmd $handle max]}] \
            [expr {1e12 * [sta::worst_slack_scene $handle min]}] \
            [expr {1e12 * [sta::total_negative_slack_scene_cmd $handle min]}]]
    }
    join $lines "\n"
}

# Launch less capture latency on every path between two clocks, read from
# the paths' clock network delays.
proc crossing_offsets {from to scene} {
    with_output_to_variable text {
        report_checks -from [all_registers -clock $from] -to [all_registers -clock $to] -scenes $scene \
            -path_delay max -format full -group_path_count 2000 -endpoint_path_count 1 -digits 2
    }
    set offsets {}
    foreach block [regexp -all -inline {Startpoint:.*?slack \([A-Z]+\)} $text] {
        set delays [regexp -all -inline {([-0-9.]+)\s+[-0-9.]+\s+clock network delay \(propagated\)} $block]
        if {[llength $delays] == 4} {
            lappend offsets [expr {[lindex $delays 1] - [lindex $delays 3]}]
        }
    }
    return $offsets
}

# axi latency less core latency at the registers of the crossings, both ways.
proc crossing_skew {scene} {
    set lines {}
    foreach {from to sign} {axi core 1 core axi -1} {
        set offsets [lmap value [crossing_offsets $from $to $scene] { expr {$sign * $value} }]
        if {![llength $offsets]} {
            lappend lines [format "%-11s %s to %s: no paths" $scene $from $to]
            continue
        }
        set mean [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
        lappend lines [format "%-11s %-4s to %-4s %5d paths  axi - core: mean %7.1f  min %7.1f  max %7.1f ps" \
            $scene $from $to [llength $offsets] $mean \
            [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
    }
    join $lines "\n"
}

proc report_stage {out stage} {
    set summary [open $out/summary.rpt w]
    puts $summary "$stage\n"
    puts $summary [scene_slacks]
    puts $summary ""
    if {$::clock_tree_built} {
        foreach scene {func_slow func_fast} {
            puts $summary [crossing_skew $scene]
        }
        puts $summary ""
    }
    with_output_to_variable area { report_design_area }
    puts $summary $area
    close $summary

    foreach mode {func shift} {
        foreach corner {slow fast} {
            set scene ${mode}_$corner
            report_checks -scenes $scene -path_delay max -group_path_count 5 \
                -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/${scene}_setup.rpt
            report_checks -scenes $scene -path_delay min -group_path_count 5 \
                -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/${scene}_hold.rpt
        }
    }
    if {$::clock_tree_built} {
        report_clock_latency -scenes func_slow -digits 1  > $out/clock_latency.rpt
        report_clock_latency -scenes func_fast -digits 1 >> $out/clock_latency.rpt
        report_clock_skew -scenes func_slow -digits 1     > $out/clock_skew.rpt
        report_clock_skew -scenes func_fast -digits 1    >> $out/clock_skew.rpt
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/limits.rpt
    report_cell_usage > $out/cells.rpt
    puts [read [set channel [open $out/summary.rpt]]]
    close $channel
}
