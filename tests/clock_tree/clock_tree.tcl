# ==================================================================
# clock_tree.tcl   Clock insertion, skew and slew, one corner
# ==================================================================
# Run in openroad from the repository root, once per corner. Environment:
# LAYOUT, CORNER, LIB_FILES, SPEF, SDC_FILES, TECH_LEF, SC_LEFS,
# MACRO_LEFS, REPORT, TARGETS, CROSSING_SKEW_PS, SLEW_LIMIT_PS.
# TARGETS holds "clock insertion_ps skew_ps" triples, with "-" for none.

proc fail {message} {
    puts "FAIL clock_tree: $message"
    exit 1
}

foreach name {LAYOUT CORNER LIB_FILES SPEF SDC_FILES TECH_LEF SC_LEFS MACRO_LEFS REPORT
              TARGETS CROSSING_SKEW_PS SLEW_LIMIT_PS} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
set corner        $::env(CORNER)
set crossing_skew $::env(CROSSING_SKEW_PS)
set spare_pattern spare_*

# ------------------------------------------------------------------
# Design, libraries, constraints and parasitics
# ------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
if {[string match *.def $::env(LAYOUT)]} {
    read_def $::env(LAYOUT)
} else {
    read_db $::env(LAYOUT)
}

# Cells of a module kept whole in synthesis carry a "/" in their flat names,
# which the parasitics reader takes for a level of hierarchy and so leaves
# their nets bare. Such names get a "." here, and the wrapper does the same
# to the SPEF's name map.
foreach object [concat [[ord::get_db_block] getInsts] [[ord::get_db_block] getNets]] {
    set name [$object getName]
    if {[string first / $name] >= 0} {
        $object rename [string map {/ .} $name]
    }
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "no design in $::env(LAYOUT)"
}
set_cmd_units -time ps -capacitance fF

set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated [dict create]
foreach line [split [sta::redirect_string_end] "\n"] {
    dict set unannotated [string trim $line] 1
}

# The clock-path slew limit comes from the constraints where they set one.
set slew_limit $::env(SLEW_LIMIT_PS)
if {$slew_limit eq "-"} {
    foreach sdc $::env(SDC_FILES) {
        set channel [open $sdc r]
        set text [read $channel]
        close $channel
        foreach {-> value} [regexp -all -inline {set_max_transition\s+([0-9.]+)\s+[^\n]*-clock_path} $text] {
            if {$slew_limit eq "-" || $value < $slew_limit} {
                set slew_limit $value
            }
        }
    }
}

# ------------------------------------------------------------------
# Tree walk
# ------------------------------------------------------------------
# From the clock port through buffers, inverters and clock gates to the
# clock pins of registers and macros. Every pin passed is a tree pin, and
# every sink keeps the list of gates above it.

proc role {inst pin} {
    set name [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV)[^_]*_ASAP7} $name] && $pin eq "A"} {
        return [list pass Y]
    }
    if {[regexp {^ICG[^_]*_ASAP7} $name] && $pin eq "CLK"} {
        return [list gate GCLK]
    }
    return [list sink {}]
}

proc walk_tree {port_name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port_name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        return {}
    }
    set tree_pins {}
    set sinks [dict create]
    set gates [dict create]
    set others {}
    set pending [list [list [$bterm getNet] {}]]
    set seen [dict create]
    while {[llength $pending]} {
        lassign [lindex $pending 0] net above
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin  [[$iterm getMTerm] getName]
            # The database keeps DEF escapes, the timer's names have none.
            set name [string map {\\ ""} [$inst getName]]
            set full "$name/$pin"
            lassign [role $inst $pin] kind output
            if {$kind eq "pass" || $kind eq "gate"} {
                lappend tree_pins $full
                set below $above
                if {$kind eq "gate"} {
                    lappend below $name
                    dict set gates $name 0
                }
                # The tree builder's dummy loads drive nothing.
                set next [[$inst findITerm $output] getNet]
                if {$next ne "NULL"} {
                    lappend tree_pins "$name/$output"
                    lappend pending [list $next $below]
                }
            } elseif {[get_property [get_pins $full] is_clock]} {
                lappend tree_pins $full
                dict set sinks $full $above
                foreach gate $above {
                    dict incr gates $gate
                }
            } else {
                lappend others $full
            }
        }
    }
    list $tree_pins $sinks $gates $others
}

