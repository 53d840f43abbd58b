# ==================================================================
# global_route.tcl   Global routing and repair on its estimates
# ==================================================================

source flow/settings.tcl
set ::clock_tree_built 1
source flow/scenes.tcl
source flow/reports.tcl
set out $::env(OUT_DIR)

set_wire_rc -clock -layer $clock_wire_layer

# ------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------
set_global_routing_layer_adjustment [join $signal_layers -] $routing_adjustment
global_route -congestion_report_file $out/congestion.rpt -verbose
write_db $out/1_routed.odb

estimate_parasitics -global_routing
report_stage $out "after global routing, before repair"
file rename -force $out/summary.rpt $out/summary_before_repair.rpt

# ------------------------------------------------------------------
# Repair on the global routes
# ------------------------------------------------------------------
# Repairs move few cells here, so the routes are only mended where they
# changed.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $groute_setup_margin
repair_timing -hold -setup_margin $groute_setup_margin -hold_margin $hold_margin
repair_timing -hold -setup_margin $hold_setup_margin -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion_after_repair.rpt
check_placement -verbose
global_connect

# ------------------------------------------------------------------
# Database and reports
# ------------------------------------------------------------------
write_db $out/groute.odb
write_guides $out/groute.guide

estimate_parasitics -global_routing
report_stage $out "after global routing and repair"
