// ==================================================================
// elastic_buffer.sv   Two-clock elastic buffer macro wrapper
// ==================================================================

`default_nettype none

module elastic_buffer (
    input  wire logic        write_clk,
    input  wire logic [4:0]  write_addr,
    input  wire logic        write_enable,
    input  wire logic [33:0] write_data,
    input  wire logic [33:0] write_mask,

    input  wire logic        read_clk,
    input  wire logic [4:0]  read_addr,
    input  wire logic        read_enable,
    output logic      [33:0] read_data,

    input  wire logic        test_enable
);

    // Bits 45:34 of every entry are spare: written as zero and never read.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [45:0] ram_read_data;
    /* verilator lint_on UNUSEDSIGNAL */

    // The read port is clocked only in cycles that read. The write port
    // stays free, since the host writes in nearly every cycle.
    logic read_clk_gated;

    clock_gate u_read_gate (
        .clk         (read_clk),
        .enable      (read_enable),
        .test_enable (test_enable),
        .gated_clk   (read_clk_gated)
    );

    fakeregfile_32x46 u_ram (
        .rdata_out (ram_read_data),
        .raddr_in  (read_addr),
        .ren_in    (read_enable),
        .wdata_in  ({12'd0, write_data}),
        .waddr_in  (write_addr),
        .wen_in    (write_enable),
        .wmask_in  ({12'd0, write_mask}),
        .rclk      (read_clk_gated),
        .wclk      (write_clk)
    );

    assign read_data = ram_read_data[33:0];

endmodule

`default_nettype wire
