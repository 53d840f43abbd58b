# ==================================================================
# abstract.tcl   Abstract LEF or one timing model per mode and corner
# ==================================================================

set_thread_count $::env(THREADS)
set out $::env(OUT_FILE)

# ------------------------------------------------------------------
# Abstract LEF
# ------------------------------------------------------------------
if {$::env(VIEW) eq "lef"} {
    read_db $::env(INPUT_DB)
    write_abstract_lef -bloat_occupied_layers $out
    exit
}

# ------------------------------------------------------------------
# Libraries of one corner
# ------------------------------------------------------------------
# Each model is written in a session of its own. With both corners
# loaded, the fast model would take the slow clock-to-output.
switch $::env(CORNER) {
    SS      { set cell_libraries $::env(SLOW_LIB_FILES) }
    FF      { set cell_libraries $::env(FAST_LIB_FILES) }
    default { error "abstract: no libraries for corner $::env(CORNER)" }
}
foreach lib [concat $cell_libraries $::env(MACRO_LIB_FILES)] {
    read_liberty $lib
}

read_db $::env(INPUT_DB)

# ------------------------------------------------------------------
# Constraints and parasitics
# ------------------------------------------------------------------
# The hand-off constraints of the grade, mode and corner, without the
# driving cell: the model would otherwise count its delay into every arc
# from an input.
read_sdc $::env(MODEL_SDC)
read_spef $::env(SPEF_FILE)
report_parasitic_annotation

# ------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------
# The library is named after the file (dmttx_lane_900_func_SS), the cell
# after the block.
write_timing_model -library_name [file rootname [file tail $out]] -cell_name $::env(DESIGN) $out
