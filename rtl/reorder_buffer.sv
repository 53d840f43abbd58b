// ==================================================================
// reorder_buffer.sv   Tone reorder memory, two tone fields per word
// ==================================================================

`default_nettype none

module reorder_buffer (
    input  wire logic        clk,
    input  wire logic        write_enable,
    input  wire logic [5:0]  write_address,
    input  wire logic [1:0]  write_fields,
    input  wire logic [23:0] write_data,
    input  wire logic        read_enable,
    input  wire logic [5:0]  read_address,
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
    logic [63:0] ram_write_mask;

    // Field f is bits [24f+23:24f], bits [63:48] are unused
    assign ram_write_mask = {16'd0, {24{write_fields[1]}}, {24{write_fields[0]}}};

    fakeregfile_64x64 u_ram (
        .rdata_out (ram_read_data),
        .raddr_in  (read_address),
        .ren_in    (read_enable),
        .wdata_in  ({16'd0, write_data, write_data}),
        .waddr_in  (write_address),
        .wen_in    (write_enable),
        .wmask_in  (ram_write_mask),
        .rclk      (read_clk),
        .wclk      (write_clk)
    );

    assign read_data = ram_read_data[47:0];

endmodule

`default_nettype wire
