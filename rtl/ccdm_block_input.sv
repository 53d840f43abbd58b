// ==================================================================
// ccdm_block_input.sv   Input registers of the three running blocks
// ==================================================================

`default_nettype none

module ccdm_block_input (
    input  wire logic              clk,
    input  wire logic              load,
    input  wire logic [2:0][148:0] shaped_in,
    input  wire logic [2:0][63:0]  signs_in,
    input  wire logic [1:0]        window_block,
    input  wire logic [7:0]        window_position,
    input  wire logic [1:0]        sign_block,
    input  wire logic [5:0]        sign_step,
    output logic      [5:0]        window,
    output logic                   sign,
    input  wire logic              test_enable
);

    // The registers hold still while a triple runs; each read takes the
    // block's own bit position or step. Bit 0 of the shaped register is
    // shaped bit 24, the first one after the start value.
    logic [2:0][148:0] shaped_q;
    logic [2:0][63:0]  signs_q;

    // Four gates of about 50 registers each per block, all on the load
    for (genvar b = 0; b < 3; b++) begin : g_block
        logic [3:0]  part_clk;
        logic [49:0] shaped_low_q;
        logic [49:0] shaped_middle_q;
        logic [48:0] shaped_high_q;
        logic [63:0] block_signs_q;

        for (genvar part = 0; part < 4; part++) begin : g_gate
            clock_gate u_gate (
                .clk         (clk),
                .enable      (load),
                .test_enable (test_enable),
                .gated_clk   (part_clk[part])
            );
        end

        always_ff @(posedge part_clk[0]) begin
            shaped_low_q <= shaped_in[b][49:0];
        end

        always_ff @(posedge part_clk[1]) begin
            shaped_middle_q <= shaped_in[b][99:50];
        end

        always_ff @(posedge part_clk[2]) begin
            shaped_high_q <= shaped_in[b][148:100];
        end

        always_ff @(posedge part_clk[3]) begin
            block_signs_q <= signs_in[b];
        end

        assign shaped_q[b] = {shaped_high_q, shaped_middle_q, shaped_low_q};
        assign signs_q[b]  = block_signs_q;
    end

    // ------------------------------------------------------------------
    // Shaped bit window
    // ------------------------------------------------------------------

    logic [148:0] shaped_selected;
    logic [154:0] shaped_padded;

    always_comb begin
        case (window_block)
            2'd1:    shaped_selected = shaped_q[1];
            2'd2:    shaped_selected = shaped_q[2];
            default: shaped_selected = shaped_q[0];
        endcase
    end

    assign shaped_padded = {6'd0, shaped_selected};
    assign window        = 6'(shaped_padded >> window_position);

    // ------------------------------------------------------------------
    // Sign bit
    // ------------------------------------------------------------------

    logic [63:0] signs_selected;

    always_comb begin
        case (sign_block)
            2'd1:    signs_selected = signs_q[1];
            2'd2:    signs_selected = signs_q[2];
            default: signs_selected = signs_q[0];
        endcase
    end

    assign sign = signs_selected[sign_step];

endmodule

`default_nettype wire
