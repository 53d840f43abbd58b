// ==================================================================
// lane_regs.sv   Configuration, status and event registers
// ==================================================================

`default_nettype none

module lane_regs (
    input  wire logic        clk,
    input  wire logic        rst_n,
    input  wire logic        axi_rst_n,

    input  wire logic        req_toggle,
    input  wire logic        req_we,
    input  wire logic [11:0] req_addr,
    input  wire logic [31:0] req_wdata,
    input  wire logic [3:0]  req_wstrb,
    output logic             ans_toggle,
    output logic [31:0]      ans_rdata,
    output logic             ans_err,
    output logic             irq_core,

    output logic             run,
    output logic [55:0]      comp0_counts,
    output logic [7:0]       comp0_k,
    output logic [55:0]      comp1_counts,
    output logic [7:0]       comp1_k,
    output logic             swap_req,
    output logic [5:0]       length_bank0,
    output logic [5:0]       length_bank1,
    output logic [11:0]      clip_bank0,
    output logic [11:0]      clip_bank1,

    output logic             list_req,
    output logic             list_we,
    output logic [5:0]       list_addr,
    output logic [27:0]      list_wdata,
    input  wire logic        list_done,
    input  wire logic [27:0] list_rdata,

    input  wire logic        locked,
    input  wire logic        phased,
    input  wire logic        transmitting,
    input  wire logic        stopped_empty,
    input  wire logic        swap_pending,
    input  wire logic        active_bank,

    input  wire logic        ev_overrun,
    input  wire logic        ev_underrun,
    input  wire logic        ev_sync_off_grid,
    input  wire logic        ev_lock_lost,
    input  wire logic        ev_elastic,
    input  wire logic        ev_swap_refused,
    input  wire logic        ev_clip,
    input  wire logic [31:0] clip_count,
    output logic             clip_clear,
    input  wire logic        test_enable
);

    // ----------------------------------------------------------------
    // Register map
    // ----------------------------------------------------------------

    localparam logic [11:0] ADDR_ID            = 12'h000;
    localparam logic [11:0] ADDR_CTRL          = 12'h004;
    localparam logic [11:0] ADDR_SWAP          = 12'h008;
    localparam logic [11:0] ADDR_STATUS        = 12'h00C;
    localparam logic [11:0] ADDR_EVENTS        = 12'h010;
    localparam logic [11:0] ADDR_IRQ_ENABLE    = 12'h014;
    localparam logic [11:0] ADDR_SHADOW_LENGTH = 12'h018;
    localparam logic [11:0] ADDR_SHADOW_CLIP   = 12'h01C;
    localparam logic [11:0] ADDR_ACTIVE_LENGTH = 12'h020;
    localparam logic [11:0] ADDR_ACTIVE_CLIP   = 12'h024;
    localparam logic [11:0] ADDR_CLIP_COUNT    = 12'h028;
    localparam logic [11:0] ADDR_COMP0_LO      = 12'h040;
    localparam logic [11:0] ADDR_COMP0_HI      = 12'h044;
    localparam logic [11:0] ADDR_COMP0_K       = 12'h048;
    localparam logic [11:0] ADDR_COMP1_LO      = 12'h050;
    localparam logic [11:0] ADDR_COMP1_HI      = 12'h054;
    localparam logic [11:0] ADDR_COMP1_K       = 12'h058;

    localparam logic [31:0] ID_VALUE       = 32'h444D_5403;
    localparam logic [55:0] UNIFORM_COUNTS = {8{7'd8}};
    localparam logic [7:0]  UNIFORM_K      = 8'd173;

    typedef enum logic [1:0] {
        IDLE,
        EXECUTE,
        LIST_WAIT
    } state_t;

    // The answer side also clears on an axi reset, so that no stale answer survives it.
    logic        clear;
    state_t      state_q;
    logic        seen_toggle_q;
    logic        new_request;
    logic        is_list;
    logic        is_shadow;
    logic        is_comp;
    logic        must_wait;
    logic        comp_locked;
    logic [31:0] read_value;
    logic [31:0] write_mask;
    logic [6:0]  events_q;
    logic [5:0]  irq_enable_q;
    logic        irq_enable_clip_q;
    logic [6:0]  events_set;
    logic [6:0]  events_clear;
    logic [31:0] comp_merge;
    logic        do_write;
    logic [31:0] clip_count_q;

    assign clear = !rst_n || !axi_rst_n;

    // ----------------------------------------------------------------
    // Request decode
    // ----------------------------------------------------------------

    assign new_request = (req_toggle != seen_toggle_q);
    assign is_list     = (req_addr[11:8] == 4'h1);
    assign is_shadow   = is_list || (req_addr == ADDR_SHADOW_LENGTH) || (req_addr == ADDR_SHADOW_CLIP);
    assign is_comp     = (req_addr == ADDR_COMP0_LO) || (req_addr == ADDR_COMP0_HI) || (req_addr == ADDR_COMP0_K)
                      || (req_addr == ADDR_COMP1_LO) || (req_addr == ADDR_COMP1_HI) || (req_addr == ADDR_COMP1_K);
    assign must_wait   = is_shadow && swap_pending;
    assign comp_locked = run || !stopped_empty;

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            write_mask[8*b +: 8] = {8{req_wstrb[b]}};
        end
    end

    // ----------------------------------------------------------------
    // Read multiplexer
    // ----------------------------------------------------------------

    always_comb begin
        read_value = '0;
        case (req_addr)
            ADDR_ID:            read_value = ID_VALUE;
            ADDR_CTRL:          read_value = {31'd0, run};
            ADDR_SWAP:          read_value = {31'd0, swap_pending};
            ADDR_STATUS:        read_value = {26'd0, active_bank, swap_pending, stopped_empty, transmitting, phased, locked};
            ADDR_EVENTS:        read_value = {25'd0, events_q};
            ADDR_IRQ_ENABLE:    read_value = {25'd0, irq_enable_clip_q, irq_enable_q};
            ADDR_SHADOW_LENGTH: read_value = {26'd0, active_bank ? length_bank0 : length_bank1};
            ADDR_SHADOW_CLIP:   read_value = {20'd0, active_bank ? clip_bank0 : clip_bank1};
            ADDR_ACTIVE_LENGTH: read_value = {26'd0, active_bank ? length_bank1 : length_bank0};
            ADDR_ACTIVE_CLIP:   read_value = {20'd0, active_bank ? clip_bank1 : clip_bank0};
            ADDR_CLIP_COUNT:    read_value = clip_count_q;
            ADDR_COMP0_LO:      read_value = {1'b0, comp0_counts[27:21], 1'b0, comp0_counts[20:14], 1'b0, comp0_counts[13:7], 1'b0, comp0_counts[6:0]};
            ADDR_COMP0_HI:      read_value = {1'b0, comp0_counts[55:49], 1'b0, comp0_counts[48:42], 1'b0, comp0_counts[41:35], 1'b0, comp0_counts[34:28]};
            ADDR_COMP0_K:       read_value = {24'd0, comp0_k};
            ADDR_COMP1_LO:      read_value = {1'b0, comp1_counts[27:21], 1'b0, comp1_counts[20:14], 1'b0, comp1_counts[13:7], 1'b0, comp1_counts[6:0]};
            ADDR_COMP1_HI:      read_value = {1'b0, comp1_counts[55:49], 1'b0, comp1_counts[48:42], 1'b0, comp1_counts[41:35], 1'b0, comp1_counts[34:28]};
            ADDR_COMP1_K:       read_value = {24'd0, comp1_k};
            default:            read_value = '0;
        endcase
    end

    // Writes merge under the byte strobes
    assign comp_merge = (read_value & ~write_mask) | (req_wdata & write_mask);

    // ----------------------------------------------------------------
    // Request sequencing
    // ----------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (clear) begin
            state_q       <= IDLE;
            seen_toggle_q <= 1'b0;
            ans_toggle    <= 1'b0;
            ans_rdata     <= '0;
            ans_err       <= 1'b0;
            list_req      <= 1'b0;
            list_we       <= 1'b0;
            list_addr     <= '0;
            list_wdata    <= '0;
        end else begin
            list_req <= 1'b0;
            case (state_q)
                IDLE: begin
                    if (new_request) begin
                        seen_toggle_q <= req_toggle;
                        state_q       <= EXECUTE;
                    end
                end
                EXECUTE: begin
                    if (!must_wait) begin
                        if (is_list && req_we && req_wstrb != 4'b1111) begin
                            ans_err    <= 1'b1;
                            ans_rdata  <= '0;
                            ans_toggle <= !ans_toggle;
                            state_q    <= IDLE;
                        end else if (is_list) begin
                            list_req   <= 1'b1;
                            list_we    <= req_we;
                            list_addr  <= req_addr[7:2];
                            list_wdata <= req_wdata[27:0];
                            state_q    <= LIST_WAIT;
                        end else begin
                            ans_err    <= req_we && is_comp && comp_locked;
                            ans_rdata  <= req_we ? 32'd0 : read_value;
                            ans_toggle <= !ans_toggle;
                            state_q    <= IDLE;
                        end
                    end
                end
                LIST_WAIT: begin
                    if (list_done) begin
                        ans_err    <= 1'b0;
                        ans_rdata  <= list_we ? 32'd0 : {4'd0, list_rdata};
                        ans_toggle <= !ans_toggle;
                        state_q    <= IDLE;
                    end
                end
                default: begin
                    state_q <= IDLE;
                end
            endcase
        end
    end

    // ----------------------------------------------------------------
    // Register writes
    // ----------------------------------------------------------------

    assign do_write = (state_q == EXECUTE) && req_we && !must_wait && !is_list;

    // Three banks of configuration registers, each clocked only in reset
    // and in register writes
    logic [2:0] config_clk;

    for (genvar bank = 0; bank < 3; bank++) begin : g_config_gate
        clock_gate u_gate (
            .clk         (clk),
            .enable      (!rst_n || do_write),
            .test_enable (test_enable),
            .gated_clk   (config_clk[bank])
        );
    end

    always_ff @(posedge config_clk[0]) begin
        if (!rst_n) begin
            run          <= 1'b0;
            irq_enable_q <= '0;
            length_bank0 <= '0;
            length_bank1 <= '0;
            clip_bank0   <= 12'd2047;
            clip_bank1   <= 12'd2047;
        end else if (do_write) begin
            case (req_addr)
                ADDR_CTRL: begin
                    run <= comp_merge[0];
                end
                ADDR_IRQ_ENABLE: begin
                    irq_enable_q <= comp_merge[5:0];
                end
                ADDR_SHADOW_LENGTH: begin
                    if (active_bank) begin
                        length_bank0 <= comp_merge[5:0];
                    end else begin
                        length_bank1 <= comp_merge[5:0];
                    end
                end
                ADDR_SHADOW_CLIP: begin
                    if (active_bank) begin
                        clip_bank0 <= comp_merge[11:0];
                    end else begin
                        clip_bank1 <= comp_merge[11:0];
                    end
                end
                default: begin
                end
            endcase
        end
    end

    always_ff @(posedge config_clk[1]) begin
        if (!rst_n) begin
            comp0_counts <= UNIFORM_COUNTS;
            comp0_k      <= UNIFORM_K;
        end else if (do_write && !comp_locked) begin
            case (req_addr)
                ADDR_COMP0_LO: begin
                    comp0_counts[27:0] <= {comp_merge[30:24], comp_merge[22:16], comp_merge[14:8], comp_merge[6:0]};
                end
                ADDR_COMP0_HI: begin
                    comp0_counts[55:28] <= {comp_merge[30:24], comp_merge[22:16], comp_merge[14:8], comp_merge[6:0]};
                end
                ADDR_COMP0_K: begin
                    comp0_k <= comp_merge[7:0];
                end
                default: begin
                end
            endcase
        end
    end

    always_ff @(posedge config_clk[2]) begin
        if (!rst_n) begin
            comp1_counts <= UNIFORM_COUNTS;
            comp1_k      <= UNIFORM_K;
        end else if (do_write && !comp_locked) begin
            case (req_addr)
                ADDR_COMP1_LO: begin
                    comp1_counts[27:0] <= {comp_merge[30:24], comp_merge[22:16], comp_merge[14:8], comp_merge[6:0]};
                end
                ADDR_COMP1_HI: begin
                    comp1_counts[55:28] <= {comp_merge[30:24], comp_merge[22:16], comp_merge[14:8], comp_merge[6:0]};
                end
                ADDR_COMP1_K: begin
                    comp1_k <= comp_merge[7:0];
                end
                default: begin
                end
            endcase
        end
    end

    // IRQ_ENABLE[6] stands on the free-running clock, since it was added in
    // metal from a spare flip-flop that no clock gate reaches.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            irq_enable_clip_q <= 1'b0;
        end else if (do_write && req_addr == ADDR_IRQ_ENABLE) begin
            irq_enable_clip_q <= comp_merge[6];
        end
    end

    // Swap request
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            swap_req <= 1'b0;
        end else begin
            swap_req <= do_write && (req_addr == ADDR_SWAP) && req_wstrb[0] && req_wdata[0] && !swap_pending;
        end
    end

    // ----------------------------------------------------------------
    // Events and interrupt
    // ----------------------------------------------------------------

    assign events_set   = {ev_clip, ev_swap_refused, ev_elastic, ev_lock_lost, ev_sync_off_grid, ev_underrun, ev_overrun};
    assign events_clear = (do_write && req_addr == ADDR_EVENTS && req_wstrb[0]) ? req_wdata[6:0] : 7'd0;

    // A new event wins over a clear in the same cycle.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            events_q <= '0;
            irq_core <= 1'b0;
        end else begin
            events_q <= (events_q & ~events_clear) | events_set;
            irq_core <= |(events_q & {irq_enable_clip_q, irq_enable_q});
        end
    end

    // ----------------------------------------------------------------
    // Clip counter read stage and clear
    // ----------------------------------------------------------------

    // The counter sits at the DAC port; its value is registered here once
    // on the way to the read multiplexer.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            clip_count_q <= '0;
            clip_clear   <= 1'b0;
        end else begin
            clip_count_q <= clip_count;
            clip_clear   <= do_write && (req_addr == ADDR_CLIP_COUNT);
        end
    end

endmodule

`default_nettype wire
