// ==================================================================
// symbol_timer.sv   Symbol windows, DAC phasing, run control, swap
// ==================================================================

`default_nettype none

module symbol_timer #(
    parameter int OUTPUT_LATENCY = 80
) (
    input  wire logic       clk,
    input  wire logic       rst_n,

    input  wire logic       dac_frame_sync,

    input  wire logic       run,
    input  wire logic       swap_req,
    input  wire logic [5:0] length_bank0,
    input  wire logic [5:0] length_bank1,

    input  wire logic       locked,
    input  wire logic [5:0] queue_level,
    output logic            accept,

    input  wire logic       gear_busy,
    input  wire logic       gear_triple_done,
    output logic            gear_take,
    output logic            gear_hunt,
    output logic            gear_flush,

    input  wire logic       staged0,
    input  wire logic       staged1,
    input  wire logic       running0,
    input  wire logic       running1,
    output logic            go,

    input  wire logic       map_advance,
    output logic [5:0]      win_count,
    output logic            lead_active,
    output logic            lead_bank,
    output logic [5:0]      lead_length,
    output logic            flush_enable,
    output logic            underrun_enable,

    output logic            win_start,
    output logic            win_half,
    output logic            win_bank,
    output logic            win_active,

    output logic            phased,
    output logic            transmitting,
    output logic            stopped_empty,
    output logic            swap_pending,
    output logic            active_bank,
    output logic            ev_sync_off_grid,
    output logic            ev_swap_refused
);

    // ------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------

    localparam int          LAST_CYCLE     = 35;
    localparam logic [5:0]  DECIDE_CYCLE   = 6'd24;
    localparam logic [5:0]  LEAD_CYCLE     = 6'd32;
    localparam logic [5:0]  GRID_PHASE     = 6'(OUTPUT_LATENCY % 36);
    localparam logic [5:0]  GRID_LOAD      = 6'((OUTPUT_LATENCY + 1) % 36);
    localparam int          FLIGHT_CYCLES  = OUTPUT_LATENCY + 36;
    localparam int          FLIGHT_WIDTH   = $clog2(FLIGHT_CYCLES + 1);
    localparam logic [5:0]  MAX_LENGTH     = 6'd36;
    localparam logic [7:0]  TRIPLE_LAST    = 8'd191;

    typedef enum logic [2:0] {
        IDLE     = 3'd0,
        START    = 3'd1,
        TRANSMIT = 3'd2,
        DRAIN    = 3'd3,
        FLUSH    = 3'd4,
        EMPTYING = 3'd5
    } state_t;

    state_t state_q;
    state_t state_next;

    // ------------------------------------------------------------------
    // Frame sync port register and phase
    // ------------------------------------------------------------------

    logic dac_frame_sync_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            dac_frame_sync_q <= 1'b0;
        end else begin
            dac_frame_sync_q <= dac_frame_sync;
        end
    end

    // The grid count is the window count that the phase asks for, so the
    // windows are aligned when the two are equal.
    logic       phase_taken_q;
    logic       phase_taken_next;
    logic [5:0] grid_count_q;
    logic [5:0] grid_count_next;
    logic       take_phase;
    logic       off_grid;

    assign take_phase = dac_frame_sync_q && (state_q == START) && !phase_taken_q;
    assign off_grid   = dac_frame_sync_q && phase_taken_q && (grid_count_q != GRID_PHASE);

    always_comb begin
        phase_taken_next = phase_taken_q;
        if (state_next == IDLE) begin
            phase_taken_next = 1'b0;
        end else if (take_phase) begin
            phase_taken_next = 1'b1;
        end
    end

    always_comb begin
        if (take_phase) begin
            grid_count_next = GRID_LOAD;
        end else if (grid_count_q == 6'(LAST_CYCLE)) begin
            grid_count_next = 6'd0;
        end else begin
            grid_count_next = grid_count_q + 6'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            phase_taken_q <= 1'b0;
            grid_count_q  <= '0;
        end else begin
            phase_taken_q <= phase_taken_next;
            grid_count_q  <= grid_count_next;
        end
    end

    // ------------------------------------------------------------------
    // Window counter
    // ------------------------------------------------------------------

    // A new phase stretches the window in progress, holding its last cycle
    // until the grid comes round, so that no window is ever cut short.
    logic [5:0] win_count_q;
    logic [5:0] win_count_next;
    logic       new_window;
    logic       decide;
    logic       lead_load;

    always_comb begin
        if (win_count_q != 6'(LAST_CYCLE)) begin
            win_count_next = win_count_q + 6'd1;
        end else if ((phase_taken_q || take_phase) && (grid_count_next != 6'd0)) begin
            win_count_next = win_count_q;
        end else begin
            win_count_next = 6'd0;
        end
    end

    assign new_window = (win_count_next == 6'd0);
    assign decide     = (win_count_q == DECIDE_CYCLE);
    assign lead_load  = (win_count_q == LEAD_CYCLE);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            win_count_q <= 6'(LAST_CYCLE);
        end else begin
            win_count_q <= win_count_next;
        end
    end

    assign win_count = win_count_q;

    // ------------------------------------------------------------------
    // Triple bookkeeping
    // ------------------------------------------------------------------

    // Triples staged by the gearbox and not yet consumed by the mapper
    logic [7:0] amp_count_q;
    logic [1:0] owed_q;
    logic       triple_consumed;
    logic       work_remains;

    assign triple_consumed = map_advance && (amp_count_q == TRIPLE_LAST);
    assign work_remains    = (owed_q != 2'd0) || gear_busy;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            amp_count_q <= '0;
        end else if (triple_consumed) begin
            amp_count_q <= '0;
        end else if (map_advance) begin
            amp_count_q <= amp_count_q + 8'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            owed_q <= '0;
        end else if (gear_triple_done && !triple_consumed) begin
            owed_q <= owed_q + 2'd1;
        end else if (triple_consumed && !gear_triple_done) begin
            owed_q <= owed_q - 2'd1;
        end
    end

    // ------------------------------------------------------------------
    // Swap
    // ------------------------------------------------------------------

    logic                    active_bank_q;
    logic                    swap_request_q;
    logic                    swap_pending_q;
    logic [FLIGHT_WIDTH-1:0] flight_q;
    logic [FLIGHT_WIDTH-1:0] flight_next;
    logic [FLIGHT_WIDTH-1:0] clip_wait_q;
    logic [FLIGHT_WIDTH-1:0] clip_wait_next;
    logic [5:0]              shadow_length;
    logic                    refuse;
    logic                    map_busy;
    logic                    flip;
    logic                    swap_request_next;

    logic                    next_active_q;
    logic                    next_bank_q;
    logic [5:0]              next_length_q;
    logic                    lead_active_q;
    logic                    lead_bank_q;
    logic [5:0]              lead_length_q;
    logic                    win_active_q;
    logic                    win_active_next;

    assign shadow_length = active_bank_q ? length_bank0 : length_bank1;
    assign refuse        = swap_req && (swap_pending_q || (shadow_length > MAX_LENGTH));
    assign map_busy      = next_active_q || lead_active_q || win_active_q;
    assign flip          = swap_request_q && (decide || !map_busy);

    always_comb begin
        swap_request_next = swap_request_q;
        if (flip) begin
            swap_request_next = 1'b0;
        end else if (swap_req && !refuse) begin
            swap_request_next = 1'b1;
        end
    end

    // Flight of the latest payload symbol, from its window start until its
    // last sample has left the DAC port register
    always_comb begin
        if (new_window && win_active_next) begin
            flight_next = FLIGHT_WIDTH'(FLIGHT_CYCLES);
        end else if (flight_q != '0) begin
            flight_next = flight_q - 1'b1;
        end else begin
            flight_next = '0;
        end
    end

    // After a flip the old bank's clip level stays in use until its last
    // symbol is out, so the pending status is held that long.
    always_comb begin
        if (flip) begin
            clip_wait_next = flight_next;
        end else if (clip_wait_q != '0) begin
            clip_wait_next = clip_wait_q - 1'b1;
        end else begin
            clip_wait_next = '0;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            active_bank_q  <= 1'b0;
            swap_request_q <= 1'b0;
            swap_pending_q <= 1'b0;
            flight_q       <= '0;
            clip_wait_q    <= '0;
        end else begin
            active_bank_q  <= active_bank_q ^ flip;
            swap_request_q <= swap_request_next;
            swap_pending_q <= swap_request_next || (clip_wait_next != '0);
            flight_q       <= flight_next;
            clip_wait_q    <= clip_wait_next;
        end
    end

    // ------------------------------------------------------------------
    // Start reserve
    // ------------------------------------------------------------------

    // Rows held at the start decision, 8 + ceil((36 - n) / 2) for a first
    // window of n entries
    function automatic logic [4:0] start_reserve(input logic [5:0] length);
        if (length >= MAX_LENGTH) begin
            return 5'd8;
        end
        return 5'(6'd8 + ((6'd37 - length) >> 1));
    endfunction

    // The reserve of each bank is registered one cycle after its length.
    // A length changes only by a SHADOW_LENGTH write, which waits while a
    // swap is pending and is a separate AXI write from the SWAP that can
    // bring its bank to a decision, so the register is current by then.
    logic [4:0] reserve_bank0_q;
    logic [4:0] reserve_bank1_q;
    logic       reserve_met0;
    logic       reserve_met1;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reserve_bank0_q <= start_reserve(6'd0);
            reserve_bank1_q <= start_reserve(6'd0);
        end else begin
            reserve_bank0_q <= start_reserve(length_bank0);
            reserve_bank1_q <= start_reserve(length_bank1);
        end
    end

    assign reserve_met0 = queue_level >= {1'b0, reserve_bank0_q};
    assign reserve_met1 = queue_level >= {1'b0, reserve_bank1_q};

    // ------------------------------------------------------------------
    // Run state
    // ------------------------------------------------------------------

    logic       start_now;
    logic       decide_bank;
    logic [5:0] decide_length;
    logic       decide_active;

    assign start_now     = decide && (state_q == START) && run && phased && staged0 && staged1
                           && (decide_bank ? reserve_met1 : reserve_met0);
    assign decide_bank   = active_bank_q ^ flip;
    assign decide_length = decide_bank ? length_bank1 : length_bank0;

    always_comb begin
        case (state_q)
            START:    decide_active = start_now;
            TRANSMIT: decide_active = 1'b1;
            DRAIN:    decide_active = work_remains && (decide_length != 6'd0);
            default:  decide_active = 1'b0;
        endcase
    end

    assign win_active_next = lead_active_q && ((state_q == TRANSMIT) || work_remains);

    always_comb begin
        state_next = state_q;
        case (state_q)
            IDLE: begin
                if (run) begin
                    state_next = START;
                end
            end
            START: begin
                if (!run) begin
                    state_next = FLUSH;
                end else if (start_now) begin
                    state_next = TRANSMIT;
                end
            end
            TRANSMIT: begin
                if (!run) begin
                    state_next = DRAIN;
                end
            end
            DRAIN: begin
                if (decide && work_remains && (decide_length == 6'd0)) begin
                    state_next = FLUSH;
                end else if (new_window && !win_active_next) begin
                    state_next = EMPTYING;
                end
            end
            FLUSH: begin
                if (!work_remains && !win_active_q && !lead_active_q && !next_active_q) begin
                    state_next = EMPTYING;
                end
            end
            EMPTYING: begin
                if ((flight_q == '0) && !win_active_q && !running0 && !running1 && !staged0 && !staged1) begin
                    state_next = IDLE;
                end
            end
            default: begin
                state_next = IDLE;
            end
        endcase
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state_q <= IDLE;
        end else begin
            state_q <= state_next;
        end
    end

    // ------------------------------------------------------------------
    // Symbol parameters: decided, read ahead, current window
    // ------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            next_active_q <= 1'b0;
            next_bank_q   <= 1'b0;
            next_length_q <= '0;
        end else if (decide) begin
            next_active_q <= decide_active;
            next_bank_q   <= decide_bank;
            next_length_q <= decide_length;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lead_active_q <= 1'b0;
            lead_bank_q   <= 1'b0;
            lead_length_q <= '0;
        end else if (lead_load) begin
            lead_active_q <= next_active_q;
            lead_bank_q   <= next_bank_q;
            lead_length_q <= next_length_q;
        end
    end

    logic win_start_q;
    logic win_half_q;
    logic win_bank_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            win_start_q  <= 1'b0;
            win_half_q   <= 1'b0;
            win_bank_q   <= 1'b0;
            win_active_q <= 1'b0;
        end else begin
            win_start_q <= new_window;
            if (new_window) begin
                win_half_q   <= !win_half_q;
                win_bank_q   <= lead_bank_q;
                win_active_q <= win_active_next;
            end
        end
    end

    assign lead_active = lead_active_q;
    assign lead_bank   = lead_bank_q;
    assign lead_length = lead_length_q;
    assign win_start   = win_start_q;
    assign win_half    = win_half_q;
    assign win_bank    = win_bank_q;
    assign win_active  = win_active_q;

    // ------------------------------------------------------------------
    // Controls and status
    // ------------------------------------------------------------------

    logic accept_q;
    logic accept_next;
    logic go_q;
    logic flush_enable_q;
    logic phased_q;
    logic transmitting_q;
    logic stopped_empty_q;
    logic ev_sync_off_grid_q;
    logic ev_swap_refused_q;

    // gear_take follows state_q, so the gearbox can still open a triple in
    // the first cycle of a stop, and accept must stay high in the next one.
    always_comb begin
        case (state_next)
            IDLE:     accept_next = run;
            START:    accept_next = accept_q || locked;
            TRANSMIT: accept_next = 1'b1;
            DRAIN:    accept_next = gear_busy || gear_take || run;
            FLUSH:    accept_next = gear_busy || gear_take || run;
            EMPTYING: accept_next = run;
            default:  accept_next = 1'b0;
        endcase
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            accept_q           <= 1'b0;
            go_q               <= 1'b0;
            flush_enable_q     <= 1'b0;
            phased_q           <= 1'b0;
            transmitting_q     <= 1'b0;
            stopped_empty_q    <= 1'b1;
            ev_sync_off_grid_q <= 1'b0;
            ev_swap_refused_q  <= 1'b0;
        end else begin
            accept_q           <= accept_next;
            go_q               <= (state_next == TRANSMIT) || (state_next == DRAIN) || (state_next == FLUSH);
            flush_enable_q     <= (state_next == FLUSH) && !(new_window ? win_active_next : win_active_q);
            phased_q           <= phase_taken_next && (win_count_next == grid_count_next);
            transmitting_q     <= (state_next == TRANSMIT) || (state_next == DRAIN);
            stopped_empty_q    <= (state_next == IDLE);
            ev_sync_off_grid_q <= off_grid;
            ev_swap_refused_q  <= refuse;
        end
    end

    assign gear_take        = (state_q == START) || (state_q == TRANSMIT);
    assign gear_hunt        = run;
    assign gear_flush       = (state_q == FLUSH);
    assign accept           = accept_q;
    assign go               = go_q;
    assign flush_enable     = flush_enable_q;
    // Not registered: the tone after the last amplitude of a drain must
    // already see that no work remains.
    assign underrun_enable  = (state_q == TRANSMIT) || work_remains;
    assign phased           = phased_q;
    assign transmitting     = transmitting_q;
    assign stopped_empty    = stopped_empty_q;
    assign swap_pending     = swap_pending_q;
    assign active_bank      = active_bank_q;
    assign ev_sync_off_grid = ev_sync_off_grid_q;
    assign ev_swap_refused  = ev_swap_refused_q;

endmodule

`default_nettype wire
