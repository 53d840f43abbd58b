// ==================================================================
// clip_count_props.sv   Clip counter properties of cyclic_prefix
// ==================================================================

`default_nettype none

module clip_count_props (
    input wire logic               clk,
    input wire logic               rst_n,
    input wire logic               clip_clear,
    input wire logic        [31:0] clip_count,
    input wire logic        [3:0]  clip_flags_q,
    input wire logic               clip_valid_q,
    input wire logic               clip_active_q,
    input wire logic        [11:0] clip_high_q,
    input wire logic signed [12:0] clip_low_q,
    input wire logic        [5:0]  read_time_q,
    input wire logic        [47:0] word_data,
    input wire logic        [39:0] sample_q
);

    localparam logic [31:0] FULL = 32'hFFFF_FFFF;

    // ------------------------------------------------------------------
    // Reference count step
    // ------------------------------------------------------------------

    logic [2:0]  flag_total;
    logic [31:0] count_expected;

    assign flag_total = 3'(clip_flags_q[0]) + 3'(clip_flags_q[1])
                      + 3'(clip_flags_q[2]) + 3'(clip_flags_q[3]);

    assign count_expected = clip_count > FULL - 32'(flag_total) ? FULL
                                                                : clip_count + 32'(flag_total);

    // ------------------------------------------------------------------
    // Reference clip flags
    // ------------------------------------------------------------------

    // A sample x is limited when x > L or x < -L, with L the symbol's level
    logic signed [13:0] limit;
    logic        [3:0]  outside;

    assign limit = $signed({2'b00, clip_high_q});

    for (genvar l = 0; l < 4; l++) begin : g_lane
        logic signed [13:0] value;

        assign value      = 14'($signed(word_data[12*l +: 12]));
        assign outside[l] = value > limit || value < -limit;
    end

    // Level +L or -L after rounding, saturated at 511
    function automatic logic [9:0] rounded_level(input logic signed [13:0] level);
        logic signed [13:0] quarter;
        quarter = (level + 14'sd2) >>> 2;
        return quarter > 14'sd511 ? 10'd511 : quarter[9:0];
    endfunction

    // ------------------------------------------------------------------
    // Previous cycle
    // ------------------------------------------------------------------

    // The low limit is only checked once a symbol start has loaded both
    // limits, because neither register is reset.
    logic        past_valid    = 1'b0;
    logic        limits_loaded = 1'b0;
    logic        flags_checked;
    logic        flags_valid;
    logic        flags_valid_past;
    logic        rst_n_past;
    logic        clear_past;
    logic [31:0] count_past;
    logic [31:0] expected_past;
    logic [2:0]  total_past;
    logic [3:0]  flags_expected;
    logic [9:0]  high_past;
    logic [9:0]  low_past;

    always_ff @(posedge clk) begin
        past_valid       <= 1'b1;
        rst_n_past       <= rst_n;
        clear_past       <= clip_clear;
        count_past       <= clip_count;
        expected_past    <= count_expected;
        total_past       <= flag_total;
        flags_expected   <= clip_valid_q && clip_active_q ? outside : 4'd0;
        flags_checked    <= limits_loaded;
        flags_valid_past <= flags_valid;
        high_past        <= rounded_level(limit);
        low_past         <= rounded_level(-limit);
        if (read_time_q == 6'd0) begin
            limits_loaded <= 1'b1;
        end
    end

    // ------------------------------------------------------------------
    // Counter
    // ------------------------------------------------------------------

    always_comb begin
        if (past_valid) begin
            if (!rst_n_past) begin
                reset_count: assert (clip_count == 32'd0);
                reset_flags: assert (clip_flags_q == 4'd0);
            end else if (clear_past) begin
                clear_load: assert (clip_count == 32'(total_past));
            end else begin
                step: assert (clip_count == expected_past);
                no_wrap: assert (clip_count >= count_past);
                if (count_past == FULL) begin
                    hold_full: assert (clip_count == FULL);
                end
                if (count_past == 32'hFFFF_FFFD && total_past == 3'd4) begin
                    four_at_fffffffd: assert (clip_count == FULL);
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Flags against the samples sent
    // ------------------------------------------------------------------

    assign flags_valid = past_valid && rst_n_past && flags_checked;

    always_comb begin
        if (limits_loaded) begin
            low_limit: assert (clip_low_q == -$signed({1'b0, clip_high_q}));
        end
        if (flags_valid) begin
            flags: assert (clip_flags_q == flags_expected);
        end
    end

    // A counted sample is the one about to reach dac_data
    for (genvar l = 0; l < 4; l++) begin : g_sent
        always_comb begin
            if (flags_valid && clip_flags_q[l]) begin
                flagged_level: assert (sample_q[10*l +: 10] == high_past
                                       || sample_q[10*l +: 10] == low_past);
            end
        end
    end

    // ------------------------------------------------------------------
    // Reachability
    // ------------------------------------------------------------------

    // The counter starts at any value, because 0xFFFFFFFD lies 2^30 cycles
    // beyond reset. The flags added must have been checked against samples.
    always_comb begin
        if (past_valid && rst_n_past && !clear_past && flags_valid_past) begin
            cover_four_at_fffffffd: cover (count_past == 32'hFFFF_FFFD && total_past == 3'd4
                                           && clip_count == FULL);
        end
        if (past_valid && rst_n_past && clear_past && flags_valid_past) begin
            cover_clear_with_four: cover (total_past == 3'd4 && count_past > 32'd4
                                          && clip_count == 32'd4);
        end
    end

endmodule

bind cyclic_prefix clip_count_props u_clip_count_props (.*);

`default_nettype wire
