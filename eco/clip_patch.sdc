# ==================================================================
# clip_patch.sdc   Budgets of the ECO logic for its synthesis
# ==================================================================

set_units -time ps -capacitance fF

# ------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------

# The flow's 37.5 ps, and 100 ps more for the wires of cells that are
# placed in the free sites left between the release's cells
create_clock -name core -period 1250 [get_ports clk]
set_clock_uncertainty -setup 137.5 [get_clocks core]
set_case_analysis 0 [get_ports scan_mode]

# ------------------------------------------------------------------
# Inputs and outputs
# ------------------------------------------------------------------

# Release 1.1 registers, about 150 ps after the edge with their wires
set_input_delay 150 -clock core [get_ports {*_n core_reset_stage_n axi_reset_stage_n}]

# Prefix macros: 218 ps clock to output, and the wires to the east strip
set_input_delay 300 -clock core [get_ports {prefix0_data* prefix1_data*}]

# The old read multiplexer ends about half a cycle in
set_input_delay 600 -clock core [get_ports rdata_next*]
set_output_delay 100 -clock core [get_ports rdata_patched*]
