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
    output logic      [27:0] rdata
);

    fakeram7_64x28 u_ram (
        .clk     (clk),
        .ce_in   (enable),
        .we_in   (write),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
    );

endmodule

`default_nettype wire
