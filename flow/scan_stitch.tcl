# ==================================================================
# scan_stitch.tcl   Scan chains by location and the scan_en tree
# ==================================================================
# Runs on a first global placement. The scan flops of each domain are
# ordered in a U through the placement, north in the west half and back
# south in the east half, so that both ends lie near the test ports on the
# south edge. The domains' orders are joined and cut into chains of equal
# length.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The clock port behind a clock pin, through buffers, inverters and clock gates.
proc clock_root {iterm} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set iterm [$driver findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$driver findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

# Serpentine through strips of the given height, south to north or back.
proc serpentine {insts strip northward} {
    set keyed {}
    foreach inst $insts {
        lassign [location $inst] x y
        set row [expr {int($y / $strip)}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    set order [lsort -integer -index 1 $keyed]
    set order [lsort -integer -index 0 {*}[expr {$northward ? {} : {-decreasing}}] $order]
    lmap item $order { lindex $item 2 }
}

proc u_order {insts strip} {
    set xs [lsort -integer [lmap inst $insts { lindex [location $inst] 0 }]]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    set west {}
    set east {}
    foreach inst $insts {
        if {[lindex [location $inst] 0] < $middle} {
            lappend west $inst
        } else {
            lappend east $inst
        }
    }
    concat [serpentine $west $strip 1] [serpentine $east $strip 0]
}

proc new_buffer {master name input_net output_net x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $output_net
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc port_location {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ------------------------------------------------------------------
# Scan flops by domain
# ------------------------------------------------------------------
set domain_flops [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    dict lappend domain_flops [clock_root [$inst findITerm CLK]] $inst
}
foreach clock [dict keys $domain_flops] {
    if {$clock ni $scan_domain_order} {
        error "scan_stitch: [llength [dict get $domain_flops $clock]] scan flops on '$clock', which is not in scan_domain_order"
    }
}

# ------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------
# The domains follow one another in a single order, each in its own U, and
# the order is cut into chains whose lengths differ by one flop at most.
# Where a chain passes from one domain to the next, a latch that is open
# while the launching clock is low holds the last flop's value for half a
# shift cycle, so that the difference in tree insertion between the two
# domains cannot break hold.
set strip [expr {int($scan_strip * $dbu)}]
set order {}
foreach clock $scan_domain_order {
    if {[dict exists $domain_flops $clock]} {
        lappend order {*}[u_order [dict get $domain_flops $clock] $strip]
    }
}
set chain_count [dict size $scan_chain_ends]
set base        [expr {[llength $order] / $chain_count}]
set longer      [expr {[llength $order] % $chain_count}]
set latch_count 0

foreach chain [lsort -integer [dict keys $scan_chain_ends]] {
    set length  [expr {$base + ($chain < $longer)}]
    set members [lrange $order 0 [expr {$length - 1}]]
    set order   [lrange $order $length end]

    set first_clock [clock_root [[lindex $members 0] findITerm CLK]]
    set last_clock  [clock_root [[lindex $members end] findITerm CLK]]
    if {[list $first_clock $last_clock] ne [dict get $scan_chain_ends $chain]} {
        error "scan_stitch: chain $chain runs from $first_clock to $last_clock,\
            but scan_chain_ends and the shift constraints expect [dict get $scan_chain_ends $chain]"
    }

    # scan_in port, its buffer, first flop
    set in_port  [$block findBTerm "scan_in\[$chain\]"]
    set port_net [$in_port getNet]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $in_port connect $port_net
    }
    set first_net [odb::dbNet_create $block "scan_in_$chain"]
    new_buffer $scan_port_buffer "scan_in_buffer_$chain" $port_net $first_net \
        {*}[port_location "scan_in\[$chain\]"]
    set previous $first_net
    set previous_clock $first_clock
    set previous_flop ""
    set domains [list $first_clock]

    foreach flop $members {
        set clock [clock_root [$flop findITerm CLK]]
        if {$clock ne $previous_clock} {
            set latch [odb::dbInst_create $block [$db findMaster $scan_lockup_latch] \
                "scan_lockup_${chain}_$latch_count"]
            set held [odb::dbNet_create $block "scan_lockup_${chain}_${latch_count}_q"]
            [$latch findITerm D] connect $previous
            [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
            [$latch findITerm Q] connect $held
            lassign [location $previous_flop] x y
            $latch setLocation [expr {int($x)}] [expr {int($y)}]
            $latch setPlacementStatus PLACED
            set previous $held
            set previous_clock $clock
            lappend domains $clock
            incr latch_count
        }
        [$flop findITerm SI] disconnect
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_q_[$flop getId]"]
            [$flop findITerm QN] connect $previous
        }
        set previous_flop $flop
    }

    # The port buffer of scan_out now takes the last flop. What fed it
    # before (buffers from a tie cell in the RTL) goes once it drives nothing.
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set out_driver ""
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set out_driver [$iterm getInst]
        }
    }
    if {$out_driver eq "" || [$out_driver findITerm A] eq "NULL"} {
        error "scan_stitch: scan_out\[$chain\] has no port buffer"
    }
    set feed [[$out_driver findITerm A] getNet]
    [$out_driver findITerm A] disconnect
    [$out_driver findITerm A] connect $previous
    while {$feed ne "NULL" && [llength [$feed getITerms]] == 1 && [llength [$feed getBTerms]] == 0} {
        set cell [[lindex [$feed getITerms] 0] getInst]
        set input [$cell findITerm A]
        set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $feed
        set feed $next
    }
    puts [format "scan_stitch: chain %d %5d flops through %s, first %s, last %s" $chain \
        [llength $members] [join $domains " "] [[lindex $members 0] getName] [[lindex $members end] getName]]
}
puts "scan_stitch: $latch_count lock-up latches"

# ------------------------------------------------------------------
# scan_en buffer tree
# ------------------------------------------------------------------
# Buffers that earlier repairs put below the port buffer go first. The
# sinks are then cut in placement order into groups of at most the fanout,
# each group gets a buffer at its centre, and the buffers are grouped
# again until the port drives no more than the fanout. Later repairs keep
# off the tree's nets.
proc buffered_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set output [$inst findITerm Y]
        if {[string match BUF* [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
            set below [$output getNet]
            lappend sinks {*}[buffered_sinks $below]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $below
        } else {
            lappend sinks $iterm
        }
    }
    return $sinks
}

set first_flop [lindex [dict get $domain_flops core_clk] 0]
set root_net   [[$first_flop findITerm SE] getNet]
$root_net setDoNotTouch 0
set sinks      [buffered_sinks $root_net]
foreach iterm $sinks {
    $iterm connect $root_net
}
puts "scan_stitch: scan_en reaches [llength $sinks] pins"

# The levels near the root span the die, so the last level splits its
# sinks into no more groups than the root may drive.
set level 0
while {[llength $sinks] > $scan_enable_root_fanout} {
    set group_size [expr {min($scan_enable_fanout,
        ([llength $sinks] + $scan_enable_root_fanout - 1) / $scan_enable_root_fanout)}]
    set sink_insts [dict create]
    foreach iterm $sinks {
        dict set sink_insts [$iterm getInst] $iterm
    }
    set ordered [u_order [dict keys $sink_insts] $strip]
    set next    {}
    set group   0
    for {set start 0} {$start < [llength $ordered]} {incr start $group_size} {
        set members [lrange $ordered $start [expr {$start + $group_size - 1}]]
        set net [odb::dbNet_create $block "scan_en_${level}_$group"]
        set sum_x 0
        set sum_y 0
        foreach inst $members {
            lassign [location $inst] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            [dict get $sink_insts $inst] disconnect
            [dict get $sink_insts $inst] connect $net
        }
        set count [llength $members]
        set buffer [new_buffer $scan_enable_buffer "scan_en_buffer_${level}_$group" \
            $root_net $net [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        $net setDoNotTouch 1
        lappend next [$buffer findITerm A]
        incr group
    }
    puts "scan_stitch: scan_en level $level, $group buffers"
    set sinks $next
    incr level
}
