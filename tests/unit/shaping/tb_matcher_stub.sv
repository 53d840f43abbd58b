// ==================================================================
// tb_matcher_stub.sv   Behavioural matcher for the shaping testbench
// ==================================================================

`default_nettype none

// Same ports as ccdm_matcher. The staging and load rules are the real
// ones, while the amplitudes are a simple function of the block inputs.
module tb_matcher_stub #(
    parameter int LOAD_LATENCY = 3
) (
    input  wire logic        clk,
    input  wire logic        rst_n,
    input  wire logic [55:0] comp_counts,
    input  wire logic [7:0]  comp_k,
    input  wire logic        stage_valid,
    input  wire logic [1:0]  stage_block,
    input  wire logic [15:0] stage_data,
    input  wire logic [4:0]  stage_bits,
    input  wire logic        stage_last,
    output logic [2:0]       stage_free,
    output logic             staged,
    input  wire logic        go,
    input  wire logic        advance,
    output logic             amp_valid,
    output logic signed [4:0] amp,
    output logic             running
);

    localparam int BLOCK_MAX = 320;

    logic [BLOCK_MAX-1:0] stage_bits_q [3];
    int                   stage_count  [3];
    logic [2:0]           stage_full;
    logic [BLOCK_MAX-1:0] run_bits     [3];
    int                   run_index;
    int                   delay;
    int                   triples;
    int                   errors;

    assign staged = &stage_full;

    always_comb begin
        for (int b = 0; b < 3; b++) begin
            stage_free[b] = !stage_full[b] && (stage_count[b] == 0);
        end
    end

    // Amplitude index i = 3 * step + block, sign from the block's sign bit
    function automatic logic signed [4:0] amplitude(input int index);
        int   block;
        int   step;
        int   letter;
        logic sign;
        block  = index % 3;
        step   = index / 3;
        sign   = run_bits[block][int'(comp_k) + step];
        letter = (int'(run_bits[block][step % 8 +: 3]) + 3 * step + 5 * triples) % 8;
        return sign ? -5'(2 * letter + 1) : 5'(2 * letter + 1);
    endfunction

    logic can_load;
    logic last_step;

    assign last_step = running && amp_valid && advance && (run_index == 191);
    assign can_load  = staged && go && (!running || last_step);
    assign amp_valid = running && (delay == 0);
    assign amp       = amp_valid ? amplitude(run_index) : 5'sd0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage_full <= '0;
            for (int b = 0; b < 3; b++) begin
                stage_count[b]  <= 0;
                stage_bits_q[b] <= '0;
            end
            running   <= 1'b0;
            run_index <= 0;
            delay     <= 0;
            triples   <= 0;
            errors    <= 0;
        end else begin
            if (advance && !amp_valid) begin
                $error("matcher stub: advance without amp_valid");
                errors <= errors + 1;
            end

            // staging fill, MSB first
            if (stage_valid) begin
                if (stage_full[stage_block]) begin
                    $error("matcher stub: chunk into full block %0d", stage_block);
                    errors <= errors + 1;
                end
                if (stage_bits == 5'd0 || stage_bits > 5'd16) begin
                    $error("matcher stub: chunk of %0d bits", stage_bits);
                    errors <= errors + 1;
                end
                for (int i = 0; i < 16; i++) begin
                    if (i < int'(stage_bits)) begin
                        stage_bits_q[stage_block][BLOCK_MAX - 1 - stage_count[stage_block] - i] <= stage_data[15 - i];
                    end
                end
                stage_count[stage_block] <= stage_count[stage_block] + int'(stage_bits);
                if (stage_last) begin
                    stage_full[stage_block] <= 1'b1;
                    if (stage_count[stage_block] + int'(stage_bits) != int'(comp_k) + 64) begin
                        $error("matcher stub: block %0d has %0d bits, expected %0d", stage_block,
                               stage_count[stage_block] + int'(stage_bits), int'(comp_k) + 64);
                        errors <= errors + 1;
                    end
                end
            end

            // decode progress
            if (delay != 0) begin
                delay <= delay - 1;
            end
            if (running && amp_valid && advance) begin
                run_index <= run_index + 1;
            end
            if (last_step && !can_load) begin
                running <= 1'b0;
            end

            // triple load, bit 0 of run_bits is the first bit of the block input
            if (can_load) begin
                for (int b = 0; b < 3; b++) begin
                    for (int i = 0; i < BLOCK_MAX; i++) begin
                        run_bits[b][i] <= stage_bits_q[b][BLOCK_MAX - 1 - i];
                    end
                    stage_count[b] <= 0;
                end
                stage_full <= '0;
                running    <= 1'b1;
                run_index  <= 0;
                triples    <= triples + 1;
                delay      <= running ? 0 : LOAD_LATENCY;
            end
        end
    end

    logic unused;
    assign unused = ^comp_counts;

endmodule

`default_nettype wire
