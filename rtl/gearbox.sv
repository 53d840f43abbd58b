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
    input  wire logic [5:0]  queue_level,

    input  wire logic [7:0]  comp0_k,
    input  wire logic [7:0]  comp1_k,

    input  wire logic        take,
    input  wire logic        hunt,
    input  wire logic        flush,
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

    localparam logic [2:0]  LAST_BLOCK   = 3'd5;
    localparam logic [8:0]  CHUNK_MAX    = 9'd16;
    localparam logic [13:0] STARVE_LIMIT = 14'd16383;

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
    logic [13:0] starve_q;
    logic        pad_q;
    logic        hunt_q;
    logic [5:0]  skip_q;
    logic        skip_done_q;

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
    logic       dropping;
    logic       holding;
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
    // In a flush the open triple is finished with zeros and rows are
    // dropped at once, because the host may already send a new stream.
    // While run is set again, the first row of the new stream is kept at
    // the head of the queue for the start.
    assign feeding    = synced_q && (take || triple_open_q);
    assign discarding = !take && !triple_open_q;
    assign dropping   = discarding || flush;
    assign holding    = dropping && hunt && hunt_q && row_first && skip_done_q;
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
    assign row_ready = (dropping || !synced_q || !next_valid_q) && !holding;
    assign row_take  = row_valid && row_ready && !dropping && (synced_q || (row_first && skip_done_q));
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

    // Zero padding at once in a flush, and in a drain once no row has come
    // for 16,384 cycles. The wait exceeds nine row intervals at the slowest
    // line rate, so the rows of a host up to 8 rows behind are not replaced.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            starve_q <= '0;
            pad_q    <= 1'b0;
        end else if (discarding) begin
            starve_q <= '0;
            pad_q    <= 1'b0;
        end else if (flush) begin
            starve_q <= '0;
            pad_q    <= 1'b1;
        end else if (!waiting || row_take) begin
            starve_q <= '0;
        end else if (starve_q == STARVE_LIMIT) begin
            pad_q <= 1'b1;
        end else begin
            starve_q <= starve_q + 14'd1;
        end
    end

    // ------------------------------------------------------------------
    // Rows queued before a restart
    // ------------------------------------------------------------------

    // When run rises, the rows already queued belong to the stopped stream
    // and may hold one of its markers. They are counted out as they leave,
    // and a row_first row is held or taken as a start only once the count
    // is zero, from the cycle after the rise. skip_done_q is loaded with
    // the zero test of the next count, so it is exact and keeps the count
    // off row_ready.
    logic [5:0] skip_next;
    logic       skip_done_next;
    logic       restart;
    logic       popping;

    assign restart = hunt && !hunt_q;
    assign popping = row_valid && row_ready;

    always_comb begin
        if (restart && popping) begin
            skip_next      = queue_level - 6'd1;
            skip_done_next = (queue_level == 6'd1);
        end else if (restart) begin
            skip_next      = queue_level;
            skip_done_next = (queue_level == 6'd0);
        end else if (popping && !skip_done_q) begin
            skip_next      = skip_q - 6'd1;
            skip_done_next = (skip_q == 6'd1);
        end else begin
            skip_next      = skip_q;
            skip_done_next = skip_done_q;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            hunt_q      <= 1'b0;
            skip_q      <= '0;
            skip_done_q <= 1'b1;
        end else begin
            hunt_q      <= hunt;
            skip_q      <= skip_next;
            skip_done_q <= skip_done_next;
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
