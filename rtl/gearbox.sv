// ==================================================================
// gearbox.sv   Payload rows cut into matcher block inputs
// ==================================================================

`default_nettype none

module gearbox (
    input  wire logic        clk,
    input  wire logic        rst_n,

    input  wire logic        row_valid,
    input  wire logic [63:0] row_data,
    input  wire logic        row_first,
    output logic             row_ready,

    input  wire logic [7:0]  comp0_k,
    input  wire logic [7:0]  comp1_k,

    input  wire logic        take,
    output logic             busy,
    output logic             triple_done,

    input  wire logic [2:0]  stage_free0,
    input  wire logic [2:0]  stage_free1,
    output logic             stage_valid0,
    output logic             stage_valid1,
    output logic [1:0]       stage_block,
    output logic [15:0]      stage_data,
    output logic [4:0]       stage_bits,
    output logic             stage_last
);

    localparam logic [2:0] LAST_BLOCK   = 3'd5;
    localparam logic [8:0] CHUNK_MAX    = 9'd16;
    localparam logic [9:0] STARVE_LIMIT = 10'd511;

    // ------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------

    logic        synced_q;
    logic [63:0] buffer_q;
    logic [6:0]  buffer_bits_q;
    logic [63:0] next_row_q;
    logic        next_valid_q;
    logic [2:0]  block_index_q;
    logic [8:0]  block_left_q;
    logic        block_open_q;
    logic        triple_open_q;
    logic [9:0]  starve_q;
    logic        pad_q;

    // ------------------------------------------------------------------
    // Chunk selection
    // ------------------------------------------------------------------

    // Block order within a triple: m0b0, m1b0, m0b1, m1b1, m0b2, m1b2
    logic       target_matcher;
    logic [1:0] target_block;
    logic [8:0] block_size;
    logic [8:0] left;
    logic       target_free;
    logic       feeding;
    logic       discarding;
    logic       have_bits;
    logic       chunk_go;
    logic [8:0] avail;
    logic [4:0] chunk;
    logic [8:0] left_after;
    logic [6:0] bits_after;
    logic       block_end;
    logic       triple_end;
    logic [3:0] free0_padded;
    logic [3:0] free1_padded;

    assign target_matcher = block_index_q[0];
    assign target_block   = block_index_q[2:1];
    assign block_size     = {1'b0, target_matcher ? comp1_k : comp0_k} + 9'd64;
    assign left           = block_open_q ? block_left_q : block_size;
    assign free0_padded   = {1'b0, stage_free0};
    assign free1_padded   = {1'b0, stage_free1};
    assign target_free    = target_matcher ? free1_padded[target_block] : free0_padded[target_block];

    // A stop lets the open triple finish and then drops everything queued.
    assign feeding    = synced_q && (take || triple_open_q);
    assign discarding = !take && !triple_open_q;
    assign have_bits  = pad_q || (buffer_bits_q != 7'd0);
    assign chunk_go   = feeding && have_bits && (block_open_q || target_free);
    assign avail      = pad_q ? CHUNK_MAX : {2'd0, buffer_bits_q};

    always_comb begin
        if ((left <= avail) && (left <= CHUNK_MAX)) begin
            chunk = left[4:0];
        end else if (avail <= CHUNK_MAX) begin
            chunk = avail[4:0];
        end else begin
            chunk = 5'd16;
        end
    end

    assign left_after = left - {4'd0, chunk};
    assign bits_after = chunk_go && !pad_q ? buffer_bits_q - {2'd0, chunk} : buffer_bits_q;
    assign block_end  = chunk_go && (left_after == 9'd0);
    assign triple_end = block_end && (block_index_q == LAST_BLOCK);

    // ------------------------------------------------------------------
    // Row intake
    // ------------------------------------------------------------------

    logic row_take;
    logic refill;
    logic waiting;

    // The buffer refills only once it is empty, which costs one cycle per
    // row but keeps the chunk arithmetic off the 64-bit load select.
    assign row_ready = discarding || !synced_q || !next_valid_q;
    assign row_take  = row_valid && row_ready && !discarding && (synced_q || row_first);
    assign refill    = (buffer_bits_q == 7'd0) && next_valid_q && !pad_q;
    assign waiting   = !take && triple_open_q && !pad_q && (buffer_bits_q == 7'd0) && !next_valid_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            synced_q     <= 1'b0;
            next_valid_q <= 1'b0;
        end else if (discarding) begin
            synced_q     <= 1'b0;
            next_valid_q <= 1'b0;
        end else if (row_take) begin
            synced_q     <= 1'b1;
            next_valid_q <= 1'b1;
        end else if (refill) begin
            next_valid_q <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (row_take) begin
            next_row_q <= row_data;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            buffer_bits_q <= '0;
        end else if (discarding) begin
            buffer_bits_q <= '0;
        end else if (refill) begin
            buffer_bits_q <= 7'd64;
        end else begin
            buffer_bits_q <= bits_after;
        end
    end

    always_ff @(posedge clk) begin
        if (refill) begin
            buffer_q <= next_row_q;
        end else if (chunk_go && !pad_q) begin
            buffer_q <= buffer_q << chunk;
        end
    end

    // Zero padding once no row has come for 512 cycles after a stop
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            starve_q <= '0;
            pad_q    <= 1'b0;
        end else if (discarding) begin
            starve_q <= '0;
            pad_q    <= 1'b0;
        end else if (!waiting || row_take) begin
            starve_q <= '0;
        end else if (starve_q == STARVE_LIMIT) begin
            pad_q <= 1'b1;
        end else begin
            starve_q <= starve_q + 10'd1;
        end
    end

    // ------------------------------------------------------------------
    // Block and triple position
    // ------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            block_index_q <= '0;
            block_left_q  <= '0;
            block_open_q  <= 1'b0;
            triple_open_q <= 1'b0;
        end else if (chunk_go) begin
            block_left_q  <= left_after;
            block_open_q  <= !block_end;
            triple_open_q <= !triple_end;
            if (triple_end) begin
                block_index_q <= '0;
            end else if (block_end) begin
                block_index_q <= block_index_q + 3'd1;
            end
        end
    end

    // ------------------------------------------------------------------
    // Staging port
    // ------------------------------------------------------------------

    logic [15:0] chunk_mask;
    logic [15:0] chunk_data;

    assign chunk_mask = ~(16'hFFFF >> chunk);
    assign chunk_data = pad_q ? 16'd0 : (buffer_q[63:48] & chunk_mask);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage_valid0 <= 1'b0;
            stage_valid1 <= 1'b0;
            triple_done  <= 1'b0;
            stage_block  <= '0;
            stage_data   <= '0;
            stage_bits   <= '0;
            stage_last   <= 1'b0;
        end else begin
            stage_valid0 <= chunk_go && !target_matcher;
            stage_valid1 <= chunk_go && target_matcher;
            triple_done  <= triple_end;
            if (chunk_go) begin
                stage_block <= target_block;
                stage_data  <= chunk_data;
                stage_bits  <= chunk;
                stage_last  <= block_end;
            end
        end
    end

    // Busy covers the cycle of the done pulse, so that a triple is always
    // counted either here or in the timer's owed count.
    assign busy = triple_open_q || triple_done;

endmodule

`default_nettype wire
