# ==================================================================
# scan_swap.tcl   Plain flip-flops become scan flip-flops
# ==================================================================
# Every DFFHQN takes the SDFH of its drive and threshold. The kit's SDFH
# has only QN, like DFFHQN, so the chains invert from cell to cell. Flops
# with an asynchronous reset (the reset synchronizers) have no scan twin and
# stay plain, and so do the first stages of the synchronizers (stage1_q),
# which must see nothing but the foreign signal. The masters differ in
# pins, so each flop is rebuilt under its own name instead of swapped.

set db           [ord::get_db]
set block        [ord::get_db_block]
set scan_enable  [[$block findBTerm scan_en] getNet]
set swapped      0
set kept_sync    0

foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFFHQNx[0-9]+)_ASAP7_75t_([A-Z]+)$} $master -> plain threshold]} {
        continue
    }
    if {[string match *stage1_q* [$inst getName]]} {
        incr kept_sync
        continue
    }
    set scan_master [$db findMaster "[dict get $scan_flop_map $plain]_ASAP7_75t_$threshold"]
    set name   [$inst getName]
    set nets   [lmap pin {CLK D QN} { [$inst findITerm $pin] getNet }]
    odb::dbInst_destroy $inst
    set scan   [odb::dbInst_create $block $scan_master $name]
    foreach pin {CLK D QN} net $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}

puts "scan_swap: $swapped flip-flops swapped, $kept_sync synchronizer first stages kept plain"
