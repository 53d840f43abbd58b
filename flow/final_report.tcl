# ==================================================================
# final_report.tcl   Timing of the final layout on its parasitics
# ==================================================================

source flow/settings.tcl
set ::clock_tree_built 1
source flow/scenes.tcl
source flow/reports.tcl
set out $::env(OUT_DIR)

report_stage $out "final, extracted"
report_check_types -max_slew -max_capacitance -max_fanout -max_count 5 > $out/limits_worst.rpt

# ------------------------------------------------------------------
# Clock-gating checks
# ------------------------------------------------------------------
# The worst setup and hold check at the clock gates' enable pins in each
# scene, with the path; SE is held by case analysis in both modes.
set gate_enables [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "lib_pin_name == ENA"]
set gating [open $out/gating.rpt w]
puts $gating "clock-gating checks at [llength $gate_enables] gate enables, worst slack in ps\n"
foreach scene $scenes {
    set line [format "%-11s" $scene]
    foreach side {max min} {
        set path [lindex [find_timing_paths -scenes $scene -to $gate_enables -path_delay $side -sort_by_slack] 0]
        append line [format "  %s %7.1f at %s" [expr {$side eq "max" ? "setup" : "hold"}] \
            [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
    puts $gating $line
}
close $gating
foreach scene $scenes {
    report_checks -scenes $scene -to $gate_enables -path_delay max -sort_by_slack \
        -format full_clock_expanded -digits 1 >> $out/gating.rpt
    report_checks -scenes $scene -to $gate_enables -path_delay min -sort_by_slack \
        -format full_clock_expanded -digits 1 >> $out/gating.rpt
}
