// ==================================================================
// ifft_butterfly.sv   Pipelined radix-2 butterfly with twiddle multiply
// ==================================================================

`default_nettype none

module ifft_butterfly (
    input  wire logic               clk,
    input  wire logic        [23:0] upper,
    input  wire logic        [23:0] lower,
    input  wire logic signed [11:0] twiddle_re,
    input  wire logic signed [11:0] twiddle_im,
    output logic             [23:0] sum,
    output logic             [23:0] difference
);

    // ------------------------------------------------------------------
    // Twiddle multiply
    // ------------------------------------------------------------------

    logic signed [11:0] lower_re;
    logic signed [11:0] lower_im;
    logic signed [23:0] product_re;
    logic signed [23:0] product_im;

    assign lower_re = lower[11:0];
    assign lower_im = lower[23:12];

    // 512 rounds the product to the nearest multiple of 1024, ties up
    assign product_re = lower_re * twiddle_re - lower_im * twiddle_im + 24'sd512;
    assign product_im = lower_re * twiddle_im + lower_im * twiddle_re + 24'sd512;

    logic signed [12:0] rotated_re_q;
    logic signed [12:0] rotated_im_q;
    logic signed [11:0] upper_re_q;
    logic signed [11:0] upper_im_q;

    // |point| * |twiddle| stays below 2^22, so bits [22:10] hold the
    // rounded product whole.
    always_ff @(posedge clk) begin
        rotated_re_q <= product_re[22:10];
        rotated_im_q <= product_im[22:10];
        upper_re_q   <= upper[11:0];
        upper_im_q   <= upper[23:12];
    end

    // ------------------------------------------------------------------
    // Add, subtract and halve
    // ------------------------------------------------------------------

    logic signed [13:0] sum_re;
    logic signed [13:0] sum_im;
    logic signed [13:0] difference_re;
    logic signed [13:0] difference_im;

    assign sum_re        = 14'(upper_re_q) + rotated_re_q + 14'sd1;
    assign sum_im        = 14'(upper_im_q) + rotated_im_q + 14'sd1;
    assign difference_re = 14'(upper_re_q) - rotated_re_q + 14'sd1;
    assign difference_im = 14'(upper_im_q) - rotated_im_q + 14'sd1;

    // The halved results need no saturation, because no point of any
    // stage exceeds 1840 while tones stay within 1440 per component.
    assign sum        = {sum_im[12:1], sum_re[12:1]};
    assign difference = {difference_im[12:1], difference_re[12:1]};

endmodule

`default_nettype wire
