// ==================================================================
// dmttx_lane.sv   One transmit lane of the shaped DMT transmitter
// ==================================================================

`default_nettype none

module dmttx_lane (
    input  wire logic        core_clk,
    input  wire logic        core_rst_n,

    input  wire logic        hrx0_clk,
    input  wire logic        hrx0_rst_n,
    input  wire logic [15:0] hrx0_data,
    input  wire logic        hrx0_valid,
    input  wire logic        hrx1_clk,
    input  wire logic        hrx1_rst_n,
    input  wire logic [15:0] hrx1_data,
    input  wire logic        hrx1_valid,
    input  wire logic        hrx2_clk,
    input  wire logic        hrx2_rst_n,
    input  wire logic [15:0] hrx2_data,
    input  wire logic        hrx2_valid,
    input  wire logic        hrx3_clk,
    input  wire logic        hrx3_rst_n,
    input  wire logic [15:0] hrx3_data,
    input  wire logic        hrx3_valid,

    input  wire logic        axi_clk,
    input  wire logic        axi_rst_n,
    input  wire logic [11:0] axi_awaddr,
    input  wire logic        axi_awvalid,
    output logic             axi_awready,
    input  wire logic [31:0] axi_wdata,
    input  wire logic [3:0]  axi_wstrb,
    input  wire logic        axi_wvalid,
    output logic             axi_wready,
    output logic [1:0]       axi_bresp,
    output logic             axi_bvalid,
    input  wire logic        axi_bready,
    input  wire logic [11:0] axi_araddr,
    input  wire logic        axi_arvalid,
    output logic             axi_arready,
    output logic [31:0]      axi_rdata,
    output logic [1:0]       axi_rresp,
    output logic             axi_rvalid,
    input  wire logic        axi_rready,
    output logic             irq,

    output logic [39:0]      dac_data,
    input  wire logic        dac_frame_sync,

    input  wire logic        scan_en,
    input  wire logic        scan_mode,
    input  wire logic [7:0]  scan_in,
    output logic [7:0]       scan_out
);

    // Output latency of the transform, from a window start to its first samples at the pins
    localparam int OUTPUT_LATENCY = 120;

    // ----------------------------------------------------------------
    // Resets
    // ----------------------------------------------------------------

    logic       core_rst_sync_n;
    logic       axi_rst_sync_n;
    logic       core_rst_axi_n;
    logic       axi_rst_core_n;
    logic [3:0] hrx_rst_sync_n;

    reset_sync u_rst_core (
        .clk       (core_clk),
        .rst_n_in  (core_rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (core_rst_sync_n)
    );

    reset_sync u_rst_axi (
        .clk       (axi_clk),
        .rst_n_in  (axi_rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (axi_rst_sync_n)
    );

    // Each side of the register port also sees the other side's reset.
    reset_sync u_rst_core_in_axi (
        .clk       (axi_clk),
        .rst_n_in  (core_rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (core_rst_axi_n)
    );

    reset_sync u_rst_axi_in_core (
        .clk       (core_clk),
        .rst_n_in  (axi_rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (axi_rst_core_n)
    );

    reset_sync u_rst_hrx0 (
        .clk       (hrx0_clk),
        .rst_n_in  (hrx0_rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (hrx_rst_sync_n[0])
    );

    reset_sync u_rst_hrx1 (
        .clk       (hrx1_clk),
        .rst_n_in  (hrx1_rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (hrx_rst_sync_n[1])
    );

    reset_sync u_rst_hrx2 (
        .clk       (hrx2_clk),
        .rst_n_in  (hrx2_rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (hrx_rst_sync_n[2])
    );

    reset_sync u_rst_hrx3 (
        .clk       (hrx3_clk),
        .rst_n_in  (hrx3_rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (hrx_rst_sync_n[3])
    );

    // Chains are stitched after placement; the ports stand in the RTL.
    assign scan_out = 8'd0;

    // ----------------------------------------------------------------
    // Register port
    // ----------------------------------------------------------------

    logic        req_toggle;
    logic        req_we;
    logic [11:0] req_addr;
    logic [31:0] req_wdata;
    logic [3:0]  req_wstrb;
    logic        ans_toggle;
    logic [31:0] ans_rdata;
    logic        ans_err;
    logic        irq_core;

    logic        run;
    logic [55:0] comp0_counts;
    logic [7:0]  comp0_k;
    logic [55:0] comp1_counts;
    logic [7:0]  comp1_k;
    logic        swap_req;
    logic [5:0]  length_bank0;
    logic [5:0]  length_bank1;
    logic [11:0] clip_bank0;
    logic [11:0] clip_bank1;
    logic        clip_clear;
    logic [31:0] clip_count;
    logic        clip_event;
    logic        list_req;
    logic        list_we;
    logic [5:0]  list_addr;
    logic [27:0] list_wdata;
    logic        list_done;
    logic [27:0] list_rdata;
    logic        locked;
    logic        phased;
    logic        transmitting;
    logic        stopped_empty;
    logic        swap_pending;
    logic        active_bank;
    logic        ev_overrun;
    logic        ev_underrun;
    logic        ev_sync_off_grid;
    logic        ev_lock_lost;
    logic        ev_elastic;
    logic        ev_swap_refused;

    axi_slave u_axi_slave (
        .clk         (axi_clk),
        .rst_n       (axi_rst_sync_n),
        .core_rst_n  (core_rst_axi_n),
        .axi_awaddr  (axi_awaddr),
        .axi_awvalid (axi_awvalid),
        .axi_awready (axi_awready),
        .axi_wdata   (axi_wdata),
        .axi_wstrb   (axi_wstrb),
        .axi_wvalid  (axi_wvalid),
        .axi_wready  (axi_wready),
        .axi_bresp   (axi_bresp),
        .axi_bvalid  (axi_bvalid),
        .axi_bready  (axi_bready),
        .axi_araddr  (axi_araddr),
        .axi_arvalid (axi_arvalid),
        .axi_arready (axi_arready),
        .axi_rdata   (axi_rdata),
        .axi_rresp   (axi_rresp),
        .axi_rvalid  (axi_rvalid),
        .axi_rready  (axi_rready),
        .irq         (irq),
        .req_toggle  (req_toggle),
        .req_we      (req_we),
        .req_addr    (req_addr),
        .req_wdata   (req_wdata),
        .req_wstrb   (req_wstrb),
        .ans_toggle  (ans_toggle),
        .ans_rdata   (ans_rdata),
        .ans_err     (ans_err),
        .irq_core     (irq_core),
        .swap_pending (swap_pending),
        .test_enable  (scan_en)
    );

    lane_regs u_lane_regs (
        .clk              (core_clk),
        .rst_n            (core_rst_sync_n),
        .axi_rst_n        (axi_rst_core_n),
        .req_toggle       (req_toggle),
        .req_we           (req_we),
        .req_addr         (req_addr),
        .req_wdata        (req_wdata),
        .req_wstrb        (req_wstrb),
        .ans_toggle       (ans_toggle),
        .ans_rdata        (ans_rdata),
        .ans_err          (ans_err),
        .irq_core         (irq_core),
        .run              (run),
        .comp0_counts     (comp0_counts),
        .comp0_k          (comp0_k),
        .comp1_counts     (comp1_counts),
        .comp1_k          (comp1_k),
        .swap_req         (swap_req),
        .length_bank0     (length_bank0),
        .length_bank1     (length_bank1),
        .clip_bank0       (clip_bank0),
        .clip_bank1       (clip_bank1),
        .list_req         (list_req),
        .list_we          (list_we),
        .list_addr        (list_addr),
        .list_wdata       (list_wdata),
        .list_done        (list_done),
        .list_rdata       (list_rdata),
        .locked           (locked),
        .phased           (phased),
        .transmitting     (transmitting),
        .stopped_empty    (stopped_empty),
        .swap_pending     (swap_pending),
        .active_bank      (active_bank),
        .ev_overrun       (ev_overrun),
        .ev_underrun      (ev_underrun),
        .ev_sync_off_grid (ev_sync_off_grid),
        .ev_lock_lost     (ev_lock_lost),
        .ev_elastic       (ev_elastic),
        .ev_swap_refused  (ev_swap_refused),
        .ev_clip          (clip_event),
        .clip_count       (clip_count),
        .clip_clear       (clip_clear),
        .test_enable      (scan_en)
    );

    // ----------------------------------------------------------------
    // Front end: host lanes, elastic buffers, deskew, reassembly queue
    // ----------------------------------------------------------------

    logic        row_valid;
    logic [63:0] row_data;
    logic        row_first;
    logic [5:0]  queue_level;
    logic        row_ready;
    logic        accept;
    logic [6:0]  lane_wr_gray     [4];
    logic [6:0]  lane_rd_gray     [4];
    logic [3:0]  lane_wr_ready;
    logic [3:0]  lane_rd_ready;
    logic [4:0]  elastic_write_addr   [4];
    logic [3:0]  elastic_write_enable;
    logic [33:0] elastic_write_data   [4];
    logic [33:0] elastic_write_mask   [4];
    logic [4:0]  elastic_read_addr    [4];
    logic [3:0]  elastic_read_enable;
    logic [33:0] elastic_read_data    [4];
    logic [3:0]  lane_head_valid;
    logic [3:0]  lane_head_payload;
    logic [3:0]  lane_head_marker;
    logic [63:0] lane_head_data;
    logic [3:0]  lane_head_pop;
    logic [3:0]  lane_running;
    logic [3:0]  lane_elastic_error;
    logic        lane_marker_wait;
    logic        deskew_row_valid;
    logic [63:0] deskew_row_data;
    logic        deskew_row_first;

    // lane 0

    lane_rx #(.LANE(2'd0)) u_lane_rx0 (
        .clk              (hrx0_clk),
        .rst_n            (hrx_rst_sync_n[0]),
        .host_data        (hrx0_data),
        .host_valid       (hrx0_valid),
        .ram_write_addr   (elastic_write_addr[0]),
        .ram_write_enable (elastic_write_enable[0]),
        .ram_write_data   (elastic_write_data[0]),
        .ram_write_mask   (elastic_write_mask[0]),
        .wr_gray          (lane_wr_gray[0]),
        .rd_gray          (lane_rd_gray[0]),
        .wr_ready         (lane_wr_ready[0]),
        .rd_ready         (lane_rd_ready[0])
    );

    elastic_buffer u_elastic0 (
        .write_clk    (hrx0_clk),
        .write_addr   (elastic_write_addr[0]),
        .write_enable (elastic_write_enable[0]),
        .write_data   (elastic_write_data[0]),
        .write_mask   (elastic_write_mask[0]),
        .read_clk     (core_clk),
        .read_addr    (elastic_read_addr[0]),
        .read_enable  (elastic_read_enable[0]),
        .read_data    (elastic_read_data[0]),
        .test_enable  (scan_en)
    );

    lane_read u_lane_read0 (
        .clk             (core_clk),
        .rst_n           (core_rst_sync_n),
        .ram_read_addr   (elastic_read_addr[0]),
        .ram_read_enable (elastic_read_enable[0]),
        .ram_read_data   (elastic_read_data[0]),
        .wr_gray         (lane_wr_gray[0]),
        .rd_gray         (lane_rd_gray[0]),
        .wr_ready        (lane_wr_ready[0]),
        .rd_ready        (lane_rd_ready[0]),
        .head_valid      (lane_head_valid[0]),
        .head_payload    (lane_head_payload[0]),
        .head_marker     (lane_head_marker[0]),
        .head_data       (lane_head_data[63:48]),
        .head_pop        (lane_head_pop[0]),
        .marker_wait     (lane_marker_wait),
        .running         (lane_running[0]),
        .elastic_error   (lane_elastic_error[0])
    );

    // lane 1

    lane_rx #(.LANE(2'd1)) u_lane_rx1 (
        .clk              (hrx1_clk),
        .rst_n            (hrx_rst_sync_n[1]),
        .host_data        (hrx1_data),
        .host_valid       (hrx1_valid),
        .ram_write_addr   (elastic_write_addr[1]),
        .ram_write_enable (elastic_write_enable[1]),
        .ram_write_data   (elastic_write_data[1]),
        .ram_write_mask   (elastic_write_mask[1]),
        .wr_gray          (lane_wr_gray[1]),
        .rd_gray          (lane_rd_gray[1]),
        .wr_ready         (lane_wr_ready[1]),
        .rd_ready         (lane_rd_ready[1])
    );

    elastic_buffer u_elastic1 (
        .write_clk    (hrx1_clk),
        .write_addr   (elastic_write_addr[1]),
        .write_enable (elastic_write_enable[1]),
        .write_data   (elastic_write_data[1]),
        .write_mask   (elastic_write_mask[1]),
        .read_clk     (core_clk),
        .read_addr    (elastic_read_addr[1]),
        .read_enable  (elastic_read_enable[1]),
        .read_data    (elastic_read_data[1]),
        .test_enable  (scan_en)
    );

    lane_read u_lane_read1 (
        .clk             (core_clk),
        .rst_n           (core_rst_sync_n),
        .ram_read_addr   (elastic_read_addr[1]),
        .ram_read_enable (elastic_read_enable[1]),
        .ram_read_data   (elastic_read_data[1]),
        .wr_gray         (lane_wr_gray[1]),
        .rd_gray         (lane_rd_gray[1]),
        .wr_ready        (lane_wr_ready[1]),
        .rd_ready        (lane_rd_ready[1]),
        .head_valid      (lane_head_valid[1]),
        .head_payload    (lane_head_payload[1]),
        .head_marker     (lane_head_marker[1]),
        .head_data       (lane_head_data[47:32]),
        .head_pop        (lane_head_pop[1]),
        .marker_wait     (lane_marker_wait),
        .running         (lane_running[1]),
        .elastic_error   (lane_elastic_error[1])
    );

    // lane 2

    lane_rx #(.LANE(2'd2)) u_lane_rx2 (
        .clk              (hrx2_clk),
        .rst_n            (hrx_rst_sync_n[2]),
        .host_data        (hrx2_data),
        .host_valid       (hrx2_valid),
        .ram_write_addr   (elastic_write_addr[2]),
        .ram_write_enable (elastic_write_enable[2]),
        .ram_write_data   (elastic_write_data[2]),
        .ram_write_mask   (elastic_write_mask[2]),
        .wr_gray          (lane_wr_gray[2]),
        .rd_gray          (lane_rd_gray[2]),
        .wr_ready         (lane_wr_ready[2]),
        .rd_ready         (lane_rd_ready[2])
    );

    elastic_buffer u_elastic2 (
        .write_clk    (hrx2_clk),
        .write_addr   (elastic_write_addr[2]),
        .write_enable (elastic_write_enable[2]),
        .write_data   (elastic_write_data[2]),
        .write_mask   (elastic_write_mask[2]),
        .read_clk     (core_clk),
        .read_addr    (elastic_read_addr[2]),
        .read_enable  (elastic_read_enable[2]),
        .read_data    (elastic_read_data[2]),
        .test_enable  (scan_en)
    );

    lane_read u_lane_read2 (
        .clk             (core_clk),
        .rst_n           (core_rst_sync_n),
        .ram_read_addr   (elastic_read_addr[2]),
        .ram_read_enable (elastic_read_enable[2]),
        .ram_read_data   (elastic_read_data[2]),
        .wr_gray         (lane_wr_gray[2]),
        .rd_gray         (lane_rd_gray[2]),
        .wr_ready        (lane_wr_ready[2]),
        .rd_ready        (lane_rd_ready[2]),
        .head_valid      (lane_head_valid[2]),
        .head_payload    (lane_head_payload[2]),
        .head_marker     (lane_head_marker[2]),
        .head_data       (lane_head_data[31:16]),
        .head_pop        (lane_head_pop[2]),
        .marker_wait     (lane_marker_wait),
        .running         (lane_running[2]),
        .elastic_error   (lane_elastic_error[2])
    );

    // lane 3

    lane_rx #(.LANE(2'd3)) u_lane_rx3 (
        .clk              (hrx3_clk),
        .rst_n            (hrx_rst_sync_n[3]),
        .host_data        (hrx3_data),
        .host_valid       (hrx3_valid),
        .ram_write_addr   (elastic_write_addr[3]),
        .ram_write_enable (elastic_write_enable[3]),
        .ram_write_data   (elastic_write_data[3]),
        .ram_write_mask   (elastic_write_mask[3]),
        .wr_gray          (lane_wr_gray[3]),
        .rd_gray          (lane_rd_gray[3]),
        .wr_ready         (lane_wr_ready[3]),
        .rd_ready         (lane_rd_ready[3])
    );

    elastic_buffer u_elastic3 (
        .write_clk    (hrx3_clk),
        .write_addr   (elastic_write_addr[3]),
        .write_enable (elastic_write_enable[3]),
        .write_data   (elastic_write_data[3]),
        .write_mask   (elastic_write_mask[3]),
        .read_clk     (core_clk),
        .read_addr    (elastic_read_addr[3]),
        .read_enable  (elastic_read_enable[3]),
        .read_data    (elastic_read_data[3]),
        .test_enable  (scan_en)
    );

    lane_read u_lane_read3 (
        .clk             (core_clk),
        .rst_n           (core_rst_sync_n),
        .ram_read_addr   (elastic_read_addr[3]),
        .ram_read_enable (elastic_read_enable[3]),
        .ram_read_data   (elastic_read_data[3]),
        .wr_gray         (lane_wr_gray[3]),
        .rd_gray         (lane_rd_gray[3]),
        .wr_ready        (lane_wr_ready[3]),
        .rd_ready        (lane_rd_ready[3]),
        .head_valid      (lane_head_valid[3]),
        .head_payload    (lane_head_payload[3]),
        .head_marker     (lane_head_marker[3]),
        .head_data       (lane_head_data[15:0]),
        .head_pop        (lane_head_pop[3]),
        .marker_wait     (lane_marker_wait),
        .running         (lane_running[3]),
        .elastic_error   (lane_elastic_error[3])
    );

    // deskew and reassembly

    deskew u_deskew (
        .clk          (core_clk),
        .rst_n        (core_rst_sync_n),
        .head_valid   (lane_head_valid),
        .head_payload (lane_head_payload),
        .head_marker  (lane_head_marker),
        .head_data    (lane_head_data),
        .lane_running (lane_running),
        .lane_error   (lane_elastic_error),
        .head_pop     (lane_head_pop),
        .marker_wait  (lane_marker_wait),
        .row_valid    (deskew_row_valid),
        .row_data     (deskew_row_data),
        .row_first    (deskew_row_first),
        .locked       (locked),
        .ev_lock_lost (ev_lock_lost),
        .ev_elastic   (ev_elastic)
    );

    reassembly_queue u_reassembly_queue (
        .clk         (core_clk),
        .rst_n       (core_rst_sync_n),
        .in_valid    (deskew_row_valid),
        .in_data     (deskew_row_data),
        .in_first    (deskew_row_first),
        .accept      (accept),
        .row_valid   (row_valid),
        .row_data    (row_data),
        .row_first   (row_first),
        .row_ready   (row_ready),
        .queue_level (queue_level),
        .ev_overrun  (ev_overrun),
        .test_enable (scan_en)
    );

    // ----------------------------------------------------------------
    // Shaping: gearbox, matchers, tone mapper, symbol timer, tone lists
    // ----------------------------------------------------------------

    // Shaping to transform
    logic        win_start;
    logic        win_half;
    logic        win_bank;
    logic        win_active;
    logic        tone_we;
    logic [5:0]  tone_number;
    logic [11:0] tone_i;
    logic [11:0] tone_q;

    // Shaping-internal wires
    logic        gear_busy;
    logic        gear_triple_done;
    logic        gear_take;
    logic        gear_hunt;
    logic        gear_flush;
    logic        stage_valid0;
    logic        stage_valid1;
    logic [1:0]  stage_block;
    logic [15:0] stage_data;
    logic [4:0]  stage_bits;
    logic        stage_last;
    logic [2:0]  stage_free0;
    logic [2:0]  stage_free1;
    logic        staged0;
    logic        staged1;
    logic        running0;
    logic        running1;
    logic        matcher_go;
    logic        matcher_advance;
    logic        amp_valid0;
    logic        amp_valid1;
    logic signed [4:0] amp0;
    logic signed [4:0] amp1;
    logic [5:0]  win_count;
    logic        lead_active;
    logic        lead_bank;
    logic [5:0]  lead_length;
    logic        flush_enable;
    logic        underrun_enable;
    logic        list_read_valid;
    logic        list_read_bank;
    logic [5:0]  list_read_addr;
    logic [5:0]  list_read_tone;
    logic [11:0] list_read_gain;
    logic        loading_enable0;
    logic        loading_write0;
    logic [5:0]  loading_addr0;
    logic [27:0] loading_wdata0;
    logic [27:0] loading_rdata0;
    logic        loading_enable1;
    logic        loading_write1;
    logic [5:0]  loading_addr1;
    logic [27:0] loading_wdata1;
    logic [27:0] loading_rdata1;

    gearbox u_gearbox (
        .clk          (core_clk),
        .rst_n        (core_rst_sync_n),
        .row_valid    (row_valid),
        .row_data     (row_data),
        .row_first    (row_first),
        .row_ready    (row_ready),
        .queue_level  (queue_level),
        .comp0_k      (comp0_k),
        .comp1_k      (comp1_k),
        .take         (gear_take),
        .hunt         (gear_hunt),
        .flush        (gear_flush),
        .busy         (gear_busy),
        .triple_done  (gear_triple_done),
        .stage_free0  (stage_free0),
        .stage_free1  (stage_free1),
        .stage_valid0 (stage_valid0),
        .stage_valid1 (stage_valid1),
        .stage_block  (stage_block),
        .stage_data   (stage_data),
        .stage_bits   (stage_bits),
        .stage_last   (stage_last)
    );

    ccdm_matcher u_matcher0 (
        .clk         (core_clk),
        .rst_n       (core_rst_sync_n),
        .comp_counts (comp0_counts),
        .comp_k      (comp0_k),
        .stage_valid (stage_valid0),
        .stage_block (stage_block),
        .stage_data  (stage_data),
        .stage_bits  (stage_bits),
        .stage_last  (stage_last),
        .stage_free  (stage_free0),
        .staged      (staged0),
        .go          (matcher_go),
        .advance     (matcher_advance),
        .amp_valid   (amp_valid0),
        .amp         (amp0),
        .running     (running0),
        .test_enable (scan_en)
    );

    ccdm_matcher u_matcher1 (
        .clk         (core_clk),
        .rst_n       (core_rst_sync_n),
        .comp_counts (comp1_counts),
        .comp_k      (comp1_k),
        .stage_valid (stage_valid1),
        .stage_block (stage_block),
        .stage_data  (stage_data),
        .stage_bits  (stage_bits),
        .stage_last  (stage_last),
        .stage_free  (stage_free1),
        .staged      (staged1),
        .go          (matcher_go),
        .advance     (matcher_advance),
        .amp_valid   (amp_valid1),
        .amp         (amp1),
        .running     (running1),
        .test_enable (scan_en)
    );

    tone_mapper u_tone_mapper (
        .clk             (core_clk),
        .rst_n           (core_rst_sync_n),
        .win_count       (win_count),
        .lead_active     (lead_active),
        .lead_bank       (lead_bank),
        .lead_length     (lead_length),
        .win_active      (win_active),
        .flush_enable    (flush_enable),
        .underrun_enable (underrun_enable),
        .read_valid      (list_read_valid),
        .read_bank       (list_read_bank),
        .read_addr       (list_read_addr),
        .read_tone       (list_read_tone),
        .read_gain       (list_read_gain),
        .amp_valid0      (amp_valid0),
        .amp_valid1      (amp_valid1),
        .amp0            (amp0),
        .amp1            (amp1),
        .advance         (matcher_advance),
        .tone_we         (tone_we),
        .tone_number     (tone_number),
        .tone_i          (tone_i),
        .tone_q          (tone_q),
        .ev_underrun     (ev_underrun)
    );

    symbol_timer #(
        .OUTPUT_LATENCY (OUTPUT_LATENCY)
    ) u_symbol_timer (
        .clk              (core_clk),
        .rst_n            (core_rst_sync_n),
        .dac_frame_sync   (dac_frame_sync),
        .run              (run),
        .swap_req         (swap_req),
        .length_bank0     (length_bank0),
        .length_bank1     (length_bank1),
        .locked           (locked),
        .queue_level      (queue_level),
        .accept           (accept),
        .gear_busy        (gear_busy),
        .gear_triple_done (gear_triple_done),
        .gear_take        (gear_take),
        .gear_hunt        (gear_hunt),
        .gear_flush       (gear_flush),
        .staged0          (staged0),
        .staged1          (staged1),
        .running0         (running0),
        .running1         (running1),
        .go               (matcher_go),
        .map_advance      (matcher_advance),
        .win_count        (win_count),
        .lead_active      (lead_active),
        .lead_bank        (lead_bank),
        .lead_length      (lead_length),
        .flush_enable     (flush_enable),
        .underrun_enable  (underrun_enable),
        .win_start        (win_start),
        .win_half         (win_half),
        .win_bank         (win_bank),
        .win_active       (win_active),
        .phased           (phased),
        .transmitting     (transmitting),
        .stopped_empty    (stopped_empty),
        .swap_pending     (swap_pending),
        .active_bank      (active_bank),
        .ev_sync_off_grid (ev_sync_off_grid),
        .ev_swap_refused  (ev_swap_refused)
    );

    loading_control u_loading_control (
        .clk           (core_clk),
        .rst_n         (core_rst_sync_n),
        .active_bank   (active_bank),
        .read_valid    (list_read_valid),
        .read_bank     (list_read_bank),
        .read_addr     (list_read_addr),
        .read_tone     (list_read_tone),
        .read_gain     (list_read_gain),
        .list_req      (list_req),
        .list_we       (list_we),
        .list_addr     (list_addr),
        .list_wdata    (list_wdata),
        .list_done     (list_done),
        .list_rdata    (list_rdata),
        .table_enable0 (loading_enable0),
        .table_write0  (loading_write0),
        .table_addr0   (loading_addr0),
        .table_wdata0  (loading_wdata0),
        .table_rdata0  (loading_rdata0),
        .table_enable1 (loading_enable1),
        .table_write1  (loading_write1),
        .table_addr1   (loading_addr1),
        .table_wdata1  (loading_wdata1),
        .table_rdata1  (loading_rdata1),
        .test_enable   (scan_en)
    );

    loading_table u_loading0 (
        .clk    (core_clk),
        .enable (loading_enable0),
        .write  (loading_write0),
        .addr   (loading_addr0),
        .wdata  (loading_wdata0),
        .rdata  (loading_rdata0),
        .test_enable (scan_en)
    );

    loading_table u_loading1 (
        .clk    (core_clk),
        .enable (loading_enable1),
        .write  (loading_write1),
        .addr   (loading_addr1),
        .wdata  (loading_wdata1),
        .rdata  (loading_rdata1),
        .test_enable (scan_en)
    );

    // ----------------------------------------------------------------
    // Transform: reorder read, IFFT, prefix, clip, DAC port
    // ----------------------------------------------------------------

    logic         symbol_start;
    logic [1:0]   symbol_tag;
    logic [95:0]  symbol_data;
    logic         sample_start;
    logic [1:0]   sample_tag;
    logic [47:0]  sample_data;

    ifft_input #(
        .TONE_DELAY (2)
    ) u_ifft_input (
        .clk          (core_clk),
        .rst_n        (core_rst_sync_n),
        .win_start    (win_start),
        .win_half     (win_half),
        .win_bank     (win_bank),
        .win_active   (win_active),
        .tone_we      (tone_we),
        .tone_number  (tone_number),
        .tone_i       (tone_i),
        .tone_q       (tone_q),
        .symbol_start (symbol_start),
        .symbol_tag   (symbol_tag),
        .symbol_data  (symbol_data),
        .test_enable  (scan_en)
    );

    ifft u_ifft (
        .clk       (core_clk),
        .rst_n     (core_rst_sync_n),
        .in_start  (symbol_start),
        .in_tag    (symbol_tag),
        .in_data   (symbol_data),
        .out_start (sample_start),
        .out_tag   (sample_tag),
        .out_data  (sample_data)
    );

    cyclic_prefix u_cyclic_prefix (
        .clk          (core_clk),
        .rst_n        (core_rst_sync_n),
        .sample_start (sample_start),
        .sample_tag   (sample_tag),
        .sample_data  (sample_data),
        .clip_bank0   (clip_bank0),
        .clip_bank1   (clip_bank1),
        .dac_data     (dac_data),
        .clip_clear   (clip_clear),
        .clip_count   (clip_count),
        .clip_event   (clip_event),
        .test_enable  (scan_en)
    );

endmodule

`default_nettype wire
