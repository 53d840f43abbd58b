// ==================================================================
// prefix_buffer.sv   Prefix memory of one symbol, 32 sample words
// ==================================================================

`default_nettype none

module prefix_buffer (
    input  wire logic        clk,
    input  wire logic        write_enable,
    input  wire logic [4:0]  write_address,
    input  wire logic [47:0] write_data,
    input  wire logic        read_enable,
    input  wire logic [4:0]  read_address,
    output logic      [47:0] read_data,
    input  wire logic        test_enable
);

    // Each port is clocked only in cycles that use it
    logic read_clk;
    logic write_clk;

    clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_enable),
        .test_enable (test_enable),
        .gated_clk   (read_clk)
    );

    clock_gate u_write_gate (
        .clk         (clk),
        .enable      (write_enable),
        .test_enable (test_enable),
        .gated_clk   (write_clk)
    );

    logic [63:0] ram_read_data;

    // One symbol fills words 0 to 31, bits [63:48] are unused
    fakeregfile_64x64 u_ram (
        .rdata_out (ram_read_data),
        .raddr_in  ({1'b0, read_address}),
        .ren_in    (read_enable),
        .wdata_in  ({16'd0, write_data}),
        .waddr_in  ({1'b0, write_address}),
        .wen_in    (write_enable),
        .wmask_in  ({16'd0, {48{1'b1}}}),
        .rclk      (read_clk),
        .wclk      (write_clk)
    );

    assign read_data = ram_read_data[47:0];

endmodule

`default_nettype wire
