// ==================================================================
// ccdm_matcher.sv   Arithmetic-decoding distribution matcher
// ==================================================================

`default_nettype none

module ccdm_matcher (
    input  wire logic        clk,
    input  wire logic        rst_n,
    input  wire logic [55:0] comp_counts,
    input  wire logic [7:0]  comp_k,
    input  wire logic        stage_valid,
    input  wire logic [1:0]  stage_block,
    input  wire logic [15:0] stage_data,
    input  wire logic [4:0]  stage_bits,
    input  wire logic        stage_last,
    output logic      [2:0]  stage_free,
    output logic             staged,
    input  wire logic        go,
    input  wire logic        advance,
    output logic             amp_valid,
    output logic signed [4:0] amp,
    output logic             running,
    input  wire logic        test_enable
);

    logic              load_triple;
    logic [7:0]        comp_k_q;
    logic [2:0]        full;
    logic [2:0]        empty;
    logic [2:0][172:0] shaped;
    logic [2:0][63:0]  signs;
    logic [2:0][148:0] shaped_rest;
    logic [2:0][23:0]  first_value;
    logic [1:0]        window_block;
    logic [7:0]        window_position;
    logic [1:0]        sign_block;
    logic [5:0]        sign_step;
    logic [5:0]        window;
    logic              sign;
    logic [4:0]        amp_bits;

    // k changes only while the lane is stopped and empty, so a registered
    // copy serves the staging and the loop.
    always_ff @(posedge clk) begin
        comp_k_q <= comp_k;
    end

    // ------------------------------------------------------------------
    // Staging
    // ------------------------------------------------------------------

    ccdm_staging u_staging (
        .clk         (clk),
        .rst_n       (rst_n),
        .comp_k      (comp_k_q),
        .stage_valid (stage_valid),
        .stage_block (stage_block),
        .stage_data  (stage_data),
        .stage_bits  (stage_bits),
        .stage_last  (stage_last),
        .release_all (load_triple),
        .full        (full),
        .empty       (empty),
        .shaped      (shaped),
        .signs       (signs),
        .test_enable (test_enable)
    );

    // A register is free until its first chunk; chunks are taken until the
    // last one.
    assign stage_free = empty;
    assign staged     = &full;

    // The first 24 shaped bits start the value, first bit on top.
    for (genvar b = 0; b < 3; b++) begin : g_split
        for (genvar i = 0; i < 24; i++) begin : g_first
            assign first_value[b][23 - i] = shaped[b][i];
        end
        assign shaped_rest[b] = shaped[b][172:24];
    end

    // ------------------------------------------------------------------
    // Running block inputs
    // ------------------------------------------------------------------

    ccdm_block_input u_block_input (
        .clk             (clk),
        .load            (load_triple),
        .shaped_in       (shaped_rest),
        .signs_in        (signs),
        .window_block    (window_block),
        .window_position (window_position),
        .sign_block      (sign_block),
        .sign_step       (sign_step),
        .window          (window),
        .sign            (sign),
        .test_enable     (test_enable)
    );

    // ------------------------------------------------------------------
    // Decode loop
    // ------------------------------------------------------------------

    ccdm_decode_loop u_decode_loop (
        .clk             (clk),
        .rst_n           (rst_n),
        .comp_counts     (comp_counts),
        .comp_k          (comp_k_q),
        .staged          (staged),
        .go              (go),
        .advance         (advance),
        .first_value     (first_value),
        .window          (window),
        .sign            (sign),
        .load_triple     (load_triple),
        .window_block    (window_block),
        .window_position (window_position),
        .sign_block      (sign_block),
        .sign_step       (sign_step),
        .amp_valid       (amp_valid),
        .amp             (amp_bits),
        .running         (running)
    );

    assign amp = amp_bits;

endmodule

`default_nettype wire
