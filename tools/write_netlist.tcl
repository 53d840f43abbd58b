# ==================================================================
# write_netlist.tcl   Layout netlist for the equivalence proof
# ==================================================================

# ------------------------------------------------------------------
# Netlist or placed database
# ------------------------------------------------------------------
if {$::env(NETLIST) ne ""} {
    foreach lef [concat $::env(TECH_LEF) $::env(SC_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    read_verilog $::env(NETLIST)
    link_design $::env(DESIGN)
    write_verilog $::env(OUT_DIR)/read_back.v
} else {
    read_db $::env(PLACED_DB)
}
set block [ord::get_db_block]

# Taps, fillers and decaps have no logic
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
        lappend physical [$master getName]
    }
}
set physical [lsort -unique $physical]
puts "write_netlist: [llength [$block getInsts]] instances, left out: [expr {$physical eq {} ? {none} : $physical}]"

write_verilog -remove_cells $physical $::env(OUT_DIR)/netlist.v

# ------------------------------------------------------------------
# Registers of spare flip-flops
# ------------------------------------------------------------------
if {$::env(REGISTER_NAMES) ne ""} {
    set names [open $::env(REGISTER_NAMES)]
    while {[gets $names line] >= 0} {
        lassign $line cell register
        set inst [$block findInst $cell]
        if {$inst eq "NULL"} {
            error "write_netlist: no instance $cell to rename"
        }
        $inst rename $register
        puts "write_netlist: $cell renamed $register"
    }
    close $names
}

# ------------------------------------------------------------------
# Copy without the scan outputs
# ------------------------------------------------------------------
# The chain ends keep their nets and drivers, so that only the ports go.
set removed 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach port $::env(REMOVED_PORTS) {
        if {$name eq $port || [string match "${port}\\\[*\\\]" $name]} {
            $bterm disconnect
            odb::dbBTerm_destroy $bterm
            incr removed
            break
        }
    }
}
if {$removed == 0} {
    error "write_netlist: no port matches $::env(REMOVED_PORTS)"
}
puts "write_netlist: $removed ports removed"

write_verilog -remove_cells $physical $::env(OUT_DIR)/candidate.v
