# ==================================================================
# pins.tcl   Ports on the edges of their interfaces
# ==================================================================
# West: each host lane beside its elastic buffer, in the band the macro
# leaves free above it. North: AXI over the control logic. East: DAC
# between the two prefix buffers. South: core clock at the middle, with
# its reset and the test ports around it.

# ------------------------------------------------------------------
# Released pins
# ------------------------------------------------------------------
if {$pin_placement ne ""} {
    source $pin_placement
    return
}

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set die      [$block getDieArea]
set die_urx  [expr {[$die xMax] / double($dbu)}]
set die_ury  [expr {[$die yMax] / double($dbu)}]
set middle_x [expr {$die_urx / 2.0}]
set middle_y [expr {$die_ury / 2.0}]

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_name $port]
        }
    }
    return $names
}

proc macro_top {inst} {
    set box [$inst getBBox]
    expr {[$box yMax] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# ------------------------------------------------------------------
# West: host lanes
# ------------------------------------------------------------------
set lane_band [expr {($core_ury - $core_lly) / 4.0}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_32x46"} continue
    regexp {^hrx([0-3])_clk$} [source_port [$inst findITerm wclk]] -> lane
    set low  [expr {[macro_top $inst] + $macro_halo}]
    set high [expr {$core_ury - $lane * $lane_band - $macro_halo / 2.0}]
    set_io_pin_constraint -region [format "left:%.2f-%.2f" $low $high] \
        -pin_names [port_names [list hrx${lane}_*]] -group
}

# ------------------------------------------------------------------
# North: AXI4-Lite
# ------------------------------------------------------------------
set_io_pin_constraint -region [format "top:%.2f-%.2f" \
    [expr {$middle_x - $axi_span / 2.0}] [expr {$middle_x + $axi_span / 2.0}]] \
    -pin_names [port_names {axi_* irq}]

# ------------------------------------------------------------------
# East: DAC
# ------------------------------------------------------------------
set_io_pin_constraint -region [format "right:%.2f-%.2f" \
    [expr {$middle_y - $dac_band / 2.0 + 1.0}] [expr {$middle_y + $dac_band / 2.0 - 1.0}]] \
    -pin_names [port_names {dac_*}] -group -order

# ------------------------------------------------------------------
# South: core clock, reset and test
# ------------------------------------------------------------------
place_pin -pin_name core_clk -layer $pin_layer_vertical -location [list $middle_x 0] \
    -force_to_die_boundary
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" \
    [expr {$middle_x - $test_span / 2.0}] [expr {$middle_x + $test_span / 2.0}]] \
    -pin_names [port_names {core_rst_n scan_*}]

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
