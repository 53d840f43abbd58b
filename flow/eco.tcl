# ==================================================================
# eco.tcl   Timing repair on the routed database
# ==================================================================

source flow/settings.tcl
set ::clock_tree_built 1
source flow/scenes.tcl
source flow/reports.tcl
set out   $::env(OUT_DIR)
set block [ord::get_db_block]

# ------------------------------------------------------------------
# Slack before
# ------------------------------------------------------------------
# scenes.tcl has read the extracted parasitics ahead of the constraints,
# so that the port budgets count from the routed clock arrivals.
report_stage $out "routed, extracted, before the ECO"
file rename -force $out/summary.rpt $out/summary_before.rpt
foreach scene $scenes {
    foreach side {setup hold} {
        file rename -force $out/${scene}_$side.rpt $out/${scene}_${side}_before.rpt
    }
}

set masters_before [dict create]
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------
# Hold repair pads only the ends under the margin and its guard, and aims
# 1 ps past it for the wires of its own buffers, which it times before they
# are routed.
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin
foreach margin [list $eco_setup_margin $hold_setup_margin] {
    repair_timing -hold -setup_margin $margin -hold_margin [expr {$hold_margin + $eco_hold_guard}] \
        -hold_missed_only -hold_beyond 1
}

# scan_mode and scan_en are constants in either mode, so the timer gives
# their nets no slew, and no repair sees them. Sign-off limits their slew
# all the same, so they are repaired here with the case analysis lifted.
foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports {scan_mode scan_en}]
}
repair_design
set_mode func
set_case_analysis 0 [get_ports {scan_mode scan_en}]
set_mode shift
set_case_analysis 1 [get_ports {scan_mode scan_en}]

set inserted {}
set resized  {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name]} {
        lappend inserted $inst
    } elseif {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
        lappend resized $inst
    }
}
set removed [expr {[dict size $masters_before] - ([llength [$block getInsts]] - [llength $inserted])}]

# The final stage times the result again on extracted wires.
set changes [open $out/changes.rpt w]
puts $changes [format "inserted %d  resized %d  removed %d" [llength $inserted] [llength $resized] $removed]
puts $changes "\nslack after the repair, new wires estimated\n"
puts $changes [scene_slacks]
puts $changes ""
foreach inst $inserted {
    puts $changes "inserted [$inst getName] [[$inst getMaster] getName]"
}
foreach inst $resized {
    puts $changes "resized  [$inst getName] [dict get $masters_before [$inst getName]] -> [[$inst getMaster] getName]"
}
close $changes

# ------------------------------------------------------------------
# Placement and routing of the changes
# ------------------------------------------------------------------
# Only new and resized cells may move, and only their nets are routed
# again. A layout that needs nothing is written back unchanged.
if {[llength $inserted] + [llength $resized] + $removed == 0} {
    global_route -end_incremental
    puts "eco: every scene meets its margins, nothing changed"
} else {
    set moved [concat $inserted $resized]
    set locked {}
    foreach inst [$block getInsts] {
        if {$inst ni $moved && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    set touched [dict create]
    foreach inst $moved {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    puts "eco: [llength $inserted] cells inserted, [llength $resized] resized, $removed removed,\
        [dict size $touched] nets routed again"

    detailed_route -output_drc $out/drc.rpt \
        -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
        -verbose 1
}

# ------------------------------------------------------------------
# Threshold recovery
# ------------------------------------------------------------------
# A twin of another threshold has the same footprint and pins, so the
# routing stands. It runs after the routing, or the swaps would count as
# resized cells whose nets are routed again.
source flow/vt_recovery.tcl
recover_thresholds $out $vt_recovery_eco_margin

check_placement -verbose
check_antennas -report_file $out/antenna.rpt
set open_faults [check_wiring]
puts "eco: $open_faults wiring faults"
if {$open_faults > 0 || ([file exists $out/drc.rpt] && [file size $out/drc.rpt] > 0)} {
    error "eco: the routing has faults, see $out/drc.rpt"
}
global_connect

# ------------------------------------------------------------------
# Database
# ------------------------------------------------------------------
write_db  $out/eco.odb
write_def $out/eco.def
