// ==================================================================
// reassembly_queue.sv   Payload row queue toward shaping
// ==================================================================

`default_nettype none

module reassembly_queue (
    input  wire logic        clk,
    input  wire logic        rst_n,

    input  wire logic        in_valid,
    input  wire logic [63:0] in_data,
    input  wire logic        in_first,
    input  wire logic        accept,

    output logic             row_valid,
    output logic      [63:0] row_data,
    output logic             row_first,
    input  wire logic        row_ready,

    output logic      [5:0]  queue_level,
    output logic             ev_overrun,
    input  wire logic        test_enable
);

    localparam int         ROWS  = 48;
    localparam logic [5:0] DEPTH = 6'(ROWS);
    localparam logic [5:0] LAST  = 6'(ROWS - 1);

    // ------------------------------------------------------------------
    // Storage, 48 rows of the first flag and 64 data bits
    // ------------------------------------------------------------------

    logic [64:0] rows_q [ROWS];
    logic [5:0]  write_ptr_q;
    logic [5:0]  read_next_q;
    logic [5:0]  level_q;
    logic        full;
    logic        push;
    logic        pop;
    logic [64:0] in_row;

    assign full   = level_q == DEPTH;
    assign push   = in_valid && accept && !full;
    assign pop    = row_valid && row_ready;
    assign in_row = {in_first, in_data};

    // A row that arrives while 48 rows are held is dropped, even in a
    // cycle in which a row leaves, to keep row_ready off the push path.
    // Each row is clocked only when it is written, by two gates of 33
    // and 32 registers, which keep the clock edges sharp.
    for (genvar row = 0; row < ROWS; row++) begin : g_row
        logic [1:0]  row_clk;
        logic [32:0] low_q;
        logic [31:0] high_q;

        for (genvar half = 0; half < 2; half++) begin : g_gate
            clock_gate u_gate (
                .clk         (clk),
                .enable      (push && (write_ptr_q == 6'(row))),
                .test_enable (test_enable),
                .gated_clk   (row_clk[half])
            );
        end

        always_ff @(posedge row_clk[0]) begin
            low_q <= in_row[32:0];
        end

        always_ff @(posedge row_clk[1]) begin
            high_q <= in_row[64:33];
        end

        assign rows_q[row] = {high_q, low_q};
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_ptr_q <= 6'd0;
            read_next_q <= 6'd1;
            level_q     <= 6'd0;
        end else begin
            if (push) begin
                write_ptr_q <= (write_ptr_q == LAST) ? 6'd0 : write_ptr_q + 6'd1;
            end

            if (pop) begin
                read_next_q <= (read_next_q == LAST) ? 6'd0 : read_next_q + 6'd1;
            end

            if (push && !pop) begin
                level_q <= level_q + 6'd1;
            end else if (pop && !push) begin
                level_q <= level_q - 6'd1;
            end
        end
    end

    // ------------------------------------------------------------------
    // Output register, a copy of the oldest row
    // ------------------------------------------------------------------

    logic        out_valid_q;
    logic [64:0] out_row_q;
    logic [64:0] refill_row;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_valid_q <= 1'b0;
        end else if (pop) begin
            out_valid_q <= level_q > 6'd1 || push;
        end else if (push) begin
            out_valid_q <= 1'b1;
        end
    end

    // The register is reloaded on every pop and in every cycle while the
    // queue is empty, so that row_ready only selects and enables.
    assign refill_row = level_q > 6'd1 ? rows_q[read_next_q] : in_row;

    always_ff @(posedge clk) begin
        if (pop) begin
            out_row_q <= refill_row;
        end else if (level_q == 6'd0) begin
            out_row_q <= in_row;
        end
    end

    // ------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------

    logic overrun_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            overrun_q <= 1'b0;
        end else begin
            overrun_q <= in_valid && accept && full;
        end
    end

    assign row_valid   = out_valid_q;
    assign row_data    = out_row_q[63:0];
    assign row_first   = out_row_q[64];
    assign queue_level = level_q;
    assign ev_overrun  = overrun_q;

endmodule

`default_nettype wire
