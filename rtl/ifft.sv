// ==================================================================
// ifft.sv   128-point radix-2 inverse FFT, four points per cycle
// ==================================================================

`default_nettype none

module ifft (
    input  wire logic        clk,
    input  wire logic        rst_n,
    input  wire logic        in_start,
    input  wire logic [1:0]  in_tag,
    input  wire logic [95:0] in_data,
    output logic             out_start,
    output logic      [1:0]  out_tag,
    output logic      [47:0] out_data
);

    // ------------------------------------------------------------------
    // Stages 1 and 2 within the cycle's four points
    // ------------------------------------------------------------------

    function automatic logic [11:0] halve(
        input logic signed [11:0] a,
        input logic signed [11:0] b,
        input logic               subtract
    );
        logic signed [12:0] total;
        total = subtract ? a - b + 13'sd1 : a + b + 13'sd1;
        return total[12:1];
    endfunction

    logic [11:0] point_re [4];
    logic [11:0] point_im [4];
    logic [11:0] first_re_q [4];
    logic [11:0] first_im_q [4];
    logic [95:0] second;

    for (genvar l = 0; l < 4; l++) begin : g_lane
        assign point_re[l] = in_data[24*l +: 12];
        assign point_im[l] = in_data[24*l+12 +: 12];
    end

    // Stage 1 twiddle is 1
    always_ff @(posedge clk) begin
        for (int g = 0; g < 2; g++) begin
            first_re_q[2*g]   <= halve(point_re[2*g], point_re[2*g+1], 1'b0);
            first_im_q[2*g]   <= halve(point_im[2*g], point_im[2*g+1], 1'b0);
            first_re_q[2*g+1] <= halve(point_re[2*g], point_re[2*g+1], 1'b1);
            first_im_q[2*g+1] <= halve(point_im[2*g], point_im[2*g+1], 1'b1);
        end
    end

    // Stage 2 twiddle is 1 for lanes 0 and 2, j for lanes 1 and 3
    assign second[11:0]  = halve(first_re_q[0], first_re_q[2], 1'b0);
    assign second[23:12] = halve(first_im_q[0], first_im_q[2], 1'b0);
    assign second[59:48] = halve(first_re_q[0], first_re_q[2], 1'b1);
    assign second[71:60] = halve(first_im_q[0], first_im_q[2], 1'b1);
    assign second[35:24] = halve(first_re_q[1], first_im_q[3], 1'b1);
    assign second[47:36] = halve(first_im_q[1], first_re_q[3], 1'b0);
    assign second[83:72] = halve(first_re_q[1], first_im_q[3], 1'b0);
    assign second[95:84] = halve(first_im_q[1], first_re_q[3], 1'b1);

    logic       first_start_q;
    logic [1:0] first_tag_q;

    always_ff @(posedge clk) begin
        first_start_q <= in_start;
        if (in_start) begin
            first_tag_q <= in_tag;
        end
    end

    // ------------------------------------------------------------------
    // Stages 3 to 7 across cycles
    // ------------------------------------------------------------------

    logic        stage_start [3:8];
    logic [1:0]  stage_tag [3:8];
    logic [95:0] stage_data [3:8];

    assign stage_start[3] = first_start_q;
    assign stage_tag[3]   = first_tag_q;
    assign stage_data[3]  = second;

    for (genvar s = 3; s <= 7; s++) begin : g_stage
        ifft_stage #(
            .STAGE (s)
        ) u_stage (
            .clk       (clk),
            .rst_n     (rst_n),
            .in_start  (stage_start[s]),
            .in_tag    (stage_tag[s]),
            .in_data   (stage_data[s]),
            .out_start (stage_start[s+1]),
            .out_tag   (stage_tag[s+1]),
            .out_data  (stage_data[s+1])
        );
    end

    // ------------------------------------------------------------------
    // Real parts out
    // ------------------------------------------------------------------

    // Lane l of output cycle t holds x[n] with n = {l[0], t[4:1], l[1], t[0]}
    always_ff @(posedge clk) begin
        for (int l = 0; l < 4; l++) begin
            out_data[12*l +: 12] <= stage_data[8][24*l +: 12];
        end
        out_start <= stage_start[8];
        if (stage_start[8]) begin
            out_tag <= stage_tag[8];
        end
    end

endmodule

`default_nettype wire
