// ==================================================================
// reset_sync.sv   Asynchronous assert, synchronous release of a reset
// ==================================================================

`default_nettype none

module reset_sync (
    input  wire logic clk,
    input  wire logic rst_n_in,
    input  wire logic scan_mode,
    output logic      rst_n_out
);

    logic stage1_q;
    logic stage2_q;

    always_ff @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            stage1_q <= 1'b0;
            stage2_q <= 1'b0;
        end else begin
            stage1_q <= 1'b1;
            stage2_q <= stage1_q;
        end
    end

    // Scan mode holds the reset released, so that the raw port reaches only the two
    // flip-flops above and the chains shift whatever the reset ports do.
    assign rst_n_out = stage2_q || scan_mode;

endmodule

`default_nettype wire
