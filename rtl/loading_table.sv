// ==================================================================
// loading_table.sv   Tone list memory, one 64x28 macro
// ==================================================================

`default_nettype none

module loading_table (
    input  wire logic        clk,
    input  wire logic        enable,
    input  wire logic        write,
    input  wire logic [5:0]  addr,
    input  wire logic [27:0] wdata,
    output logic      [27:0] rdata,
    input  wire logic        test_enable
);

    logic clk_gated;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (test_enable),
        .gated_clk   (clk_gated)
    );

    fakeram7_64x28 u_ram (
        .clk     (clk_gated),
        .ce_in   (enable),
        .we_in   (write),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
    );

endmodule

`default_nettype wire
