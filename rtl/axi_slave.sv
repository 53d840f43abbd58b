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
    logic   answered;
    logic   response_done;
    logic   write_q;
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
            end else if (start_write) begin
                aw_held_q <= 1'b0;
            end
            if (take_w) begin
                w_held_q <= 1'b1;
            end else if (start_write) begin
                w_held_q <= 1'b0;
            end
            if (take_ar) begin
                ar_held_q <= 1'b1;
            end else if (start_read) begin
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
    // Both reset synchronizers assert at once, so gating with them drops ready in the first
    // cycle of either reset rather than one edge later.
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
    assign start_write = (state_q == IDLE) && aw_held_q && w_held_q;
    assign start_read  = (state_q == IDLE) && ar_held_q && !(aw_held_q && w_held_q);
    assign answered    = (state_q == WAIT_CORE) && (ans_toggle == req_toggle);
    assign response_done = (axi_bvalid && axi_bready) || (axi_rvalid && axi_rready);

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

    // Transaction state; the channel of the answer survives a core reset
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_q <= 1'b0;
        end else if (start_write) begin
            write_q <= 1'b1;
        end else if (start_read) begin
            write_q <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state_q <= IDLE;
        end else begin
            case (state_q)
                IDLE: begin
                    if (start_write || start_read) begin
                        state_q <= WAIT_CORE;
                    end
                end
                WAIT_CORE: begin
                    if (!core_rst_n || answered) begin
                        state_q <= RESPOND;
                    end
                end
                RESPOND: begin
                    if (response_done) begin
                        state_q <= IDLE;
                    end
                end
                default: begin
                    state_q <= IDLE;
                end
            endcase
        end
    end

    // Responses; a core reset during the wait answers SLVERR with zero data
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            axi_bvalid <= 1'b0;
            axi_bresp  <= RESP_OKAY;
            axi_rvalid <= 1'b0;
            axi_rresp  <= RESP_OKAY;
            axi_rdata  <= '0;
        end else if (state_q == WAIT_CORE && (!core_rst_n || answered)) begin
            axi_bvalid <= write_q;
            axi_rvalid <= !write_q;
            if (!core_rst_n || ans_err) begin
                axi_bresp <= RESP_SLVERR;
                axi_rresp <= RESP_SLVERR;
            end else begin
                axi_bresp <= RESP_OKAY;
                axi_rresp <= RESP_OKAY;
            end
            if (!core_rst_n || write_q) begin
                axi_rdata <= '0;
            end else begin
                axi_rdata <= ans_rdata;
            end
        end else begin
            if (axi_bvalid && axi_bready) begin
                axi_bvalid <= 1'b0;
            end
            if (axi_rvalid && axi_rready) begin
                axi_rvalid <= 1'b0;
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
