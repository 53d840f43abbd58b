# ==================================================================
# settings.tcl   Layout settings of the lane by stage
# ==================================================================
# Plain Tcl, so that the floorplan check reads the same values.

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------
set site_name            asap7sc7p5t
set site_width           0.054
set row_height           0.270
# Sized by the trial placement: cells after scan and repair, with the
# macros, take 52% of it.
set core_width           184.140
set core_height          115.020
set core_margin          1.620
set target_utilization   52.0
set utilization_window   4.0
set tap_cell             TAPCELL_ASAP7_75t_R
set tap_distance         25
set macro_halo           2.160
set macro_grid_y         2.160

# ------------------------------------------------------------------
# Regions
# ------------------------------------------------------------------
# The DAC port registers lie in a strip this wide at the east core edge,
# over the band between the prefix buffers.
set dac_strip            10.0
set dac_band             24.0

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------
# The kit's SRAM pins sit on the west edge in R0, so MY turns them east.
set macro_orientation {
    elastic  MY
    loading  MY
    reorder  MY
    prefix   R0
}
set reorder_x            82.0
set reorder_gap          4.32
set loading_x            82.0
set loading_gap          2.16

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------
set pin_layer_horizontal M4
set pin_layer_vertical   M5
set pin_sides {
    west   {hrx*}
    north  {axi_* irq}
    east   {dac_*}
    south  {core_clk core_rst_n scan_*}
}
set axi_span             100.0
set test_span            40.0
# Every signal pin keeps the place that release 1.1 gave it, so that a chip
# routed to an earlier release takes a later one as it is. An empty name
# places the pins of a new floorplan in the regions of flow/pins.tcl.
set pin_placement        flow/pin_placement.tcl

# ------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------
set rail_width           0.018
set m5_width             0.120
set m5_spacing           0.072
set m5_pitch             5.400
set m5_offset            0.300
set m6_width             0.288
set m6_spacing           0.096
set m6_pitch             5.400
set m6_offset            0.513
# One M7 strap in each half of the 5.4 um gap between M5 pairs, so that
# M6 current never runs more than 2.7 um to a strap of its net. They take
# about a quarter of the M7 tracks.
set m7_width             0.544
set m7_spacing           2.156
set m7_pitch             5.400
set m7_offset            1.750
# Each M8 strap lies in a gap between M6 pairs, so that the stacked vias
# from M5 never meet an M6 strap of the other net. A strap of each net
# every 10.8 um keeps the M5 runs to M8 short.
set m8_width             1.600
set m8_spacing           3.800
set m8_pitch             10.800
set m8_offset            3.789
set m9_width             1.600
set m9_spacing           1.000
set m9_pitch             21.600
set m9_offset            4.000
set m6_m7_cut_pitch      0.078
set m7_m8_cut_pitch      0.078
set m5_m8_cut_pitch      0.078
# The stacks from M5 to M8 leave an M6 and an M7 pad as tall as their cut
# array, and M6 runs horizontally, so no pad of it may be over 0.64 um tall.
set m5_m8_max_rows       7
set m8_m9_cut_pitch      0.114
# M5 straps over the SRAMs, and the room they leave at the pin edge.
set sram_m5_width        0.120
set sram_m5_spacing      0.420
set sram_m5_pitch        1.080
set sram_m5_offset       0.600
set sram_pin_clearance   0.400
# The SRAM grids cut the core's M5 straps around each macro. One row less
# than the rows' own halo, so that the rail at the edge of the cut rows
# keeps its vias up.
set sram_grid_halo       1.890

