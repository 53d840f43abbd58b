// ==================================================================
// tb_frontend.sv   Front-end unit testbench with offset host lanes
// ==================================================================

`timescale 1ps/1fs
`default_nettype none

module tb_frontend;

    // ------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------

    localparam real    HRX_PERIOD_PS = 5714.2857;
    localparam real    ROW_PERIOD_PS = 11000.0;
    localparam int     MARKER_ROWS   = 2048;
    localparam real    START_PS      = 3.0e6;
    localparam real    HRX_RESET_PS  = 160.0e6;
    localparam real    CORE_RESET_PS = 205.0e6;
    localparam real    DOWN_PS       = 240.0e6;
    localparam real    UP_PS         = 300.0e6;
    localparam real    STALL_PS      = 350.0e6;
    localparam real    REFUSE_PS     = 370.0e6;
    localparam real    END_PS        = 390.0e6;
    localparam real    RESET_LENGTH  = 100.0e3;

    // Fill of the trailing lane in the read side's view: the window of 6 to
    // 8 words and one word beyond it either way, which a marker hold or an
    // extra read under way can add.
    localparam int     TRAIL_LOW     = 5;
    localparam int     TRAIL_HIGH    = 10;

    // Clock offsets in ppm and lane skew in words; lane 1 trails by 16.
    real offset_ppm [4] = '{100.0, -100.0, 37.0, -60.0};
    int  skew_words [4] = '{0, 16, 5, 9};
    real phase_ps   [4] = '{0.0, 1234.5, 2718.2, 4321.0};

    // ------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------

    logic       core_clk = 1'b0;
    logic [3:0] hrx_clk  = 4'b0000;
    logic       core_rst_n = 1'b0;
    logic [3:0] hrx_rst_n  = 4'b0000;
    logic       core_rst_sync_n;
    logic [3:0] hrx_rst_sync_n;

    always #625 core_clk = !core_clk;

    for (genvar i = 0; i < 4; i++) begin : gen_clock
        initial begin
            real half_ps;
            half_ps = HRX_PERIOD_PS / (1.0 + offset_ppm[i] * 1.0e-6) / 2.0;
            #(phase_ps[i]);
            forever begin
                #(half_ps);
                hrx_clk[i] = !hrx_clk[i];
            end
        end
    end

    reset_sync u_core_reset_sync (
        .clk       (core_clk),
        .rst_n_in  (core_rst_n),
        .scan_mode (1'b0),
        .rst_n_out (core_rst_sync_n)
    );

    for (genvar i = 0; i < 4; i++) begin : gen_reset
        reset_sync u_hrx_reset_sync (
            .clk       (hrx_clk[i]),
            .rst_n_in  (hrx_rst_n[i]),
            .scan_mode (1'b0),
            .rst_n_out (hrx_rst_sync_n[i])
        );
    end

    // ------------------------------------------------------------------
    // Front end
    // ------------------------------------------------------------------

    logic [15:0] host_data  [4];
    logic [3:0]  host_valid;
    logic [6:0]  wr_gray    [4];
    logic [6:0]  rd_gray    [4];
    logic [3:0]  wr_ready;
    logic [3:0]  rd_ready;
    logic [4:0]  write_addr [4];
    logic [3:0]  write_enable;
    logic [33:0] write_data [4];
    logic [33:0] write_mask [4];
    logic [4:0]  read_addr  [4];
    logic [3:0]  read_enable;
    logic [33:0] read_data  [4];
    logic [3:0]  head_valid;
    logic [3:0]  head_payload;
    logic [3:0]  head_marker;
    logic [63:0] head_data;
    logic [3:0]  head_pop;
    logic [3:0]  lane_running;
    logic [3:0]  lane_error;
    logic        marker_wait;
    logic        deskew_valid;
    logic [63:0] deskew_data;
    logic        deskew_first;
    logic        row_valid;
    logic [63:0] row_data;
    logic        row_first;
    logic        row_ready = 1'b0;
    logic        stall     = 1'b0;
    logic        accept    = 1'b1;
    logic [5:0]  queue_level;
    logic        locked;
    logic        ev_overrun;
    logic        ev_lock_lost;
    logic        ev_elastic;

    for (genvar i = 0; i < 4; i++) begin : gen_lane
        lane_rx #(.LANE(i)) u_lane_rx (
            .clk              (hrx_clk[i]),
            .rst_n            (hrx_rst_sync_n[i]),
            .host_data        (host_data[i]),
            .host_valid       (host_valid[i]),
            .ram_write_addr   (write_addr[i]),
            .ram_write_enable (write_enable[i]),
            .ram_write_data   (write_data[i]),
            .ram_write_mask   (write_mask[i]),
            .wr_gray          (wr_gray[i]),
            .rd_gray          (rd_gray[i]),
            .wr_ready         (wr_ready[i]),
            .rd_ready         (rd_ready[i])
        );

        elastic_buffer u_elastic (
            .write_clk    (hrx_clk[i]),
            .write_addr   (write_addr[i]),
            .write_enable (write_enable[i]),
            .write_data   (write_data[i]),
            .write_mask   (write_mask[i]),
            .read_clk     (core_clk),
            .read_addr    (read_addr[i]),
            .read_enable  (read_enable[i]),
            .read_data    (read_data[i]),
            .test_enable  (1'b0)
        );

        lane_read u_lane_read (
            .clk             (core_clk),
            .rst_n           (core_rst_sync_n),
            .ram_read_addr   (read_addr[i]),
            .ram_read_enable (read_enable[i]),
            .ram_read_data   (read_data[i]),
            .wr_gray         (wr_gray[i]),
            .rd_gray         (rd_gray[i]),
            .wr_ready        (wr_ready[i]),
            .rd_ready        (rd_ready[i]),
            .head_valid      (head_valid[i]),
            .head_payload    (head_payload[i]),
            .head_marker     (head_marker[i]),
            .head_data       (head_data[63-16*i -: 16]),
            .head_pop        (head_pop[i]),
            .marker_wait     (marker_wait),
            .running         (lane_running[i]),
            .elastic_error   (lane_error[i])
        );
    end

    deskew u_deskew (
        .clk          (core_clk),
        .rst_n        (core_rst_sync_n),
        .head_valid   (head_valid),
        .head_payload (head_payload),
        .head_marker  (head_marker),
        .head_data    (head_data),
        .lane_running (lane_running),
        .lane_error   (lane_error),
        .head_pop     (head_pop),
        .marker_wait  (marker_wait),
        .row_valid    (deskew_valid),
        .row_data     (deskew_data),
        .row_first    (deskew_first),
        .locked       (locked),
        .ev_lock_lost (ev_lock_lost),
        .ev_elastic   (ev_elastic)
    );

    reassembly_queue u_reassembly_queue (
        .clk         (core_clk),
        .rst_n       (core_rst_sync_n),
        .in_valid    (deskew_valid),
        .in_data     (deskew_data),
        .in_first    (deskew_first),
        .accept      (accept),
        .row_valid   (row_valid),
        .row_data    (row_data),
        .row_first   (row_first),
        .row_ready   (row_ready),
        .queue_level (queue_level),
        .ev_overrun  (ev_overrun),
        .test_enable (1'b0)
    );

    // ------------------------------------------------------------------
    // Host lanes
    // ------------------------------------------------------------------

    // Row r is released to lane i at START_PS + r * ROW_PERIOD_PS plus the
    // lane's skew. Lanes other than the trailing one add random idles.
    // Payload word r of lane i carries {i, r[13:0]}.
    int unsigned host_row   [4];
    bit          host_after [4];

    for (genvar i = 0; i < 4; i++) begin : gen_host
        initial begin
            host_row[i]   = 0;
            host_after[i] = 1'b0;
            host_data[i]  = 16'd0;
            host_valid[i] = 1'b0;
        end

        always @(posedge hrx_clk[i]) begin
            real         due_ps;
            logic [15:0] idle_word;
            bit          pause;

            due_ps    = START_PS + real'(host_row[i]) * ROW_PERIOD_PS + real'(skew_words[i]) * HRX_PERIOD_PS;
            pause     = skew_words[i] < 16 && ($urandom % 8) == 0;
            idle_word = 16'($urandom);
            if (idle_word == {14'h1E5A, 2'(i)}) begin
                idle_word[0] = !idle_word[0];
            end
            if (($urandom % 64) == 0) begin
                idle_word = {14'h1E5A, 2'(i + 1)};
            end

            if (host_after[i]) begin
                host_data[i]  <= {2'(i), host_row[i][13:0]};
                host_valid[i] <= 1'b1;
                host_row[i]   <= host_row[i] + 1;
                host_after[i] <= 1'b0;
            end else if ($realtime >= due_ps && !pause) begin
                if (host_row[i] % MARKER_ROWS == 0) begin
                    host_data[i]  <= {14'h1E5A, 2'(i)};
                    host_valid[i] <= 1'b0;
                    host_after[i] <= 1'b1;
                end else begin
                    host_data[i]  <= {2'(i), host_row[i][13:0]};
                    host_valid[i] <= 1'b1;
                    host_row[i]   <= host_row[i] + 1;
                end
            end else begin
                host_data[i]  <= idle_word;
                host_valid[i] <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------
    // Row checker
    // ------------------------------------------------------------------

    int          errors        = 0;
    int          rows          = 0;
    int          first_rows    = 0;
    int          lock_losses   = 0;
    int          gaps          = 0;
    int          rows_skipped  = 0;
    bit          have_last     = 1'b0;
    bit          restart_seen  = 1'b1;
    bit          loss_allowed  = 1'b0;
    int          overruns      = 0;
    int unsigned last_row      = 0;
    int unsigned first_row     = 0;
    bit          clean         = 1'b1;

    always @(posedge core_clk) begin
        row_ready <= !stall && ($urandom % 10) < 7;
    end

    always @(posedge core_clk) begin
        if (core_rst_sync_n && row_valid && row_ready) begin
            logic [13:0] index [4];
            int unsigned row;
            for (int i = 0; i < 4; i++) begin
                if (row_data[63-16*i -: 2] != 2'(i)) begin
                    $display("ERROR %0t: lane %0d field holds lane %0d", $time, i, row_data[63-16*i -: 2]);
                    errors++;
                end
                index[i] = row_data[61-16*i -: 14];
            end
            if (index[0] != index[1] || index[0] != index[2] || index[0] != index[3]) begin
                $display("ERROR %0t: lanes out of step %0d %0d %0d %0d", $time, index[0], index[1], index[2], index[3]);
                errors++;
            end
            row = 32'(index[0]);
            if (row_first != (row % MARKER_ROWS == 0)) begin
                $display("ERROR %0t: row %0d row_first %0b", $time, row, row_first);
                errors++;
            end
            if (!have_last) begin
                first_row = row;
            end else if (row != ((last_row + 1) & 32'h3FFF)) begin
                if (!loss_allowed && (!restart_seen || !row_first)) begin
                    $display("ERROR %0t: row %0d after row %0d", $time, row, last_row);
                    errors++;
                end
                gaps++;
                rows_skipped += int'((row - last_row - 1) & 32'h3FFF);
                restart_seen = 1'b0;
                loss_allowed = 1'b0;
            end
            if (row_first) begin
                first_rows++;
            end
            have_last    = 1'b1;
            last_row     = row;
            rows++;
        end

        if (ev_lock_lost) begin
            lock_losses++;
            restart_seen = 1'b1;
            if (clean) begin
                $display("ERROR %0t: lock lost in a clean phase", $time);
                errors++;
            end
        end
        if (ev_elastic) begin
            $display("ERROR %0t: elastic over- or underflow", $time);
            errors++;
        end
        if (ev_overrun) begin
            overruns++;
            loss_allowed = 1'b1;
            if (clean) begin
                $display("ERROR %0t: reassembly queue overrun", $time);
                errors++;
            end
        end
        if (!accept) begin
            loss_allowed = 1'b1;
        end
    end

    // ------------------------------------------------------------------
    // Fill and hold statistics while locked
    // ------------------------------------------------------------------

    int fill_min [4] = '{127, 127, 127, 127};
    int fill_max [4] = '{0, 0, 0, 0};
    int trail_min    = 127;
    int trail_max    = 0;
    logic [6:0] lane_fill [4];
    int hold_max     = 0;
    int hold_locked  = 0;
    int level_max    = 0;

    for (genvar i = 0; i < 4; i++) begin : gen_fill
        assign lane_fill[i] = gen_lane[i].u_lane_read.fill_q;

        always @(posedge core_clk) begin
            if (locked && clean) begin
                if (int'(gen_lane[i].u_lane_read.fill_q) < fill_min[i]) begin
                    fill_min[i] = int'(gen_lane[i].u_lane_read.fill_q);
                end
                if (int'(gen_lane[i].u_lane_read.fill_q) > fill_max[i]) begin
                    fill_max[i] = int'(gen_lane[i].u_lane_read.fill_q);
                end
            end
        end
    end

    always @(posedge core_clk) begin
        int trail;
        if (locked && clean) begin
            trail = 127;
            for (int i = 0; i < 4; i++) begin
                if (int'(lane_fill[i]) < trail) begin
                    trail = int'(lane_fill[i]);
                end
            end
            if (trail < trail_min) begin
                trail_min = trail;
            end
            if (trail > trail_max) begin
                trail_max = trail;
            end
        end
    end

    always @(posedge core_clk) begin
        if (int'(u_deskew.hold_count_q) > hold_max) begin
            hold_max = int'(u_deskew.hold_count_q);
        end
        if (locked && int'(u_deskew.hold_count_q) > hold_locked) begin
            hold_locked = int'(u_deskew.hold_count_q);
        end
        if (int'(queue_level) > level_max) begin
            level_max = int'(queue_level);
        end
    end

    // ------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------

    int rows_at_reset;

    initial begin
        int value;
        if ($value$plusargs("lane1_skew=%d", value)) begin
            skew_words[1] = value;
        end
        #(RESET_LENGTH);
        core_rst_n = 1'b1;
        hrx_rst_n  = 4'b1111;

        #(HRX_RESET_PS - $realtime);
        if (!locked) begin
            $display("ERROR %0t: not locked before the host reset", $time);
            errors++;
        end
        rows_at_reset = rows;
        clean = 1'b0;
        hrx_rst_n[2] = 1'b0;
        #(RESET_LENGTH);
        hrx_rst_n[2] = 1'b1;

        #(CORE_RESET_PS - $realtime);
        if (!locked) begin
            $display("ERROR %0t: no relock after the host reset", $time);
            errors++;
        end
        core_rst_n = 1'b0;
        #(RESET_LENGTH);
        core_rst_n   = 1'b1;
        restart_seen = 1'b1;

        #(DOWN_PS - $realtime);
        if (!locked) begin
            $display("ERROR %0t: no relock after the core reset", $time);
            errors++;
        end
        hrx_rst_n[3] = 1'b0;
        #(UP_PS - $realtime);
        hrx_rst_n[3] = 1'b1;

        // Shaping side stalls until the queue overflows, then refuses rows.
        #(STALL_PS - $realtime);
        if (!locked) begin
            $display("ERROR %0t: no relock after lane 3 came back", $time);
            errors++;
        end
        stall = 1'b1;
        #(5.0e6);
        if (queue_level != 6'd40 || overruns == 0) begin
            $display("ERROR %0t: queue level %0d and %0d overruns after the stall", $time, queue_level, overruns);
            errors++;
        end
        stall = 1'b0;

        #(REFUSE_PS - $realtime);
        accept = 1'b0;
        #(2.0e6);
        accept = 1'b1;

        #(END_PS - $realtime);
        if (!locked) begin
            $display("ERROR %0t: lock lost at the end", $time);
            errors++;
        end
        if (rows < 20000) begin
            $display("ERROR: only %0d rows", rows);
            errors++;
        end
        if (lock_losses != 2) begin
            $display("ERROR: %0d lock losses, expected 2", lock_losses);
            errors++;
        end
        if (trail_min < TRAIL_LOW || trail_max > TRAIL_HIGH) begin
            $display("ERROR: trailing lane fill %0d..%0d words, outside %0d..%0d", trail_min, trail_max, TRAIL_LOW, TRAIL_HIGH);
            errors++;
        end

        $display("rows %0d (first %0d, last %0d), rows before the host reset %0d", rows, first_row, last_row, rows_at_reset);
        $display("rows flagged first %0d, gaps %0d (%0d rows skipped), lock losses %0d, overrun events %0d", first_rows, gaps, rows_skipped, lock_losses, overruns);
        for (int i = 0; i < 4; i++) begin
            $display("lane %0d fill while locked %0d..%0d words", i, fill_min[i], fill_max[i]);
        end
        $display("trailing lane fill while locked %0d..%0d words", trail_min, trail_max);
        $display("longest marker hold %0d cycles (%0d while locked), deepest queue %0d rows", hold_max, hold_locked, level_max);
        if (errors == 0) begin
            $display("RESULT PASS");
        end else begin
            $display("RESULT FAIL (%0d errors)", errors);
            $fatal(1, "front-end testbench failed");
        end
        $finish;
    end

endmodule

`default_nettype wire
