# ==================================================================
# pointer_skew.tcl   Gray pointer delay and bit spread, one corner
# ==================================================================
# Run in openroad from the repository root, once per corner. Environment:
# LAYOUT (DEF or database), CORNER, LIB_FILES, SPEF (file or "estimate"),
# SDC_FILES, TECH_LEF, SC_LEFS, MACRO_LEFS, REPORT, MAX_DELAY_PS,
# MAX_SPREAD_PS, BUSES, PLATFORM_DIR.

proc fail {message} {
    puts "FAIL pointer_skew: $message"
    exit 1
}

foreach name {LAYOUT CORNER LIB_FILES SPEF SDC_FILES TECH_LEF SC_LEFS MACRO_LEFS REPORT
              MAX_DELAY_PS MAX_SPREAD_PS BUSES PLATFORM_DIR} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
set corner     $::env(CORNER)
set max_delay  $::env(MAX_DELAY_PS)
set max_spread $::env(MAX_SPREAD_PS)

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
if {[ord::get_db_block] eq "NULL"} {
    fail "no design in $::env(LAYOUT)"
}
set_cmd_units -time ps -capacitance fF

# Estimated wires stand for a placement before the clock tree, so the
# clocks stay ideal there.
set ::clock_tree_built [expr {$::env(SPEF) ne "estimate"}]
foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
}
if {$::env(SPEF) eq "estimate"} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement, ideal clocks"
} else {
    read_spef $::env(SPEF)
    set parasitics $::env(SPEF)
}

# ------------------------------------------------------------------
# Pointer registers and first synchronizer stages
# ------------------------------------------------------------------
# Write pointers run from lane_rx (host clock) into the core side's
# u_wr_gray_sync, read pointers from lane_read (core) into the host side's
# u_rd_gray_sync. Only registers count: buffers on the nets can carry
# the same names.

proc registers {pattern} {
    set found {}
    foreach cell [get_cells -quiet $pattern] {
        if {[llength [get_pins -quiet -of_objects $cell -filter "is_clock==1"]]} {
            lappend found $cell
        }
    }
    return $found
}

proc bit_of {name stem} {
    if {![regexp "${stem}(?:_reg)?\\\[(\\d+)\\\]" $name -> bit]} {
        return -1
    }
    return $bit
}

# Data path delay: the arrival at the data pin less the time of the
# launching clock pin, both read off the timer's own path report, which
# counts the clock latency exactly as the path does.
proc path_delay {clock sink_pin} {
    sta::redirect_string_begin
    report_checks -from $clock -to $sink_pin -path_delay max -format full -digits 3 -no_line_splits
    set text [sta::redirect_string_end]
    set clock_name [get_full_name $clock]
    set launch ""
    set arrival ""
    foreach line [split $text "\n"] {
        set fields [regexp -all -inline {\S+} $line]
        if {$launch eq "" && [llength $fields] >= 4 && [lindex $fields 3] eq $clock_name} {
            set launch [lindex $fields 1]
        }
        # The slack section repeats the arrival, negated.
        if {$arrival eq "" && [regexp {^\s*(-?[0-9.]+)\s+data arrival time} $line -> value]} {
            set arrival $value
        }
    }
    if {$launch eq "" || $arrival eq ""} {
        fail "no path report from $clock_name to [get_full_name $sink_pin]"
    }
    expr {$arrival - $launch}
}

proc clock_pin {cell} {
    lindex [get_pins -of_objects $cell -filter "is_clock==1"] 0
}

set families {
    write {*lane_rx*wr_gray_q*   wr_gray_q *u_wr_gray_sync*stage1_q* stage1_q}
    read  {*lane_read*rd_gray_q* rd_gray_q *u_rd_gray_sync*stage1_q* stage1_q}
}

