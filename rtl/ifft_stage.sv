// ==================================================================
// ifft_stage.sv   One cross-cycle radix-2 stage of the IFFT
// ==================================================================

`default_nettype none

module ifft_stage #(
    parameter int STAGE = 3
) (
    input  wire logic        clk,
    input  wire logic        rst_n,
    input  wire logic        in_start,
    input  wire logic [1:0]  in_tag,
    input  wire logic [95:0] in_data,
    output logic             out_start,
    output logic      [1:0]  out_tag,
    output logic      [95:0] out_data
);

    // The commutator exchanges time bit SPAN with lane bit 0, so the
    // butterflies always pair lanes 0 with 1 and 2 with 3.
    localparam int SPAN  = STAGE - 3;
    localparam int DEPTH = 1 << SPAN;
    localparam int SHIFT = 7 - STAGE;

    // ------------------------------------------------------------------
    // Commutator timing
    // ------------------------------------------------------------------

    logic [5:0] input_time_q;
    logic [5:0] input_time_next;
    logic       swap_q;

    assign input_time_next = in_start ? 6'd1 : input_time_q + {5'd0, input_time_q != 6'd63};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            input_time_q <= 6'd63;
        end else begin
            input_time_q <= input_time_next;
        end
    end

    // Outside the 32 input cycles the switch stays straight, which also
    // suits the tail of the previous symbol. Symbols must therefore start
    // at least 32 cycles apart (one every 36 in operation).
    always_ff @(posedge clk) begin
        swap_q <= !input_time_next[5] && input_time_next[SPAN];
    end

    // ------------------------------------------------------------------
    // Butterfly timing and twiddles
    // ------------------------------------------------------------------

    logic       multiply_start;
    logic [5:0] multiply_time_q;
    logic [5:0] multiply_time_next;

    assign multiply_start = input_time_q == 6'(DEPTH);

    assign multiply_time_next = multiply_start ? 6'd0 : multiply_time_q + {5'd0, multiply_time_q != 6'd63};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            multiply_time_q <= 6'd63;
        end else begin
            multiply_time_q <= multiply_time_next;
        end
    end

    // Twiddle k * 2^SHIFT with k = point mod 2^(STAGE-1), taken from
    // point bits {time[4:1], lane bit 1, time[0]} at the multipliers.
    logic [5:0]         twiddle_index [2];
    logic signed [11:0] twiddle_re [2];
    logic signed [11:0] twiddle_im [2];
    logic signed [11:0] twiddle_re_q [2];
    logic signed [11:0] twiddle_im_q [2];

    for (genvar g = 0; g < 2; g++) begin : g_twiddle
        assign twiddle_index[g] = 6'({multiply_time_next[4:1], 1'(g), multiply_time_next[0]} << SHIFT);

        ifft_twiddle u_table (
            .index      (twiddle_index[g]),
            .twiddle_re (twiddle_re[g]),
            .twiddle_im (twiddle_im[g])
        );

        always_ff @(posedge clk) begin
            twiddle_re_q[g] <= twiddle_re[g];
            twiddle_im_q[g] <= twiddle_im[g];
        end
    end

    // ------------------------------------------------------------------
    // Lane pairs
    // ------------------------------------------------------------------

    for (genvar g = 0; g < 2; g++) begin : g_pair
        logic [23:0] upper;
        logic [23:0] lower;

        ifft_commutator #(
            .DEPTH (DEPTH)
        ) u_commutator (
            .clk       (clk),
            .swap      (swap_q),
            .upper_in  (in_data[48*g +: 24]),
            .lower_in  (in_data[48*g+24 +: 24]),
            .upper_out (upper),
            .lower_out (lower)
        );

        ifft_butterfly u_butterfly (
            .clk        (clk),
            .upper      (upper),
            .lower      (lower),
            .twiddle_re (twiddle_re_q[g]),
            .twiddle_im (twiddle_im_q[g]),
            .sum        (out_data[48*g +: 24]),
            .difference (out_data[48*g+24 +: 24])
        );
    end

    // ------------------------------------------------------------------
    // Symbol start and tag
    // ------------------------------------------------------------------

    logic       start_q;
    logic [1:0] tag_q;

    always_ff @(posedge clk) begin
        start_q <= multiply_time_q == 6'd0;
        if (in_start) begin
            tag_q <= in_tag;
        end
    end

    assign out_start = start_q;
    assign out_tag   = tag_q;

endmodule

`default_nettype wire
