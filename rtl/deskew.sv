// ==================================================================
// deskew.sv   Lane alignment on markers and row assembly
// ==================================================================

`default_nettype none

module deskew (
    input  wire logic        clk,
    input  wire logic        rst_n,

    input  wire logic [3:0]  head_valid,
    input  wire logic [3:0]  head_payload,
    input  wire logic [3:0]  head_marker,
    input  wire logic [63:0] head_data,
    input  wire logic [3:0]  lane_running,
    input  wire logic [3:0]  lane_error,
    output logic      [3:0]  head_pop,
    output logic             marker_wait,

    output logic             row_valid,
    output logic      [63:0] row_data,
    output logic             row_first,

    output logic             locked,
    output logic             ev_lock_lost,
    output logic             ev_elastic
);

    // A held marker is given up after 120 cycles (26.25 words). This is
    // longer than 16 words of skew plus the spread of the fill window,
    // and far shorter than a marker period.
    localparam logic [6:0] HOLD_LIMIT = 7'd120;

    // ------------------------------------------------------------------
    // Head summary
    // ------------------------------------------------------------------

    logic [3:0] payload_at;
    logic [3:0] marker_at;
    logic       all_payload;
    logic       all_marker;
    logic       any_payload;
    logic       any_marker;
    logic       all_running_q;

    assign payload_at  = head_valid & head_payload;
    assign marker_at   = head_valid & head_marker;
    assign all_payload = &payload_at;
    assign all_marker  = &marker_at;
    assign any_payload = |payload_at;
    assign any_marker  = |marker_at;

    // A lane's running flag changes only with its head empty, so a cycle of
    // delay here changes no decision.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            all_running_q <= 1'b0;
        end else begin
            all_running_q <= &lane_running;
        end
    end

    // ------------------------------------------------------------------
    // Decisions
    // ------------------------------------------------------------------

    logic       locked_q;
    logic       first_q;
    logic       hold_done_q;
    logic       lane_down;
    logic       misaligned;
    logic       hold_expired;
    logic       take_row;
    logic       take_marker;
    logic       discard_payload;
    logic       drop_markers;
    logic       lose_lock;
    logic       waiting;

    assign lane_down       = !all_running_q;
    assign take_marker     = all_marker;
    assign misaligned      = locked_q && any_marker && any_payload;
    assign hold_expired    = hold_done_q && any_marker && !all_marker;
    assign take_row        = locked_q && all_payload && all_running_q;
    assign discard_payload = !locked_q || lane_down;
    assign drop_markers    = lane_down || misaligned || hold_expired;
    assign lose_lock       = locked_q && drop_markers;
    assign waiting         = all_running_q && any_marker && !all_marker;

    always_comb begin
        if (take_marker || take_row) begin
            head_pop = 4'b1111;
        end else begin
            head_pop = (discard_payload ? payload_at : 4'b0000) | (drop_markers ? marker_at : 4'b0000);
        end
    end

    // ------------------------------------------------------------------
    // Lock state and marker hold timer
    // ------------------------------------------------------------------

    logic [6:0] hold_count_q;
    logic       lock_lost_q;
    logic       elastic_q;
    logic       marker_wait_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            locked_q      <= 1'b0;
            first_q       <= 1'b0;
            hold_count_q  <= 7'd0;
            hold_done_q   <= 1'b0;
            lock_lost_q   <= 1'b0;
            elastic_q     <= 1'b0;
            marker_wait_q <= 1'b0;
        end else begin
            if (take_marker) begin
                locked_q <= 1'b1;
            end else if (drop_markers) begin
                locked_q <= 1'b0;
            end

            if (take_marker) begin
                first_q <= 1'b1;
            end else if (take_row || drop_markers) begin
                first_q <= 1'b0;
            end

            if (!waiting || hold_expired) begin
                hold_count_q <= 7'd0;
                hold_done_q  <= 1'b0;
            end else if (!hold_done_q) begin
                hold_count_q <= hold_count_q + 7'd1;
                hold_done_q  <= hold_count_q == HOLD_LIMIT - 7'd1;
            end

            lock_lost_q   <= lose_lock;
            elastic_q     <= |lane_error;
            marker_wait_q <= waiting;
        end
    end

    // ------------------------------------------------------------------
    // Row register
    // ------------------------------------------------------------------

    logic        row_valid_q;
    logic [63:0] row_data_q;
    logic        row_first_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            row_valid_q <= 1'b0;
        end else begin
            row_valid_q <= take_row;
        end
    end

    // The data register follows the heads in every cycle; it is read only
    // in the cycle after a row is taken.
    always_ff @(posedge clk) begin
        row_data_q  <= head_data;
        row_first_q <= first_q;
    end

    assign marker_wait  = marker_wait_q;
    assign row_valid    = row_valid_q;
    assign row_data     = row_data_q;
    assign row_first    = row_first_q;
    assign locked       = locked_q;
    assign ev_lock_lost = lock_lost_q;
    assign ev_elastic   = elastic_q;

endmodule

`default_nettype wire
