// ==================================================================
// fakeregfile_64x64.sv   1R1W 64x64 register file model
// ==================================================================

`default_nettype none

module fakeregfile_64x64 (
    output logic [63:0] rdata_out,
    input  wire  [5:0]  raddr_in,
    input  wire         ren_in,
    input  wire  [63:0] wdata_in,
    input  wire  [5:0]  waddr_in,
    input  wire         wen_in,
    input  wire  [63:0] wmask_in,
    input  wire         rclk,
    input  wire         wclk
);

    logic [63:0] mem [64];

    always_ff @(posedge wclk) begin
        if (wen_in) begin
            mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

    always_ff @(posedge rclk) begin
        if (ren_in) begin
            rdata_out <= mem[raddr_in];
        end
    end

endmodule

`default_nettype wire
