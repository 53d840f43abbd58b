# ==================================================================
# metal_finish.tcl   Final database, DEF and netlist of the change
# ==================================================================
# The cells, their places and the fill are release 2.1's, so nothing is
# placed here.

source flow/settings.tcl
set out $::env(OUT_DIR)

foreach lib [concat $::env(SLOW_LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty $lib
}
read_db $::env(INPUT_DB)

check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells $physical_cells $out/final.v
