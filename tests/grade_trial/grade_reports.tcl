# ==================================================================
# grade_reports.tcl   Timing of a speed-grade trial after the tree
# ==================================================================

set ::clock_tree_built 1
source flow/settings.tcl
source flow/scenes.tcl
source flow/reports.tcl
set out    $::env(OUT_DIR)
set grade  $::env(SPEED_GRADE)
set window [expr {[info exists ::env(GRADE_WINDOW_PS)] ? $::env(GRADE_WINDOW_PS) : 150}]
file mkdir $out

# The tree stage reports on these same estimates, so its summary and
# this one must agree.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# ------------------------------------------------------------------
# Path records
# ------------------------------------------------------------------
proc base_cell {master} {
    regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
    return $base
}

proc pin_or_port {name} {
    set port [get_ports -quiet $name]
    expr {[llength $port] ? $port : [get_pins $name]}
}

proc clock_name {clock} {
    expr {$clock eq "" ? "-" : [get_name $clock]}
}

proc ref_of {pin} {
    if {[get_property $pin is_port]} {
        return port
    }
    get_property [get_cells -of_objects $pin] ref_name
}

# Latest arrival at the clock pin of the cell that drives pin, or "" for
# a port.
proc launch_latency {pin} {
    if {[get_property $pin is_port]} {
        return ""
    }
    set clock_pins [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_clock==1"]
    if {![llength $clock_pins]} {
        return ""
    }
    get_property [lindex $clock_pins 0] arrival_max_rise
}

# Everything is read off the path before the next timing query, which
# frees it. A cell with two outputs on the path (a full adder's CON to
# SN) counts as one level.
proc path_record {path_end} {
    set start_pin [get_property $path_end startpoint]
    set end_pin   [get_property $path_end endpoint]
    set points    [get_property $path_end points]
    set previous  [get_property [lindex $points 0] arrival]
    set first     $previous
    set cell_ps   0.0
    set wire_ps   0.0
    set levels    0
    set buffers   0
    set adders    0
    set slvt      0
    set last_cell ""
    set cells     [dict create]
    foreach point [lrange $points 1 end] {
        set pin     [get_property $point pin]
        set arrival [get_property $point arrival]
        set step    [expr {$arrival - $previous}]
        set previous $arrival
        if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
            set wire_ps [expr {$wire_ps + $step}]
            continue
        }
        set cell_ps [expr {$cell_ps + $step}]
        set cell [get_cells -of_objects $pin]
        if {[get_full_name $cell] eq $last_cell} continue
        set last_cell [get_full_name $cell]
        set master [get_property $cell ref_name]
        set base   [base_cell $master]
        incr levels
        dict incr cells $base
        if {[regexp {^(BUF|INV|HB)} $base]} { incr buffers }
        if {[regexp {^(FA|HA|MAJ)} $base]}  { incr adders }
        if {[string match *_SL $master]}    { incr slvt }
    }
    set latency [launch_latency $start_pin]
    set launch_ps [expr {$latency eq "" ? "-" : [format %.1f [expr {$first - $latency}]]}]
    set cell_list [lmap {base count} [lsort -stride 2 -integer -index 1 -decreasing $cells] { format %s*%d $base $count }]
    dict create \
        slack       [format %.1f [get_property $path_end slack]] \
        start       [get_full_name $start_pin] \
        end         [get_full_name $end_pin] \
        start_clock [clock_name [get_property $path_end startpoint_clock]] \
        end_clock   [clock_name [get_property $path_end endpoint_clock]] \
        start_ref   [ref_of $start_pin] \
        end_ref     [ref_of $end_pin] \
        first_ps    [format %.1f $first] \
        arrival_ps  [format %.1f $previous] \
        launch_ps   $launch_ps \
        levels      $levels \
        buffers     $buffers \
        adders      $adders \
        slvt        $slvt \
        cell_ps     [format %.1f $cell_ps] \
        wire_ps     [format %.1f $wire_ps] \
        cells       [join $cell_list ,]
}

set fields {slack start end start_clock end_clock start_ref end_ref first_ps arrival_ps launch_ps
            levels buffers adders slvt cell_ps wire_ps cells}

proc worst_ends {scene min_max args} {
    find_timing_paths -scenes $scene -path_delay $min_max -group_path_count 100000 \
        -endpoint_path_count 1 -sort_by_slack {*}$args
}

# ------------------------------------------------------------------
# Slack, failing endpoints and cell mix
# ------------------------------------------------------------------
set summary [open $out/slack.rpt w]
puts $summary "Speed grade $grade, database $::env(INPUT_DB)"
puts $summary "Parasitics: placement estimates (estimate_parasitics -placement), clock wires on $clock_wire_layer, clocks propagated"
puts $summary ""
puts $summary [scene_slacks]
puts $summary ""
set_mode func
foreach clock {core axi hrx0} {
    puts $summary [format "figure period_%s_ps %.1f" $clock [get_property [get_clocks $clock] period]]
}
puts $summary "figure grade $grade"
puts $summary "figure window_ps $window"
foreach scene $scenes {
    foreach {check min_max} {setup max hold min} {
        set handle [sta::find_scene $scene]
        set failing [llength [worst_ends $scene $min_max -slack_max 0]]
        puts $summary [format "figure %s_%s_wns_ps %.1f" $scene $check \
            [expr {1e12 * [sta::worst_slack_scene $handle $min_max]}]]
        puts $summary [format "figure %s_%s_tns_ps %.1f" $scene $check \
            [expr {1e12 * [sta::total_negative_slack_scene_cmd $handle $min_max]}]]
        puts $summary "figure ${scene}_${check}_failing $failing"
    }
}