# ------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------
# Groups of spare cells for changes in metal alone. Each group is one
# cluster in two rows, its cells in the order given, the first row from
# dff0 and the second from dff1. The gates take the design's own most used
# size and threshold (x1 RVT, XOR and XNOR x2), and LVT where the group's
# centre lies in a region of spare_lvt_regions. The tie cell holds every
# gate input and both flip-flops' D low.
set spare_prefix         spare_
set spare_cells {
    dff0   SDFHx1_ASAP7_75t_R
    nand0  NAND2x1_ASAP7_75t_R
    nand1  NAND2x1_ASAP7_75t_R
    nor0   NOR2x1_ASAP7_75t_R
    nor1   NOR2x1_ASAP7_75t_R
    inv0   INVx1_ASAP7_75t_R
    aoi22  AOI22x1_ASAP7_75t_R
    xor    XOR2x2_ASAP7_75t_R
    tie    TIELOx1_ASAP7_75t_L
    dff1   SDFHx1_ASAP7_75t_R
    nand2  NAND2x1_ASAP7_75t_R
    nand3  NAND2x1_ASAP7_75t_R
    nor2   NOR2x1_ASAP7_75t_R
    nor3   NOR2x1_ASAP7_75t_R
    inv1   INVx1_ASAP7_75t_R
    oai22  OAI22x1_ASAP7_75t_R
    xnor   XNOR2x2_ASAP7_75t_R
    buf    BUFx2_ASAP7_75t_R
}
set spare_flops          {dff0 dff1}
set spare_tie            tie
# Each group's tie net is named after the group and this.
set spare_tie_net        low
# Group centres (um, die coordinates): a base grid over the core, the
# centres of its cells over the matchers, the IFFT, the gearbox and the
# register file, and extra points where the east column cannot stand: two
# beside the DAC strip and one at each east corner. The regions are boxes
# (x0 y0 x1 y1) round the units in release 2.0's layout. A group that
# would touch a macro's halo, the DAC strip or the core's edge moves along
# its row, by at most half the x pitch. The pitch leaves every site within
# 14.8 um of a centre before that.
set spare_grid_pitch     {22.6 19.2}
set spare_grid_origin    {12.6 11.1}
set spare_dense_regions {
    {25.0 70.0 75.0 100.0}
    {115.0 65.0 155.0 100.0}
    {88.0 5.0 170.0 58.0}
    {60.0 50.0 78.0 65.0}
    {103.0 89.0 121.0 109.0}
}
set spare_extra_points   {{173.4 53.0} {173.4 65.2} {180.5 11.1} {180.5 107.1}}
set spare_lvt_regions {
    {17.0 58.0 78.0 105.0}
    {110.0 56.0 156.0 105.0}
    {44.0 32.0 78.0 70.0}
    {58.0 4.0 171.0 64.0}
    {158.0 20.0 176.0 82.0}
}
# Every standard-cell site lies within this distance of a group's centre.
set spare_reach          15.0
# A spare flip-flop takes the clock that most of its nearest registers
# take, counted over this many, after the first global placement. A clock
# that no group wins, such as axi or a host clock whose registers lie
# between groups, goes to the group nearest to its registers' centre, so
# that every clock has two spare flip-flops.
set spare_clock_neighbours 12

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------
set place_density        0.62
set layout_dont_use      {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------
# LVT buffers throughout, clock wires estimated on M5. Skew and slew are
# the builder's aims at the slow corner; the tree's sign-off slew limit
# holds at the typical one.
set clock_buffers        {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer    BUFx16f_ASAP7_75t_L
set trunk_buffer         BUFx16f_ASAP7_75t_L
set trunk_layers         {M6 M7}
# The width table of M6 and M7 goes from 0.032 straight to 0.160 um, and
# wires over 0.033 um need 0.072 um of spacing.
set trunk_width          0.160
set trunk_spacing        0.072
set clock_wire_layer     M5
set clock_max_skew       40
set clock_max_slew       60
# A clock gate drives its registers without buffers, so its size follows
# their number: up to the first figure the first cell, and so on. More
# registers than the last figure fail the stage. A gate of one SRAM clock
# pin (25 fF) takes its own cell.
set clock_gate_sizes      {8 ICGx2_ASAP7_75t_L 16 ICGx3_ASAP7_75t_L 64 ICGx8DC_ASAP7_75t_L}
set clock_gate_macro_cell ICGx5_ASAP7_75t_L
set axi_delay_buffer     BUFx2_ASAP7_75t_L
set axi_delay_step       10
set axi_delay_limit      24
# The SRAMs ask 50 ps of hold at every pin, and the fast corner must meet
# it after extraction, which took about 4 ps of it.
set hold_margin          15
# The routed ECO repairs every end within this much of the margin too: its
# new wires and their neighbours' moved an AXI input end from 15.0 ps
# (estimated) to 14.9 ps (extracted).
set eco_hold_guard       1

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------
# M1 carries the cells' own pins; signals use M2 to M7, and M8 and M9
# belong to the grid.
set signal_layers        {M2 M7}
set clock_layers         {M4 M7}
set top_signal_layer     M7
# Share of each signal layer's tracks that global routing holds back for
# the detailed router's pin access and vias.
set routing_adjustment   0.25

# ------------------------------------------------------------------
# Finish
# ------------------------------------------------------------------
# A gap takes the filler of its neighbours' threshold implant.
set fill_cells           {FILLER_ASAP7_75t_L FILLER_ASAP7_75t_R FILLER_ASAP7_75t_SL
                          FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL}
# Cells with no logic, left out of the final netlist.
set physical_cells       [concat $fill_cells TAPCELL_ASAP7_75t_R]

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------
# Domains in the order that the chains run through them, and the clock
# ports of each chain's first and last flop, which the shift constraints
# give to its scan_in and scan_out.
set scan_domain_order {core_clk axi_clk hrx0_clk hrx1_clk hrx2_clk hrx3_clk}
set scan_chain_ends {
    0  {core_clk core_clk}
    1  {core_clk core_clk}
    2  {core_clk core_clk}
    3  {core_clk core_clk}
    4  {core_clk core_clk}
    5  {core_clk core_clk}
    6  {core_clk core_clk}
    7  {core_clk hrx3_clk}
}
set scan_lockup_latch    DLLx1_ASAP7_75t_R
set scan_flop_map {
    DFFHQNx1  SDFHx1
    DFFHQNx2  SDFHx2
    DFFHQNx3  SDFHx3
}
set scan_strip           5.4
set scan_enable_fanout   24
set scan_enable_root_fanout 4
set scan_enable_buffer   BUFx4_ASAP7_75t_R
set scan_port_buffer     BUFx2_ASAP7_75t_R

# ------------------------------------------------------------------
# Threshold recovery
# ------------------------------------------------------------------
# A change in metal alone can neither resize a cell nor change its
# threshold, and one spare gate 15 um away costs about 50 to 60 ps at SS.
# So every stage repairs setup to a margin past the clock (ps), and
# threshold recovery stops at it, leaving paths between registers about
# 100 ps at SS after routing. The tree stage times estimated wires, which
# lost 25 to 30 ps to routing in release 2.0, and global routing's
# estimates about 5 ps to extraction, so the earlier stages keep more in
# hand. The placement repair aims furthest, since the tree and hold
# repair take from it.
set place_setup_margin       150
set cts_setup_margin         140
set groute_setup_margin      110
set eco_setup_margin         100
# Hold repair keeps each stage's setup margin. A second pass may then take
# setup slack down to this margin on the ends that the first left short:
# the frame-sync input, whose budget leaves it at about +80 ps at SS,
# missed hold at FF by 0.6 ps with the stages' margins alone, and a
# single pass at this margin took paths between registers from +94 to
# +71 ps.
set hold_setup_margin        50
# After repair, cells of each threshold on the left go to the first twin
# on the right that keeps the stage's setup margin in every scene, and
# hold at hold_margin.
set vt_recovery_swaps        {_SL {_R _L}}
set vt_recovery_batch        400
set vt_recovery_cts_margin   $cts_setup_margin
set vt_recovery_eco_margin   $eco_setup_margin
