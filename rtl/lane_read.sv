// ==================================================================
// lane_read.sv   Elastic buffer read side and lane head word
// ==================================================================

`default_nettype none

module lane_read (
    input  wire logic        clk,
    input  wire logic        rst_n,

    output logic      [4:0]  ram_read_addr,
    output logic             ram_read_enable,
    input  wire logic [33:0] ram_read_data,

    input  wire logic [6:0]  wr_gray,
    output logic      [6:0]  rd_gray,

    input  wire logic        wr_ready,
    output logic             rd_ready,

    output logic             head_valid,
    output logic             head_payload,
    output logic             head_marker,
    output logic      [15:0] head_data,
    input  wire logic        head_pop,
    input  wire logic        marker_wait,

    output logic             running,
    output logic             elastic_error
);

    // Fill levels in words, read pointer against the synchronized write pointer
    localparam logic [6:0] START_FILL  = 7'd7;
    localparam logic [6:0] WINDOW_LOW  = 7'd6;
    localparam logic [6:0] WINDOW_HIGH = 7'd8;
    localparam logic [6:0] READ_FILL   = 7'd2;
    localparam logic [6:0] OVER_FILL   = 7'd62;

    function automatic logic [6:0] bin2gray(input logic [6:0] value);
        return value ^ (value >> 1);
    endfunction

    function automatic logic [6:0] gray2bin(input logic [6:0] value);
        logic [6:0] result;
        result[6] = value[6];
        for (int i = 5; i >= 0; i--) begin
            result[i] = result[i+1] ^ value[i];
        end
        return result;
    endfunction

    // ------------------------------------------------------------------
    // Read slot cadence, 7 of every 32 cycles
    // ------------------------------------------------------------------

    logic [4:0] cadence_q;
    logic [5:0] cadence_sum;
    logic       slot_q;

    assign cadence_sum = {1'b0, cadence_q} + 6'd7;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cadence_q <= 5'd0;
            slot_q    <= 1'b0;
        end else begin
            cadence_q <= cadence_sum[4:0];
            slot_q    <= cadence_sum[5];
        end
    end

    // ------------------------------------------------------------------
    // Write pointer and handshake from the host side
    // ------------------------------------------------------------------

    logic [6:0] wr_gray_sync;
    logic       wr_ready_sync;

    sync_cell #(.WIDTH(7)) u_wr_gray_sync (
        .clk (clk),
        .d   (wr_gray),
        .q   (wr_gray_sync)
    );

    sync_cell #(.WIDTH(1)) u_wr_ready_sync (
        .clk (clk),
        .d   (wr_ready),
        .q   (wr_ready_sync)
    );

    // ------------------------------------------------------------------
    // Fill, one stage each for decode, difference and compare
    // ------------------------------------------------------------------

    logic [6:0] rd_ptr_q;
    logic [6:0] wr_bin_q;
    logic [6:0] fill_q;
    logic       fill_low_q;
    logic       fill_high_q;
    logic       fill_read_q;
    logic       fill_start_q;
    logic       fill_over_q;

    // The flags lag the read pointer by two cycles, during which at most
    // one read is issued, so they overstate the fill by one word at most.
    // A read therefore needs READ_FILL (two) words.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            wr_bin_q     <= 7'd0;
            fill_q       <= 7'd0;
            fill_low_q   <= 1'b1;
            fill_high_q  <= 1'b0;
            fill_read_q  <= 1'b0;
            fill_start_q <= 1'b0;
            fill_over_q  <= 1'b0;
        end else begin
            wr_bin_q     <= gray2bin(wr_gray_sync);
            fill_q       <= wr_bin_q - rd_ptr_q;
            fill_low_q   <= fill_q < WINDOW_LOW;
            fill_high_q  <= fill_q > WINDOW_HIGH;
            fill_read_q  <= fill_q >= READ_FILL;
            fill_start_q <= fill_q >= START_FILL;
            fill_over_q  <= fill_q >= OVER_FILL;
        end
    end

    // ------------------------------------------------------------------
    // Handshake: FLUSH (rd_ready low), WAIT (rd_ready high), RUN
    // ------------------------------------------------------------------

    logic rd_ready_q;
    logic run_q;
    logic started_q;
    logic underflow;
    logic error;
    logic leave;

    assign error = run_q && (fill_over_q || underflow);
    assign leave = run_q && (error || !wr_ready_sync);

    // rd_ready rises only after wr_ready has been seen low, so the host
    // side has emptied its half of the buffer by the time both are high.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rd_ready_q <= 1'b0;
            run_q      <= 1'b0;
        end else if (!rd_ready_q) begin
            rd_ready_q <= !wr_ready_sync;
        end else if (!run_q) begin
            run_q      <= wr_ready_sync;
        end else if (leave) begin
            rd_ready_q <= 1'b0;
            run_q      <= 1'b0;
        end
    end

    assign rd_ready = rd_ready_q;

    // ------------------------------------------------------------------
    // Read decisions
    // ------------------------------------------------------------------

    logic        busy_q;
    logic        select_q;
    logic        slot_pending_q;
    logic        head_valid_q;
    logic        head_payload_q;
    logic        head_marker_q;
    logic [15:0] head_data_q;
    logic [6:0]  rd_ptr_next;
    logic [6:0]  rd_gray_q;
    logic        decide;
    logic        head_free;
    logic        head_idle;
    logic        idle_goes;
    logic        slot_read;
    logic        extra_read;
    logic        issue;
    logic        repeat_idle;
    logic [16:0] read_word;

    assign decide    = started_q && !busy_q;
    assign head_free = !head_valid_q;
    assign head_idle = head_valid_q && !head_payload_q && !head_marker_q;

    // An idle head is not repeated while another lane holds a marker,
    // because the repeat would lengthen that lane's wait.
    assign idle_goes   = !fill_low_q || marker_wait;
    assign slot_read   = slot_pending_q && (head_free || (head_idle && idle_goes));
    assign extra_read  = !slot_pending_q && fill_high_q && (head_free || head_idle);
    assign issue       = decide && fill_read_q && (slot_read || extra_read);
    assign repeat_idle = decide && slot_pending_q && head_idle && !(idle_goes && fill_read_q);
    assign underflow   = decide && slot_pending_q && head_free && !fill_read_q;
    assign rd_ptr_next = rd_ptr_q + 7'd1;

    assign read_word = select_q ? ram_read_data[33:17] : ram_read_data[16:0];

    always_ff @(posedge clk) begin
        if (!rst_n || !run_q || leave) begin
            started_q      <= 1'b0;
            slot_pending_q <= 1'b0;
            busy_q         <= 1'b0;
            select_q       <= 1'b0;
            rd_ptr_q       <= 7'd0;
            rd_gray_q      <= 7'd0;
            head_valid_q   <= 1'b0;
            head_payload_q <= 1'b0;
            head_marker_q  <= 1'b0;
        end else begin
            if (fill_start_q) begin
                started_q <= 1'b1;
            end

            if (slot_q && started_q) begin
                slot_pending_q <= 1'b1;
            end else if ((issue && slot_pending_q) || repeat_idle) begin
                slot_pending_q <= 1'b0;
            end

            busy_q <= issue;

            if (issue) begin
                select_q  <= rd_ptr_q[0];
                rd_ptr_q  <= rd_ptr_next;
                rd_gray_q <= bin2gray(rd_ptr_next);
            end

            if (busy_q) begin
                head_valid_q   <= 1'b1;
                head_payload_q <= read_word[16];
                head_marker_q  <= !read_word[16] && read_word[14];
            end else if (issue || head_pop) begin
                head_valid_q   <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (busy_q) begin
            head_data_q <= read_word[15:0];
        end
    end

    assign ram_read_addr   = rd_ptr_q[5:1];
    assign ram_read_enable = issue;
    assign rd_gray         = rd_gray_q;

    // ------------------------------------------------------------------
    // Outputs to deskew
    // ------------------------------------------------------------------

    logic error_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            error_q <= 1'b0;
        end else begin
            error_q <= error;
        end
    end

    assign head_valid    = head_valid_q;
    assign head_payload  = head_payload_q;
    assign head_marker   = head_marker_q;
    assign head_data     = head_data_q;
    assign running       = started_q;
    assign elastic_error = error_q;

endmodule

`default_nettype wire
