// ==================================================================
// ccdm_staging.sv   Staging registers for three matcher block inputs
// ==================================================================

`default_nettype none

module ccdm_staging (
    input  wire logic              clk,
    input  wire logic              rst_n,
    input  wire logic [7:0]        comp_k,
    input  wire logic              stage_valid,
    input  wire logic [1:0]        stage_block,
    input  wire logic [15:0]       stage_data,
    input  wire logic [4:0]        stage_bits,
    input  wire logic              stage_last,
    input  wire logic              release_all,
    output logic      [2:0]        full,
    output logic      [2:0]        empty,
    output logic      [2:0][172:0] shaped,
    output logic      [2:0][63:0]  signs,
    input  wire logic              test_enable
);

    // Bit i of a field holds block input bit i (shaped) or sign bit i.
    // Every write stores whole 16-bit words: the bits of the word below
    // the fill position come from a copy of that word, the rest from the
    // chunk. Shaped bits at or beyond k take whatever the chunk carries
    // there, because the decode loop masks them on reading.

    localparam int SHAPED_WORDS = 11;
    localparam int SIGN_WORDS   = 4;

    logic [2:0][7:0]  fill_q;
    logic [2:0]       full_q;
    logic [2:0][15:0] shaped_partial_q;
    logic [2:0][15:0] sign_partial_q;
    logic [2:0][SHAPED_WORDS-1:0][15:0] shaped_q;
    logic [2:0][SIGN_WORDS-1:0][15:0]   signs_q;

    // ------------------------------------------------------------------
    // Chunk alignment
    // ------------------------------------------------------------------

    logic        accept;
    logic [7:0]  fill;
    logic [15:0] shaped_partial;
    logic [15:0] sign_partial;
    logic [8:0]  sign_fill;
    logic        sign_reached;
    logic [3:0]  shaped_word;
    logic [3:0]  shaped_offset;
    logic [3:0]  sign_word;
    logic [3:0]  sign_offset;
    logic        shaped_spill;
    logic        sign_spill;
    logic [15:0] chunk;
    logic [15:0] shaped_rotated;
    logic [15:0] sign_rotated;
    logic [15:0] shaped_low;
    logic [15:0] sign_low;

    always_comb begin
        case (stage_block)
            2'd1: begin
                fill           = fill_q[1];
                shaped_partial = shaped_partial_q[1];
                sign_partial   = sign_partial_q[1];
                accept         = stage_valid && !full_q[1];
            end
            2'd2: begin
                fill           = fill_q[2];
                shaped_partial = shaped_partial_q[2];
                sign_partial   = sign_partial_q[2];
                accept         = stage_valid && !full_q[2];
            end
            2'd0: begin
                fill           = fill_q[0];
                shaped_partial = shaped_partial_q[0];
                sign_partial   = sign_partial_q[0];
                accept         = stage_valid && !full_q[0];
            end
            default: begin
                fill           = fill_q[0];
                shaped_partial = shaped_partial_q[0];
                sign_partial   = sign_partial_q[0];
                accept         = 1'b0;
            end
        endcase
    end

    assign shaped_word   = fill[7:4];
    assign shaped_offset = fill[3:0];
    assign shaped_spill  = ({2'b0, shaped_offset} + {1'b0, stage_bits}) > 6'd16;

    // Sign positions count from 16 below sign bit 0, so that a chunk that
    // starts among the shaped bits still has a non-negative offset.
    assign sign_fill    = {1'b0, fill} + 9'd16 - {1'b0, comp_k};
    assign sign_reached = !sign_fill[8];
    assign sign_word    = sign_fill[7:4];
    assign sign_offset  = sign_fill[3:0];
    assign sign_spill   = ({2'b0, sign_offset} + {1'b0, stage_bits}) > 6'd16;

    always_comb begin
        for (int j = 0; j < 16; j++) begin
            chunk[j] = stage_data[15 - j];
        end
    end

    always_comb begin
        for (int m = 0; m < 16; m++) begin
            shaped_rotated[m] = chunk[4'(m) - shaped_offset];
            sign_rotated[m]   = chunk[4'(m) - sign_offset];
        end
    end

    always_comb begin
        for (int m = 0; m < 16; m++) begin
            shaped_low[m] = (4'(m) < shaped_offset) ? shaped_partial[m] : shaped_rotated[m];
            sign_low[m]   = (4'(m) < sign_offset) ? sign_partial[m] : sign_rotated[m];
        end
    end

    // ------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------

    for (genvar b = 0; b < 3; b++) begin : g_block

        logic take;

        assign take = accept && (stage_block == 2'(b));

        always_ff @(posedge clk) begin
            if (!rst_n || release_all) begin
                fill_q[b] <= '0;
                full_q[b] <= 1'b0;
            end else if (take) begin
                fill_q[b] <= fill_q[b] + {3'd0, stage_bits};
                full_q[b] <= stage_last;
            end
        end

        // Copies of the words that hold the next fill position
        always_ff @(posedge clk) begin
            if (take) begin
                shaped_partial_q[b] <= shaped_spill ? shaped_rotated : shaped_low;
                sign_partial_q[b]   <= sign_spill ? sign_rotated : sign_low;
            end
        end

        // Each word is clocked only when a chunk lands in it
        for (genvar w = 0; w < SHAPED_WORDS; w++) begin : g_shaped_word
            logic        word_low;
            logic        word_spill;
            logic        word_clk;
            logic [15:0] word_q;

            assign word_low   = take && (shaped_word == 4'(w));
            assign word_spill = take && shaped_spill && (shaped_word == 4'(w - 1));

            clock_gate u_gate (
                .clk         (clk),
                .enable      (word_low || word_spill),
                .test_enable (test_enable),
                .gated_clk   (word_clk)
            );

            always_ff @(posedge word_clk) begin
                word_q <= word_low ? shaped_low : shaped_rotated;
            end

            assign shaped_q[b][w] = word_q;
        end

        // Sign word w is word w + 1 of the offset count.
        for (genvar w = 0; w < SIGN_WORDS; w++) begin : g_sign_word
            logic        word_low;
            logic        word_spill;
            logic        word_clk;
            logic [15:0] word_q;

            assign word_low   = take && sign_reached && (sign_word == 4'(w + 1));
            assign word_spill = take && sign_reached && sign_spill && (sign_word == 4'(w));

            clock_gate u_gate (
                .clk         (clk),
                .enable      (word_low || word_spill),
                .test_enable (test_enable),
                .gated_clk   (word_clk)
            );

            always_ff @(posedge word_clk) begin
                word_q <= word_low ? sign_low : sign_rotated;
            end

            assign signs_q[b][w] = word_q;
        end

        // The last word carries three bits past the field, which are never read.
        /* verilator lint_off UNUSEDSIGNAL */
        logic [16*SHAPED_WORDS-1:0] shaped_bits;
        /* verilator lint_on UNUSEDSIGNAL */

        assign shaped_bits = shaped_q[b];
        assign shaped[b]   = shaped_bits[172:0];
        assign signs[b]    = signs_q[b];
        assign empty[b]    = !full_q[b] && (fill_q[b] == 8'd0);

    end

    assign full = full_q;

endmodule

`default_nettype wire
