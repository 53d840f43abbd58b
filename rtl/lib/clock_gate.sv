// ==================================================================
// clock_gate.sv   Integrated clock gate with test enable
// ==================================================================

`default_nettype none

module clock_gate (
    input  wire logic clk,
    input  wire logic enable,
    input  wire logic test_enable,
    output logic      gclk
);

    ICGx2_ASAP7_75t_R u_icg (
        .CLK  (clk),
        .ENA  (enable),
        .SE   (test_enable),
        .GCLK (gclk)
    );

endmodule

`default_nettype wire
