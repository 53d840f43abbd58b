// ==================================================================
// clock_gate_cell.v   Clock gate wrapper built from the kit cell
// ==================================================================

// Synthesis reads this file in place of rtl/lib/clock_gate.sv. The
// layout sizes the cell for its load.
module clock_gate (
    input  clk,
    input  enable,
    input  test_enable,
    output gated_clk
);

    ICGx2_ASAP7_75t_L gate (
        .CLK  (clk),
        .ENA  (enable),
        .SE   (test_enable),
        .GCLK (gated_clk)
    );

endmodule
