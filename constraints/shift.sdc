# ==================================================================
# shift.sdc   Scan-shift constraints of the lane
# ==================================================================

set_units -time ps -capacitance fF

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------
# The tester drives every clock port at 100 MHz in phase, and the clocks
# keep their mission names.
create_clock -name core -period 10000 [get_ports core_clk]
create_clock -name axi  -period 10000 [get_ports axi_clk]
foreach lane {0 1 2 3} {
    create_clock -name hrx$lane -period 10000 [get_ports hrx${lane}_clk]
}
set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold  10  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------
# Shift mode: the tester holds both test controls high, and every reset
# port inactive, so that the chains shift without being cleared.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports {core_rst_n axi_rst_n hrx*_rst_n}]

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
# Ports
# ------------------------------------------------------------------
# Every port has half the shift period, counted from the mean clock
# arrival at the registers of its own domain. A scan port takes the clock
# of the flop at its end of the chain, which is core for every scan_in and
# for scan_out 0 to 6, and hrx3 for scan_out 7.
source /opt/signoff/sdc.tcl

proc shift_port_delays {clock inputs outputs} {
    set at [at_mean_arrival $clock]
    if {[llength $inputs]} {
        set_input_delay {*}$at -max 5000 $inputs
        set_input_delay {*}$at -min 0    $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$at -max 5000 $outputs
        set_output_delay {*}$at -min 0    $outputs
    }
}

shift_port_delays core \
    [get_ports {dac_frame_sync scan_in*}] \
    [get_ports {dac_data* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

shift_port_delays axi \
    [get_ports {axi_awaddr* axi_awvalid axi_wdata* axi_wstrb* axi_wvalid axi_bready axi_araddr* axi_arvalid axi_rready}] \
    [get_ports {axi_awready axi_wready axi_bresp* axi_bvalid axi_arready axi_rdata* axi_rresp* axi_rvalid irq}]

foreach lane {0 1 2} {
    shift_port_delays hrx$lane [get_ports [list hrx${lane}_data* hrx${lane}_valid]] {}
}
shift_port_delays hrx3 [get_ports {hrx3_data* hrx3_valid}] [get_ports {scan_out[7]}]

# ------------------------------------------------------------------
# Crossings between core and the host clocks
# ------------------------------------------------------------------
# The Gray pointers keep their mission bound, so that both modes hold the
# same wires. Hold does not apply, because the data pins of a shifting
# chain do not capture.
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
