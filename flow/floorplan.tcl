# ==================================================================
# floorplan.tcl   Die, scan flops, macros, pins and power grid
# ==================================================================

source flow/settings.tcl
set_thread_count $::env(THREADS)

# ------------------------------------------------------------------
# Libraries and netlist
# ------------------------------------------------------------------
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

# ------------------------------------------------------------------
# Die and rows
# ------------------------------------------------------------------
set rows  [expr {round($core_height / $row_height)}]
set sites [expr {round($core_width / $site_width)}]
initialize_floorplan -site $site_name -rows $rows -sites $sites -core_space $core_margin
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# ------------------------------------------------------------------
# Scan flip-flops, macros, taps, spare groups, pins, grid
# ------------------------------------------------------------------
source flow/scan_swap.tcl
source flow/macros.tcl

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/spares.tcl
place_spare_groups

source flow/pins.tcl
source flow/pdn.tcl

# ------------------------------------------------------------------
# Checks and database
# ------------------------------------------------------------------
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUT_DIR)/floorplan.odb
write_def $::env(OUT_DIR)/floorplan.def
