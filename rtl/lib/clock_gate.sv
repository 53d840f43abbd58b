// ==================================================================
// clock_gate.sv   Latch-based clock gate with test enable
// ==================================================================

`default_nettype none

module clock_gate (
    input  wire logic clk,
    input  wire logic enable,
    input  wire logic test_enable,
    output logic      gated_clk
);

    // The enable is taken while clk is low and held while it is high, so
    // gated_clk carries whole high phases only.
    logic enable_latched;

    always_latch begin
        if (!clk) begin
            enable_latched = enable || test_enable;
        end
    end

    assign gated_clk = clk && enable_latched;

endmodule

`default_nettype wire