foreach {from to} {axi core core axi} {
    set ends [worst_ends func_slow max -from [all_registers -clock $from] -to [all_registers -clock $to]]
    puts $summary [format "figure crossing_%s_%s_ps %.1f" $from $to [get_property [lindex $ends 0] slack]]
}

set threshold_count [dict create L 0 R 0 SL 0]
set standard_cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[$inst isBlock] || [string match TAPCELL* $master]} continue
    incr standard_cells
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
        dict incr threshold_count $flavour
    }
}
puts $summary "figure standard_cells $standard_cells"
dict for {flavour count} $threshold_count {
    puts $summary "figure cells_$flavour $count"
}
with_output_to_variable area { report_design_area }
regexp {Design area ([0-9.]+)} $area -> area_um2
puts $summary "figure area_um2 $area_um2"

# ------------------------------------------------------------------
# Endpoints within the window, func at the slow corner
# ------------------------------------------------------------------
set records [lmap path_end [worst_ends func_slow max -slack_max $window] { path_record $path_end }]
set table [open $out/endpoints.tsv w]
puts $table [join $fields \t]
foreach record $records {
    puts $table [join [lmap field $fields { dict get $record $field }] \t]
}
close $table
puts $summary "figure window_endpoints [llength $records]"

set hold_records [lmap path_end [worst_ends func_fast min -slack_max 0] { path_record $path_end }]
set table [open $out/hold_failing.tsv w]
puts $table [join $fields \t]
foreach record $hold_records {
    puts $table [join [lmap field $fields { dict get $record $field }] \t]
}
close $table
close $summary

# ------------------------------------------------------------------
# Ten worst setup paths
# ------------------------------------------------------------------
set worst [open $out/worst_paths.rpt w]
set rank 0
foreach record [lrange $records 0 9] {
    incr rank
    puts $worst "Path $rank"
    foreach field $fields {
        puts $worst [format "  %-11s %s" $field [dict get $record $field]]
    }
    puts $worst ""
    with_output_to_variable text {
        report_checks -scenes func_slow -path_delay max -from [pin_or_port [dict get $record start]] \
            -to [pin_or_port [dict get $record end]] -format full_clock_expanded \
            -fields {fanout cap slew} -digits 1
    }
    puts $worst $text
}
close $worst

# ------------------------------------------------------------------
# Port paths
# ------------------------------------------------------------------
# Internal time is the part of the path inside the block: from the port
# to the register's data pin, or from the register's clock pin to the
# port. What the budget leaves for it is that part plus the slack.
set port_groups {
    host_inputs  in  {hrx*_data* hrx*_valid}
    axi_inputs   in  {axi_awaddr* axi_awvalid axi_wdata* axi_wstrb* axi_wvalid axi_bready
                      axi_araddr* axi_arvalid axi_rready}
    axi_outputs  out {axi_awready axi_wready axi_bresp* axi_bvalid axi_arready axi_rdata*
                      axi_rresp* axi_rvalid irq}
    dac_data     out {dac_data*}
    frame_sync   in  {dac_frame_sync}
}
set ports_report [open $out/ports.rpt w]
puts $ports_report [format "%-12s %5s %9s %10s %10s %10s %9s  %s" \
    group paths "setup ps" "internal" "available" "hold ps" clock "worst setup path"]
set excerpts {}
foreach {group direction patterns} $port_groups {
    set ports [get_ports $patterns]
    set side [expr {$direction eq "in" ? "-from" : "-to"}]
    set setup_ends [worst_ends func_slow max $side $ports]
    if {![llength $setup_ends]} {
        error "grade_reports: no setup path $side $group"
    }
    set count  [llength $setup_ends]
    set record [path_record [lindex $setup_ends 0]]
    if {$direction eq "in"} {
        set internal [expr {[dict get $record arrival_ps] - [dict get $record first_ps]}]
        set clock [dict get $record end_clock]
    } else {
        set internal [expr {[dict get $record arrival_ps] - [dict get $record first_ps] + [dict get $record launch_ps]}]
        set clock [dict get $record start_clock]
    }
    set hold_ends [worst_ends func_fast min $side $ports]
    set hold_slack [get_property [lindex $hold_ends 0] slack]
    puts $ports_report [format "%-12s %5d %9.1f %10.1f %10.1f %10.1f %9s  %s -> %s" \
        $group $count [dict get $record slack] $internal [expr {$internal + [dict get $record slack]}] \
        $hold_slack $clock [dict get $record start] [dict get $record end]]
    lappend excerpts $group [dict get $record start] [dict get $record end]
}
puts $ports_report ""
foreach {group start end} $excerpts {
    puts $ports_report "Worst setup path of $group"
    with_output_to_variable text {
        report_checks -scenes func_slow -path_delay max -from [pin_or_port $start] \
            -to [pin_or_port $end] -format full_clock_expanded -digits 1
    }
    puts $ports_report $text
}
close $ports_report

puts "grade_reports: grade $grade, [llength $records] endpoints within $window ps, reports in $out"