proc arrival {pin_name} {
    get_property [get_pins $pin_name] arrival_max_rise
}

proc pin_slew {pin_name} {
    set pin [get_pins $pin_name]
    expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
}

# ------------------------------------------------------------------
# Crossings between axi and core
# ------------------------------------------------------------------
# Register pairs of every timed path between the two clocks, both ways.
# The path ends are read out first, since later timing queries free them.

set crossings {}
set gate_crossings {}
foreach {from to} {axi core core axi} {
    if {![llength [get_clocks -quiet $from]] || ![llength [get_clocks -quiet $to]]} {
        fail "clock $from or $to is not defined"
    }
    set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                  -group_path_count 1000000 -endpoint_path_count 16 -unique_paths_to_endpoint]
    foreach end $ends {
        set start_pin [get_property $end startpoint]
        set capture   [get_property $end endpoint_clock_pin]
        if {$capture eq "NULL" || $capture eq "" || [get_cells -quiet -of_objects $start_pin] eq ""} {
            continue
        }
        set launch_cell [get_cells -of_objects $start_pin]
        set launch [lindex [get_pins -of_objects $launch_cell -filter "is_clock==1"] 0]
        if {$launch eq ""} {
            continue
        }
        # A path into a clock gate's enable ends at the gate's clock pin,
        # which the tree reaches earlier than the registers by design; the
        # clock-gating checks time it. Such pairs are reported apart.
        if {[string match ICG* [get_property [get_cells -of_objects $capture] ref_name]]} {
            lappend gate_crossings [list $from $to [get_full_name $launch] [get_full_name $capture]]
            continue
        }
        lappend crossings [list $from $to [get_full_name $launch] [get_full_name $capture]]
    }
}
set crossings [lsort -unique $crossings]
set gate_crossings [lsort -unique $gate_crossings]
if {![llength $crossings]} {
    fail "no register-to-register path between axi and core"
}

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------
# Every clock with a port source is walked, so that each register's clock
# pin is found on some tree. The targets give the limits and the order.

proc finite {value} {
    expr {[string is double -strict $value] && $value > -1e20 && $value < 1e20}
}

# Count, earliest, latest and skew of a list of {pin arrival} pairs.
proc spread {latencies} {
    if {![llength $latencies]} {
        return [list 0 - - - {} {}]
    }
    set latencies [lsort -real -index 1 $latencies]
    lassign [lindex $latencies 0] earliest_pin earliest
    lassign [lindex $latencies end] latest_pin latest
    list [llength $latencies] $earliest $latest [expr {$latest - $earliest}] $earliest_pin $latest_pin
}

proc figure {value} {
    if {$value eq "-"} {
        return -
    }
    format %.1f $value
}

set limits [dict create]
set clock_names {}
foreach {clock insertion_limit skew_limit} $::env(TARGETS) {
    if {![llength [get_clocks -quiet $clock]]} {
        fail "clock $clock is not defined"
    }
    dict set limits $clock [list $insertion_limit $skew_limit]
    lappend clock_names $clock
}
set unwalked {}
foreach clock_object [all_clocks] {
    set clock [get_name $clock_object]
    if {$clock in $clock_names} {
        continue
    }
    if {![llength [get_property $clock_object sources]]} {
        lappend unwalked $clock
        continue
    }
    dict set limits $clock {- -}
    lappend clock_names $clock
}

