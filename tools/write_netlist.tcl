# ==================================================================
# write_netlist.tcl   Placed netlist for the equivalence proof
# ==================================================================

read_db $::env(PLACED_DB)
set block [ord::get_db_block]

# Tap cells have no logic
set taps {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP"} {
        lappend taps [$master getName]
    }
}
set taps [lsort -unique $taps]

write_verilog -remove_cells $taps $::env(OUT_DIR)/placed.v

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

write_verilog -remove_cells $taps $::env(OUT_DIR)/candidate.v
