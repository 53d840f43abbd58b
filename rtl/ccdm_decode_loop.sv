// ==================================================================
// ccdm_decode_loop.sv   Three-stage arithmetic decode loop, three blocks
// ==================================================================

`default_nettype none

module ccdm_decode_loop (
    input  wire logic             clk,
    input  wire logic             rst_n,
    // The count of letter 7 is implied, because the counts sum to 64.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire logic [55:0]      comp_counts,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire logic [7:0]       comp_k,
    input  wire logic             staged,
    input  wire logic             go,
    input  wire logic             advance,
    input  wire logic [2:0][23:0] first_value,
    input  wire logic [5:0]       window,
    input  wire logic             sign,
    output logic                  load_triple,
    output logic      [1:0]       window_block,
    output logic      [7:0]       window_position,
    output logic      [1:0]       sign_block,
    output logic      [5:0]       sign_step,
    output logic                  amp_valid,
    output logic      [4:0]       amp,
    output logic                  running
);

    // The three stages form a ring of three slots, one block in each, so a
    // block steps once in three moves. All slots move together, on advance
    // or while the output slot is empty. A new block enters where a slot
    // leaves stage 3 empty or after its last step.

    localparam logic [24:0] SPAN_START  = 25'h100_0000;
    localparam logic [23:0] RECIP_START = 24'h04_0000;

    // ------------------------------------------------------------------
    // Slot registers
    // ------------------------------------------------------------------

    logic            valid1_q;
    logic [1:0]      block1_q;
    logic [5:0]      step1_q;
    logic [24:0]     span1_q;
    logic [23:0]     value1_q;
    logic [7:1][6:0] prefix1_q;
    logic [23:0]     recip1_q;
    logic [7:0]      position1_q;

    logic            valid2_q;
    logic [1:0]      block2_q;
    logic [5:0]      step2_q;
    logic [23:0]     quotient2_q;
    logic [23:0]     value2_q;
    logic [24:0]     below2_q;
    logic [7:1][6:0] prefix2_q;
    logic [7:1]      last2_q;
    logic [7:0]      position2_q;
    logic            sign2_q;

    logic            valid3_q;
    logic [1:0]      block3_q;
    logic [5:0]      step3_q;
    logic [23:0]     kept3_q;
    logic [24:0]     next3_q;
    logic [7:1]      above3_q;
    logic [7:1][6:0] prefix3_q;
    logic [7:0]      position3_q;
    logic [4:0]      amp3_q;

    logic [1:0]       inject_q;
    logic [2:1][23:0] first_value_q;

    // ------------------------------------------------------------------
    // Ring control
    // ------------------------------------------------------------------

    logic move;
    logic continue3;
    logic inject;
    logic start;

    assign move        = advance || !valid3_q;
    assign continue3   = valid3_q && (step3_q != 6'd63);
    assign start       = !continue3 && (inject_q == 2'd0) && staged && go;
    assign inject      = !continue3 && ((inject_q != 2'd0) || (staged && go));
    assign load_triple = move && start;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            inject_q <= '0;
        end else if (move && inject) begin
            inject_q <= (inject_q == 2'd2) ? 2'd0 : inject_q + 2'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (load_triple) begin
            first_value_q[1] <= first_value[1];
            first_value_q[2] <= first_value[2];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid1_q <= 1'b0;
            valid2_q <= 1'b0;
            valid3_q <= 1'b0;
        end else if (move) begin
            valid1_q <= continue3 || inject;
            valid2_q <= valid1_q;
            valid3_q <= valid2_q;
        end
    end

    // ------------------------------------------------------------------
    // Block start values
    // ------------------------------------------------------------------

    logic [6:0][6:0] count;
    logic [6:0]      count_01;
    logic [6:0]      count_23;
    logic [6:0]      count_45;
    logic [6:0]      count_456;
    logic [7:1][6:0] count_prefix;
    logic [7:1][6:0] start_prefix_q;
    logic [23:0]     start_value;
    logic [23:0]     value_mask;

    // The composition changes only while the lane is stopped and empty,
    // so its prefix sums are registered here, away from the loop. The
    // sums form a tree three adders deep.
    assign count     = comp_counts[48:0];
    assign count_01  = count[0] + count[1];
    assign count_23  = count[2] + count[3];
    assign count_45  = count[4] + count[5];
    assign count_456 = count_45 + count[6];

    assign count_prefix[1] = count[0];
    assign count_prefix[2] = count_01;
    assign count_prefix[3] = count_01 + count[2];
    assign count_prefix[4] = count_01 + count_23;
    assign count_prefix[5] = count_prefix[4] + count[4];
    assign count_prefix[6] = count_prefix[4] + count_45;
    assign count_prefix[7] = count_prefix[4] + count_456;

    always_ff @(posedge clk) begin
        start_prefix_q <= count_prefix;
    end

    // Shaped bits at or beyond k read as zero.
    always_comb begin
        for (int i = 0; i < 24; i++) begin
            value_mask[23 - i] = (comp_k > 8'(i));
        end
    end

    always_comb begin
        case (inject_q)
            2'd1:    start_value = first_value_q[1] & value_mask;
            2'd2:    start_value = first_value_q[2] & value_mask;
            default: start_value = first_value[0] & value_mask;
        endcase
    end

    // ------------------------------------------------------------------
    // Stage 1: quotient q = R * RECIP[r] >> 24
    // ------------------------------------------------------------------

    // The low half of the product only carries into the quotient.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [47:0]     product1;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [23:0]     quotient1;
    logic [6:0]      remaining1;
    logic [7:1]      last1;
    logic [24:0]     below1;

    // R is 2^24 or below; at 2^24 the low product is zero and q is RECIP.
    assign product1   = span1_q[23:0] * recip1_q;
    assign quotient1  = product1[47:24] | (span1_q[24] ? recip1_q : 24'd0);
    assign remaining1 = 7'd64 - {1'b0, step1_q};
    assign below1     = {1'b0, value1_q} - span1_q;

    // Letters past the last one with a count have C_j equal to r.
    always_comb begin
        for (int j = 1; j < 8; j++) begin
            last1[j] = (prefix1_q[j] == remaining1);
        end
    end

    always_ff @(posedge clk) begin
        if (move) begin
            block2_q    <= block1_q;
            step2_q     <= step1_q;
            quotient2_q <= quotient1;
            value2_q    <= value1_q;
            below2_q    <= below1;
            prefix2_q   <= prefix1_q;
            last2_q     <= last1;
            position2_q <= position1_q;
            sign2_q     <= sign;
        end
    end

    // ------------------------------------------------------------------
    // Stage 2: compare V with every boundary and select
    // ------------------------------------------------------------------

    // D_j = V - q * C_j, or V - R where C_j = r. A boundary below r is
    // under 2^24, so 25 bits hold D_j with its sign.
    logic [8:0][24:0] difference;
    logic [7:1]       above;
    logic [7:0]       pick;
    logic [23:0]      kept2;
    logic [24:0]      next2;
    logic [2:0]       letter2;

    always_comb begin
        difference[0] = {1'b0, value2_q};
        for (int j = 1; j < 8; j++) begin
            difference[j] = {1'b0, value2_q} - 25'(quotient2_q * prefix2_q[j][5:0]);
        end
        difference[8] = below2_q;
    end

    always_comb begin
        for (int j = 1; j < 8; j++) begin
            above[j] = !last2_q[j] && !difference[j][24];
        end
        pick[0] = !above[1];
        for (int j = 1; j < 7; j++) begin
            pick[j] = above[j] && !above[j + 1];
        end
        pick[7] = above[7];
    end

    always_comb begin
        kept2 = '0;
        next2 = '0;
        for (int j = 0; j < 8; j++) begin
            kept2 = kept2 | ({24{pick[j]}} & difference[j][23:0]);
        end
        for (int j = 0; j < 7; j++) begin
            next2 = next2 | ({25{pick[j]}} & (last2_q[j + 1] ? below2_q : difference[j + 1]));
        end
        next2 = next2 | ({25{pick[7]}} & below2_q);
    end

    assign letter2 = {pick[4] || pick[5] || pick[6] || pick[7],
                      pick[2] || pick[3] || pick[6] || pick[7],
                      pick[1] || pick[3] || pick[5] || pick[7]};

    always_ff @(posedge clk) begin
        if (move) begin
            block3_q    <= block2_q;
            step3_q     <= step2_q;
            kept3_q     <= kept2;
            next3_q     <= next2;
            above3_q    <= above;
            prefix3_q   <= prefix2_q;
            position3_q <= position2_q;
        end
    end

    // A negative amplitude -(2a+1) is the letter inverted, with a low 1.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            amp3_q <= '0;
        end else if (move) begin
            amp3_q <= {sign2_q, letter2 ^ {3{sign2_q}}, 1'b1};
        end
    end

    // ------------------------------------------------------------------
    // Stage 3: width and renormalization
    // ------------------------------------------------------------------

    logic [24:0]     width3;
    logic [2:0]      shift3;
    logic [5:0]      fresh3;
    logic [24:0]     span_next;
    logic [23:0]     value_next;
    logic [7:1][6:0] prefix_next;
    logic [7:0]      position_next;
    logic [9:0]      rest3;
    logic [23:0]     recip_next;

    // The width is at least 2^17, so at most six shifts are needed.
    assign width3 = {1'b0, kept3_q} - next3_q;

    always_comb begin
        if (width3[24] || width3[23]) begin
            shift3 = 3'd0;
        end else if (width3[22]) begin
            shift3 = 3'd1;
        end else if (width3[21]) begin
            shift3 = 3'd2;
        end else if (width3[20]) begin
            shift3 = 3'd3;
        end else if (width3[19]) begin
            shift3 = 3'd4;
        end else if (width3[18]) begin
            shift3 = 3'd5;
        end else begin
            shift3 = 3'd6;
        end
    end

    // The position counts shaped bits taken after the first 24. Bits at or
    // beyond k read as zero; the first bit of the window enters V first.
    assign rest3 = {2'b0, comp_k} - 10'd24 - {2'b0, position3_q};

    always_comb begin
        for (int m = 0; m < 6; m++) begin
            fresh3[5 - m] = window[m] && !rest3[9] && (rest3 > 10'(m));
        end
    end

    assign value_next    = 24'(({kept3_q, fresh3} << shift3) >> 6);
    assign span_next     = width3 << shift3;
    assign position_next = (&position3_q[7:6]) ? position3_q : position3_q + {5'd0, shift3};

    always_comb begin
        for (int j = 1; j < 8; j++) begin
            prefix_next[j] = prefix3_q[j] - {6'd0, !above3_q[j]};
        end
    end

    ccdm_reciprocal u_reciprocal (
        .remaining  (~step3_q),
        .reciprocal (recip_next)
    );

    always_ff @(posedge clk) begin
        if (move) begin
            if (continue3) begin
                block1_q    <= block3_q;
                step1_q     <= step3_q + 6'd1;
                span1_q     <= span_next;
                value1_q    <= value_next;
                prefix1_q   <= prefix_next;
                recip1_q    <= recip_next;
                position1_q <= position_next;
            end else begin
                block1_q    <= inject_q;
                step1_q     <= '0;
                span1_q     <= SPAN_START;
                value1_q    <= start_value;
                prefix1_q   <= start_prefix_q;
                recip1_q    <= RECIP_START;
                position1_q <= '0;
            end
        end
    end

    // ------------------------------------------------------------------
    // Input reads and outputs
    // ------------------------------------------------------------------

    assign window_block    = block3_q;
    assign window_position = position3_q;
    assign sign_block      = block1_q;
    assign sign_step       = step1_q;
    assign amp_valid       = valid3_q;
    assign amp             = amp3_q;
    assign running         = valid1_q || valid2_q || valid3_q;

endmodule

`default_nettype wire