set report [open $::env(REPORT) w]
puts $report "Corner $corner"
puts $report "  Parasitics: $::env(SPEF)"
puts $report "  Libraries:  [llength $::env(LIB_FILES)] files, [file tail [lindex $::env(LIB_FILES) 0]] first"
puts $report ""
puts $report [format "  %-6s %6s %6s %5s %6s %8s %8s %8s %9s %10s %8s  %s" \
    clock sinks gated gates spares "min ps" "max ps" "skew ps" "max limit" "skew limit" "slew ps" result]

set failures 0
set figures {}
set details {}
set splits {}
set gate_lines {}
set faults {}
set measured [dict create]
set reached [dict create]
set gates_found [dict create]
foreach clock $clock_names {
    lassign [dict get $limits $clock] insertion_limit skew_limit
    set clock_object [get_clocks $clock]
    set source [lindex [get_property $clock_object sources] 0]
    set port [get_full_name $source]
    if {[[ord::get_db_block] findBTerm $port] eq "NULL"} {
        fail "clock $clock starts at $port, which is not a port"
    }
    lassign [walk_tree $port] tree_pins sinks gates others
    if {![dict size $sinks]} {
        fail "no clock pin found below port $port of clock $clock"
    }
    set verdict PASS

    # Every register of the clock must be among the sinks found.
    set missed {}
    foreach pin [all_registers -clock $clock_object -clock_pins] {
        set name [get_full_name $pin]
        if {![dict exists $sinks $name]} {
            lappend missed $name
        }
    }
    if {[llength $missed]} {
        set verdict FAIL
        lappend faults "$clock: register clock pins of $clock outside the tree from $port: [llength $missed], first [lindex $missed 0]"
    }

    # Arrivals, all sinks and split by gating
    set latencies {}
    set ungated {}
    set gated {}
    set dark {}
    set gated_count 0
    set spare_count 0
    dict for {sink above} $sinks {
        dict set reached $sink $clock
        if {[llength $above]} {
            incr gated_count
        }
        if {[string match $spare_pattern $sink]} {
            incr spare_count
        }
        set value [arrival $sink]
        if {![finite $value]} {
            lappend dark $sink
            continue
        }
        lappend latencies [list $sink $value]
        dict set measured $sink $value
        if {[llength $above]} {
            lappend gated [list $sink $value]
        } else {
            lappend ungated [list $sink $value]
        }
    }
    if {[llength $dark]} {
        set verdict FAIL
        lappend faults "$clock: sinks with no clock arrival: [llength $dark], first [lindex $dark 0]"
    }
    if {![llength $latencies]} {
        fail "no clock arrival at any sink of $clock"
    }
    lassign [spread $latencies] count earliest latest skew earliest_pin latest_pin

    # Gates, with the sinks below each
    dict for {gate number} [lsort -stride 2 -index 0 $gates] {
        dict set gates_found $gate $clock
        set below {}
        dict for {sink above} $sinks {
            if {$gate in $above && [dict exists $measured $sink]} {
                lappend below [list $sink [dict get $measured $sink]]
            }
        }
        lassign [spread $below] gate_count gate_min gate_max gate_skew
        lappend gate_lines [format "  %-6s %-44s %6d %8s %8s %8s" \
            $clock $gate $number [figure $gate_min] [figure $gate_max] [figure $gate_skew]]
        if {$number == 0} {
            set verdict FAIL
            lappend faults "$clock: clock gate $gate drives no register or macro clock pin"
        }
    }

    set slews {}
    set bare {}
    foreach pin [lsort -unique $tree_pins] {
        lappend slews [list $pin [pin_slew $pin]]
        if {[dict exists $unannotated $pin]} {
            lappend bare $pin
        }
    }
    if {[llength $bare]} {
        fail "[llength $bare] drivers of the $clock tree have no parasitics, first [lindex $bare 0]"
    }
    set slews [lsort -real -index 1 $slews]
    lassign [lindex $slews end] slowest_pin slowest

    if {$insertion_limit ne "-" && $latest > $insertion_limit} {
        set verdict FAIL
        lappend faults [format "%s: insertion %.1f ps at %s (%s), over %s ps" $clock $latest $latest_pin \
            [expr {[llength [dict get $sinks $latest_pin]] ? "gated" : "ungated"}] $insertion_limit]
    }
    if {$skew_limit ne "-" && $skew > $skew_limit} {
        set verdict FAIL
        lappend faults [format "%s: skew %.1f ps, over %s ps" $clock $skew $skew_limit]
    }
    set over_slew {}
    if {$slew_limit ne "-"} {
        foreach item $slews {
            if {[lindex $item 1] > $slew_limit} {
                lappend over_slew $item
            }
        }
        if {[llength $over_slew]} {
            set verdict FAIL
        }
    }
    if {$verdict eq "FAIL"} {
        incr failures
    }
    puts $report [format "  %-6s %6d %6d %5d %6d %8.1f %8.1f %8.1f %9s %10s %8.1f  %s" \
        $clock [dict size $sinks] $gated_count [dict size $gates] $spare_count $earliest $latest $skew \
        $insertion_limit $skew_limit $slowest $verdict]

    set label $clock
    foreach {group_name group} [list all $latencies ungated $ungated gated $gated] {
        lassign [spread $group] group_count group_min group_max group_skew
        lappend splits [format "  %-6s %-8s %6d %8s %8s %8s" $label $group_name $group_count \
            [figure $group_min] [figure $group_max] [figure $group_skew]]
        set label ""
    }

    lappend details "  $clock: latest $latest_pin, earliest $earliest_pin, largest slew at $slowest_pin"
    if {[llength $others]} {
        lappend details "  $clock: [llength $others] pins that are not clock pins take the clock, first [lindex $others 0]"
    }
    foreach item [lrange $over_slew 0 19] {
        lappend details [format "  %s: slew %.1f ps at %s, over %s ps" $clock [lindex $item 1] [lindex $item 0] $slew_limit]
    }
    lappend figures [format "%s_insertion=%.1f %s_skew=%.1f %s_slew=%.1f %s_sinks=%d %s_gated=%d %s_gates=%d %s_spares=%d" \
        $clock $latest $clock $skew $clock $slowest $clock [dict size $sinks] $clock $gated_count \
        $clock [dict size $gates] $clock $spare_count]
}
puts $report ""

