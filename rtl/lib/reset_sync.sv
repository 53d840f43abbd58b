// ==================================================================
// reset_sync.sv   Reset assertion and release on a clock edge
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
    logic held_q;

    always_ff @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            stage1_q <= 1'b0;
            stage2_q <= 1'b0;
        end else begin
            stage1_q <= 1'b1;
            stage2_q <= stage1_q;
        end
    end

    // held_q keeps the output high until the first edge after stage2_q
    // clears, so the reset falls only right after a clock edge and every
    // receiver can take it as synchronous data. It is the only other
    // flip-flop that samples the clear.
    always_ff @(posedge clk) begin
        held_q <= stage2_q;
    end

    // Scan mode holds the reset released, so that the raw port reaches only the
    // first two flip-flops and the chains shift whatever the reset ports do.
    assign rst_n_out = stage2_q || held_q || scan_mode;

endmodule

`default_nettype wire
