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
# Clock gates and SRAM clock pins off the tree
# ------------------------------------------------------------------
# The tree builder would give the macros and the gates trees of their own,
# clocked well ahead of the registers. The clock pins of the gates, and
# the SRAM clock pins that no gate drives, are taken off here and hung on
# the register tree once it is built.
proc is_clock_gate {inst} {
    string match ICG* [[$inst getMaster] getName]
}

set hung_pins {}
foreach inst [$block getInsts] {
    if {[is_clock_gate $inst]} {
        set iterm [$inst findITerm CLK]
        lappend hung_pins [list $iterm [[$iterm getNet] getName]]
        $iterm disconnect
        continue
    }
    if {![$inst isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$block findBTerm [$net getName]] eq "NULL"} continue
        lappend hung_pins [list $iterm [$net getName]]
        $iterm disconnect
    }
}
puts "cts: [llength $hung_pins] clock gate and SRAM clock pins taken off their clock nets"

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
# Clock gates and SRAM clock pins on the register tree
# ------------------------------------------------------------------
# A macro clock pin loads 25 fF, as much as 40 register clock pins, so it
# is not hung on a leaf net itself. A clock gate takes the place of a leaf
# buffer. Either the gate, or for a macro pin that no gate drives a copy
# of the nearest leaf buffer, is placed beside its sinks and driven from
# above that leaf buffer, so that its sinks see the leaves' arrival. A gate
# is slower than a leaf buffer by about one buffer level, so it is hung
# clock_gate_lift levels above the leaf.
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

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc nearest_leaf {port_net x y} {
    set best ""
    set best_distance 0
    foreach driver [leaf_drivers $port_net] {
        lassign [pin_location $driver] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    return $best
}

set macro_clocks [dict create]
set gate_groups  [dict create]
set gate_count   0
foreach item $hung_pins {
    lassign $item iterm port_net
    set inst [$iterm getInst]
    if {![is_clock_gate $inst]} {
        dict lappend macro_clocks [list [$inst getName] $port_net] $iterm
        continue
    }

    # A gate of one macro pin stands beside that pin, a gate of registers
    # at the centre of its registers.
    set sinks {}
    foreach sink [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$sink isInputSignal]} {
            lappend sinks $sink
        }
    }
    if {[llength $sinks] == 0} {
        error "cts: clock gate [$inst getName] drives nothing"
    }
    foreach {most master} $clock_gate_sizes {
        if {[llength $sinks] <= $most} break
    }
    $inst swapMaster [[ord::get_db] findMaster $master]
    set width [[$inst getMaster] getWidth]
    if {[llength $sinks] == 1 && [[$sinks getInst] isBlock]} {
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
    set leaf [nearest_leaf [$block findNet $port_net] $x $y]
    if {$leaf eq ""} {
        error "cts: no tree buffer of $port_net for [$inst getName]"
    }
    set parent [[[$leaf getInst] findITerm A] getNet]
    for {set level 1} {$level < $clock_gate_lift} {incr level} {
        set above [net_driver $parent]
        if {$above eq "" || [$above findITerm A] eq "NULL"} break
        set parent [[$above findITerm A] getNet]
    }
    dict lappend gate_groups [$parent getName] [list $iterm $x $y]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr gate_count
    puts [format "cts: gate %-44s %3d sinks, %s beside %s" [$inst getName] [llength $sinks] \
        $master [[$leaf getInst] getName]]
}

# Halves a set of {item x y} across its longer side until no part holds
# more than the given number.
proc bisect {members most} {
    if {[llength $members] <= $most} {
        return [list $members]
    }
    set xs [lmap member $members { lindex $member 1 }]
    set ys [lmap member $members { lindex $member 2 }]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $members]
    set half [expr {[llength $sorted] / 2}]
    concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $most] [bisect [lrange $sorted $half end] $most]
}

# Dozens of gates on one tree net would load it far beyond its own
# buffers and delay the whole branch. The gates of each such net are
# therefore driven by copies of the net's own buffer, one for each group of
# nearby gates.
set gate_drivers 0
dict for {parent_name members} $gate_groups {
    set parent [$block findNet $parent_name]
    set driver [net_driver $parent]
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
        foreach member $members {
            [lindex $member 0] connect $parent
        }
        continue
    }
    set grandparent [[$driver findITerm A] getNet]
    foreach group [bisect $members $clock_gate_group] {
        set sum_x 0
        set sum_y 0
        foreach member $group {
            lassign $member iterm x y
            incr sum_x $x
            incr sum_y $y
        }
        set name "clkbuf_gates_$gate_drivers"
        set copy [odb::dbInst_create $block [$driver getMaster] $name]
        set net  [odb::dbNet_create $block "clknet_gates_$gate_drivers"]
        $net setSigType CLOCK
        [$copy findITerm A] connect $grandparent
        [$copy findITerm Y] connect $net
        foreach member $group {
            [lindex $member 0] connect $net
        }
        $copy setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $copy setPlacementStatus PLACED
        incr gate_drivers
        puts [format "cts: %-18s %2d gates, a copy of %s on %s" $name [llength $group] \
            [$driver getName] [$grandparent getName]]
    }
}

set copies 0
dict for {key iterms} $macro_clocks {
    lassign $key macro_name port_net
    lassign [pin_location [lindex $iterms 0]] pin_x pin_y
    set best [nearest_leaf [$block findNet $port_net] $pin_x $pin_y]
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
puts "cts: $gate_count clock gates on $gate_drivers parent buffer copies, and $copies leaf buffer copies"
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
set root_box     [[$block findInst [get_name [get_cells -of_objects [lindex $root_pins 0]]]] getBBox]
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
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin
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