set buses [dict create]
set bits_seen 0
dict for {family spec} $families {
    lassign $spec source_pattern source_stem sink_pattern sink_stem
    set sources [registers $source_pattern]
    set sinks   [registers $sink_pattern]
    if {![llength $sources] || ![llength $sinks]} {
        fail "no $family pointer registers ($source_pattern) or synchronizers ($sink_pattern)"
    }
    set sink_pins {}
    foreach sink $sinks {
        lappend sink_pins {*}[get_pins -of_objects $sink -filter "direction==input && is_clock==0"]
    }
    foreach source $sources {
        set name [get_full_name $source]
        set bit  [bit_of $name $source_stem]
        if {$bit < 0} {
            fail "no bit index in $name"
        }
        set bus [string range $name 0 [expr {[string first $source_stem $name] - 1}]]$source_stem
        set clock [clock_pin $source]
        set ends [find_timing_paths -from $clock -to $sink_pins -path_delay max \
                      -group_path_count 100 -endpoint_path_count 1]
        if {[llength $ends] != 1} {
            fail "$name reaches [llength $ends] synchronizer first stages, not one"
        }
        # Everything is read off the path before any other timing query,
        # which would free it.
        set end        [lindex $ends 0]
        set sink_pin   [get_property $end endpoint]
        set drivers    {}
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] eq "output"} {
                lappend drivers [get_full_name $pin]
            }
        }
        set sink_name  [get_full_name [get_cells -of_objects $sink_pin]]
        set sink_bit   [bit_of $sink_name $sink_stem]
        set delay      [path_delay $clock $sink_pin]
        dict set buses $bus $bit [list $delay $sink_name $sink_bit $drivers]
        incr bits_seen
    }
}

# ------------------------------------------------------------------
# Parasitics on the measured nets
# ------------------------------------------------------------------

set unannotated {}
if {$::env(SPEF) ne "estimate"} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set missing [dict create]
    foreach line [split [sta::redirect_string_end] "\n"] {
        dict set missing [string trim $line] 1
    }
    dict for {bus bits} $buses {
        dict for {bit record} $bits {
            foreach driver [lindex $record 3] {
                if {[dict exists $missing $driver]} {
                    lappend unannotated $driver
                }
            }
        }
    }
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

set report [open $::env(REPORT) w]
puts $report "Corner $corner"
puts $report "  Parasitics: $parasitics"
puts $report "  Libraries:  [llength $::env(LIB_FILES)] files, [file tail [lindex $::env(LIB_FILES) 0]] first"
puts $report ""

set failures   0
set worst_delay  0.0
set worst_spread 0.0
dict for {bus bits} [lsort -stride 2 -index 0 $buses] {
    set delays {}
    set sink_buses {}
    puts $report "  $bus"
    puts $report [format "    %4s %10s  %s" bit "delay ps" "first synchronizer stage"]
    foreach bit [lsort -integer [dict keys $bits]] {
        lassign [dict get $bits $bit] delay sink_name sink_bit
        lappend delays $delay
        set mark [expr {$delay > $max_delay ? "  over $max_delay" : ""}]
        if {$sink_bit != $bit} {
            append mark "  bit $bit lands on bit $sink_bit"
            incr failures
        }
        puts $report [format "    %4d %10.1f  %s%s" $bit $delay $sink_name $mark]
    }
    set longest  [tcl::mathfunc::max {*}$delays]
    set shortest [tcl::mathfunc::min {*}$delays]
    set spread   [expr {$longest - $shortest}]
    set verdict  PASS
    if {$longest > $max_delay || $spread > $max_spread} {
        set verdict FAIL
        incr failures
    }
    if {$longest > $worst_delay}  { set worst_delay $longest }
    if {$spread > $worst_spread}  { set worst_spread $spread }
    puts $report [format "    %d bits, delay %.1f to %.1f ps, spread %.1f ps: %s" \
        [dict size $bits] $shortest $longest $spread $verdict]
    puts $report ""
}

if {[llength $unannotated]} {
    puts $report "  Drivers without parasitics: [join [lsort -unique $unannotated] {, }]"
    incr failures
}
if {[dict size $buses] != $::env(BUSES)} {
    puts $report "  Found [dict size $buses] pointer buses, expected $::env(BUSES)"
    incr failures
}
set status [expr {$failures ? "FAIL" : "PASS"}]
puts $report [format "  Corner %s: %d buses, %d bits, worst delay %.1f ps (limit %s), worst spread %.1f ps (limit %s): %s" \
    $corner [dict size $buses] $bits_seen $worst_delay $max_delay $worst_spread $max_spread $status]
close $report

puts [format "RESULT corner=%s buses=%d bits=%d worst_delay=%.1f worst_spread=%.1f status=%s" \
    $corner [dict size $buses] $bits_seen $worst_delay $worst_spread $status]
