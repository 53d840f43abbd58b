# ==================================================================
# metal_eco.tcl   Change in metal alone on release 2.1's database
# ==================================================================

source flow/settings.tcl
set ::clock_tree_built 1
source flow/scenes.tcl
source flow/reports.tcl
source flow/metal_change.tcl
set out   $::env(OUT_DIR)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc fail {message} {
    error "metal_eco: $message"
}

report_stage $out "release 2.1, extracted, before the change"
file rename -force $out/summary.rpt $out/summary_before.rpt
foreach scene $scenes {
    foreach side {setup hold} {
        file rename -force $out/${scene}_$side.rpt $out/${scene}_${side}_before.rpt
    }
}

# ------------------------------------------------------------------
# Nets and pins of release 2.1
# ------------------------------------------------------------------
set nets [dict create]
dict for {name entry} $change_nets {
    lassign $entry net_name master
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        fail "net $net_name ($name) is missing"
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName]
        }
    }
    if {[llength $drivers] != 2 || [lindex $drivers 1] ne $master} {
        fail "net $net_name ($name) is driven by {$drivers}, not by one $master"
    }
    dict set nets $name $net
}
dict for {name entry} $change_net_drivers {
    lassign $entry inst_name pin
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [[$inst findITerm $pin] getNet] ne [dict get $nets $name]} {
        fail "$name is not $inst_name/$pin"
    }
}
foreach {inst_name pin from to} $change_moves {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [[$inst findITerm $pin] getNet] ne [dict get $nets $from]} {
        fail "$inst_name/$pin is not on $from"
    }
}

# ------------------------------------------------------------------
# Spare cells on core_clk
# ------------------------------------------------------------------
# Release 2.1's spare report gives each cell its group; a group serves
# when its flip-flops are on core_clk and their clock net comes from the
# tree without a gate.
set kinds {
    DFF   {dff SDFHx1}
    NAND2 {nand NAND2x1}
    NOR2  {nor NOR2x1}
    INV   {inv INVx1 nor NOR2x1}
    AOI22 {aoi22 AOI22x1}
    OAI22 {oai22 OAI22x1}
}
set output_pin {SDFHx1 QN NAND2x1 Y NOR2x1 Y INVx1 Y AOI22x1 Y OAI22x1 Y}

set report [open $::env(SPARE_REPORT)]
set spare_cells {}
set group_clock [dict create]
while {[gets $report line] >= 0} {
    if {[lindex $line 0] ne "cell"} {
        continue
    }
    lassign $line - group name master
    set clock_at [lsearch $line clock]
    if {$clock_at >= 0} {
        set clock [lindex $line [expr {$clock_at + 1}]]
        if {[dict exists $group_clock $group] && [dict get $group_clock $group] ne $clock} {
            set clock mixed
        }
        dict set group_clock $group $clock
    }
    lappend spare_cells [list $group $name $master]
}
close $report

set free {}
foreach entry $spare_cells {
    lassign $entry group name master
    if {![dict exists $group_clock $group] || [dict get $group_clock $group] ne "core_clk"} {
        continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
        fail "spare $name of the report is not a $master in the database"
    }
    if {[string match *dff* $name]} {
        set clock_net [[$inst findITerm CLK] getNet]
        foreach iterm [$clock_net getITerms] {
            if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                fail "spare $name is behind a clock gate"
            }
        }
    }
    lappend free $name
}
puts "metal_eco: [llength $free] spare cells in groups on core_clk"

# ------------------------------------------------------------------
# Choice of cells
# ------------------------------------------------------------------
# Each gate takes the free cell of its kind nearest to what it joins: the
# nearest pin of each net of release 2.1, the other gates' cells and the
# pins that it takes over. Three more rounds choose each gate again with
# all the others in place.
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc net_distance {net point} {
    set best {}
    foreach iterm [$net getITerms] {
        set d [distance [centre [$iterm getInst]] $point]
        if {$best eq "" || $d < $best} {
            set best $d
        }
    }
    return $best
}

proc kind_of {name} {
    set kind [lindex [split $name _] end]
    regexp {^(nand|nor|inv|dff)[0-9]+$} $kind - kind
    return $kind
}

set gate_kind [dict create]
set gate_inputs [dict create]
foreach {gate function inputs} $change_gates {
    dict set gate_kind $gate $function
    dict set gate_inputs $gate $inputs
}
set loads [dict create]
foreach {gate function inputs} $change_gates {
    foreach {pin source} $inputs {
        dict lappend loads $source $gate
    }
}
foreach {inst_name pin from to} $change_moves {
    dict lappend loads $to "pin:$inst_name"
}

proc cost {gate name} {
    global block nets chosen gate_inputs loads
    set point [centre [$block findInst $name]]
    set total 0
    foreach {pin source} [dict get $gate_inputs $gate] {
        if {[dict exists $nets $source]} {
            set total [expr {$total + [net_distance [dict get $nets $source] $point]}]
        } elseif {[dict exists $chosen $source]} {
            set total [expr {$total + [distance [centre [$block findInst [dict get $chosen $source]]] $point]}]
        }
    }
    if {[dict exists $loads $gate]} {
        foreach load [dict get $loads $gate] {
            if {[string match pin:* $load]} {
                set other [$block findInst [string range $load 4 end]]
            } elseif {[dict exists $chosen $load]} {
                set other [$block findInst [dict get $chosen $load]]
            } else {
                continue
            }
            set total [expr {$total + [distance [centre $other] $point]}]
        }
    }
    return $total
}

