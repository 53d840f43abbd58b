# ==================================================================
# gate_case.sdc   Clock and port budgets of the gate case
# ==================================================================

set_units -time ps -capacitance fF

create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [get_clocks clk]

set_input_delay  100 -clock clk [get_ports {enable scan_en scan_in data_in}]
set_output_delay 100 -clock clk [get_ports data_out]
