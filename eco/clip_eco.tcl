# ==================================================================
# clip_eco.tcl   Clip counter ECO on release 1.1's routed database
# ==================================================================

source flow/settings.tcl
set ::clock_tree_built 1
source flow/scenes.tcl
source flow/reports.tcl
set out   $::env(OUT_DIR)
set block [ord::get_db_block]
set db    [ord::get_db]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_physical {inst} {
    expr {[[$inst getMaster] getName] in $::physical_cells}
}

proc output_loads {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set loads [llength [$net getBTerms]]
    foreach other [$net getITerms] {
        if {$other ne $iterm && [$other isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

# Cells whose every output drives nothing
proc dead_cells {} {
    set dead {}
    foreach inst [$::block getInsts] {
        if {[is_physical $inst] || [[$inst getMaster] getType] ne "CORE"} continue
        set outputs 0
        set loaded  0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            incr outputs
            if {[output_loads $iterm] > 0} {
                set loaded 1
                break
            }
        }
        if {$outputs > 0 && !$loaded} {
            lappend dead [$inst getName]
        }
    }
    return $dead
}

# ------------------------------------------------------------------
# Start
# ------------------------------------------------------------------
report_stage $out "release 1.1, before the ECO"
file rename -force $out/summary.rpt $out/summary_before.rpt
foreach scene $scenes {
    foreach side {setup hold} {
        file rename -force $out/${scene}_$side.rpt $out/${scene}_${side}_before.rpt
    }
}

# Every cell of the start keeps its master and place unless listed here.
set start_cells [dict create]
foreach inst [$block getInsts] {
    if {[is_physical $inst]} continue
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set dead_before [dead_cells]

remove_fillers
global_route -start_incremental

# ------------------------------------------------------------------
# Patch logic
# ------------------------------------------------------------------
source $::env(PATCH_TCL)

# The patch registers take the scan twins of their masters, as the
# flow's scan step gives every register.
set scan_enable [[$block findBTerm scan_en] getNet]
set registers {}
foreach inst $patch_registers {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFFHQNx[0-9]+)_ASAP7_75t_([A-Z]+)$} $master -> plain threshold]} {
        error "clip_eco: register [$inst getName] is a $master"
    }
    set name [$inst getName]
    set nets [lmap pin {D QN} { [$inst findITerm $pin] getNet }]
    set patch_cells [lsearch -all -inline -not -exact $patch_cells $inst]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block \
        [$db findMaster "[dict get $scan_flop_map $plain]_ASAP7_75t_$threshold"] $name]
    foreach pin {D QN} net $nets {
        [$scan findITerm $pin] connect $net
    }
    lappend registers $scan
    lappend patch_cells $scan
}

# The release's logic that the patch leaves without loads is removed.
set removed {}
foreach name [dead_cells] {
    if {$name in $dead_before} continue
    odb::dbInst_destroy [$block findInst $name]
    lappend removed $name
}
puts "clip_eco: [llength $removed] cells of the release left dead and removed"

