# ==================================================================
# clip_hold.tcl   Hold round, fill and views of the clip counter ECO
# ==================================================================

source flow/settings.tcl
set ::clock_tree_built 1
source flow/scenes.tcl
source flow/reports.tcl
set out   $::env(OUT_DIR)
set block [ord::get_db_block]

# scenes.tcl has read the patched layout's parasitics, extracted as
# sign-off extracts them, ahead of the constraints.
report_stage $out "patched and routed, extracted, before the hold round"
file rename -force $out/summary.rpt $out/summary_patch.rpt
foreach scene $scenes {
    foreach side {setup hold} {
        file rename -force $out/${scene}_$side.rpt $out/${scene}_${side}_patch.rpt
    }
}

# ------------------------------------------------------------------
# Hold round
# ------------------------------------------------------------------
# New sinks on the tree's leaves move their arrival by a few ps, which
# the first repair saw on estimated wires only. Every cell in place is
# held, so the round only adds buffers, and they alone are placed.
set start_cells [dict create]
set file [open $::env(START_CELLS)]
while {[gets $file line] >= 0} {
    dict set start_cells [lindex $line 0] [lrange $line 1 end]
}
close $file

set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
    $inst setDoNotTouch 1
}
set names_before [lsort [lmap inst [$block getInsts] { $inst getName }]]

global_route -start_incremental
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin -hold_missed_only -hold_beyond 4
set buffers {}
foreach inst [$block getInsts] {
    if {[lsearch -exact -sorted $names_before [$inst getName]] < 0} {
        lappend buffers $inst
    }
}
set touched [dict create]
if {[llength $buffers] > 0} {
    detailed_placement
    foreach inst $buffers {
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
    detailed_route -output_drc $out/drc.rpt \
        -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
        -verbose 1
} else {
    global_route -end_incremental
}
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach inst $held {
    $inst setPlacementStatus PLACED
}
puts "clip_hold: [llength $buffers] hold buffers"

# ------------------------------------------------------------------
# Changes against release 1.1
# ------------------------------------------------------------------
set added   {}
set resized {}
set moved   {}
set present [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $physical_cells} continue
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $start_cells $name]} {
        lappend added $inst
        continue
    }
    lassign [dict get $start_cells $name] master x y orient
    if {$master ne [[$inst getMaster] getName]} {
        lappend resized $name
    }
    if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
        lappend moved $name
    }
}
set removed {}
foreach name [dict keys $start_cells] {
    if {![dict exists $present $name]} {
        lappend removed $name
    }
}
if {[llength $moved] > 0} {
    error "clip_hold: cells of the release moved: [lrange $moved 0 9]"
}

set routed [dict create]
set file [open $::env(ROUTED_NETS)]
while {[gets $file line] >= 0} {
    if {$line ne ""} {
        dict set routed $line 1
    }
}
close $file
foreach name [dict keys $touched] {
    dict set routed $name 1
}

set patch_report [open $::env(PATCH_CHANGES)]
set patch_lines [split [read $patch_report] "\n"]
close $patch_report

set changes [open $out/changes.rpt w]
puts $changes [format "added %d  removed %d  resized %d  moved %d  nets routed again %d" \
    [llength $added] [llength $removed] [llength $resized] [llength $moved] [dict size $routed]]
puts $changes [lindex $patch_lines 1]
puts $changes "hold buffers on extracted wires [llength $buffers]"
puts $changes [lindex $patch_lines 2]
puts $changes ""
foreach inst $added {
    puts $changes "added    [$inst getName] [[$inst getMaster] getName]"
}
foreach name $removed {
    puts $changes "removed  $name"
}
foreach name $resized {
    puts $changes "resized  $name"
}
close $changes

# ------------------------------------------------------------------
# Fill, checks and views
# ------------------------------------------------------------------
filler_placement $fill_cells
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
check_antennas -report_file $out/antenna.rpt
set open_faults [check_wiring]
puts "clip_hold: $open_faults wiring faults"
if {$open_faults > 0 || ([file exists $out/drc.rpt] && [file size $out/drc.rpt] > 0)} {
    error "clip_hold: the routing has faults, see $out/drc.rpt"
}

write_db  $out/final.odb
write_def $out/final.def
write_verilog -remove_cells $physical_cells $out/final.v
