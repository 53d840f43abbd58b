// ==================================================================
// ifft_input.sv   Tone reorder writes, reads and IFFT input register
// ==================================================================

`default_nettype none

module ifft_input #(
    parameter int TONE_DELAY = 2
) (
    input  wire logic        clk,
    input  wire logic        rst_n,
    input  wire logic        win_start,
    input  wire logic        win_half,
    input  wire logic        win_bank,
    input  wire logic        win_active,
    input  wire logic        tone_we,
    input  wire logic [5:0]  tone_number,
    input  wire logic [11:0] tone_i,
    input  wire logic [11:0] tone_q,
    output logic             symbol_start,
    output logic      [1:0]  symbol_tag,
    output logic      [95:0] symbol_data,
    input  wire logic        test_enable
);

    // ------------------------------------------------------------------
    // Write window
    // ------------------------------------------------------------------

    // Tone writes arrive TONE_DELAY cycles after their nominal window
    // cycle, so the window is delayed to match. The registers below take
    // the window one cycle early so that they are valid from its first
    // write cycle.
    logic       late_start;
    logic [2:0] late_window;

    if (TONE_DELAY == 1) begin : g_direct
        assign late_start  = win_start;
        assign late_window = {win_active, win_bank, win_half};
    end else begin : g_delay
        logic       start_q [TONE_DELAY-1];
        logic [2:0] window_q [TONE_DELAY-1];

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                for (int i = 0; i < TONE_DELAY - 1; i++) begin
                    start_q[i] <= 1'b0;
                end
            end else begin
                start_q[0] <= win_start;
                for (int i = 1; i < TONE_DELAY - 1; i++) begin
                    start_q[i] <= start_q[i-1];
                end
            end
        end

        always_ff @(posedge clk) begin
            window_q[0] <= {win_active, win_bank, win_half};
            for (int i = 1; i < TONE_DELAY - 1; i++) begin
                window_q[i] <= window_q[i-1];
            end
        end

        assign late_start  = start_q[TONE_DELAY-2];
        assign late_window = window_q[TONE_DELAY-2];
    end

    logic       write_half_q;
    logic       write_bank_q;
    logic       write_active_q;
    logic [5:0] write_phase_q;

    // The phase runs on by itself if a window start is missing, and the
    // symbol it would carry is sent as zeros.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_active_q <= 1'b0;
            write_phase_q  <= 6'd0;
        end else if (late_start) begin
            write_active_q <= late_window[2];
            write_phase_q  <= 6'd0;
        end else if (write_phase_q == 6'd35) begin
            write_active_q <= 1'b0;
            write_phase_q  <= 6'd0;
        end else begin
            write_phase_q  <= write_phase_q + 6'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (late_start) begin
            write_half_q <= late_window[0];
            write_bank_q <= late_window[1];
        end
    end

    // ------------------------------------------------------------------
    // Tone writes into both copies
    // ------------------------------------------------------------------

    // Tone t in 1..32 goes to field 0 of word t, tone t in 33..63 to
    // field 1 of word 64 - t, at offset word mod 32 of the half.
    logic        tone_valid;
    logic        tone_upper;
    logic [4:0]  tone_offset;
    logic [5:0]  write_address;
    logic [1:0]  write_fields;

    assign tone_valid    = tone_we && tone_number != 6'd0;
    assign tone_upper    = tone_number[5] && tone_number[4:0] != 5'd0;
    assign tone_offset   = tone_upper ? 5'd0 - tone_number[4:0] : tone_number[4:0];
    assign write_address = {write_half_q, tone_offset};
    assign write_fields  = {tone_upper, !tone_upper};

    // ------------------------------------------------------------------
    // Written-tone masks
    // ------------------------------------------------------------------

    logic [63:0] tone_mask_q [2];
    logic [63:0] tone_bit;

    assign tone_bit = 64'd1 << tone_number;

    for (genvar h = 0; h < 2; h++) begin : g_mask
        logic clear;
        logic set;

        assign clear = late_start && late_window[0] == 1'(h);
        assign set   = tone_valid && write_half_q == 1'(h);

        always_ff @(posedge clk) begin
            tone_mask_q[h] <= (clear ? 64'd0 : tone_mask_q[h]) | (set ? tone_bit : 64'd0);
        end
    end

    // ------------------------------------------------------------------
    // Read schedule
    // ------------------------------------------------------------------

    // The half is read in the 32 cycles after its last tone write.
    logic       read_run_q;
    logic [4:0] read_count_q;
    logic       read_half_q;
    logic       read_bank_q;
    logic       read_active_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_run_q <= 1'b0;
        end else if (write_phase_q == 6'd35) begin
            read_run_q <= 1'b1;
        end else if (read_count_q == 5'd31) begin
            read_run_q <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (write_phase_q == 6'd35) begin
            read_count_q  <= 5'd0;
            read_half_q   <= write_half_q;
            read_bank_q   <= write_bank_q;
            read_active_q <= write_active_q;
        end else begin
            read_count_q  <= read_count_q + 5'd1;
        end
    end

    // Cycle c reads word m = bitrev(c) from copy 0 and word 32 - m from
    // copy 1. Copy 0 is not read for m = 0, where X[0] = X[64] = 0.
    logic [4:0]  word;
    logic [4:0]  mirror;
    logic [63:0] read_mask;
    logic [5:0]  tone_index [4];

    assign word   = {read_count_q[0], read_count_q[1], read_count_q[2], read_count_q[3], read_count_q[4]};
    assign mirror = 5'd0 - word;

    // Tone 0 is never written
    assign read_mask = {read_half_q ? tone_mask_q[1][63:1] : tone_mask_q[0][63:1], 1'b0};

    // Tones m, 64 - m, 32 + m and 32 - m, with tone 32 in both copy 1 lanes for m = 0
    assign tone_index[0] = {1'b0, word};
    assign tone_index[1] = {1'b1, mirror};
    assign tone_index[2] = {1'b1, word};
    assign tone_index[3] = word == 5'd0 ? 6'd32 : {1'b0, mirror};

    logic [3:0] lane_valid_q;
    logic       lane_first_q;
    logic       data_start_q;

    always_ff @(posedge clk) begin
        lane_valid_q[0] <= read_mask[tone_index[0]];
        lane_valid_q[1] <= word != 5'd0 && read_mask[tone_index[1]];
        lane_valid_q[2] <= read_mask[tone_index[2]];
        lane_valid_q[3] <= read_mask[tone_index[3]];
        lane_first_q    <= word == 5'd0;
        data_start_q    <= read_run_q && read_count_q == 5'd0;
    end

    // ------------------------------------------------------------------
    // Reorder copies
    // ------------------------------------------------------------------

    logic [47:0] copy0_data;
    logic [47:0] copy1_data;

    reorder_buffer u_reorder0 (
        .clk           (clk),
        .write_enable  (tone_valid),
        .write_address (write_address),
        .write_fields  (write_fields),
        .write_data    ({tone_q, tone_i}),
        .read_enable   (read_run_q && word != 5'd0),
        .read_address  ({read_half_q, word}),
        .read_data     (copy0_data),
        .test_enable   (test_enable)
    );

    reorder_buffer u_reorder1 (
        .clk           (clk),
        .write_enable  (tone_valid),
        .write_address (write_address),
        .write_fields  (write_fields),
        .write_data    ({tone_q, tone_i}),
        .read_enable   (read_run_q),
        .read_address  ({read_half_q, mirror}),
        .read_data     (copy1_data),
        .test_enable   (test_enable)
    );

    // ------------------------------------------------------------------
    // Input register
    // ------------------------------------------------------------------

    // Lanes X[m], X[m+64] = conj X[64-m], X[m+32], X[m+96] = conj X[32-m]
    logic [23:0] lane [4];

    assign lane[0] = lane_valid_q[0] ? copy0_data[23:0] : 24'd0;
    assign lane[1] = lane_valid_q[1] ? {12'd0 - copy0_data[47:36], copy0_data[35:24]} : 24'd0;
    assign lane[2] = !lane_valid_q[2] ? 24'd0 : lane_first_q ? copy1_data[23:0] : copy1_data[47:24];
    assign lane[3] = lane_valid_q[3] ? {12'd0 - copy1_data[23:12], copy1_data[11:0]} : 24'd0;

    always_ff @(posedge clk) begin
        symbol_data  <= {lane[3], lane[2], lane[1], lane[0]};
        symbol_tag   <= {read_bank_q, read_active_q};
        symbol_start <= data_start_q;
    end

endmodule

`default_nettype wire
