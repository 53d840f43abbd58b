// ==================================================================
// fakeram7_64x28.sv   Single-port 64x28 SRAM model
// ==================================================================

`default_nettype none

module fakeram7_64x28 (
    output logic [27:0] rd_out,
    input  wire  [27:0] wd_in,
    input  wire  [5:0]  addr_in,
    input  wire         we_in,
    input  wire         ce_in,
    input  wire         clk
);

    logic [27:0] mem [64];

    always_ff @(posedge clk) begin
        if (ce_in && we_in) begin
            mem[addr_in] <= wd_in;
        end
        if (ce_in && !we_in) begin
            rd_out <= mem[addr_in];
        end
    end

endmodule

`default_nettype wire
