# ==================================================================
# place.tcl   Placement, scan stitching and timing repair
# ==================================================================

source flow/settings.tcl
set_thread_count $::env(THREADS)
set out $::env(OUT_DIR)

# ------------------------------------------------------------------
# Design, libraries and both modes at the slow corner
# ------------------------------------------------------------------
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty $lib
}
read_db $::env(FLOORPLAN_DB)

read_sdc -mode func  constraints/func.sdc
read_sdc -mode shift constraints/shift.sdc
set libraries [lmap lib [get_libs *] { get_name $lib }]
define_scene func_slow  -mode func  -liberty $libraries
define_scene shift_slow -mode shift -liberty $libraries

source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $layout_dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# ------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------
buffer_ports -inputs -outputs

# ------------------------------------------------------------------
# DAC port registers
# ------------------------------------------------------------------
# The DAC budget leaves about 400 ps between a port register and its pin,
# so the output registers, the frame-sync register and their port buffers
# are fenced into the strip at the east edge between the prefix buffers.
# Nothing else is fenced.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc port_cone {port_net depth} {
    set found {}
    set net $port_net
    for {set step 0} {$step < $depth && $net ne "NULL"} {incr step} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} break
        lappend found $driver
        if {[[$driver getMaster] findMTerm CLK] ne "NULL"} break
        set inputs [lmap term [$driver getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
        if {[llength $inputs] != 1} break
        set net [[lindex $inputs 0] getNet]
    }
    return $found
}

proc port_loads {port_net depth} {
    set found {}
    set nets [list $port_net]
    for {set step 0} {$step < $depth && [llength $nets]} {incr step} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                lappend found $load
                if {[[$load getMaster] findMTerm CLK] ne "NULL"} continue
                foreach out [$load getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend next [$out getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return $found
}

set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set half     [expr {int($dac_band * $dbu / 2)}]
set region   [odb::dbRegion_create $block dac_strip]
odb::dbBox_create $region [expr {[$core xMax] - int($dac_strip * $dbu)}] \
    [expr {$middle_y - $half}] [$core xMax] [expr {$middle_y + $half}]
set group [odb::dbGroup_create $region dac_strip]
set fenced 0
foreach bterm [$block getBTerms] {
    if {[string match dac_data* [$bterm getName]]} {
        set cells [port_cone [$bterm getNet] 4]
    } elseif {[$bterm getName] eq "dac_frame_sync"} {
        set cells [port_loads [$bterm getNet] 3]
    } else {
        continue
    }
    foreach inst $cells {
        $group addInst $inst
        incr fenced
    }
}
puts "place: $fenced DAC port cells fenced to the east strip"

# ------------------------------------------------------------------
# Global placement, spare clocks, scan chains, global placement again
# ------------------------------------------------------------------
# scan_en gets a tree of its own once the chains are stitched, so the
# placer's repairs keep off it until then.
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        [[$inst findITerm SE] getNet] setDoNotTouch 1
        break
    }
}

global_placement -timing_driven -density $place_density
write_db $out/1_global.odb

source flow/spares.tcl
clock_spare_flops
source flow/scan_stitch.tcl

# The constraints give the lock-up latches their exceptions by name, and
# the latches exist only from here on, so both modes are read again.
# Without that, a latch's path to the next domain was timed as a crossing
# at -205 ps, and the repair resized the whole design to faster cells.
read_sdc -mode func  constraints/func.sdc
read_sdc -mode shift constraints/shift.sdc
global_placement -timing_driven -incremental -density $place_density
write_db $out/2_global_scan.odb

# ------------------------------------------------------------------
# Checks of the constraints, macros and supplies
# ------------------------------------------------------------------
foreach mode {func shift} {
    set_mode $mode
    with_output_to_variable found { check_setup -unconstrained_endpoints -verbose }
    puts -nonewline $found
    if {[string match "*unconstrained*" $found]} {
        error "place: unconstrained endpoints in mode $mode"
    }
}

set macros 0
foreach inst [$block getInsts] {
    if {![$inst isBlock]} continue
    incr macros
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}
        || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "place: macro [$inst getName] is not fixed inside the core"
    }
    foreach other [$block getInsts] {
        if {$other eq $inst || ![$other isBlock]} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "place: macros [$inst getName] and [$other getName] overlap"
        }
    }
}

global_connect
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "place: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
            incr unconnected
        }
    }
}
if {$unconnected} {
    error "place: $unconnected supply pins unconnected"
}
puts "place: $macros macros legal, every supply pin connected"

if {[info exists ::env(STOP_AFTER_GLOBAL)] && $::env(STOP_AFTER_GLOBAL)} {
    write_def $out/placed.def
    exit
}

# ------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $place_setup_margin
write_db $out/3_repair.odb

# ------------------------------------------------------------------
# Detailed placement
# ------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
write_db $out/4_detail.odb
write_def $out/placed.def

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------
estimate_parasitics -placement
foreach mode {func shift} {
    report_checks -scenes ${mode}_slow -path_delay max -group_path_count 5 \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/${mode}_paths.rpt
    report_checks -scenes ${mode}_slow -path_delay max -group_path_count 400 \
        -endpoint_path_count 1 -format end -digits 1 > $out/${mode}_endpoints.rpt
}
report_worst_slack -max -digits 1 > $out/worst_slack.rpt
report_tns -max -digits 1        >> $out/worst_slack.rpt
report_design_area                > $out/area.rpt
report_cell_usage                 > $out/cells.rpt

source flow/spare_report.tcl
write_spare_report $out/spares.rpt $out/4_detail.odb
