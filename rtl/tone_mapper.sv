// ==================================================================
// tone_mapper.sv   Tone list read, amplitude gain and tone writes
// ==================================================================

`default_nettype none

module tone_mapper (
    input  wire logic              clk,
    input  wire logic              rst_n,

    input  wire logic [5:0]        win_count,
    input  wire logic              lead_active,
    input  wire logic              lead_bank,
    input  wire logic [5:0]        lead_length,
    input  wire logic              win_active,
    input  wire logic              flush_enable,
    input  wire logic              underrun_enable,

    output logic                   read_valid,
    output logic                   read_bank,
    output logic [5:0]             read_addr,
    input  wire logic [5:0]        read_tone,
    input  wire logic [11:0]       read_gain,

    input  wire logic              amp_valid0,
    input  wire logic              amp_valid1,
    // Bit 0 of an odd amplitude is always 1 and is not looked at.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire logic signed [4:0] amp0,
    input  wire logic signed [4:0] amp1,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic                   advance,

    output logic                   tone_we,
    output logic [5:0]             tone_number,
    output logic [11:0]            tone_i,
    output logic [11:0]            tone_q,
    output logic                   ev_underrun
);

    localparam logic [6:0]         SLOTS      = 7'd36;
    localparam logic [5:0]         READ_AHEAD = 6'd3;
    localparam logic [5:0]         WRAP_SLOT  = 6'd33;
    localparam logic signed [12:0] TONE_MAX   = 13'sd1440;
    localparam logic signed [12:0] TONE_MIN   = -13'sd1440;

    // ------------------------------------------------------------------
    // List read schedule
    // ------------------------------------------------------------------

    // Entry e is used in window cycle 36 - n + e. Its read is requested
    // three cycles ahead: request register, macro access, entry register.
    logic [5:0] slot;
    logic [6:0] slot_sum;
    logic       read_due;
    logic [5:0] read_index;

    assign slot       = (win_count >= WRAP_SLOT) ? win_count - WRAP_SLOT : win_count + READ_AHEAD;
    assign slot_sum   = {1'b0, slot} + {1'b0, lead_length};
    assign read_due   = lead_active && (slot_sum >= SLOTS);
    assign read_index = slot_sum[5:0] - SLOTS[5:0];

    logic       read_valid_q;
    logic       read_bank_q;
    logic [5:0] read_addr_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_valid_q <= 1'b0;
            read_bank_q  <= 1'b0;
            read_addr_q  <= '0;
        end else begin
            read_valid_q <= read_due;
            if (read_due) begin
                read_bank_q <= lead_bank;
                read_addr_q <= read_index;
            end
        end
    end

    assign read_valid = read_valid_q;
    assign read_bank  = read_bank_q;
    assign read_addr  = read_addr_q;

    // ------------------------------------------------------------------
    // Entry register with gain multiples
    // ------------------------------------------------------------------

    // The odd multiples of the gain are formed from the macro output, so
    // the amplitude, which comes late from the matchers, only selects.
    logic        fetch_valid_q;
    logic        entry_valid_q;
    logic [5:0]  entry_tone_q;
    logic [11:0] gain_1_q;
    logic [13:0] gain_3_q;
    logic [14:0] gain_5_q;
    logic [14:0] gain_7_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fetch_valid_q <= 1'b0;
            entry_valid_q <= 1'b0;
        end else begin
            fetch_valid_q <= read_valid_q;
            entry_valid_q <= fetch_valid_q;
        end
    end

    always_ff @(posedge clk) begin
        if (fetch_valid_q) begin
            entry_tone_q <= read_tone;
            gain_1_q     <= read_gain;
            gain_3_q     <= {1'b0, read_gain, 1'b0} + {2'd0, read_gain};
            gain_5_q     <= {1'b0, read_gain, 2'b0} + {3'd0, read_gain};
            gain_7_q     <= {read_gain, 3'b0} - {3'd0, read_gain};
        end
    end

    // ------------------------------------------------------------------
    // Amplitude pair and gain product
    // ------------------------------------------------------------------

    logic       due;
    logic       pair_ready;
    logic       missing;
    logic [2:0] letter_i;
    logic [2:0] letter_q;

    assign due        = entry_valid_q && win_active;
    assign pair_ready = amp_valid0 && amp_valid1;
    assign missing    = due && !pair_ready;
    assign advance    = (due || flush_enable) && pair_ready;

    // A negative amplitude -(2a+1) is ~(2a) in two's complement, so the
    // letter a is bits 3:1 inverted by the sign bit.
    assign letter_i = amp0[3:1] ^ {3{amp0[4]}};
    assign letter_q = amp1[3:1] ^ {3{amp1[4]}};

    // (2a+1) g, with a = 4 a2 + a10: the odd multiple for a10 plus 8 g a2
    function automatic logic [15:0] gain_product(input logic [2:0] letter, input logic [11:0] gain_1,
                                                 input logic [13:0] gain_3, input logic [14:0] gain_5,
                                                 input logic [14:0] gain_7);
        logic [14:0] odd_part;
        logic [15:0] high_part;
        case (letter[1:0])
            2'd0:    odd_part = {3'd0, gain_1};
            2'd1:    odd_part = {1'b0, gain_3};
            2'd2:    odd_part = gain_5;
            default: odd_part = gain_7;
        endcase
        high_part = letter[2] ? {1'b0, gain_1, 3'b0} : 16'd0;
        return {1'b0, odd_part} + high_part;
    endfunction

    logic        product_write_q;
    logic        product_zero_q;
    logic [5:0]  product_tone_q;
    logic        sign_i_q;
    logic        sign_q_q;
    logic [15:0] product_i_q;
    logic [15:0] product_q_q;
    logic        ev_underrun_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            product_write_q <= 1'b0;
            product_zero_q  <= 1'b0;
            ev_underrun_q   <= 1'b0;
        end else begin
            product_write_q <= due && (entry_tone_q != 6'd0);
            product_zero_q  <= missing;
            ev_underrun_q   <= missing && underrun_enable;
        end
    end

    always_ff @(posedge clk) begin
        if (due) begin
            product_tone_q <= entry_tone_q;
            sign_i_q       <= amp0[4];
            sign_q_q       <= amp1[4];
            product_i_q    <= gain_product(letter_i, gain_1_q, gain_3_q, gain_5_q, gain_7_q);
            product_q_q    <= gain_product(letter_q, gain_1_q, gain_3_q, gain_5_q, gain_7_q);
        end
    end

    // ------------------------------------------------------------------
    // Rounding and saturation
    // ------------------------------------------------------------------

    logic signed [17:0] signed_i;
    logic signed [17:0] signed_q;
    logic signed [12:0] scaled_i;
    logic signed [12:0] scaled_q;
    logic [11:0]        limited_i;
    logic [11:0]        limited_q;

    assign signed_i = sign_i_q ? 18'sd16 - $signed({2'd0, product_i_q}) : $signed({2'd0, product_i_q}) + 18'sd16;
    assign signed_q = sign_q_q ? 18'sd16 - $signed({2'd0, product_q_q}) : $signed({2'd0, product_q_q}) + 18'sd16;
    assign scaled_i = 13'(signed_i >>> 5);
    assign scaled_q = 13'(signed_q >>> 5);

    always_comb begin
        if (scaled_i > TONE_MAX) begin
            limited_i = TONE_MAX[11:0];
        end else if (scaled_i < TONE_MIN) begin
            limited_i = TONE_MIN[11:0];
        end else begin
            limited_i = scaled_i[11:0];
        end
    end

    always_comb begin
        if (scaled_q > TONE_MAX) begin
            limited_q = TONE_MAX[11:0];
        end else if (scaled_q < TONE_MIN) begin
            limited_q = TONE_MIN[11:0];
        end else begin
            limited_q = scaled_q[11:0];
        end
    end

    // ------------------------------------------------------------------
    // Tone write port
    // ------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tone_we     <= 1'b0;
            tone_number <= '0;
            tone_i      <= '0;
            tone_q      <= '0;
        end else begin
            tone_we <= product_write_q;
            if (product_write_q) begin
                tone_number <= product_tone_q;
                tone_i      <= product_zero_q ? 12'd0 : limited_i;
                tone_q      <= product_zero_q ? 12'd0 : limited_q;
            end
        end
    end

    assign ev_underrun = ev_underrun_q;

endmodule

`default_nettype wire