# ------------------------------------------------------------------
# Registers and gates on no tree
# ------------------------------------------------------------------

set unclocked {}
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {![dict exists $reached $name]} {
        lappend unclocked $name
    }
}
if {[llength $unclocked]} {
    incr failures
    lappend faults "register clock pins on no clock tree: [llength $unclocked], first [lindex $unclocked 0]"
}
set stray_gates {}
set all_gates 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^ICG[^_]*_ASAP7} [[$inst getMaster] getName]]} {
        continue
    }
    incr all_gates
    set name [string map {\\ ""} [$inst getName]]
    if {![dict exists $gates_found $name]} {
        lappend stray_gates $name
    }
}
if {[llength $stray_gates]} {
    incr failures
    lappend faults "clock gates on no clock tree: [llength $stray_gates], first [lindex $stray_gates 0]"
}

# Spare flip-flops are taken from the database by name, so that one whose
# clock pin was never connected is counted too.
set spare_pins {}
set spare_dark {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {![string match $spare_pattern $name] || [[$inst getMaster] findMTerm CLK] eq "NULL"} {
        continue
    }
    lappend spare_pins $name/CLK
    if {![dict exists $measured $name/CLK]} {
        lappend spare_dark $name/CLK
    }
}
if {[llength $spare_dark]} {
    incr failures
    lappend faults "spare flip-flops with no clock arrival: [llength $spare_dark], first [lindex $spare_dark 0]"
}

