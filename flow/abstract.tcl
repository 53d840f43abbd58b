# ==================================================================
# abstract.tcl   Abstract LEF or one timing model per mode and corner
# ==================================================================

set_thread_count $::env(THREADS)
set view $::env(VIEW)
set out  $::env(OUT_DIR)

# ------------------------------------------------------------------
# Abstract LEF
# ------------------------------------------------------------------
if {$view eq "lef"} {
    read_db $::env(INPUT_DB)
    write_abstract_lef -bloat_occupied_layers $out/$::env(DESIGN).lef
    exit
}

# ------------------------------------------------------------------
# Libraries of one corner
# ------------------------------------------------------------------
# A model view is MODE_CORNER, and each is written in a session of its
# own. With both corners loaded, the fast model would take the slow
# clock-to-output.
set corner [lindex [split $view _] end]
switch $corner {
    SS      { set cell_libraries $::env(SLOW_LIB_FILES) }
    FF      { set cell_libraries $::env(FAST_LIB_FILES) }
    default { error "unknown view $view" }
}
foreach lib [concat $cell_libraries $::env(MACRO_LIB_FILES)] {
    read_liberty $lib
}

read_db $::env(INPUT_DB)

# ------------------------------------------------------------------
# Constraints and parasitics
# ------------------------------------------------------------------
# The mode's hand-off constraints, without the driving cell: the model
# would otherwise count its delay into every arc from an input.
read_sdc $::env(MODEL_SDC)
read_spef $::env(SPEF_FILE)
report_parasitic_annotation

# ------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------
write_timing_model -library_name $::env(DESIGN)_$view -cell_name $::env(DESIGN) \
    $out/$::env(DESIGN)_$view.lib
