# ==================================================================
# cts.tcl   Clock trees, axi balance and repair after the tree
# ==================================================================

source flow/settings.tcl
source flow/scenes.tcl
source flow/reports.tcl
set out   $::env(OUT_DIR)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_wire_rc -clock -layer $clock_wire_layer

proc micron {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc pin_location {iterm} {
    set box [[$iterm getInst] getBBox]
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
            set xform [odb::dbTransform]
            $xform setOrient [[$iterm getInst] getOrient]
            $xform setOffset [[$iterm getInst] getLocation]
            set rect [odb::Rect]
            $rect init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
            $xform apply $rect
            return [list [expr {([$rect xMin] + [$rect xMax]) / 2}] [expr {([$rect yMin] + [$rect yMax]) / 2}]]
        }
    }
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ------------------------------------------------------------------
# Clock gates beside their sinks
# ------------------------------------------------------------------
# The tree builder balances each gate with the time behind it, but builds
# nothing below it, so a gate drives its registers alone. It is sized for
# them and placed at their centre, or beside the SRAM clock pin that it
# drives, before the tree is built.
proc is_clock_gate {inst} {
    string match ICG* [[$inst getMaster] getName]
}

proc net_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

# Just outside the macro's halo, level with its clock pin
proc beside_macro {iterm width} {
    global macro_halo dbu
    lassign [pin_location $iterm] pin_x pin_y
    set macro_box [[$iterm getInst] getBBox]
    set halo [expr {int($macro_halo * $dbu)}]
    if {$pin_x >= ([$macro_box xMin] + [$macro_box xMax]) / 2} {
        set x [expr {[$macro_box xMax] + $halo}]
    } else {
        set x [expr {[$macro_box xMin] - $halo - $width}]
    }
    list $x $pin_y
}

set gate_count 0
foreach inst [$block getInsts] {
    if {![is_clock_gate $inst]} continue
    set sinks [net_sinks [[$inst findITerm GCLK] getNet]]
    if {[llength $sinks] == 0} {
        error "cts: clock gate [$inst getName] drives nothing"
    }
    if {[llength $sinks] == 1 && [[$sinks getInst] isBlock]} {
        set master $clock_gate_macro_cell
    } else {
        foreach {most master} $clock_gate_sizes {
            if {[llength $sinks] <= $most} break
        }
        if {[llength $sinks] > $most} {
            error "cts: clock gate [$inst getName] drives [llength $sinks] registers, more than $most"
        }
    }
    $inst swapMaster [[ord::get_db] findMaster $master]
    set width [[$inst getMaster] getWidth]
    if {$master eq $clock_gate_macro_cell} {
        lassign [beside_macro $sinks $width] x y
    } else {
        set sum_x 0
        set sum_y 0
        foreach sink $sinks {
            lassign [pin_location $sink] sink_x sink_y
            incr sum_x $sink_x
            incr sum_y $sink_y
        }
        set x [expr {$sum_x / [llength $sinks] - $width / 2}]
        set y [expr {$sum_y / [llength $sinks]}]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr gate_count
    puts [format "cts: gate %-56s %3d sinks, %s" [$inst getName] [llength $sinks] $master]
}
detailed_placement
puts "cts: $gate_count clock gates sized and placed beside their sinks"

# ------------------------------------------------------------------
# SRAM clock pins off the tree
# ------------------------------------------------------------------
# The tree builder would give the macros a tree of their own, clocked well
# ahead of the registers. The SRAM clock pins that no gate drives are
# taken off here and hung on the register tree once it is built.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![$inst isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$block findBTerm [$net getName]] eq "NULL"} continue
        lappend sram_clock_pins [list $iterm [$net getName]]
        $iterm disconnect
    }
}
puts "cts: [llength $sram_clock_pins] SRAM clock pins taken off their clock nets"

# ------------------------------------------------------------------
# Core clock trunk
# ------------------------------------------------------------------
# core_clk enters at the middle of the south edge. One buffer at the die
# centre drives the tree, and the wire from the pin to it runs on M6 and
# M7, wide and with wide spacing.
set die      [$block getDieArea]
set centre_x [micron [expr {([$die xMin] + [$die xMax]) / 2}]]
set centre_y [micron [expr {([$die yMin] + [$die yMax]) / 2}]]
insert_buffer -buffer_cell $trunk_buffer -net core_clk -location [list $centre_x $centre_y] \
    -buffer_name core_trunk -net_name core_clk_centre
set trunk_driver [lindex [get_cells core_trunk*] 0]
set tree_root    [get_name [get_nets -of_objects [get_pins -of_objects $trunk_driver -filter "direction == output"]]]
set_dont_touch $trunk_driver

create_ndr -name clock_trunk -width [list [join $trunk_layers :] $trunk_width] \
    -spacing [list [join $trunk_layers :] $trunk_spacing]
assign_ndr -ndr clock_trunk -net core_clk
set_net_routing -layers [join $trunk_layers -] [get_nets core_clk]
puts "cts: trunk from core_clk to [get_name $trunk_driver] at $centre_x $centre_y, tree root $tree_root"

