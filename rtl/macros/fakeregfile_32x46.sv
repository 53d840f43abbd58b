// ==================================================================
// fakeregfile_32x46.sv   Two-clock 32x46 register file model
// ==================================================================

`default_nettype none

module fakeregfile_32x46 (
    output logic [45:0] rdata_out,
    input  wire  [4:0]  raddr_in,
    input  wire         ren_in,
    input  wire  [45:0] wdata_in,
    input  wire  [4:0]  waddr_in,
    input  wire         wen_in,
    input  wire  [45:0] wmask_in,
    input  wire         rclk,
    input  wire         wclk
);

    logic [45:0] mem [32];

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
