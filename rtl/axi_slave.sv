// ==================================================================
// axi_slave.sv   AXI4-Lite slave and request port toward core
// ==================================================================

`default_nettype none

module axi_slave (
    input  wire logic        clk,
    input  wire logic        rst_n,
    input  wire logic        core_rst_n,

    input  wire logic [11:0] axi_awaddr,
    input  wire logic        axi_awvalid,
    output logic             axi_awready,
    input  wire logic [31:0] axi_wdata,
    input  wire logic [3:0]  axi_wstrb,
    input  wire logic        axi_wvalid,
    output logic             axi_wready,
    output logic [1:0]       axi_bresp,
    output logic             axi_bvalid,
    input  wire logic        axi_bready,
    input  wire logic [11:0] axi_araddr,
    input  wire logic        axi_arvalid,
    output logic             axi_arready,
    output logic [31:0]      axi_rdata,
    output logic [1:0]       axi_rresp,
    output logic             axi_rvalid,
    input  wire logic        axi_rready,
    output logic             irq,

    output logic             req_toggle,
    output logic             req_we,
    output logic [11:0]      req_addr,
    output logic [31:0]      req_wdata,
    output logic [3:0]       req_wstrb,
    input  wire logic        ans_toggle,
    input  wire logic [31:0] ans_rdata,
    input  wire logic        ans_err,
    input  wire logic        irq_core,
    input  wire logic        swap_pending,
    input  wire logic        test_enable
);

    localparam logic [1:0] RESP_OKAY   = 2'b00;
    localparam logic [1:0] RESP_SLVERR = 2'b10;

    typedef enum logic [1:0] {
        IDLE,
        WAIT_CORE,
        RESPOND
    } state_t;

    // Either reset clears the request side, so that no answer from before a reset is sent.
    logic   clear;
    state_t state_q;
    logic   aw_held_q;
    logic   w_held_q;
    logic   ar_held_q;
    logic   [11:0] aw_addr_q;
    logic   [31:0] w_data_q;
    logic   [3:0]  w_strb_q;
    logic   [11:0] ar_addr_q;
    logic   take_aw;
    logic   take_w;
    logic   take_ar;
    logic   start_write;
    logic   start_read;
    logic   cancel_write;
    logic   cancel_read;
    logic   answered;
    logic   answer_write;
    logic   answer_read;
    logic   b_next;
    logic   r_next;
    state_t state_next;
    logic   write_next;
    logic   both_next;
    logic   write_q;
    logic   both_q;
    logic   [1:0]  resp_next;
    logic   [31:0] rdata_next;
    logic   awready_q;
    logic   wready_q;
    logic   arready_q;
    logic   aw_shadow;
    logic   ar_shadow;
    logic   aw_allowed;
    logic   ar_allowed;

    assign clear = !rst_n || !core_rst_n;

    // Address and data capture
    assign take_aw = axi_awvalid && axi_awready;
    assign take_w  = axi_wvalid && axi_wready;
    assign take_ar = axi_arvalid && axi_arready;

    // Held halves survive a core reset, so that every accepted request is answered.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            aw_held_q <= 1'b0;
            w_held_q  <= 1'b0;
            ar_held_q <= 1'b0;
        end else begin
            if (take_aw) begin
                aw_held_q <= 1'b1;
            end else if (start_write || cancel_write) begin
                aw_held_q <= 1'b0;
            end
            if (take_w) begin
                w_held_q <= 1'b1;
            end else if (start_write || cancel_write) begin
                w_held_q <= 1'b0;
            end
            if (take_ar) begin
                ar_held_q <= 1'b1;
            end else if (start_read || cancel_read) begin
                ar_held_q <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (take_aw) begin
            aw_addr_q <= axi_awaddr;
        end
        if (take_ar) begin
            ar_addr_q <= axi_araddr;
        end
    end

    logic data_clk;

    clock_gate u_data_gate (
        .clk         (clk),
        .enable      (take_w),
        .test_enable (test_enable),
        .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
        w_data_q <= axi_wdata;
        w_strb_q <= axi_wstrb;
    end

    // The shadow list, length and clip level are not accepted while a swap is pending. A read
    // waits behind any part of a write, which may be the swap request itself.
    assign aw_shadow  = (axi_awaddr[11:8] == 4'h1) || (axi_awaddr == 12'h018) || (axi_awaddr == 12'h01C);
    assign ar_shadow  = (axi_araddr[11:8] == 4'h1) || (axi_araddr == 12'h018) || (axi_araddr == 12'h01C);
    assign aw_allowed = axi_awvalid && !(aw_shadow && swap_pending);
    assign ar_allowed = axi_arvalid && !(ar_shadow && swap_pending);

    // Ready outputs are registered, since the port budgets leave no time for a path from valid,
    // so ready follows a valid address by one cycle.
    // Both synchronized resets fall right after an axi edge, so gating with them drops ready
    // from the first edge of either reset rather than one edge later.
    always_ff @(posedge clk) begin
        if (clear) begin
            awready_q <= 1'b0;
            wready_q  <= 1'b0;
            arready_q <= 1'b0;
        end else begin
            awready_q <= (state_q == IDLE) && !start_write && !start_read && !aw_held_q && !take_aw && aw_allowed;
            wready_q  <= (state_q == IDLE) && !start_write && !start_read && !w_held_q && !take_w;
            arready_q <= (state_q == IDLE) && !start_write && !start_read && !ar_held_q && !take_ar && ar_allowed
                         && !aw_held_q && !take_aw && !w_held_q && !take_w;
        end
    end

    assign axi_awready = awready_q && rst_n && core_rst_n;
    assign axi_wready  = wready_q && rst_n && core_rst_n;
    assign axi_arready = arready_q && rst_n && core_rst_n;

    // A complete write goes ahead of a held read
    assign start_write = (state_q == IDLE) && aw_held_q && w_held_q && core_rst_n;
    assign start_read  = (state_q == IDLE) && ar_held_q && !(aw_held_q && w_held_q) && core_rst_n;
    assign answered    = (state_q == WAIT_CORE) && (ans_toggle == req_toggle);

    // While core is in reset, complete requests still held are answered at once, on both
    // channels independently of the transaction in hand.
    assign cancel_write = !core_rst_n && aw_held_q && w_held_q;
    assign cancel_read  = !core_rst_n && ar_held_q;

    // Request toward core, clocked only when it changes, by one gate for
    // the control and address and one for the data
    logic [1:0] request_clk;

    for (genvar part = 0; part < 2; part++) begin : g_request
        clock_gate u_request_gate (
            .clk         (clk),
            .enable      (clear || start_write || start_read),
            .test_enable (test_enable),
            .gated_clk   (request_clk[part])
        );
    end

    always_ff @(posedge request_clk[0]) begin
        if (clear) begin
            req_toggle <= 1'b0;
            req_we     <= 1'b0;
            req_addr   <= '0;
            req_wstrb  <= '0;
        end else if (start_write) begin
            req_toggle <= !req_toggle;
            req_we     <= 1'b1;
            req_addr   <= aw_addr_q;
            req_wstrb  <= w_strb_q;
        end else if (start_read) begin
            req_toggle <= !req_toggle;
            req_we     <= 1'b0;
            req_addr   <= ar_addr_q;
            req_wstrb  <= '0;
        end
    end

    always_ff @(posedge request_clk[1]) begin
        if (clear) begin
            req_wdata <= '0;
        end else if (start_write) begin
            req_wdata <= w_data_q;
        end else if (start_read) begin
            req_wdata <= '0;
        end
    end

    // Transaction state and response valids
    // RESPOND owes a response on the channel of write_q, or on both channels with both_q.
    // The valids are registered from the next state, so RESPOND always offers what it owes.
    assign answer_write = (state_q == WAIT_CORE) && write_q && (answered || !core_rst_n);
    assign answer_read  = (state_q == WAIT_CORE) && !write_q && (answered || !core_rst_n);

    assign b_next = (state_q == RESPOND && (write_q || both_q) && !(axi_bvalid && axi_bready))
                    || answer_write || cancel_write;
    assign r_next = (state_q == RESPOND && (!write_q || both_q) && !(axi_rvalid && axi_rready))
                    || answer_read || cancel_read;

    always_comb begin
        if (b_next || r_next) begin
            state_next = RESPOND;
        end else if (state_q == WAIT_CORE || start_write || start_read) begin
            state_next = WAIT_CORE;
        end else begin
            state_next = IDLE;
        end

        both_next = b_next && r_next;
        if (b_next || start_write) begin
            write_next = 1'b1;
        end else if (r_next || start_read) begin
            write_next = 1'b0;
        end else begin
            write_next = write_q;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state_q    <= IDLE;
            write_q    <= 1'b0;
            both_q     <= 1'b0;
            axi_bvalid <= 1'b0;
            axi_rvalid <= 1'b0;
        end else begin
            state_q    <= state_next;
            write_q    <= write_next;
            both_q     <= both_next;
            axi_bvalid <= (state_next == RESPOND) && (write_next || both_next);
            axi_rvalid <= (state_next == RESPOND) && (!write_next || both_next);
        end
    end

    // A response loads its fields as its valid rises, SLVERR with zero data while core is in
    // reset. The fields of a response already valid are kept until it is taken.
    assign resp_next  = (!core_rst_n || ans_err) ? RESP_SLVERR : RESP_OKAY;
    assign rdata_next = (core_rst_n && answered && !write_q) ? ans_rdata : '0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            axi_bresp <= RESP_OKAY;
            axi_rresp <= RESP_OKAY;
            axi_rdata <= '0;
        end else if ((b_next && !axi_bvalid) || (r_next && !axi_rvalid)) begin
            if (!axi_bvalid) begin
                axi_bresp <= resp_next;
            end
            if (!axi_rvalid) begin
                axi_rresp <= resp_next;
                axi_rdata <= rdata_next;
            end
        end
    end

    // Interrupt
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            irq <= 1'b0;
        end else begin
            irq <= irq_core && core_rst_n;
        end
    end

endmodule

`default_nettype wire