# ------------------------------------------------------------------
# Placement of the patch
# ------------------------------------------------------------------
# Each new cell starts at the mean of the cells that it connects to, with
# nets of more than eco_fanout pins left out, and is then legalized with
# every cell of the release locked in place.
set eco_fanout 16
set positions [dict create]
set neighbours [dict create]
foreach inst $patch_cells {
    set list {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[llength [$net getITerms]] > $eco_fanout} continue
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} {
                lappend list [$other getInst]
            }
        }
        foreach bterm [$net getBTerms] {
            lappend list $bterm
        }
    }
    dict set neighbours $inst $list
}
set fixed_sum_x 0
set fixed_sum_y 0
set fixed_count 0
foreach inst $patch_cells {
    foreach other [dict get $neighbours $inst] {
        if {[string match *dbBTerm* $other]} {
            set box [$other getBBox]
        } elseif {[lsearch -exact $patch_cells $other] < 0} {
            set box [$other getBBox]
        } else {
            continue
        }
        set fixed_sum_x [expr {$fixed_sum_x + ([$box xMin] + [$box xMax]) / 2}]
        set fixed_sum_y [expr {$fixed_sum_y + ([$box yMin] + [$box yMax]) / 2}]
        incr fixed_count
    }
}
set seed [list [expr {$fixed_sum_x / $fixed_count}] [expr {$fixed_sum_y / $fixed_count}]]
foreach inst $patch_cells {
    dict set positions $inst $seed
}
for {set round 0} {$round < 30} {incr round} {
    set next [dict create]
    foreach inst $patch_cells {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach other [dict get $neighbours $inst] {
            if {[dict exists $positions $other]} {
                lassign [dict get $positions $other] x y
            } else {
                set box [$other getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
        dict set next $inst [expr {$count ? [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] \
                                          : [dict get $positions $inst]}]
    }
    set positions $next
}
foreach inst $patch_cells {
    lassign [dict get $positions $inst] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

# Every cell of the release stays locked until the views are written, so
# that neither the legalizer nor the repair can shift it.
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
proc legalize_new {} {
    detailed_placement
}
legalize_new

# ------------------------------------------------------------------
# Clock: the nearest leaf of the core tree
# ------------------------------------------------------------------
# Leaves are nets of the core tree, reached through buffers alone, that
# clock registers. Each takes at most eco_leaf_sinks new registers, so
# that its slew stays as built.
set eco_leaf_sinks 6
set leaves {}
set pending [list [[$block findBTerm core_clk] getNet]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set clocks_registers 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin  [[$iterm getMTerm] getName]
        if {$pin eq "A" && [$inst findITerm Y] ne "NULL" && [[$inst findITerm Y] getNet] ne "NULL"} {
            lappend pending [[$inst findITerm Y] getNet]
        } elseif {$pin eq "CLK" && [string match SDFH* [[$inst getMaster] getName]]} {
            set clocks_registers 1
        }
    }
    if {$clocks_registers} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend leaves [list $net [$iterm getInst]]
            }
        }
    }
}
puts "clip_eco: [llength $leaves] leaves of the core tree"
set leaf_use [dict create]
set extra_touched {}
foreach inst $registers {
    lassign [centre $inst] x y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        lassign $leaf net driver
        if {[dict exists $leaf_use [$net getName]] && [dict get $leaf_use [$net getName]] >= $eco_leaf_sinks} continue
        lassign [centre $driver] leaf_x leaf_y
        set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    [$inst findITerm CLK] connect $best
    dict incr leaf_use [$best getName]
    lappend extra_touched $best
    puts [format "clip_eco: %-40s on %s, %.1f um from its buffer" [$inst getName] [$best getName] \
        [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# ------------------------------------------------------------------
# Scan: the nearest chain
# ------------------------------------------------------------------
# The chains are traced from their ports. Each group of new registers goes
# between two neighbouring core registers of one chain, nearest the
# group, and the two groups take different chains, so that the lengths
# stay within 5% of each other.
# The data of a chain may pass hold buffers between two stages, so the
# next stage is searched through single-input cells.
proc chain_next {net} {
    set pending [list $net]
    for {set depth 0} {$depth < 8 && [llength $pending]} {incr depth} {
        set further {}
        foreach net $pending {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set pin  [[$iterm getMTerm] getName]
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {$pin eq "SI" || ($pin eq "D" && [string match DLL* $master])} {
                    return $iterm
                }
                if {$pin eq "A" && [regexp {^(BUF|HB|INV)} $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
                    lappend further [[$inst findITerm Y] getNet]
                }
            }
        }
        set pending $further
    }
    return ""
}
set chain_of [dict create]
set chain_links {}
set chain_length [dict create]
foreach chain [lsort -integer [dict keys $scan_chain_ends]] {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set previous ""
    while {[set iterm [chain_next $net]] ne ""} {
        set inst [$iterm getInst]
        dict set chain_of [$inst getName] $chain
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            incr length
            if {$previous ne ""} {
                lappend chain_links [list $chain $previous $inst [$iterm getNet]]
            }
            set previous $inst
            set net [[$inst findITerm QN] getNet]
        } else {
            set previous ""
            set net [[$inst findITerm Q] getNet]
        }
    }
    dict set chain_length $chain $length
}
puts "clip_eco: chain lengths before [dict values $chain_length]"

proc clock_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    expr {$net eq "NULL" ? "" : [$net getName]}
}
set core_leaf_names [lmap leaf $leaves { [lindex $leaf 0] getName }]

set used_chains {}
foreach group {u_cyclic_prefix.clip_* u_lane_regs.clip_*} {
    set members [lsearch -all -inline -glob [lmap inst $registers { $inst getName }] $group]
    set members [lmap name $members { $block findInst $name }]
    set sum_x 0
    set sum_y 0
    foreach inst $members {
        lassign [centre $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set group_x [expr {$sum_x / [llength $members]}]
    set group_y [expr {$sum_y / [llength $members]}]

    # A link from one core register to the next, directly, on a chain not
    # yet taken
    set best ""
    set best_distance 0
    foreach link $chain_links {
        lassign $link chain from to net
        if {$chain in $used_chains} continue
        if {[clock_of $from] ni $core_leaf_names || [clock_of $to] ni $core_leaf_names} continue
        lassign [centre $from] x y
        set distance [expr {abs($x - $group_x) + abs($y - $group_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $link
            set best_distance $distance
        }
    }
    lassign $best chain from to link_net
    lappend used_chains $chain

    # Nearest-neighbour order from the register that the link leaves. A
    # step to another leaf counts as 20 um more, so that few scan links
    # cross between leaves, whose clocks arrive apart.
    set order {}
    lassign [centre $from] x y
    set leaf_penalty [expr {20 * [$block getDbUnitsPerMicron]}]
    set leaf [clock_of $from]
    while {[llength $members]} {
        set next ""
        set next_distance 0
        foreach inst $members {
            lassign [centre $inst] member_x member_y
            set distance [expr {abs($x - $member_x) + abs($y - $member_y)}]
            if {[clock_of $inst] ne $leaf} {
                set distance [expr {$distance + $leaf_penalty}]
            }
            if {$next eq "" || $distance < $next_distance} {
                set next $inst
                set next_distance $distance
            }
        }
        lappend order $next
        set members [lsearch -all -inline -not -exact $members $next]
        lassign [centre $next] x y
        set leaf [clock_of $next]
    }

    # from -> new registers -> to; the first takes the net that reached
    # the next stage, with any hold buffers on the way
    set into [$to findITerm SI]
    $into disconnect
    set net $link_net
    foreach inst $order {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
    }
    $into connect $net

    lappend extra_touched $link_net $net
    dict incr chain_length $chain [llength $order]
    puts "clip_eco: [llength $order] registers of $group into chain $chain after [$from getName],\
        [format %.1f [expr {$best_distance / double([$block getDbUnitsPerMicron])}]] um from the group"
}
puts "clip_eco: chain lengths after [dict values $chain_length]"

# Each new register takes the scan enable of the branch of its nearest
# release register that has room: a branch takes at most eco_enable_sinks
# new registers, and no more pins than the tree's own fanout and one, as
# its slew is near the limit. The tree is held against repair, and is
# opened only for the connection.
set eco_enable_sinks 2
proc enable_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}
set enable_pins {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [lsearch -exact $registers $inst] >= 0} continue
    set net [[$inst findITerm SE] getNet]
    if {$net ne "NULL"} {
        lappend enable_pins [list {*}[centre $inst] $net]
    }
}
set enable_use [dict create]
foreach inst $registers {
    lassign [centre $inst] x y
    set best ""
    set best_distance 0
    foreach pin $enable_pins {
        lassign $pin pin_x pin_y net
        if {[dict exists $enable_use $net] && [dict get $enable_use $net] >= $eco_enable_sinks} continue
        if {[enable_loads $net] >= $scan_enable_fanout + 1} continue
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    set held [$best isDoNotTouch]
    $best setDoNotTouch 0
    [$inst findITerm SE] connect $best
    $best setDoNotTouch $held
    dict incr enable_use $best
    lappend extra_touched $best
}
puts "clip_eco: scan enables from [dict size $enable_use] branches"

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------
# The release's cells are held: repair may buffer their nets but neither
# resizes nor moves them.
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
foreach leaf $leaves {
    [lindex $leaf 0] setDoNotTouch 1
}

# Hold waits for the routed wires (eco/clip_hold.tcl): timed here, the
# leaves that take new sinks carry annotated parasitics without those
# pins, and the repair padded release paths that the extracted layout
# shows to be met.
repair_design
repair_timing -setup -setup_margin $setup_margin
legalize_new
foreach inst $held {
    $inst setDoNotTouch 0
}
foreach leaf $leaves {
    [lindex $leaf 0] setDoNotTouch 0
}

# ------------------------------------------------------------------
# Changes
# ------------------------------------------------------------------
set added   {}
set resized {}
set moved   {}
foreach inst [$block getInsts] {
    if {[is_physical $inst]} continue
    set name [$inst getName]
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
if {[llength $moved] > 0} {
    foreach name [lrange $moved 0 9] {
        set inst [$block findInst $name]
        puts "moved $name from [dict get $start_cells $name] to [[$inst getMaster] getName]\
            [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus] dont_touch [$inst isDoNotTouch]"
    }
    error "clip_eco: [llength $moved] cells of the release moved"
}

# ------------------------------------------------------------------
# Routing of the changes
# ------------------------------------------------------------------
# Every net with a pin on a new cell or a pin moved by the patch is
# routed again.
set touched [dict create]
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach iterm $patch_moved_pins {
    foreach net [list [$iterm getNet]] {
        dict set touched [$net getName] $net
    }
}
foreach var [info vars ::net_*] {
    set net [set $var]
    dict set touched [$net getName] $net
}
foreach net $extra_touched {
    dict set touched [$net getName] $net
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

# ------------------------------------------------------------------
# Changes so far, and the routed patch
# ------------------------------------------------------------------
# The hold round that follows times the routing on parasitics extracted
# as sign-off extracts them, and writes the final figures from these.
set cells_file [open $out/start_cells.txt w]
dict for {name placement} $start_cells {
    puts $cells_file [list $name {*}$placement]
}
close $cells_file
set nets_file [open $out/routed_nets.txt w]
puts $nets_file [join [lsort [dict keys $touched]] "\n"]
close $nets_file

set changes [open $out/changes_patch.rpt w]
puts $changes [format "added %d  removed %d  resized %d  moved %d  nets routed again %d" \
    [llength $added] [llength $removed] [llength $resized] [llength $moved] [dict size $touched]]
puts $changes [format "patch cells %d  registers %d  repair cells %d" \
    [llength $patch_cells] [llength $registers] [expr {[llength $added] - [llength $patch_cells]}]]
puts $changes "chain lengths [dict values $chain_length]"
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

foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
set open_faults [check_wiring]
puts "clip_eco: $open_faults wiring faults"
if {$open_faults > 0 || ([file exists $out/drc.rpt] && [file size $out/drc.rpt] > 0)} {
    error "clip_eco: the routing has faults, see $out/drc.rpt"
}
write_db  $out/patch.odb
write_def $out/patch.def
