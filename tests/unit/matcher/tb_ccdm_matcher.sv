// ==================================================================
// tb_ccdm_matcher.sv   Unit testbench of the CCDM matcher
// ==================================================================

`timescale 1ns / 1ps

`default_nettype none

module tb_ccdm_matcher;

    localparam int MAX_BLOCKS = 3 * 64;
    localparam int TIMEOUT    = 400000;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic [55:0] comp_counts;
    logic [7:0]  comp_k;
    logic        stage_valid = 1'b0;
    logic [1:0]  stage_block = '0;
    logic [15:0] stage_data = '0;
    logic [4:0]  stage_bits = '0;
    logic        stage_last = 1'b0;
    logic [2:0]  stage_free;
    logic        staged;
    logic        go = 1'b0;
    logic        advance;
    logic        amp_valid;
    logic signed [4:0] amp;
    logic        running;

    always #0.625 clk = ~clk;

    ccdm_matcher u_dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .comp_counts (comp_counts),
        .comp_k      (comp_k),
        .stage_valid (stage_valid),
        .stage_block (stage_block),
        .stage_data  (stage_data),
        .stage_bits  (stage_bits),
        .stage_last  (stage_last),
        .stage_free  (stage_free),
        .staged      (staged),
        .go          (go),
        .advance     (advance),
        .amp_valid   (amp_valid),
        .amp         (amp),
        .running     (running),
        .test_enable (1'b0)
    );

    // ------------------------------------------------------------------
    // Vectors
    // ------------------------------------------------------------------

    string       prefix;
    string       advance_mode;
    string       chunk_mode;
    string       go_mode;
    int          go_delay;
    int          seed;
    int          counts [8];
    int          k;
    int          triples;
    logic [239:0] blocks [MAX_BLOCKS];
    logic [7:0]   expected [MAX_BLOCKS * 64];

    initial begin
        int handle;
        int items;
        if (!$value$plusargs("vectors=%s", prefix)) begin
            $fatal(1, "no +vectors given");
        end
        if (!$value$plusargs("advance=%s", advance_mode)) begin
            advance_mode = "continuous";
        end
        if (!$value$plusargs("chunks=%s", chunk_mode)) begin
            chunk_mode = "full";
        end
        if (!$value$plusargs("go=%s", go_mode)) begin
            go_mode = "steady";
        end
        if (!$value$plusargs("go_delay=%d", go_delay)) begin
            go_delay = 0;
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        handle = $fopen({prefix, ".cfg"}, "r");
        if (handle == 0) begin
            $fatal(1, "cannot open %s.cfg", prefix);
        end
        items = $fscanf(handle, "%d %d %d %d %d %d %d %d %d %d", counts[0], counts[1], counts[2], counts[3],
                        counts[4], counts[5], counts[6], counts[7], k, triples);
        $fclose(handle);
        if (items != 10 || triples * 3 > MAX_BLOCKS) begin
            $fatal(1, "bad configuration in %s.cfg", prefix);
        end
        $readmemh({prefix, ".blocks.hex"}, blocks);
        $readmemh({prefix, ".amps.hex"}, expected);
        for (int a = 0; a < 8; a++) begin
            comp_counts[7 * a +: 7] = 7'(counts[a]);
        end
        comp_k = 8'(k);
        void'($urandom(seed));
    end

    // ------------------------------------------------------------------
    // Gearbox model
    // ------------------------------------------------------------------

    // Inputs change on the falling edge. Chunks go MSB first; the bits
    // below the valid ones carry noise.
    task automatic send_block(input int index, input int block);
        int total;
        int sent;
        int size;
        logic [239:0] word;
        word  = blocks[index];
        total = k + 64;
        sent  = 0;
        while (!stage_free[block]) begin
            @(negedge clk);
        end
        while (sent < total) begin
            if (chunk_mode == "full") begin
                size = 16;
            end else begin
                size = 1 + int'($urandom % 16);
            end
            if (size > total - sent) begin
                size = total - sent;
            end
            stage_valid = 1'b1;
            stage_block = 2'(block);
            stage_bits  = 5'(size);
            stage_data  = 16'($urandom);
            for (int j = 0; j < size; j++) begin
                stage_data[15 - j] = word[239 - sent - j];
            end
            stage_last  = (sent + size == total);
            sent += size;
            @(negedge clk);
            stage_valid = 1'b0;
            stage_last  = 1'b0;
            if (chunk_mode == "random" && ($urandom % 3 == 0)) begin
                repeat (1 + $urandom % 4) @(negedge clk);
            end
            if (chunk_mode == "slow") begin
                repeat (6) @(negedge clk);
            end
        end
        @(negedge clk);
    endtask

    // Chunks of the three blocks of a triple taken in turn
    task automatic send_interleaved(input int triple);
        int sent [3];
        int total;
        int size;
        logic [239:0] word;
        total = k + 64;
        sent  = '{0, 0, 0};
        while (stage_free != 3'b111) begin
            @(negedge clk);
        end
        while (sent[0] < total || sent[1] < total || sent[2] < total) begin
            for (int b = 0; b < 3; b++) begin
                if (sent[b] < total) begin
                    word = blocks[3 * triple + b];
                    size = 1 + int'($urandom % 16);
                    if (size > total - sent[b]) begin
                        size = total - sent[b];
                    end
                    stage_valid = 1'b1;
                    stage_block = 2'(b);
                    stage_bits  = 5'(size);
                    stage_data  = 16'($urandom);
                    for (int j = 0; j < size; j++) begin
                        stage_data[15 - j] = word[239 - sent[b] - j];
                    end
                    stage_last  = (sent[b] + size == total);
                    sent[b] += size;
                    @(negedge clk);
                end
            end
        end
        stage_valid = 1'b0;
        stage_last  = 1'b0;
        @(negedge clk);
    endtask

    initial begin
        @(posedge rst_n);
        @(negedge clk);
        for (int t = 0; t < triples; t++) begin
            if (chunk_mode == "interleaved") begin
                send_interleaved(t);
            end else begin
                for (int b = 0; b < 3; b++) begin
                    send_block(3 * t + b, b);
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Mapper model
    // ------------------------------------------------------------------

    int  cycle = 0;
    logic allow = 1'b0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (advance_mode == "continuous") begin
            allow <= 1'b1;
        end else if (advance_mode == "window") begin
            allow <= ((cycle + 1) % 36) >= 36 - 20;
        end else begin
            allow <= ($urandom % 4) != 0;
        end
        if (go_mode == "random") begin
            go <= rst_n && (cycle >= go_delay) && ($urandom % 8 == 0);
        end else begin
            go <= rst_n && (cycle >= go_delay);
        end
    end

    assign advance = amp_valid && allow;

    // ------------------------------------------------------------------
    // Checker
    // ------------------------------------------------------------------

    int taken = 0;
    int errors = 0;
    int ready_cycle = -1;
    int first_cycle = -1;
    int last_cycle = -1;
    int gaps = 0;

    always @(posedge clk) begin
        if (rst_n) begin
            if ($isunknown({amp_valid, running, staged, stage_free})) begin
                $error("unknown control output in cycle %0d", cycle);
                errors++;
            end
            if (ready_cycle < 0 && staged && go) begin
                ready_cycle = cycle;
            end
            if (first_cycle < 0 && amp_valid) begin
                first_cycle = cycle;
            end
            if (first_cycle >= 0 && taken < triples * 192 && !amp_valid) begin
                gaps++;
            end
            if (advance) begin
                if (amp !== 5'(expected[taken])) begin
                    if (errors < 10) begin
                        $error("amplitude %0d: got %0d, expected %0d", taken, amp, $signed(5'(expected[taken])));
                    end
                    errors++;
                end
                taken++;
                if (taken == triples * 192) begin
                    last_cycle = cycle;
                end
            end
        end
    end

    initial begin
        repeat (100) @(negedge clk);
        rst_n = 1'b1;
        while (taken < triples * 192 && cycle < TIMEOUT) begin
            @(posedge clk);
        end
        repeat (8) @(posedge clk);
        if (taken < triples * 192) begin
            $error("time-out after %0d of %0d amplitudes", taken, triples * 192);
            errors++;
        end
        if (running || amp_valid) begin
            $error("matcher still running after the last amplitude");
            errors++;
        end
        if (first_cycle - ready_cycle != 3) begin
            $error("first amplitude %0d cycles after staged and go, expected 3", first_cycle - ready_cycle);
            errors++;
        end
        $display("RESULT %s advance=%s chunks=%s go=%s amplitudes=%0d errors=%0d latency=%0d gaps=%0d cycles=%0d",
                 prefix, advance_mode, chunk_mode, go_mode, taken, errors, first_cycle - ready_cycle, gaps,
                 last_cycle - first_cycle + 1);
        if (errors != 0) begin
            $fatal(1, "FAIL");
        end
        $finish;
    end

endmodule

`default_nettype wire
