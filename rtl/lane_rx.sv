// ==================================================================
// lane_rx.sv   Host lane input and elastic buffer write side
// ==================================================================

`default_nettype none

module lane_rx #(
    parameter logic [1:0] LANE = 2'd0
) (
    input  wire logic        clk,
    input  wire logic        rst_n,

    input  wire logic [15:0] host_data,
    input  wire logic        host_valid,

    output logic      [4:0]  ram_write_addr,
    output logic             ram_write_enable,
    output logic      [33:0] ram_write_data,
    output logic      [33:0] ram_write_mask,

    output logic      [6:0]  wr_gray,
    input  wire logic [6:0]  rd_gray,

    output logic             wr_ready,
    input  wire logic        rd_ready
);

    localparam logic [13:0] MARKER_CODE = 14'h1E5A;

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
    // Input register and word classification
    // ------------------------------------------------------------------

    logic [15:0] data_q;
    logic        valid_q;
    logic        is_marker;
    logic [16:0] word_q;

    always_ff @(posedge clk) begin
        data_q  <= host_data;
        valid_q <= host_valid;
    end

    assign is_marker = !valid_q && data_q[15:2] == MARKER_CODE && data_q[1:0] == LANE;

    // Idle words are stored as zero, so that the read side tells the
    // three kinds apart from bits 16 and 14 alone.
    always_ff @(posedge clk) begin
        if (valid_q) begin
            word_q <= {1'b1, data_q};
        end else if (is_marker) begin
            word_q <= {1'b0, MARKER_CODE, LANE};
        end else begin
            word_q <= 17'd0;
        end
    end

    // ------------------------------------------------------------------
    // Read pointer and handshake from the core side
    // ------------------------------------------------------------------

    logic [6:0] rd_gray_sync;
    logic       rd_ready_sync;
    logic [6:0] rd_bin_q;

    sync_cell #(.WIDTH(7)) u_rd_gray_sync (
        .clk (clk),
        .d   (rd_gray),
        .q   (rd_gray_sync)
    );

    sync_cell #(.WIDTH(1)) u_rd_ready_sync (
        .clk (clk),
        .d   (rd_ready),
        .q   (rd_ready_sync)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rd_bin_q <= 7'd0;
        end else begin
            rd_bin_q <= gray2bin(rd_gray_sync);
        end
    end

    // ------------------------------------------------------------------
    // Write pointer
    // ------------------------------------------------------------------

    logic       wr_ready_q;
    logic [6:0] wr_ptr_q;
    logic [6:0] wr_ptr_next;
    logic [6:0] wr_gray_q;
    logic       full;
    logic       write;

    assign full        = wr_ptr_q[6] != rd_bin_q[6] && wr_ptr_q[5:0] == rd_bin_q[5:0];
    assign write       = wr_ready_q && rd_ready_sync && !full;
    assign wr_ptr_next = wr_ptr_q + 7'd1;

    // The write side raises wr_ready once the core side shows rd_ready,
    // and drops it, back to an empty buffer, as soon as rd_ready falls.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            wr_ready_q <= 1'b0;
            wr_ptr_q   <= 7'd0;
            wr_gray_q  <= 7'd0;
        end else if (!wr_ready_q) begin
            wr_ready_q <= rd_ready_sync;
            wr_ptr_q   <= 7'd0;
            wr_gray_q  <= 7'd0;
        end else if (!rd_ready_sync) begin
            wr_ready_q <= 1'b0;
            wr_ptr_q   <= 7'd0;
            wr_gray_q  <= 7'd0;
        end else if (write) begin
            wr_ptr_q   <= wr_ptr_next;
            wr_gray_q  <= bin2gray(wr_ptr_next);
        end
    end

    assign wr_gray  = wr_gray_q;
    assign wr_ready = wr_ready_q;

    // ------------------------------------------------------------------
    // Elastic buffer write port
    // ------------------------------------------------------------------

    assign ram_write_enable = write;
    assign ram_write_addr   = wr_ptr_q[5:1];
    assign ram_write_data   = {word_q, word_q};
    assign ram_write_mask   = wr_ptr_q[0] ? {17'h1FFFF, 17'd0} : {17'd0, 17'h1FFFF};

endmodule

`default_nettype wire
