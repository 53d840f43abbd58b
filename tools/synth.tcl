# ==================================================================
# synth.tcl   Synthesis of the lane with gatesyn
# ==================================================================

# The make include passes everything through the environment, so that one
# command line serves the flow and a hand run alike.
set top        $::env(DESIGN)
set out_dir    $::env(SYNTH_DIR)
set sdc_file   $::env(SYNTH_SDC)
set rtl_files  $::env(RTL_FILES)
set std_libs   $::env(SLOW_LIB_FILES)
set macro_libs $::env(MACRO_LIB_FILES)
set dont_use   $::env(SYNTH_DONT_USE)
set threads    $::env(THREADS)

# The clock gate wrapper is built from the kit's integrated clock gate
set rtl_files [lmap file $rtl_files {
    expr {[file tail $file] eq "clock_gate.sv" ? $::env(CLOCK_GATE_CELL) : $file}
}]

set_thread_count $threads

# ------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------
# Standard cells come first, so that their picosecond and femtofarad units
# hold for the constraints. The macros have a typical view only.
foreach lib $std_libs {
    read_liberty $lib
}
foreach lib $macro_libs {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEFS) {
    read_lef $lef
}
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}

# Scan flip-flops come from the layout step, DFFHQx4 has no scan twin, and
# clock gates are only those that the RTL instantiates.
set_dont_use $dont_use

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------
foreach macro {fakeregfile_32x46 fakeregfile_64x64 fakeram7_64x28} {
    read_rtl -blackbox $macro
}
read_rtl -top $top {*}$rtl_files

# Registers keep their source names and polarity for the equivalence proof
# and the register check of sign-off.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

link_design $top

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------
read_sdc -read_dir /opt/signoff $sdc_file

# ------------------------------------------------------------------
# Build and write
# ------------------------------------------------------------------
synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

report_results                  > $out_dir/results.rpt
report_cell_usage               > $out_dir/cells.rpt
report_design_area              > $out_dir/area.rpt
report_checks -path_count 20    > $out_dir/paths.rpt
report_estimate -path_count 20  > $out_dir/estimate.rpt

write_netlist $out_dir/$top.v
