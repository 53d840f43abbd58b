// ==================================================================
// cyclic_prefix.sv   Prefix buffers, clipping, rounding and DAC port
// ==================================================================

`default_nettype none

module cyclic_prefix (
    input  wire logic        clk,
    input  wire logic        rst_n,
    input  wire logic        sample_start,
    input  wire logic [1:0]  sample_tag,
    input  wire logic [47:0] sample_data,
    input  wire logic [11:0] clip_bank0,
    input  wire logic [11:0] clip_bank1,
    output logic      [39:0] dac_data,
    input  wire logic        clip_clear,
    output logic      [31:0] clip_count,
    output logic             clip_event,
    input  wire logic        test_enable
);

    // ------------------------------------------------------------------
    // Output commutator
    // ------------------------------------------------------------------

    // Lane l of IFFT output cycle t holds x[n] with n = {l[0], t[4:1], l[1], t[0]},
    // so cycles 2k and 2k+1 complete words k (lanes 0 and 2) and 16 + k
    // (lanes 1 and 3). Word k is written in cycle 2k+2, word 16 + k in 2k+3.
    logic [5:0]  write_time_q;
    logic [5:0]  write_time;
    logic [47:0] hold_q;
    logic [47:0] pending_q;
    logic [47:0] write_data_q;
    logic [4:0]  write_address_q;
    logic        write_enable_q;
    logic        write_buffer_q;
    logic [1:0]  write_tag_q;

    assign write_time = sample_start ? 6'd0 : write_time_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_time_q   <= 6'd63;
            write_buffer_q <= 1'b0;
        end else begin
            write_time_q   <= write_time + {5'd0, write_time != 6'd63};
            if (sample_start) begin
                write_buffer_q <= !write_buffer_q;
            end
        end
    end

    always_ff @(posedge clk) begin
        write_enable_q <= write_time >= 6'd1 && write_time <= 6'd32;
        hold_q         <= sample_data;
        if (write_time[0]) begin
            write_data_q    <= {sample_data[35:24], hold_q[35:24], sample_data[11:0], hold_q[11:0]};
            pending_q       <= {sample_data[47:36], hold_q[47:36], sample_data[23:12], hold_q[23:12]};
            write_address_q <= {1'b0, write_time[4:1]};
        end else begin
            write_data_q    <= pending_q;
            write_address_q <= {1'b1, write_address_q[3:0]};
        end
        if (sample_start) begin
            write_tag_q <= sample_tag;
        end
    end

    // ------------------------------------------------------------------
    // Prefix buffers, one symbol each in turn
    // ------------------------------------------------------------------

    // Reading starts once word 31, the last one written, is in.
    logic       read_launch;
    logic [5:0] read_time_q;
    logic       read_buffer_q;
    logic [1:0] read_tag_q;
    logic       reading;
    logic [4:0] read_address;

    // Words 28 to 31, then 0 to 31
    assign read_launch  = write_time_q == 6'd33;
    assign reading      = read_time_q < 6'd36;
    assign read_address = read_time_q[4:0] + 5'd28;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_time_q <= 6'd63;
        end else if (read_launch) begin
            read_time_q <= 6'd0;
        end else begin
            read_time_q <= read_time_q + {5'd0, read_time_q != 6'd63};
        end
    end

    always_ff @(posedge clk) begin
        if (read_launch) begin
            read_buffer_q <= write_buffer_q;
            read_tag_q    <= write_tag_q;
        end
    end

    logic [47:0] prefix_data [2];

    prefix_buffer u_prefix0 (
        .clk           (clk),
        .write_enable  (write_enable_q && !write_buffer_q),
        .write_address (write_address_q),
        .write_data    (write_data_q),
        .read_enable   (reading && !read_buffer_q),
        .read_address  (read_address),
        .read_data     (prefix_data[0]),
        .test_enable   (test_enable)
    );

    prefix_buffer u_prefix1 (
        .clk           (clk),
        .write_enable  (write_enable_q && write_buffer_q),
        .write_address (write_address_q),
        .write_data    (write_data_q),
        .read_enable   (reading && read_buffer_q),
        .read_address  (read_address),
        .read_data     (prefix_data[1]),
        .test_enable   (test_enable)
    );

    // ------------------------------------------------------------------
    // Clip and round
    // ------------------------------------------------------------------

    // The symbol's bank selects its clip level, taken as its first word
    // is read and held for the symbol.
    logic               clip_valid_q;
    logic               clip_active_q;
    logic               clip_buffer_q;
    logic        [11:0] clip_high_q;
    logic signed [12:0] clip_low_q;
    logic        [11:0] clip_level;
    logic signed [12:0] clip_high;

    assign clip_level = read_tag_q[1] ? clip_bank1 : clip_bank0;
    assign clip_high  = {1'b0, clip_high_q};

    always_ff @(posedge clk) begin
        clip_valid_q <= reading;
        if (read_time_q == 6'd0) begin
            clip_active_q <= read_tag_q[0];
            clip_buffer_q <= read_buffer_q;
            clip_high_q   <= clip_level;
            clip_low_q    <= 13'sd0 - {1'b0, clip_level};
        end
    end

    logic [47:0] word_data;
    logic [39:0] rounded;
    logic [3:0]  limited;

    assign word_data = clip_buffer_q ? prefix_data[1] : prefix_data[0];

    for (genvar l = 0; l < 4; l++) begin : g_sample
        logic signed [12:0] sample;
        logic signed [12:0] clipped;
        logic signed [12:0] biased;

        assign sample  = {word_data[12*l+11], word_data[12*l +: 12]};
        assign clipped = sample > clip_high ? clip_high : sample < clip_low_q ? clip_low_q : sample;
        assign limited[l] = sample > clip_high || sample < clip_low_q;
        assign biased  = clipped + 13'sd2;

        // Samples above 2045 round up to 512 and saturate
        assign rounded[10*l +: 10] = $signed(biased[12:2]) > 11'sd511 ? 10'd511 : biased[11:2];
    end

    // ------------------------------------------------------------------
    // DAC port registers
    // ------------------------------------------------------------------

    logic [39:0] sample_q;

    always_ff @(posedge clk) begin
        sample_q <= clip_valid_q && clip_active_q ? rounded : 40'd0;
        dac_data <= sample_q;
    end

    // ------------------------------------------------------------------
    // Clip counter
    // ------------------------------------------------------------------

    // A sample counts at the edge that puts it on dac_data. A clear from
    // the register block keeps the samples counted at its own edge.
    logic [3:0]  clip_flags_q;
    logic [2:0]  clip_new;
    logic [32:0] clip_sum;

    assign clip_new = {2'd0, clip_flags_q[0]} + {2'd0, clip_flags_q[1]}
                    + {2'd0, clip_flags_q[2]} + {2'd0, clip_flags_q[3]};
    assign clip_sum = {1'b0, clip_count} + {30'd0, clip_new};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            clip_flags_q <= '0;
            clip_count   <= '0;
        end else begin
            clip_flags_q <= clip_valid_q && clip_active_q ? limited : 4'd0;
            if (clip_clear) begin
                clip_count <= {29'd0, clip_new};
            end else if (clip_sum[32]) begin
                clip_count <= 32'hFFFF_FFFF;
            end else begin
                clip_count <= clip_sum[31:0];
            end
        end
    end

    // EVENTS.clip source: set at the edge that puts a limited sample on
    // dac_data, the edge at which CLIP_COUNT counts it (release 2.2).
    logic clip_event_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            clip_event_q <= 1'b0;
        end else begin
            clip_event_q <= |clip_flags_q;
        end
    end

    assign clip_event = clip_event_q;

endmodule

`default_nettype wire
