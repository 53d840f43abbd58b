# ==================================================================
# scenes.tcl   Design and timing scenes after placement
# ==================================================================
# Both modes at the slow and the fast corner. The SRAMs have a typical
# view only, which both corners share.

set_thread_count $::env(THREADS)

# ------------------------------------------------------------------
# Libraries and design
# ------------------------------------------------------------------
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty $lib
}
set slow_libraries [lmap lib [get_libs *] { get_name $lib }]
set macro_libraries [lmap lib $::env(MACRO_LIB_FILES) { file rootname [file tail $lib] }]

foreach lib $::env(FAST_LIB_FILES) {
    read_liberty $lib
}
set fast_libraries $macro_libraries
foreach lib [get_libs *] {
    if {[get_name $lib] ni $slow_libraries} {
        lappend fast_libraries [get_name $lib]
    }
}

read_db $::env(INPUT_DB)

# ------------------------------------------------------------------
# Modes and scenes
# ------------------------------------------------------------------
# The scenes stand before the constraints are read, so that port budgets
# taken from the built tree see both corners.
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}
set_mode func
set_mode shift
foreach mode {func shift} {
    define_scene ${mode}_slow -mode $mode -liberty $slow_libraries
    define_scene ${mode}_fast -mode $mode -liberty $fast_libraries
}
set scenes {func_slow func_fast shift_slow shift_fast}

proc read_constraints {} {
    read_sdc -mode func  constraints/func.sdc
    read_sdc -mode shift constraints/shift.sdc
}

# Extracted parasitics go in ahead of the constraints. The port budgets
# take their reference from the clock arrivals at the time the constraints
# are read, and on unannotated wires these differ by a few ps.
if {[info exists ::env(SPEF_FILE)]} {
    foreach scene $scenes {
        read_spef -corner $scene $::env(SPEF_FILE)
    }
}
read_constraints

# ------------------------------------------------------------------
# Wires, cells and layers
# ------------------------------------------------------------------
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $layout_dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
