# ==================================================================
# gate_case.tcl   Clock through a held clock gate, four ways
# ==================================================================
# Run in the timer under test. Environment: LIBERTY (the kit's SEQ
# library of one corner).

read_liberty $::env(LIBERTY)
read_verilog [file dirname [info script]]/gate_case.v
link_design gate_case
read_sdc [file dirname [info script]]/gate_case.sdc

# ------------------------------------------------------------------
# Arcs of the gate
# ------------------------------------------------------------------
puts "== Arcs CLK to GCLK"
report_edges -from gate/CLK -to gate/GCLK
puts "== Clocks"
report_clock_properties

# ------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------
# One line a case for the run script, then the timer's own reports
proc arrival {pin edge} {
    with_output_to_variable text [list report_arrival $pin]
    set pattern [expr {$edge eq "rise" ? {\(clk \^\) r ([-0-9.]+):([-0-9.]+)}
                                       : {\(clk v\) r \S+ f ([-0-9.]+):([-0-9.]+)}}]
    if {[regexp $pattern $text -> early late]} {
        return "$early:$late"
    }
    return none
}

proc show {name} {
    puts "== Case $name"
    puts [format "case: %-22s flop/CLK rise %-13s fall %-13s gate/SE %s flop/SE %s" $name \
        [arrival flop/CLK rise] [arrival flop/CLK fall] \
        [sta::pin_sim_logic_value [get_pins gate/SE]] [sta::pin_sim_logic_value [get_pins flop/SE]]]
    report_disabled_edges
    report_checks -from scan_in -format full_clock_expanded
}

show free

set_case_analysis 1 [get_ports scan_en]
show scan_en=1

unset_case_analysis [get_ports scan_en]
set_case_analysis 1 [get_ports enable]
show enable=1

# Shift as the hand-off constraints give it: scan_en held, the gate's
# own test pin left free
unset_case_analysis [get_ports enable]
set_case_analysis 1 [get_ports scan_en]
set_logic_dc [get_pins gate/SE]
show scan_en=1,gate/SE=dc
