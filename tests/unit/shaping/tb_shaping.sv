// ==================================================================
// tb_shaping.sv   Unit testbench of the shaping group
// ==================================================================

`default_nettype none

module tb_shaping;

    parameter int OUTPUT_LATENCY = 80;

    localparam longint LATENCY = longint'(OUTPUT_LATENCY);

    localparam longint MARKER_ROWS = 64;
    localparam int QUEUE_ROWS   = 48;
    localparam int TRIPLE_AMPS  = 192;

    // ------------------------------------------------------------------
    // Clock, reset, cycle count
    // ------------------------------------------------------------------

    logic    clk = 1'b0;
    logic    rst_n = 1'b0;
    longint  cycle = 0;
    int      errors = 0;

    always #0.625 clk = !clk;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // ------------------------------------------------------------------
    // Group boundary signals
    // ------------------------------------------------------------------

    logic        dac_frame_sync = 1'b0;

    logic        row_valid;
    logic [63:0] row_data;
    logic        row_ready;
    logic        row_first;
    logic [5:0]  queue_level;
    logic        locked = 1'b0;
    logic        accept;

    logic        run = 1'b0;
    logic [55:0] comp0_counts = {8{7'd8}};
    logic [7:0]  comp0_k = 8'd173;
    logic [55:0] comp1_counts = {8{7'd8}};
    logic [7:0]  comp1_k = 8'd150;
    logic        swap_req = 1'b0;
    logic [5:0]  length_bank0 = 6'd0;
    logic [5:0]  length_bank1 = 6'd0;

    logic        list_req = 1'b0;
    logic        list_we = 1'b0;
    logic [5:0]  list_addr = 6'd0;
    logic [27:0] list_wdata = 28'd0;
    logic        list_done;
    logic [27:0] list_rdata;

    logic        phased;
    logic        transmitting;
    logic        stopped_empty;
    logic        swap_pending;
    logic        active_bank;
    logic        ev_underrun;
    logic        ev_sync_off_grid;
    logic        ev_swap_refused;

    logic        win_start;
    logic        win_half;
    logic        win_bank;
    logic        win_active;
    logic        tone_we;
    logic [5:0]  tone_number;
    logic [11:0] tone_i;
    logic [11:0] tone_q;

    // ------------------------------------------------------------------
    // Shaping group, wired as in the top
    // ------------------------------------------------------------------

    logic        gear_busy;
    logic        gear_triple_done;
    logic        gear_take;
    logic        gear_hunt;
    logic        gear_flush;
    logic        stage_valid0;
    logic        stage_valid1;
    logic [1:0]  stage_block;
    logic [15:0] stage_data;
    logic [4:0]  stage_bits;
    logic        stage_last;
    logic [2:0]  stage_free0;
    logic [2:0]  stage_free1;
    logic        staged0;
    logic        staged1;
    logic        matcher_go;
    logic        matcher_advance;
    logic        amp_valid0;
    logic        amp_valid1;
    logic signed [4:0] amp0;
    logic signed [4:0] amp1;
    logic        running0;
    logic        running1;
    logic [5:0]  win_count;
    logic        lead_active;
    logic        lead_bank;
    logic [5:0]  lead_length;
    logic        flush_enable;
    logic        underrun_enable;
    logic        list_read_valid;
    logic        list_read_bank;
    logic [5:0]  list_read_addr;
    logic [5:0]  list_read_tone;
    logic [11:0] list_read_gain;
    logic        loading_enable0;
    logic        loading_write0;
    logic [5:0]  loading_addr0;
    logic [27:0] loading_wdata0;
    logic [27:0] loading_rdata0;
    logic        loading_enable1;
    logic        loading_write1;
    logic [5:0]  loading_addr1;
    logic [27:0] loading_wdata1;
    logic [27:0] loading_rdata1;

    gearbox u_gearbox (
        .clk          (clk),
        .rst_n        (rst_n),
        .row_valid    (row_valid),
        .row_data     (row_data),
        .row_first    (row_first),
        .row_ready    (row_ready),
        .queue_level  (queue_level),
        .comp0_k      (comp0_k),
        .comp1_k      (comp1_k),
        .take         (gear_take),
        .hunt         (gear_hunt),
        .flush        (gear_flush),
        .busy         (gear_busy),
        .triple_done  (gear_triple_done),
        .stage_free0  (stage_free0),
        .stage_free1  (stage_free1),
        .stage_valid0 (stage_valid0),
        .stage_valid1 (stage_valid1),
        .stage_block  (stage_block),
        .stage_data   (stage_data),
        .stage_bits   (stage_bits),
        .stage_last   (stage_last)
    );

    tb_matcher_stub u_matcher0 (
        .clk         (clk),
        .rst_n       (rst_n),
        .comp_counts (comp0_counts),
        .comp_k      (comp0_k),
        .stage_valid (stage_valid0),
        .stage_block (stage_block),
        .stage_data  (stage_data),
        .stage_bits  (stage_bits),
        .stage_last  (stage_last),
        .stage_free  (stage_free0),
        .staged      (staged0),
        .go          (matcher_go),
        .advance     (matcher_advance),
        .amp_valid   (amp_valid0),
        .amp         (amp0),
        .running     (running0)
    );

    tb_matcher_stub #(
        .LOAD_LATENCY (5)
    ) u_matcher1 (
        .clk         (clk),
        .rst_n       (rst_n),
        .comp_counts (comp1_counts),
        .comp_k      (comp1_k),
        .stage_valid (stage_valid1),
        .stage_block (stage_block),
        .stage_data  (stage_data),
        .stage_bits  (stage_bits),
        .stage_last  (stage_last),
        .stage_free  (stage_free1),
        .staged      (staged1),
        .go          (matcher_go),
        .advance     (matcher_advance),
        .amp_valid   (amp_valid1),
        .amp         (amp1),
        .running     (running1)
    );

    tone_mapper u_tone_mapper (
        .clk             (clk),
        .rst_n           (rst_n),
        .win_count       (win_count),
        .lead_active     (lead_active),
        .lead_bank       (lead_bank),
        .lead_length     (lead_length),
        .win_active      (win_active),
        .flush_enable    (flush_enable),
        .underrun_enable (underrun_enable),
        .read_valid      (list_read_valid),
        .read_bank       (list_read_bank),
        .read_addr       (list_read_addr),
        .read_tone       (list_read_tone),
        .read_gain       (list_read_gain),
        .amp_valid0      (amp_valid0),
        .amp_valid1      (amp_valid1),
        .amp0            (amp0),
        .amp1            (amp1),
        .advance         (matcher_advance),
        .tone_we         (tone_we),
        .tone_number     (tone_number),
        .tone_i          (tone_i),
        .tone_q          (tone_q),
        .ev_underrun     (ev_underrun)
    );

    symbol_timer #(
        .OUTPUT_LATENCY (OUTPUT_LATENCY)
    ) u_symbol_timer (
        .clk              (clk),
        .rst_n            (rst_n),
        .dac_frame_sync   (dac_frame_sync),
        .run              (run),
        .swap_req         (swap_req),
        .length_bank0     (length_bank0),
        .length_bank1     (length_bank1),
        .locked           (locked),
        .queue_level      (queue_level),
        .accept           (accept),
        .gear_busy        (gear_busy),
        .gear_triple_done (gear_triple_done),
        .gear_take        (gear_take),
        .gear_hunt        (gear_hunt),
        .gear_flush       (gear_flush),
        .staged0          (staged0),
        .staged1          (staged1),
        .running0         (running0),
        .running1         (running1),
        .go               (matcher_go),
        .map_advance      (matcher_advance),
        .win_count        (win_count),
        .lead_active      (lead_active),
        .lead_bank        (lead_bank),
        .lead_length      (lead_length),
        .flush_enable     (flush_enable),
        .underrun_enable  (underrun_enable),
        .win_start        (win_start),
        .win_half         (win_half),
        .win_bank         (win_bank),
        .win_active       (win_active),
        .phased           (phased),
        .transmitting     (transmitting),
        .stopped_empty    (stopped_empty),
        .swap_pending     (swap_pending),
        .active_bank      (active_bank),
        .ev_sync_off_grid (ev_sync_off_grid),
        .ev_swap_refused  (ev_swap_refused)
    );

    loading_control u_loading_control (
        .clk           (clk),
        .rst_n         (rst_n),
        .active_bank   (active_bank),
        .read_valid    (list_read_valid),
        .read_bank     (list_read_bank),
        .read_addr     (list_read_addr),
        .read_tone     (list_read_tone),
        .read_gain     (list_read_gain),
        .list_req      (list_req),
        .list_we       (list_we),
        .list_addr     (list_addr),
        .list_wdata    (list_wdata),
        .list_done     (list_done),
        .list_rdata    (list_rdata),
        .table_enable0 (loading_enable0),
        .table_write0  (loading_write0),
        .table_addr0   (loading_addr0),
        .table_wdata0  (loading_wdata0),
        .table_rdata0  (loading_rdata0),
        .table_enable1 (loading_enable1),
        .table_write1  (loading_write1),
        .table_addr1   (loading_addr1),
        .table_wdata1  (loading_wdata1),
        .table_rdata1  (loading_rdata1),
        .test_enable   (1'b0)
    );

    loading_table u_loading0 (
        .clk    (clk),
        .enable (loading_enable0),
        .write  (loading_write0),
        .addr   (loading_addr0),
        .wdata  (loading_wdata0),
        .rdata  (loading_rdata0),
        .test_enable (1'b0)
    );

    loading_table u_loading1 (
        .clk    (clk),
        .enable (loading_enable1),
        .write  (loading_write1),
        .addr   (loading_addr1),
        .wdata  (loading_wdata1),
        .rdata  (loading_rdata1),
        .test_enable (1'b0)
    );

    // ------------------------------------------------------------------
    // Payload rows and front-end queue model
    // ------------------------------------------------------------------

    function automatic logic [63:0] payload(input longint index);
        logic [31:0] upper;
        logic [31:0] lower;
        upper = 32'(index) * 32'h9E3779B1;
        lower = ~(32'(index) * 32'h85EBCA77) ^ 32'(index >> 7);
        return {upper, lower};
    endfunction

    longint ring [QUEUE_ROWS];
    int     ring_head = 0;
    int     ring_count = 0;
    longint gen_index = 1000;
    int     produce_period = 6;
    logic   produce = 1'b0;
    logic   pop;

    assign row_valid   = (ring_count != 0);
    assign row_data    = payload(ring[ring_head]);
    assign row_first   = row_valid && ((ring[ring_head] % MARKER_ROWS) == 0);
    assign queue_level = 6'(ring_count);
    assign pop         = row_valid && row_ready;

    always @(posedge clk) begin
        int count;
        count = ring_count;
        if (pop) begin
            ring_head <= (ring_head + 1) % QUEUE_ROWS;
            count = count - 1;
        end
        if (produce && (cycle % longint'(produce_period) == 0)) begin
            if (!accept) begin
                gen_index <= gen_index + 1;
            end else if (count < QUEUE_ROWS) begin
                ring[(ring_head + ring_count) % QUEUE_ROWS] <= gen_index;
                gen_index <= gen_index + 1;
                count = count + 1;
            end
        end
        ring_count <= count;
    end

    // ------------------------------------------------------------------
    // Register model (lists, lengths)
    // ------------------------------------------------------------------

    logic [27:0] list_model [2][64];

    task automatic list_access(input logic write, input int addr, input logic [27:0] data,
                               output logic [27:0] rdata);
        logic bank;
        bank = !active_bank;
        if (swap_pending) begin
            $error("list access issued while swap pending");
            errors++;
        end
        list_req   <= 1'b1;
        list_we    <= write;
        list_addr  <= 6'(addr);
        list_wdata <= data;
        @(negedge clk);
        list_req <= 1'b0;
        do begin
            @(negedge clk);
        end while (!list_done);
        rdata = list_rdata;
        if (write) begin
            list_model[bank][addr] = data;
        end else if (rdata !== list_model[bank][addr]) begin
            $error("list read bank %0d entry %0d: %h, expected %h", bank, addr, rdata, list_model[bank][addr]);
            errors++;
        end
    endtask

    function automatic logic [27:0] entry(input int tone, input int gain);
        return {12'(gain), 10'(tone * 7), 6'(tone)};
    endfunction

    // Fill the shadow list with n entries, the last of them always a tone
    task automatic load_shadow(input int n, input int seed);
        logic [27:0] rdata;
        int tone;
        int gain;
        for (int e = 0; e < 64; e++) begin
            tone = (e * 17 + seed * 5) % 64;
            if (e == n - 1 && tone == 0) begin
                tone = 33;
            end
            if (e < n && e % 9 == 4) begin
                tone = 0;
            end
            if (e == n - 1) begin
                tone = (tone == 0) ? 32 : tone;
            end
            gain = (e * 613 + seed * 1291 + 700) % 4096;
            if (e % 11 == 3) begin
                gain = 4095;
            end
            list_access(1'b1, e, entry(tone, gain), rdata);
        end
        for (int e = 0; e < 64; e += 13) begin
            list_access(1'b0, e, 28'd0, rdata);
        end
        @(negedge clk);
        if (active_bank) begin
            length_bank0 <= 6'(n);
        end else begin
            length_bank1 <= 6'(n);
        end
        @(negedge clk);
    endtask

    function automatic int active_length(input logic bank);
        return bank ? int'(length_bank1) : int'(length_bank0);
    endfunction

    // Rows needed at the start decision, 8 + ceil((36 - n) / 2)
    function automatic int start_reserve(input int n);
        if (n >= 36) begin
            return 8;
        end
        return 8 + (36 - n + 1) / 2;
    endfunction

    // ------------------------------------------------------------------
    // Window, phase and start monitor
    // ------------------------------------------------------------------

    longint window_start = -1;
    logic   window_active = 1'b0;
    logic   window_bank = 1'b0;
    int     window_length = 0;
    logic   window_phased = 1'b0;
    logic   window_half = 1'b0;
    longint sync_cycle = -1;
    logic   awaiting_start = 1'b0;
    logic   expect_next_active = 1'b0;
    logic   expect_known = 1'b0;
    int     active_windows = 0;
    int     bank_windows [2] = '{0, 0};

    function automatic int mod36(input longint value);
        return int'(((value % 36) + 36) % 36);
    endfunction

    // Called first in the scoreboard block, so that both see one window.
    task automatic track_window();
        if (rst_n && win_start) begin
            if (window_start >= 0) begin
                if (cycle - window_start < 36) begin
                    $error("window of %0d cycles", cycle - window_start);
                    errors++;
                end
                if (window_phased && phased && (cycle - window_start != 36)) begin
                    $error("phased window of %0d cycles", cycle - window_start);
                    errors++;
                end
            end
            if (phased && (mod36(cycle - (sync_cycle + 1) + LATENCY) != 0)) begin
                $error("window start %0d off the grid of sync %0d", cycle, sync_cycle);
                errors++;
            end
            if (window_start >= 0 && win_half == window_half) begin
                $error("win_half did not toggle at %0d", cycle);
                errors++;
            end
            if (win_active && !phased) begin
                $error("payload window without phase");
                errors++;
            end
            if (expect_known && awaiting_start && (win_active != expect_next_active)) begin
                $error("window at %0d active %0d, start rule says %0d", cycle, win_active, expect_next_active);
                errors++;
            end
            if (win_active) begin
                awaiting_start = 1'b0;
                active_windows++;
                bank_windows[win_bank]++;
            end
            expect_known  = 1'b0;
            window_start  = cycle;
            window_active = win_active;
            window_bank   = win_bank;
            window_length = active_length(win_bank);
            window_phased = phased;
            window_half   = win_half;
        end
        if (rst_n && window_start >= 0 && cycle - window_start == 24) begin
            expect_known       = 1'b1;
            expect_next_active = run && phased && staged0 && staged1
                                 && (int'(queue_level) >= start_reserve(active_length(active_bank)));
        end
    endtask

    // ------------------------------------------------------------------
    // Tone scoreboard
    // ------------------------------------------------------------------

    typedef struct packed {
        logic [5:0]  number;
        logic [11:0] i;
        logic [11:0] q;
        logic [15:0] offset;
        longint      window;
    } tone_t;

    longint probe_window = -1;
    int     probe_last = -1;

    tone_t  expected [longint];
    int     tone_writes = 0;
    int     zero_tones = 0;
    int     advances = 0;
    int     underruns = 0;
    int     missing_tones = 0;

    function automatic logic [11:0] tone_value(input logic signed [4:0] amplitude, input logic [11:0] gain);
        int product;
        int value;
        product = int'(amplitude) * int'({20'd0, gain});
        value = (product + 16) >>> 5;
        if (value > 1440) begin
            value = 1440;
        end
        if (value < -1440) begin
            value = -1440;
        end
        return 12'(value);
    endfunction

    always @(posedge clk) begin
        longint offset;
        int     n;
        int     e;
        logic   due;
        logic [27:0] word;
        tone_t  tone;
        track_window();
        if (rst_n) begin
            offset = cycle - window_start;
            n      = window_length;
            due    = window_active && (window_start >= 0) && (offset + longint'(n) >= 36) && (offset < 36);
            e      = int'(offset) - 36 + n;
            if (matcher_advance) begin
                advances++;
            end
            if (matcher_advance && !due && window_active) begin
                $error("advance outside the tone schedule at offset %0d", offset);
                errors++;
            end
            if (due) begin
                word = list_model[window_bank][e];
                if (!matcher_advance && amp_valid0 && amp_valid1) begin
                    $error("tone due with both amplitudes valid but no advance");
                    errors++;
                end
                if (!matcher_advance) begin
                    missing_tones++;
                end
                if (word[5:0] != 6'd0) begin
                    tone.number = word[5:0];
                    tone.offset = 16'(offset + 2);
                    tone.window = window_start;
                    if (matcher_advance) begin
                        tone.i = tone_value(amp0, word[27:16]);
                        tone.q = tone_value(amp1, word[27:16]);
                    end else begin
                        tone.i = 12'd0;
                        tone.q = 12'd0;
                    end
                    expected[cycle + 2] = tone;
                end
            end
            if (ev_underrun) begin
                underruns++;
            end
            if (tone_we) begin
                tone_writes++;
                if (!expected.exists(cycle)) begin
                    $error("unexpected tone write %0d at %0d", tone_number, cycle);
                    errors++;
                end else begin
                    tone = expected[cycle];
                    if (tone.number != tone_number || tone.i != tone_i || tone.q != tone_q) begin
                        $error("tone write at %0d: %0d (%0d, %0d), expected %0d (%0d, %0d)", cycle,
                               tone_number, $signed(tone_i), $signed(tone_q),
                               tone.number, $signed(tone.i), $signed(tone.q));
                        errors++;
                    end
                    if (tone.i == 12'd0 && tone.q == 12'd0) begin
                        zero_tones++;
                    end
                    if (tone.window == probe_window && int'(tone.offset) > probe_last) begin
                        probe_last = int'(tone.offset);
                    end
                    expected.delete(cycle);
                end
            end else if (expected.exists(cycle)) begin
                $error("missing tone write %0d at %0d", expected[cycle].number, cycle);
                errors++;
                expected.delete(cycle);
            end
        end
    end

    // ------------------------------------------------------------------
    // Block input monitor
    // ------------------------------------------------------------------

    longint stream_start = -1;
    longint stream_bits = 0;
    longint stream_padded = 0;
    int     block_index = 0;
    int     block_bits = 0;
    int     triples_staged = 0;
    logic   await_first = 1'b0;
    longint stop_cycle = 0;
    longint last_real_chunk = 0;
    longint first_pad_chunk = -1;
    int     flush_cycles = 0;
    longint flush_padded = 0;

    function automatic int triple_bits();
        return 3 * (int'(comp0_k) + 64) + 3 * (int'(comp1_k) + 64);
    endfunction

    always @(posedge clk) begin
        longint row;
        logic   bit_expected;
        logic   bit_seen;
        if (rst_n) begin
            if (pop && row_first && await_first) begin
                await_first  = 1'b0;
                stream_start = ring[ring_head];
                stream_bits  = 0;
                block_index  = 0;
                block_bits   = 0;
            end
            if (stage_valid0 || stage_valid1) begin
                if (stream_start < 0) begin
                    $error("block input before the payload start");
                    errors++;
                end
                if (stage_valid1 != (block_index % 2 == 1) || int'(stage_block) != block_index / 2) begin
                    $error("chunk for matcher %0d block %0d, expected position %0d", stage_valid1, stage_block, block_index);
                    errors++;
                end
                // A flush pads the open triple from its second cycle on
                for (int i = 0; i < int'(stage_bits); i++) begin
                    row = stream_start + stream_bits / 64;
                    if (flush_cycles >= 2) begin
                        bit_expected = 1'b0;
                        flush_padded++;
                    end else if (row < gen_index) begin
                        bit_expected = payload(row)[63 - int'(stream_bits % 64)];
                        last_real_chunk = cycle;
                    end else begin
                        bit_expected = 1'b0;
                        stream_padded++;
                        if (first_pad_chunk < 0) begin
                            first_pad_chunk = cycle;
                        end
                    end
                    bit_seen = stage_data[15 - i];
                    if (bit_seen !== bit_expected) begin
                        $error("payload bit %0d (row %0d) staged as %0d", stream_bits, row, bit_seen);
                        errors++;
                    end
                    stream_bits++;
                end
                block_bits += int'(stage_bits);
                if (stage_last) begin
                    if (block_bits != (stage_valid1 ? int'(comp1_k) : int'(comp0_k)) + 64) begin
                        $error("block input %0d of %0d bits", block_index, block_bits);
                        errors++;
                    end
                    block_bits  = 0;
                    block_index = (block_index + 1) % 6;
                    if (block_index == 0) begin
                        triples_staged++;
                    end
                end
            end
            flush_cycles = gear_flush ? flush_cycles + 1 : 0;
        end
    end

    // ------------------------------------------------------------------
    // Control outputs known after reset (four-state simulators)
    // ------------------------------------------------------------------

    always @(posedge clk) begin
        if (rst_n && $isunknown({row_ready, accept, phased, transmitting, stopped_empty, swap_pending, active_bank,
                                 ev_underrun, ev_sync_off_grid, ev_swap_refused, list_done, win_start, win_half,
                                 win_bank, win_active, tone_we, stage_valid0, stage_valid1, matcher_go,
                                 matcher_advance, loading_enable0, loading_enable1, loading_write0,
                                 loading_write1})) begin
            $error("unknown control output at %0d", cycle);
            errors++;
        end
    end

    // ------------------------------------------------------------------
    // Event counters
    // ------------------------------------------------------------------

    int off_grid_events = 0;
    int refused_events = 0;

    always @(posedge clk) begin
        if (rst_n && ev_sync_off_grid) begin
            off_grid_events++;
        end
        if (rst_n && ev_swap_refused) begin
            refused_events++;
        end
    end

    // ------------------------------------------------------------------
    // Stimulus helpers
    // ------------------------------------------------------------------

    task automatic wait_cycles(input int count);
        repeat (count) @(negedge clk);
    endtask

    task automatic check(input logic condition, input string message);
        if (!condition) begin
            $error("%s", message);
            errors++;
        end
    endtask

    // Stimulus changes at the falling edge, so a signal set there is high
    // for the rest of that cycle and sampled at the next rising edge.
    task automatic sync_pulse_at(input int window_offset);
        while (mod36(cycle - window_start) != window_offset) begin
            @(negedge clk);
        end
        dac_frame_sync <= 1'b1;
        @(negedge clk);
        dac_frame_sync <= 1'b0;
    endtask

    task automatic first_sync(input int window_offset);
        sync_pulse_at(window_offset);
        sync_cycle = cycle - 1;
    endtask

    task automatic swap();
        swap_req <= 1'b1;
        @(negedge clk);
        swap_req <= 1'b0;
    endtask

    task automatic wait_until_stopped(input int limit, input string phase);
        int waited;
        waited = 0;
        while (!stopped_empty && waited < limit) begin
            @(negedge clk);
            waited++;
        end
        check(stopped_empty, {phase, ": lane never stopped and empty"});
    endtask

    task automatic start_run();
        await_first    = 1'b1;
        awaiting_start = 1'b1;
        stream_start   = -1;
        run <= 1'b1;
        @(negedge clk);
    endtask

    // Boundary swap while running: flip at window offset 24, the first new
    // window 12 cycles later, pending until the last old symbol is out.
    task automatic swap_running(input int n, input int seed);
        logic   old_bank;
        longint request;
        longint flip_cycle;
        longint old_window;
        longint clear_cycle;
        int     windows_before;
        load_shadow(n, seed);
        wait_cycles(seed % 29);
        old_bank = active_bank;
        request = cycle;
        swap();
        check(swap_pending, "swap pending after the request");
        while (active_bank == old_bank) begin
            @(negedge clk);
        end
        flip_cycle = cycle;
        check(mod36(flip_cycle - window_start) == 25, "boundary swap lands after window offset 24");
        old_window = window_start;
        windows_before = bank_windows[!old_bank];
        while (!win_start) begin
            @(negedge clk);
        end
        check(win_bank == !old_bank && win_active, "first window after the swap uses the new bank");
        check(cycle == old_window + 36, "swap lands on the next window");
        while (swap_pending) begin
            @(negedge clk);
        end
        clear_cycle = cycle;
        check(clear_cycle == old_window + LATENCY + 36, "swap pending until the last old symbol is out");
        $display("[%0d] swap to bank %0d, n = %0d: request %0d, flip %0d, pending until %0d (old window %0d)",
                 cycle, !old_bank, n, request, flip_cycle, clear_cycle, old_window);
        check(bank_windows[!old_bank] > windows_before, "new bank in use");
    endtask

    // Every write is checked at its exact cycle; this reports the last one
    // of a few windows for the record.
    task automatic check_last_tone(input int n);
        for (int w = 0; w < 3; w++) begin
            while (!(win_start && win_active && active_length(win_bank) == n)) begin
                @(negedge clk);
            end
            probe_last   = -1;
            probe_window = cycle;
            wait_cycles(40);
            check(probe_last == 37, $sformatf("n = %0d: last tone written at window offset %0d", n, probe_last));
        end
        $display("[%0d] n = %0d: last tone of the window written at offset %0d", cycle, n, probe_last);
    endtask

    task automatic check_drained(input string phase);
        check(advances == TRIPLE_AMPS * triples_staged,
              $sformatf("%s: %0d amplitude pairs taken for %0d triples staged", phase, advances, triples_staged));
        check(stream_bits == longint'(triples_staged) * triple_bits() || triples_staged == 0,
              $sformatf("%s: %0d payload bits staged for %0d triples", phase, stream_bits, triples_staged));
        check(!accept && !transmitting && !phased && !win_active, {phase, ": status after the drain"});
        check(!running0 && !running1 && !staged0 && !staged1 && stage_free0 == 3'b111 && stage_free1 == 3'b111,
              {phase, ": matchers empty"});
    endtask

    // A pulse high in window cycle L - 1 is sampled on the grid.
    task automatic on_grid_pulse();
        sync_pulse_at(mod36(LATENCY - 1));
    endtask

    // ------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------

    int mark_offsets [4] = '{3, 17, 30, 35};

    int windows_mark;
    int writes_mark;
    int underruns_mark;
    int off_grid_mark;
    int refused_mark;
    int missing_mark;
    longint mark;
    longint padded_mark;

    initial begin
        wait_cycles(100);
        rst_n <= 1'b1;
        wait_cycles(2);
        check(stopped_empty && !active_bank && !swap_pending && !transmitting, "status after reset");

        // immediate swap while idle
        load_shadow(36, 1);
        mark = cycle;
        swap();
        wait_cycles(2);
        check(active_bank == 1'b1, "idle swap lands at once");
        check(!swap_pending, "idle swap no longer pending");
        $display("[%0d] idle swap: bank %0d active two cycles after the request", cycle, active_bank);
        load_shadow(20, 2);

        // start: slow rows so that the reserve decides the start
        locked <= 1'b1;
        produce_period = 40;
        produce = 1'b1;
        start_run();
        wait_cycles(50);
        first_sync(20);
        while (!(win_start && win_active)) begin
            @(negedge clk);
        end
        $display("[%0d] first payload window, queue level %0d, sync at %0d", cycle, queue_level, sync_cycle);
        produce_period = 6;
        wait_cycles(600);
        check(underruns == 0, "no underrun in steady state");

        // swaps at the boundary and the schedule for n = 20, 1, 35, 36
        swap_running(20, 3);
        check_last_tone(20);
        swap_running(1, 4);
        check_last_tone(1);
        swap_running(35, 5);
        check_last_tone(35);
        swap_running(36, 6);
        check_last_tone(36);

        // refused swap
        load_shadow(20, 7);
        if (active_bank) begin
            length_bank0 <= 6'd37;
        end else begin
            length_bank1 <= 6'd37;
        end
        wait_cycles(2);
        refused_mark = refused_events;
        mark = cycle;
        swap();
        wait_cycles(80);
        check(refused_events == refused_mark + 1, "swap with n = 37 refused");
        check(!swap_pending, "refused swap leaves nothing pending");
        check(active_bank == window_bank, "refused swap keeps the bank");
        $display("[%0d] swap with n = 37 refused", cycle);

        // off-grid pulses do not move the phase
        off_grid_mark = off_grid_events;
        foreach (mark_offsets[i]) begin
            wait_cycles(50);
            sync_pulse_at(mark_offsets[i]);
        end
        wait_cycles(200);
        check(off_grid_events == off_grid_mark + $size(mark_offsets), "off-grid pulses flagged");
        $display("[%0d] %0d off-grid pulses flagged, phase held", cycle, off_grid_events - off_grid_mark);
        off_grid_mark = off_grid_events;
        on_grid_pulse();
        wait_cycles(50);
        check(off_grid_events == off_grid_mark, "on-grid pulse accepted silently");

        // underrun
        underruns_mark = underruns;
        missing_mark = missing_tones;
        produce = 1'b0;
        wait_cycles(800);
        produce = 1'b1;
        wait_cycles(800);
        check(underruns > underruns_mark, "underrun flagged");
        check(missing_tones > missing_mark, "zero tones written in underrun");
        $display("[%0d] underrun: %0d events, %0d tones without amplitudes", cycle, underruns - underruns_mark,
                 missing_tones - missing_mark);

        // stop, drain, restart
        wait_cycles(137);
        underruns_mark = underruns;
        run <= 1'b0;
        wait_until_stopped(4000, "stop");
        check(underruns == underruns_mark, "no underrun at the end of the drain");
        check_drained("stop");
        $display("[%0d] stopped: %0d triples staged, %0d amplitude pairs, %0d payload windows", cycle,
                 triples_staged, advances, active_windows);
        wait_cycles(40);
        triples_staged = 0;
        advances = 0;
        start_run();
        wait_cycles(30);
        first_sync(22);
        while (!(win_start && win_active)) begin
            @(negedge clk);
        end
        $display("[%0d] restart: first payload window, stream from row %0d", cycle, stream_start);
        check(stream_start % MARKER_ROWS == 0, "restart at a marker row");
        wait_cycles(700);

        // stop while no rows come: zero padding after 16,384 cycles
        produce = 1'b0;
        while (!(gear_busy && queue_level == 0 && !row_valid)) begin
            @(negedge clk);
        end
        wait_cycles(20);
        run <= 1'b0;
        stop_cycle = cycle;
        first_pad_chunk = -1;
        wait_until_stopped(20000, "padded stop");
        check(stream_padded > 0, "block inputs completed with zeros");
        mark = (stop_cycle > last_real_chunk ? stop_cycle : last_real_chunk);
        check(first_pad_chunk - mark >= 16384, $sformatf("padding %0d cycles after the last payload", first_pad_chunk - mark));
        $display("[%0d] first zero chunk %0d cycles after the stop or the last payload chunk", cycle, first_pad_chunk - mark);
        check_drained("padded stop");
        $display("[%0d] padded stop: %0d zero bits, %0d triples", cycle, stream_padded, triples_staged);
        produce = 1'b1;

        // stop before the transmitter starts: staged triple is flushed
        triples_staged = 0;
        advances = 0;
        windows_mark = active_windows;
        writes_mark = tone_writes;
        start_run();
        while (!(staged0 && staged1)) begin
            @(negedge clk);
        end
        wait_cycles(10);
        run <= 1'b0;
        wait_until_stopped(3000, "early stop");
        check_drained("early stop");
        check(active_windows == windows_mark && tone_writes == writes_mark, "early stop maps nothing");
        $display("[%0d] early stop: %0d triple flushed without output", cycle, triples_staged);

        // stop before the start while the first triple is being staged
        triples_staged = 0;
        advances = 0;
        produce_period = 30;
        start_run();
        while (!gear_busy) begin
            @(negedge clk);
        end
        wait_cycles(7);
        run <= 1'b0;
        stop_cycle = cycle;
        padded_mark = flush_padded;
        while (gear_busy) begin
            @(negedge clk);
        end
        check(flush_padded > padded_mark, "open triple completed with zeros in the flush");
        check(cycle - stop_cycle < 200, $sformatf("open triple completed %0d cycles after the stop", cycle - stop_cycle));
        wait_until_stopped(5000, "stop while staging");
        check_drained("stop while staging");
        check(triples_staged == 1, "the open triple completed in the flush");
        check(active_windows == windows_mark && tone_writes == writes_mark, "stop while staging maps nothing");
        $display("[%0d] stop while staging: %0d triple completed with %0d zero bits and flushed", cycle, triples_staged,
                 flush_padded - padded_mark);
        produce_period = 6;

        // zero-length list, then stop through the flush
        triples_staged = 0;
        advances = 0;
        start_run();
        wait_cycles(30);
        first_sync(3);
        while (!(win_start && win_active)) begin
            @(negedge clk);
        end
        wait_cycles(200);
        swap_running(0, 8);
        wait_cycles(300);
        run <= 1'b0;
        wait_until_stopped(3000, "stop at n = 0");
        check_drained("stop at n = 0");
        $display("[%0d] stop at n = 0: %0d triples", cycle, triples_staged);

        // start at n = 1 with slow rows, so that its reserve of 26 rows decides
        load_shadow(1, 10);
        swap();
        wait_cycles(2);
        check(active_length(active_bank) == 1, "n = 1 active before the start");
        triples_staged = 0;
        advances = 0;
        produce_period = 40;
        start_run();
        wait_cycles(30);
        first_sync(7);
        while (!(win_start && win_active)) begin
            @(negedge clk);
        end
        $display("[%0d] start at n = 1: first payload window, queue level %0d", cycle, queue_level);
        wait_cycles(400);
        run <= 1'b0;
        wait_until_stopped(30000, "stop at n = 1");
        check_drained("stop at n = 1");
        $display("[%0d] stop at n = 1: %0d triples", cycle, triples_staged);
        produce_period = 6;

        // immediate swap after the stop
        load_shadow(36, 9);
        mark = cycle;
        swap();
        wait_cycles(2);
        check(!swap_pending, "idle swap after stop");

        wait_cycles(20);
        check(expected.num() == 0, "every expected tone written");
        $display("windows %0d, tone writes %0d, zero tones %0d, underrun events %0d, off-grid %0d, refused %0d",
                 active_windows, tone_writes, zero_tones, underruns, off_grid_events, refused_events);
        if (errors == 0) begin
            $display("PASS tb_shaping OUTPUT_LATENCY=%0d", OUTPUT_LATENCY);
        end else begin
            $display("FAIL tb_shaping: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #5ms;
        $error("time-out");
        $finish;
    end

endmodule

`default_nettype wire
