// ==================================================================
// clip_patch.sv   Logic that the clip counter ECO adds to the layout
// ==================================================================

`default_nettype none

// Register inputs are the QN pins of the release 1.1 flip-flops, so they
// arrive inverted. Register names below are those that synthesis of the
// patched RTL gives, without their module prefix.
module clip_patch (
    input  wire logic        clk,
    input  wire logic        scan_mode,

    input  wire logic        core_reset_stage_n,
    input  wire logic        axi_reset_stage_n,

    input  wire logic [47:0] prefix0_data,
    input  wire logic [47:0] prefix1_data,
    input  wire logic        clip_buffer_n,
    input  wire logic        clip_valid_n,
    input  wire logic        clip_active_n,
    input  wire logic [11:0] clip_high_n,
    input  wire logic [12:0] clip_low_n,

    input  wire logic [1:0]  state_n,
    input  wire logic        req_we_n,
    input  wire logic [11:0] req_addr_n,
    input  wire logic [31:0] rdata_next,
    output logic      [31:0] rdata_patched
);

    // ----------------------------------------------------------------
    // Resets and request decode
    // ----------------------------------------------------------------

    logic        rst_n;
    logic        axi_rst_n;
    logic        execute;
    logic        answer;
    logic        read_clip;
    logic        read_id;
    logic        write_clip;

    assign rst_n      = !core_reset_stage_n || scan_mode;
    assign axi_rst_n  = !axi_reset_stage_n || scan_mode;
    assign execute    = state_n == 2'b10;
    assign answer     = execute && rst_n && axi_rst_n;
    assign read_clip  = answer && req_we_n && ~req_addr_n == 12'h028;
    assign read_id    = answer && req_we_n && ~req_addr_n == 12'h000;
    assign write_clip = execute && !req_we_n && ~req_addr_n == 12'h028;

    // ----------------------------------------------------------------
    // Clip flags
    // ----------------------------------------------------------------

    logic        [47:0] word_data;
    logic signed [12:0] clip_high;
    logic signed [12:0] clip_low;
    logic        [3:0]  limited;

    assign word_data = clip_buffer_n ? prefix0_data : prefix1_data;
    assign clip_high = {1'b0, ~clip_high_n};
    assign clip_low  = ~clip_low_n;

    for (genvar l = 0; l < 4; l++) begin : g_sample
        logic signed [12:0] sample;

        assign sample     = {word_data[12*l+11], word_data[12*l +: 12]};
        assign limited[l] = sample > clip_high || sample < clip_low;
    end

    // ----------------------------------------------------------------
    // Counter, read stage and clear
    // ----------------------------------------------------------------

    logic [3:0]  clip_flags_q;
    logic [31:0] clip_count;
    logic [31:0] clip_count_q;
    logic        clip_clear;
    logic [2:0]  clip_new;
    logic [32:0] clip_sum;

    assign clip_new = {2'd0, clip_flags_q[0]} + {2'd0, clip_flags_q[1]}
                    + {2'd0, clip_flags_q[2]} + {2'd0, clip_flags_q[3]};
    assign clip_sum = {1'b0, clip_count} + {30'd0, clip_new};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            clip_flags_q <= '0;
            clip_count   <= '0;
            clip_count_q <= '0;
            clip_clear   <= 1'b0;
        end else begin
            clip_flags_q <= !clip_valid_n && !clip_active_n ? limited : 4'd0;
            if (clip_clear) begin
                clip_count <= {29'd0, clip_new};
            end else if (clip_sum[32]) begin
                clip_count <= 32'hFFFF_FFFF;
            end else begin
                clip_count <= clip_sum[31:0];
            end
            clip_count_q <= clip_count;
            clip_clear   <= write_clip;
        end
    end

    // ----------------------------------------------------------------
    // Read data
    // ----------------------------------------------------------------

    // The old read multiplexer gives 0 at 0x028 and 0x444D5401 at 0x000,
    // so the new values are ORed in and bits [1:0] of ID are turned over.
    logic [31:0] rdata_id;

    always_comb begin
        rdata_id      = rdata_next;
        rdata_id[0]   = rdata_next[0] && !read_id;
        rdata_id[1]   = rdata_next[1] || read_id;
        rdata_patched = rdata_id | (read_clip ? clip_count_q : 32'd0);
    end

endmodule

`default_nettype wire
