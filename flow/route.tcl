# ==================================================================
# route.tcl   Detailed routing and its checks
# ==================================================================

source flow/settings.tcl
set ::clock_tree_built 1
source flow/scenes.tcl
source flow/reports.tcl
set out $::env(OUT_DIR)

# ------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------
detailed_route -output_drc $out/drc.rpt \
    -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
    -verbose 1
check_antennas -report_file $out/antenna.rpt
set open_faults [check_wiring]
puts "route: $open_faults wiring faults"

# The extraction below drops the router's patches, so the database and
# the DEF are written ahead of it.
write_db $out/route.odb
write_def $out/route.def

# ------------------------------------------------------------------
# Timing on extracted wires
# ------------------------------------------------------------------
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
report_stage $out "after detailed routing, extracted"