puts $report "  Insertion by gating (sinks behind at least one clock gate are gated):"
puts $report [format "  %-6s %-8s %6s %8s %8s %8s" clock sinks number "min ps" "max ps" "skew ps"]
foreach line $splits {
    puts $report $line
}
puts $report ""
if {[llength $gate_lines]} {
    puts $report "  Clock gates and the sinks below each:"
    puts $report [format "  %-6s %-44s %6s %8s %8s %8s" clock gate sinks "min ps" "max ps" "skew ps"]
    foreach line $gate_lines {
        puts $report $line
    }
} else {
    puts $report "  No clock gate lies on any tree."
}
puts $report ""
puts $report [format "  Register clock pins: %d, on no clock tree: %d. Clock gates in the design: %d, on no tree: %d." \
    [llength [all_registers -clock_pins]] [llength $unclocked] $all_gates [llength $stray_gates]]
puts $report [format "  Spare flip-flops (%s): %d, with no clock arrival: %d." \
    $spare_pattern [llength $spare_pins] [llength $spare_dark]]
if {[llength $unwalked]} {
    puts $report "  Clocks without a source, not walked: [join $unwalked {, }]"
}
puts $report ""
foreach line $details {
    puts $report $line
}
puts $report ""
foreach line $faults {
    puts $report "  FAIL $line"
}
if {[llength $faults]} {
    puts $report ""
}
if {$slew_limit eq "-"} {
    puts $report "  The constraints set no clock-path slew limit: slews are reported only."
} else {
    puts $report "  Clock-path slew limit: $slew_limit ps at every tree pin."
}
puts $report ""

# ------------------------------------------------------------------
# axi against core at the crossing registers
# ------------------------------------------------------------------

set worst_crossing 0.0
set worst_pair {}
set over 0
foreach crossing $crossings {
    lassign $crossing from to launch capture
    foreach pin [list $launch $capture] {
        if {![dict exists $measured $pin]} {
            dict set measured $pin [arrival $pin]
        }
    }
    set difference [expr {[dict get $measured $capture] - [dict get $measured $launch]}]
    if {abs($difference) > $crossing_skew} {
        incr over
    }
    if {abs($difference) > abs($worst_crossing)} {
        set worst_crossing $difference
        set worst_pair [list $launch $capture]
    }
}
set crossing_verdict [expr {$over ? "FAIL" : "PASS"}]
if {$over} {
    incr failures
}
puts $report [format "  axi and core at %d crossing register pairs: worst %.1f ps (capture minus launch), limit %s ps, %d over: %s" \
    [llength $crossings] $worst_crossing $crossing_skew $over $crossing_verdict]
puts $report "    worst pair: [lindex $worst_pair 0] -> [lindex $worst_pair 1]"
set worst_gate_crossing 0.0
foreach crossing $gate_crossings {
    lassign $crossing from to launch capture
    foreach pin [list $launch $capture] {
        if {![dict exists $measured $pin]} {
            dict set measured $pin [arrival $pin]
        }
    }
    set difference [expr {[dict get $measured $capture] - [dict get $measured $launch]}]
    if {abs($difference) > abs($worst_gate_crossing)} {
        set worst_gate_crossing $difference
    }
}
puts $report [format "  axi and core into %d clock-gate enables: worst %.1f ps (gate clock pin minus launch), not held to the limit" \
    [llength $gate_crossings] $worst_gate_crossing]
puts $report ""

set status [expr {$failures ? "FAIL" : "PASS"}]
puts $report "  Corner $corner: $status"
close $report
puts [format "RESULT corner=%s %s axi_core_skew=%.1f unclocked=%d stray_gates=%d spares=%d spares_unclocked=%d status=%s" \
    $corner [join $figures " "] $worst_crossing [llength $unclocked] [llength $stray_gates] \
    [llength $spare_pins] [llength $spare_dark] $status]
