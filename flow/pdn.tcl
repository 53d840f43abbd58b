# ==================================================================
# pdn.tcl   Power grid of the lane
# ==================================================================
# Rails on M1 and M2, straps on M5 and M6 over the whole core, and a mesh
# on M8 and M9 that holds the block's supply pins. M7 stays free for
# signals: M8 runs parallel to M6, so the mesh lands on the M5 straps with
# stacked vias that only pass M6 and M7.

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
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing \
    -pitch $m8_pitch -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing \
    -pitch $m9_pitch -offset $m9_offset -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays between these layers break the kit's cut spacing.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $m5_m8_cut_pitch -max_rows $m5_m8_max_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# ------------------------------------------------------------------
# SRAM macros
# ------------------------------------------------------------------
# Their VDD and VSS run on M4 across the macro; the M5 straps above them
# take them up.
define_pdn_grid -name sram -voltage_domains CORE -macro -default \
    -orient {R0 R180 MX MY} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
