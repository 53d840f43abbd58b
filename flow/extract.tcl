# ==================================================================
# extract.tcl   Parasitics of a routed DEF
# ==================================================================
# The kit has one set of extraction rules, so every corner reads the file
# written here. Cut resistances come from the platform's wire settings.

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# The wire settings need the library's units.
read_liberty [lindex $::env(SLOW_LIB_FILES) 0]
source $::env(PLATFORM_DIR)/setRC.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF_FILE)