proc candidates {gate} {
    global free chosen kinds gate_kind
    set taken [dict values $chosen]
    set result {}
    foreach name $free {
        if {$name in $taken} {
            continue
        }
        foreach {kind master} [dict get $kinds [dict get $gate_kind $gate]] {
            if {[kind_of $name] eq $kind} {
                lappend result $name
            }
        }
    }
    return $result
}

set chosen [dict create]
foreach round {0 1 2 3} {
    foreach gate [dict keys $gate_kind] {
        if {[dict exists $chosen $gate]} {
            set current [dict get $chosen $gate]
            dict unset chosen $gate
            set options [concat [list $current] [candidates $gate]]
        } else {
            set options [candidates $gate]
        }
        if {![llength $options]} {
            fail "no free spare cell for $gate ([dict get $gate_kind $gate])"
        }
        set best {}
        foreach name $options {
            set value [cost $gate $name]
            if {$best eq "" || $value < $best_value} {
                set best $name
                set best_value $value
            }
        }
        dict set chosen $gate $best
    }
}

# ------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------
# Global routing follows the changed nets from here. A used cell and, while
# its pins move, its group's tie net lose dont_touch; the tie net gets it
# back afterwards. An INV taken from a NOR2 keeps B on the tie net.
global_route -start_incremental

set touched [dict create]
proc touch {net} {
    global touched
    if {$net ne "NULL"} {
        dict set touched [$net getName] $net
    }
}

set tie_nets {}
dict for {gate name} $chosen {
    [$block findInst $name] setDoNotTouch 0
    set group [join [lrange [split $name _] 0 1] _]
    set tie [$block findNet ${group}_low]
    if {$tie eq "NULL"} {
        fail "tie net ${group}_low is missing"
    }
    $tie setDoNotTouch 0
    lappend tie_nets $tie
}

set outputs [dict create]
dict for {gate name} $chosen {
    set inst [$block findInst $name]
    set master [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {}]
    set pin [dict get $output_pin $master]
    if {[dict get $gate_kind $gate] eq "DFF"} {
        dict set outputs $gate [[$inst findITerm $pin] getNet]
    } else {
        set net [odb::dbNet_create $block metal_$gate]
        [$inst findITerm $pin] connect $net
        dict set outputs $gate $net
    }
}

dict for {gate name} $chosen {
    set inst [$block findInst $name]
    set tie [$block findNet [join [lrange [split $name _] 0 1] _]_low]
    foreach {pin source} [dict get $gate_inputs $gate] {
        if {[dict exists $nets $source]} {
            set net [dict get $nets $source]
        } else {
            set net [dict get $outputs $source]
        }
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] ne $tie} {
            fail "$name/$pin is not on its group's tie net"
        }
        $iterm disconnect
        $iterm connect $net
        touch $tie
        touch $net
    }
    touch [dict get $outputs $gate]
}

foreach {inst_name pin from to} $change_moves {
    set iterm [[$block findInst $inst_name] findITerm $pin]
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect [dict get $outputs $to]
}

foreach tie $tie_nets {
    $tie setDoNotTouch 1
}

set log [open $out/spares_used.rpt w]
puts $log "# Spare cells that the change uses, generated by flow/metal_eco.tcl"
puts $log "# gate function cell master x y (um)"
dict for {gate name} $chosen {
    set inst [$block findInst $name]
    lassign [$inst getOrigin] x y
    puts $log [format "%-20s %-6s %-16s %-22s %8.3f %8.3f" $gate [dict get $gate_kind $gate] $name \
        [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $log
puts [read [set channel [open $out/spares_used.rpt]]]
close $channel

set log [open $out/registers.txt w]
puts $log "# Spare flip-flops and the RTL registers that they hold, generated by flow/metal_eco.tcl"
dict for {gate register} $change_registers {
    if {[dict get $gate_kind $gate] ne "DFF"} {
        fail "$gate holds $register but is not a flip-flop"
    }
    puts $log "[dict get $chosen $gate] $register"
}
close $log

# ------------------------------------------------------------------
# Routing of the changed nets
# ------------------------------------------------------------------
# Their wires are taken up and laid again on M2 to M7; every other net
# keeps its wires.
set names [lsort [dict keys $touched]]
set channel [open $out/nets_rerouted.txt w]
puts $channel [join $names "\n"]
close $channel
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
puts "metal_eco: [dict size $chosen] spare cells used, [dict size $touched] nets routed again"

detailed_route -output_drc $out/drc.rpt \
    -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
    -verbose 1

check_placement -verbose
check_antennas -report_file $out/antenna.rpt
set open_faults [check_wiring]
puts "metal_eco: $open_faults wiring faults"
if {$open_faults > 0 || ([file exists $out/drc.rpt] && [file size $out/drc.rpt] > 0)} {
    fail "the routing has faults, see $out/drc.rpt"
}

write_db  $out/metal.odb
write_def $out/metal.def
