# ==================================================================
# pdn.tcl   Power grid of the lane
# ==================================================================
# Rails on M1 and M2, straps on M5, M6 and M7 over the whole core, and a
# mesh on M8 and M9 that holds the block's supply pins. The M7 straps
# carry the current from M6 up to M8; M8 also lands on every M5 strap
# with stacked vias through M6 and M7.

# ------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------
# Standard-cell grid
# ------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing \
    -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing \
    -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing \
    -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing \
    -pitch $m8_pitch -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing \
    -pitch $m9_pitch -offset $m9_offset -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays above M6 break the kit's cut spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $m7_m8_cut_pitch
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $m5_m8_cut_pitch -max_rows $m5_m8_max_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# ------------------------------------------------------------------
# SRAM macros
# ------------------------------------------------------------------
# Their VDD and VSS run on M4 across the macro. Dense M5 straps take every
# stripe up to the M6 straps above. The count of straps keeps the last
# one clear of the signal pins, which lie on the east edge of a mirrored
# macro.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend sram_masters [[$inst getMaster] getName]
    }
}
foreach name [lsort -unique $sram_masters] {
    set width [expr {[[[ord::get_db] findMaster $name] getWidth] / double($dbu)}]
    set sets  [expr {int(($width - $sram_pin_clearance - $sram_m5_offset \
                  - $sram_m5_spacing - 1.5 * $sram_m5_width) / $sram_m5_pitch) + 1}]
    define_pdn_grid -name sram_$name -voltage_domains CORE -macro -cells $name \
        -orient {R0 R180 MX MY} -halo [list $sram_grid_halo $sram_grid_halo $sram_grid_halo $sram_grid_halo]
    add_pdn_stripe -grid sram_$name -layer M5 -width $sram_m5_width -spacing $sram_m5_spacing \
        -pitch $sram_m5_pitch -offset $sram_m5_offset -number_of_straps $sets
    add_pdn_connect -grid sram_$name -layers {M4 M5}
    add_pdn_connect -grid sram_$name -layers {M5 M6}
}

pdngen
