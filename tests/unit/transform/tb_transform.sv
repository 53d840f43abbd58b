// ==================================================================
// tb_transform.sv   Unit testbench of the transform path
// ==================================================================

`default_nettype none

module tb_transform;

    parameter int OUTPUT_LATENCY = 120;
    parameter int TONE_DELAY     = 2;
    parameter int LATENCY_LIMIT  = 88;
    parameter int RESET_CYCLES   = 80;
    parameter int MAX_CYCLES     = 1 << 20;
    parameter int MAX_WINDOWS    = 1 << 15;

    // ------------------------------------------------------------------
    // Clock and stimulus
    // ------------------------------------------------------------------

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #0.625 clk = !clk;

    logic [63:0] stimulus [MAX_CYCLES];
    logic [40:0] expected [MAX_CYCLES];
    logic [95:0] windows [MAX_WINDOWS];

    logic        win_start = 1'b0;
    logic        win_half = 1'b0;
    logic        win_bank = 1'b0;
    logic        win_active = 1'b0;
    logic        tone_we = 1'b0;
    logic [5:0]  tone_number = 6'd0;
    logic [11:0] tone_i = 12'd0;
    logic [11:0] tone_q = 12'd0;
    logic [11:0] clip_bank0 = 12'd0;
    logic [11:0] clip_bank1 = 12'd0;

    // ------------------------------------------------------------------
    // Transform path
    // ------------------------------------------------------------------

    logic        symbol_start;
    logic [1:0]  symbol_tag;
    logic [95:0] symbol_data;
    logic        sample_start;
    logic [1:0]  sample_tag;
    logic [47:0] sample_data;
    logic [39:0] dac_data;

    ifft_input #(
        .TONE_DELAY (TONE_DELAY)
    ) u_ifft_input (
        .clk          (clk),
        .rst_n        (rst_n),
        .win_start    (win_start),
        .win_half     (win_half),
        .win_bank     (win_bank),
        .win_active   (win_active),
        .tone_we      (tone_we),
        .tone_number  (tone_number),
        .tone_i       (tone_i),
        .tone_q       (tone_q),
        .symbol_start (symbol_start),
        .symbol_tag   (symbol_tag),
        .symbol_data  (symbol_data),
        .test_enable  (1'b0)
    );

    ifft u_ifft (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_start  (symbol_start),
        .in_tag    (symbol_tag),
        .in_data   (symbol_data),
        .out_start (sample_start),
        .out_tag   (sample_tag),
        .out_data  (sample_data)
    );

    cyclic_prefix u_cyclic_prefix (
        .clk          (clk),
        .rst_n        (rst_n),
        .sample_start (sample_start),
        .sample_tag   (sample_tag),
        .sample_data  (sample_data),
        .clip_bank0   (clip_bank0),
        .clip_bank1   (clip_bank1),
        .dac_data     (dac_data),
        .test_enable  (1'b0)
    );

    // ------------------------------------------------------------------
    // Run and compare
    // ------------------------------------------------------------------

    function automatic string sample_text(input logic [39:0] word);
        return $sformatf("%0d %0d %0d %0d", $signed(word[9:0]), $signed(word[19:10]),
                         $signed(word[29:20]), $signed(word[39:30]));
    endfunction

    initial begin
        string case_dir;
        int    cycles;
        int    window_count;
        int    errors;
        int    checked_symbols;
        int    worst_latency;
        int    file;

        if (!$value$plusargs("case=%s", case_dir)) begin
            $fatal(1, "no +case=DIR given");
        end
        file = $fopen({case_dir, "/case.txt"}, "r");
        if (file == 0) begin
            $fatal(1, "cannot open %s/case.txt", case_dir);
        end
        if ($fscanf(file, "cycles %d\n", cycles) != 1 || $fscanf(file, "windows %d\n", window_count) != 1) begin
            $fatal(1, "bad %s/case.txt", case_dir);
        end
        $fclose(file);
        if (cycles > MAX_CYCLES || window_count > MAX_WINDOWS) begin
            $fatal(1, "case too long");
        end
        $readmemh({case_dir, "/stimulus.hex"}, stimulus, 0, cycles - 1);
        $readmemh({case_dir, "/expected.hex"}, expected, 0, cycles - 1);
        $readmemh({case_dir, "/windows.hex"}, windows, 0, window_count - 1);

        // Latency from the last tone written to the first sample at the port
        worst_latency = 0;
        for (int w = 0; w < window_count; w++) begin
            if (windows[w][0]) begin
                int latency;
                latency = int'(windows[w][95:64]) + OUTPUT_LATENCY - int'(windows[w][63:32]);
                if (latency > worst_latency) begin
                    worst_latency = latency;
                end
            end
        end
        if (worst_latency > LATENCY_LIMIT) begin
            $fatal(1, "latency %0d cycles exceeds %0d", worst_latency, LATENCY_LIMIT);
        end

        repeat (RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;

        errors = 0;
        checked_symbols = 0;
        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(negedge clk);
            if (expected[cycle][40] && dac_data !== expected[cycle][39:0]) begin
                errors++;
                if (errors <= 10) begin
                    $display("cycle %0d: dac_data %s, expected %s", cycle, sample_text(dac_data),
                             sample_text(expected[cycle][39:0]));
                end
            end
            {clip_bank1, clip_bank0, tone_q, tone_i, tone_number, tone_we,
             win_active, win_bank, win_half, win_start} = stimulus[cycle][58:0];
            rst_n = !stimulus[cycle][59];
        end

        for (int w = 0; w < window_count; w++) begin
            if (windows[w][0]) begin
                checked_symbols++;
            end
        end

        $display("FIGURE transform_latency %0d", worst_latency);
        $display("checked %0d cycles, %0d symbols with tones, %0d mismatches", cycles, checked_symbols, errors);
        if (errors != 0) begin
            $fatal(1, "FAIL");
        end
        $display("PASS");
        $finish;
    end

endmodule

`default_nettype wire
