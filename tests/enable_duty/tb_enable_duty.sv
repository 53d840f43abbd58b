// ==================================================================
// tb_enable_duty.sv   Enable duty counters around the lane testbench
// ==================================================================
`timescale 1ns/1ps

module tb_enable_duty;

    dmttx_lane_tb bench ();

    // PROBES, CLOCKS, ON_CLOCK, enable_now, used_now, changed_now and print_bits()
    `include "enable_probes.svh"

    localparam int RING = 64;

    // ----------------------------------------------------------------
    // Counters, one set per probe, counted on the probe's own clock
    // ----------------------------------------------------------------

    longint unsigned high_count   [PROBES];
    longint unsigned used_count   [PROBES];
    longint unsigned toggle_count [PROBES];
    longint unsigned missed_count [PROBES];
    longint unsigned edge_count   [CLOCKS];
    logic            enable_last  [PROBES];
    int              masked_probe;

    // +duty_mask=K holds probe K low, which the self-test uses to see a
    // register change without its enable.
    initial begin
        if (!$value$plusargs("duty_mask=%d", masked_probe)) masked_probe = -1;
        for (int k = 0; k < PROBES; k++) begin
            high_count[k]   = 0;
            used_count[k]   = 0;
            toggle_count[k] = 0;
            missed_count[k] = 0;
            enable_last[k]  = 1'b0;
        end
        for (int c = 0; c < CLOCKS; c++) begin
            edge_count[c] = 0;
        end
    end

    // Values read at a rising edge are those of the cycle that it ends. A
    // register that changed from the last cycle to this one was loaded at
    // the last edge, so its enable must have been high there.
    function automatic void sample(input int clock);
        logic enable;
        edge_count[clock]++;
        for (int k = 0; k < PROBES; k++) begin
            if (ON_CLOCK[k] == clock) begin
                enable           = enable_now[k] && k != masked_probe;
                high_count[k]   += longint'(enable);
                used_count[k]   += longint'(enable_last[k] && used_now[k]);
                toggle_count[k] += longint'(enable != enable_last[k]);
                missed_count[k] += longint'(changed_now[k] && !enable_last[k]);
                enable_last[k]   = enable;
            end
        end
    endfunction

    always @(posedge bench.axi_clk)    sample(1);
    always @(posedge bench.hrx_clk[0]) sample(2);
    always @(posedge bench.hrx_clk[1]) sample(3);
    always @(posedge bench.hrx_clk[2]) sample(4);
    always @(posedge bench.hrx_clk[3]) sample(5);

    // ----------------------------------------------------------------
    // Throughput window
    // ----------------------------------------------------------------

    // The bench measures throughput from the first to the last payload
    // symbol start at the pins, and learns of each start 36 cycles late,
    // so the counts of the last RING core cycles are kept.
    longint unsigned ring_high   [RING][PROBES];
    longint unsigned ring_used   [RING][PROBES];
    longint unsigned ring_toggle [RING][PROBES];
    longint unsigned ring_edges  [RING][CLOCKS];

    longint unsigned start_high   [PROBES];
    longint unsigned start_used   [PROBES];
    longint unsigned start_toggle [PROBES];
    longint unsigned start_edges  [CLOCKS];
    longint unsigned stop_high    [PROBES];
    longint unsigned stop_used    [PROBES];
    longint unsigned stop_toggle  [PROBES];
    longint unsigned stop_edges   [CLOCKS];

    int unsigned first_seen = 0;
    int unsigned last_seen  = 0;
    bit          window_bad = 1'b0;

    function automatic void keep(input int unsigned slot, input bit at_start);
        for (int k = 0; k < PROBES; k++) begin
            if (at_start) begin
                start_high[k]   = ring_high[slot][k];
                start_used[k]   = ring_used[slot][k];
                start_toggle[k] = ring_toggle[slot][k];
            end else begin
                stop_high[k]    = ring_high[slot][k];
                stop_used[k]    = ring_used[slot][k];
                stop_toggle[k]  = ring_toggle[slot][k];
            end
        end
        for (int c = 0; c < CLOCKS; c++) begin
            if (at_start) start_edges[c] = ring_edges[slot][c];
            else          stop_edges[c]  = ring_edges[slot][c];
        end
    endfunction

    always @(posedge bench.core_clk) begin
        int unsigned now;
        int unsigned first;
        int unsigned last;

        sample(0);
        now = bench.cycle;
        for (int k = 0; k < PROBES; k++) begin
            ring_high[now % RING][k]   = high_count[k];
            ring_used[now % RING][k]   = used_count[k];
            ring_toggle[now % RING][k] = toggle_count[k];
        end
        for (int c = 0; c < CLOCKS; c++) begin
            ring_edges[now % RING][c] = edge_count[c];
        end

        // Counts up to the end of cycle n - 1 are the counts before cycle n.
        first = bench.u_check.first_cycle;
        last  = bench.u_check.last_cycle;
        if (first != first_seen && first != 0) begin
            if (now - first + 1 >= RING || first == 0) window_bad = 1'b1;
            else keep((first - 1) % RING, 1'b1);
            first_seen = first;
        end
        if (last != last_seen && last != 0) begin
            if (now - last + 1 >= RING) window_bad = 1'b1;
            else keep((last - 1) % RING, 1'b0);
            last_seen = last;
        end
    end

    // ----------------------------------------------------------------
    // Results
    // ----------------------------------------------------------------

    final begin
        $display("DUTY_WINDOW %0d %0d %0d %0d", first_seen, last_seen, bench.u_check.segment_symbols, window_bad);
        for (int c = 0; c < CLOCKS; c++) begin
            $display("DUTY_EDGES %0d %0d %0d", c, stop_edges[c] - start_edges[c], edge_count[c]);
        end
        for (int k = 0; k < PROBES; k++) begin
            $display("DUTY_PROBE %0d %0d %0d %0d %0d %0d %0d %0d", k,
                     stop_high[k] - start_high[k], stop_used[k] - start_used[k], stop_toggle[k] - start_toggle[k],
                     high_count[k], used_count[k], toggle_count[k], missed_count[k]);
        end
        print_bits();
        $display("DUTY_END %0d", PROBES);
    end

endmodule