# ------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------
set clock_nets [list $tree_root axi_clk hrx0_clk hrx1_clk hrx2_clk hrx3_clk]
clock_tree_synthesis -clk_nets $clock_nets -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew -max_slew $clock_max_slew -apply_ndr none
write_db $out/1_tree.odb

# ------------------------------------------------------------------
# SRAM clock pins on the register tree
# ------------------------------------------------------------------
# A macro clock pin loads 25 fF, as much as 40 register clock pins, so it
# is not hung on a leaf net itself. The leaf buffer nearest to it is
# copied beside the macro, on the same parent net, and the copy drives the
# macro's pins of that clock alone. Its arrival then matches the leaves'.
proc leaf_drivers {port_net} {
    set found {}
    set pending [list $port_net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set drives_registers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set output [$inst findITerm Y]
            if {[[$iterm getMTerm] getName] eq "A" && $output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                set drives_registers 1
            }
        }
        if {$drives_registers} {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getInst] ne "NULL"} {
                    lappend found $iterm
                }
            }
        }
    }
    return $found
}

set macro_clocks [dict create]
foreach item $sram_clock_pins {
    lassign $item iterm port_net
    dict lappend macro_clocks [list [[$iterm getInst] getName] $port_net] $iterm
}

set copies 0
dict for {key iterms} $macro_clocks {
    lassign $key macro_name port_net
    lassign [pin_location [lindex $iterms 0]] pin_x pin_y
    set best ""
    set best_distance 0
    foreach driver [leaf_drivers [$block findNet $port_net]] {
        lassign [pin_location $driver] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "cts: no tree buffer of $port_net for $macro_name"
    }
    set leaf   [$best getInst]
    set parent [[$leaf findITerm A] getNet]
    lassign [beside_macro [lindex $iterms 0] [[$leaf getMaster] getWidth]] copy_x copy_y
    set name "clkbuf_macro_$copies"
    set copy [odb::dbInst_create $block [$leaf getMaster] $name]
    set net  [odb::dbNet_create $block "clknet_macro_$copies"]
    $net setSigType CLOCK
    [$copy findITerm A] connect $parent
    [$copy findITerm Y] connect $net
    foreach iterm $iterms {
        $iterm connect $net
    }
    $copy setLocation $copy_x $copy_y
    $copy setPlacementStatus PLACED
    incr copies
    puts [format "cts: %-34s on %s, a copy of %s on %s" $macro_name $name [$leaf getName] [$parent getName]]
}
global_connect

# ------------------------------------------------------------------
# Constraints on the built tree
# ------------------------------------------------------------------
# Port budgets count from the registers' mean clock arrival, which the
# constraints read from the tree once this is set.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# ------------------------------------------------------------------
# axi against core
# ------------------------------------------------------------------
# The builder balances each clock alone, so the small axi tree comes well
# ahead of core. Buffers at the axi root delay it until its registers on
# the crossings see the same latency as core's, at the slow corner.
# Setup paths read launch late and capture early, so the two directions
# differ by the derates; their mean is the offset of the trees.
proc axi_offset {} {
    set means {}
    foreach {from to sign} {axi core 1 core axi -1} {
        set offsets [crossing_offsets $from $to func_slow]
        lappend means [expr {$sign * [tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
    }
    expr {[tcl::mathop::+ {*}$means] / 2}
}

set axi_root_net [get_name [get_nets -of_objects [get_ports axi_clk]]]
set root_pins    [get_pins -of_objects [get_nets $axi_root_net] -filter "direction == input"]
set root_box     [[sta::sta_to_db_inst [get_cells -of_objects [lindex $root_pins 0]]] getBBox]
set root_x       [micron [$root_box xMin]]
set root_y       [micron [$root_box yMin]]
set offset       [axi_offset]
set delay_count  0
puts [format "cts: axi - core at the crossings %.1f ps before delay buffers" $offset]
while {$offset < -$axi_delay_step && $delay_count < $axi_delay_limit} {
    insert_buffer -buffer_cell $axi_delay_buffer -net $axi_root_net -location [list $root_x $root_y] \
        -buffer_name axi_delay -net_name axi_clk_delayed
    incr delay_count
    estimate_parasitics -placement
    set offset [axi_offset]
}
puts [format "cts: axi - core at the crossings %.1f ps after %d delay buffers" $offset $delay_count]
write_db $out/2_balanced.odb

# ------------------------------------------------------------------
# Repair on the built tree
# ------------------------------------------------------------------
report_stage $out "after the tree, before repair"
file rename -force $out/summary.rpt $out/summary_before_repair.rpt

repair_design
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -setup_margin $cts_setup_margin -hold_margin $hold_margin
repair_timing -hold -setup_margin $hold_setup_margin -hold_margin $hold_margin
source flow/vt_recovery.tcl
recover_thresholds $out $vt_recovery_cts_margin
detailed_placement
check_placement -verbose
global_connect

# ------------------------------------------------------------------
# Database and reports
# ------------------------------------------------------------------
write_db $out/cts.odb
write_def $out/cts.def

estimate_parasitics -placement
report_stage $out "after the tree and repair"
