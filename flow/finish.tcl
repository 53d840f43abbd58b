# ==================================================================
# finish.tcl   Fill, final database, DEF, netlist and GDS
# ==================================================================

source flow/settings.tcl
set ::clock_tree_built 1
source flow/scenes.tcl
source flow/reports.tcl
set out $::env(OUT_DIR)

# ------------------------------------------------------------------
# Filler cells
# ------------------------------------------------------------------
# Plain fillers only: decap cells placed after routing can break the
# spacing to wires already on M1.
filler_placement $fill_cells
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
check_antennas -report_file $out/antenna.rpt

# ------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells $physical_cells $out/final.v
