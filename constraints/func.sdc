# ==================================================================
# func.sdc   Mission-mode constraints of the lane
# ==================================================================

set_units -time ps -capacitance fF

# ------------------------------------------------------------------
# Speed grade
# ------------------------------------------------------------------
# SPEED_GRADE in the environment picks the grade's periods, 800 MHz when
# it is unset. Uncertainty and port budgets are the specification's
# absolute figures at every grade, since the wires and level translators
# outside the block do not get faster.
set speed_grade 800
if {[info exists ::env(SPEED_GRADE)]} {
    set speed_grade $::env(SPEED_GRADE)
}
switch -- $speed_grade {
    800     { set core_period 1250;   set host_period 5713 }
    900     { set core_period 1111.1; set host_period 5078 }
    default { error "func.sdc: no speed grade $speed_grade" }
}

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

# core
create_clock -name core -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 37.5 [get_clocks core]

# axi: divided by 2 from the same PLL and brought in on its own port, so
# that every path between axi and core is timed as a synchronous one.
create_generated_clock -name axi -source [get_ports core_clk] -divide_by 2 [get_ports axi_clk]
set_clock_uncertainty -setup 75 [get_clocks axi]

# hrx0 to hrx3: host CDR clocks at 7/32 of the core rate + 100 ppm
foreach lane {0 1 2 3} {
    create_clock -name hrx$lane -period $host_period [get_ports hrx${lane}_clk]
}
set_clock_uncertainty -setup 171.4 [get_clocks hrx*]

set_clock_uncertainty -hold 10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------

# Mission mode: the test controls are held low by the chip, and the scan
# inputs, which reach only the scan data pins, with them.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_in*]

# ------------------------------------------------------------------
# Drive, load and derates
# ------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM macros have a typical view only, so they carry twice the margin.
set sram_cells [get_lib_cells {*/fakeregfile_32x46 */fakeregfile_64x64 */fakeram7_64x28}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late  -cell_delay 1.10 $sram_cells

# ------------------------------------------------------------------
# Host lanes (west)
# ------------------------------------------------------------------
# Budgets count from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl

foreach lane {0 1 2 3} {
    set host_ports [get_ports [list hrx${lane}_data* hrx${lane}_valid]]
    set host_clock [at_mean_arrival hrx$lane]
    set_input_delay {*}$host_clock -max 2570 $host_ports
    set_input_delay {*}$host_clock -min 0    $host_ports
}

# ------------------------------------------------------------------
# AXI4-Lite (north)
# ------------------------------------------------------------------
set axi_inputs  [get_ports {axi_awaddr* axi_awvalid axi_wdata* axi_wstrb* axi_wvalid axi_bready axi_araddr* axi_arvalid axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bresp* axi_bvalid axi_arready axi_rdata* axi_rresp* axi_rvalid irq}]
set axi_clock   [at_mean_arrival axi]
set_input_delay  {*}$axi_clock -max 1250 $axi_inputs
set_input_delay  {*}$axi_clock -min 0    $axi_inputs
set_output_delay {*}$axi_clock -max 1250 $axi_outputs
set_output_delay {*}$axi_clock -min 0    $axi_outputs

# ------------------------------------------------------------------
# DAC (east)
# ------------------------------------------------------------------
set dac_clock [at_mean_arrival core]
set_output_delay {*}$dac_clock -max 810 [get_ports dac_data*]
set_output_delay {*}$dac_clock -min 0   [get_ports dac_data*]
set_input_delay  {*}$dac_clock -max 810 [get_ports dac_frame_sync]
set_input_delay  {*}$dac_clock -min 0   [get_ports dac_frame_sync]

# ------------------------------------------------------------------
# Test (south)
# ------------------------------------------------------------------
# The scan outputs show the last flop of each chain in mission mode too,
# where nothing outside reads them. They have no budget of the
# specification, so they keep a bound of one core period and no hold check.
set scan_outputs [get_ports scan_out*]
set_max_delay $core_period -ignore_clock_latency -to $scan_outputs
set_false_path -hold -to $scan_outputs
# The lock-up latches between the domains of a chain feed only scan data
# pins, which capture nothing while scan_en is low. Where a chain passes
# into a host clock they cross unrelated clocks, so every latch keeps the
# bound of one core period and no hold check. The latches are stitched in
# after the first placement, so synthesis sees none.
set lockup_latches [get_cells -quiet scan_lockup_*]
if {[llength $lockup_latches]} {
    set_max_delay $core_period -ignore_clock_latency -from $lockup_latches
    set_false_path -hold -from $lockup_latches
}

# ------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------
# Each reset port is asserted asynchronously and released through its
# synchronizers, so it keeps a bound of one core period to their reset pins
# instead of a clock edge, and no hold check. Beyond them every reset runs
# from a synchronizer's output.
set reset_ports [get_ports {core_rst_n axi_rst_n hrx*_rst_n}]
set reset_pins  [all_registers -async_pins]
set_max_delay $core_period -ignore_clock_latency -from $reset_ports -to $reset_pins
set_false_path -hold -from $reset_ports -to $reset_pins

# ------------------------------------------------------------------
# Crossings between core and the host clocks
# ------------------------------------------------------------------
# The Gray pointers change one bit at a time, so each bit only needs to
# reach its first synchronizer stage within the bound that keeps the bits'
# spread small. Hold does not apply between unrelated clocks.
set write_pointers [get_cells *lane_rx*.wr_gray_q*]
set read_pointers  [get_cells *lane_read*.rd_gray_q*]
set write_syncs    [get_cells *u_wr_gray_sync.stage1_q*]
set read_syncs     [get_cells *u_rd_gray_sync.stage1_q*]
set_max_delay 1000 -ignore_clock_latency -from $write_pointers -to $write_syncs
set_max_delay 1000 -ignore_clock_latency -from $read_pointers  -to $read_syncs
set_false_path -hold -from $write_pointers -to $write_syncs
set_false_path -hold -from $read_pointers  -to $read_syncs
# The reset handshake levels of the elastic buffers cross through the same
# synchronizers. Each level holds for many cycles, so it takes the
# pointers' bound, and no hold check.
set ready_syncs [get_cells {*u_rd_ready_sync.stage1_q* *u_wr_ready_sync.stage1_q*}]
set_max_delay 1000 -ignore_clock_latency -to $ready_syncs
set_false_path -hold -to $ready_syncs
