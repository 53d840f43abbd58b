# ==================================================================
# final_report.tcl   Timing of the final layout on its parasitics
# ==================================================================

source flow/settings.tcl
set ::clock_tree_built 1
source flow/scenes.tcl
source flow/reports.tcl
set out $::env(OUT_DIR)

report_stage $out "final, extracted"
report_check_types -max_slew -max_capacitance -max_fanout -max_count 5 > $out/limits_worst.rpt
