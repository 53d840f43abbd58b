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

# ------------------------------------------------------------------
# Timing on extracted wires
# ------------------------------------------------------------------
# M8 and M9 carry only the grid; the platform leaves them without
# resistance, which stops power analysis. The values are those of the
# extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/final.spef
read_spef $out/final.spef
report_stage $out "final, extracted"
report_check_types -max_slew -max_capacitance -max_fanout -max_count 5 > $out/limits_worst.rpt
