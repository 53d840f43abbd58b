// ==================================================================
// sync_cell.sv   Two-stage synchronizer for level signals
// ==================================================================

`default_nettype none

module sync_cell #(
    parameter int WIDTH = 1
) (
    input  wire logic             clk,
    input  wire logic [WIDTH-1:0] d,
    output logic      [WIDTH-1:0] q
);

    // The first stage is the only receiver of the foreign signal and is kept out of scan chains.
    logic [WIDTH-1:0] stage1_q;
    logic [WIDTH-1:0] stage2_q;

    always_ff @(posedge clk) begin
        stage1_q <= d;
        stage2_q <= stage1_q;
    end

    assign q = stage2_q;

endmodule

`default_nettype wire
