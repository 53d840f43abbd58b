// ==================================================================
// tb_axi_slave.sv   AXI slave unit testbench with channel orderings
// ==================================================================

`timescale 1ps/1fs
`default_nettype none

module tb_axi_slave;

    // ------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------

    localparam int          HALF_PERIOD_PS = 1250;
    localparam int          RESET_CYCLES   = 40;
    localparam int          RANDOM_COUNT   = 3000;
    localparam int          LIMIT_CYCLES   = 200000;
    localparam logic [11:0] ERROR_ADDR     = 12'h0FC;

    localparam logic [1:0] OKAY   = 2'b00;
    localparam logic [1:0] SLVERR = 2'b10;

    // ------------------------------------------------------------------
    // Clock and resets
    // ------------------------------------------------------------------

    logic clk        = 1'b0;
    logic rst_n      = 1'b0;
    logic core_rst_n = 1'b0;

    always #(HALF_PERIOD_PS) clk = !clk;

    // ------------------------------------------------------------------
    // Slave
    // ------------------------------------------------------------------

    logic [11:0] axi_awaddr  = '0;
    logic        axi_awvalid = 1'b0;
    logic        axi_awready;
    logic [31:0] axi_wdata   = '0;
    logic [3:0]  axi_wstrb   = '0;
    logic        axi_wvalid  = 1'b0;
    logic        axi_wready;
    logic [1:0]  axi_bresp;
    logic        axi_bvalid;
    logic        axi_bready  = 1'b0;
    logic [11:0] axi_araddr  = '0;
    logic        axi_arvalid = 1'b0;
    logic        axi_arready;
    logic [31:0] axi_rdata;
    logic [1:0]  axi_rresp;
    logic        axi_rvalid;
    logic        axi_rready  = 1'b0;
    logic        irq;
    logic        req_toggle;
    logic        req_we;
    logic [11:0] req_addr;
    logic [31:0] req_wdata;
    logic [3:0]  req_wstrb;
    logic        ans_toggle  = 1'b0;
    logic [31:0] ans_rdata   = '0;
    logic        ans_err     = 1'b0;
    logic        swap_pending = 1'b0;

    axi_slave u_axi_slave (
        .clk          (clk),
        .rst_n        (rst_n),
        .core_rst_n   (core_rst_n),
        .axi_awaddr   (axi_awaddr),
        .axi_awvalid  (axi_awvalid),
        .axi_awready  (axi_awready),
        .axi_wdata    (axi_wdata),
        .axi_wstrb    (axi_wstrb),
        .axi_wvalid   (axi_wvalid),
        .axi_wready   (axi_wready),
        .axi_bresp    (axi_bresp),
        .axi_bvalid   (axi_bvalid),
        .axi_bready   (axi_bready),
        .axi_araddr   (axi_araddr),
        .axi_arvalid  (axi_arvalid),
        .axi_arready  (axi_arready),
        .axi_rdata    (axi_rdata),
        .axi_rresp    (axi_rresp),
        .axi_rvalid   (axi_rvalid),
        .axi_rready   (axi_rready),
        .irq          (irq),
        .req_toggle   (req_toggle),
        .req_we       (req_we),
        .req_addr     (req_addr),
        .req_wdata    (req_wdata),
        .req_wstrb    (req_wstrb),
        .ans_toggle   (ans_toggle),
        .ans_rdata    (ans_rdata),
        .ans_err      (ans_err),
        .irq_core     (1'b0),
        .swap_pending (swap_pending),
        .test_enable  (1'b0)
    );

    // ------------------------------------------------------------------
    // Scoreboard
    // ------------------------------------------------------------------

    typedef struct {
        bit          write;
        logic [11:0] addr;
        logic [31:0] data;
        logic [3:0]  strb;
    } request_t;

    typedef struct {
        bit          write;
        logic [1:0]  resp;
        logic [31:0] data;
    } response_t;

    request_t  expected_requests  [$];
    response_t expected_responses [$];

    string       test_case     = "reset";
    int          errors        = 0;
    int          issued        = 0;
    int          requests      = 0;
    int          responses     = 0;
    longint      edge_count    = 0;
    longint      aw_edge       = -1;
    longint      w_edge        = -1;
    longint      ar_edge       = -1;
    longint      start_edge    = -1;
    longint      write_edge    = -1;
    int          aw_taken      = 0;
    int          w_taken       = 0;
    int          writes_started = 0;
    logic [31:0] last_rdata;
    logic [1:0]  last_resp;

    function automatic string describe(request_t request);
        if (request.write) begin
            return $sformatf("write 0x%03h data 0x%08h strb %04b", request.addr, request.data, request.strb);
        end
        return $sformatf("read 0x%03h", request.addr);
    endfunction

    task automatic fail(string message);
        $display("ERROR [%s] edge %0d: %s", test_case, edge_count, message);
        errors++;
    endtask

    // ------------------------------------------------------------------
    // Core stub
    // ------------------------------------------------------------------

    // Answers each request after a random delay from a word memory written
    // under the byte strobes. A core reset drops the request in hand, as
    // the register block does.
    logic [31:0] memory [logic [11:0]];
    bit          hold_answers  = 1'b0;
    bit          answer_random = 1'b1;
    bit          pending       = 1'b0;
    logic        seen_toggle   = 1'b0;
    int          answer_delay  = 0;
    request_t    taken;

    function automatic logic [31:0] read_memory(logic [11:0] addr);
        return memory.exists(addr) ? memory[addr] : 32'h0;
    endfunction

    always @(posedge clk) begin
        if (!core_rst_n) begin
            if (pending) begin
                expected_responses.push_back('{taken.write, SLVERR, 32'h0});
            end
            pending     = 1'b0;
            seen_toggle = 1'b0;
            ans_toggle <= 1'b0;
        end else if (rst_n) begin
            if (req_toggle != seen_toggle) begin
                if (pending) begin
                    fail("request toggled again before its answer");
                end
                seen_toggle = req_toggle;
                start_edge  = edge_count - 1;
                taken       = '{req_we, req_addr, req_wdata, req_wstrb};
                requests++;
                if (req_we) begin
                    writes_started <= writes_started + 1;
                    write_edge      = start_edge;
                end
                if (expected_requests.size() == 0) begin
                    fail($sformatf("unexpected request: %s", describe(taken)));
                end else begin
                    request_t want;
                    want = expected_requests.pop_front();
                    if (taken.write != want.write || taken.addr != want.addr
                            || (want.write && (taken.data != want.data || taken.strb != want.strb))) begin
                        fail($sformatf("request %s, expected %s", describe(taken), describe(want)));
                    end
                end
                pending      = 1'b1;
                answer_delay = answer_random ? int'($urandom_range(0, 6)) : 1;
            end else if (pending) begin
                request_t now;
                now = '{req_we, req_addr, req_wdata, req_wstrb};
                if (now.write != taken.write || now.addr != taken.addr || now.data != taken.data
                        || now.strb != taken.strb) begin
                    fail($sformatf("request changed from %s to %s before its answer", describe(taken), describe(now)));
                end
                if (answer_delay > 0) begin
                    answer_delay--;
                end else if (!hold_answers) begin
                    logic [31:0] value;
                    bit          error;
                    error = taken.addr == ERROR_ADDR;
                    value = read_memory(taken.addr);
                    if (taken.write && !error) begin
                        for (int b = 0; b < 4; b++) begin
                            if (taken.strb[b]) begin
                                value[8*b +: 8] = taken.data[8*b +: 8];
                            end
                        end
                        memory[taken.addr] = value;
                    end
                    if (taken.write) begin
                        ans_rdata <= $urandom;
                        expected_responses.push_back('{1'b1, error ? SLVERR : OKAY, 32'h0});
                    end else begin
                        ans_rdata <= value;
                        expected_responses.push_back('{1'b0, error ? SLVERR : OKAY, value});
                    end
                    ans_err    <= error;
                    ans_toggle <= seen_toggle;
                    pending     = 1'b0;
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Channel monitors
    // ------------------------------------------------------------------

    bit   ready_random    = 1'b1;
    logic last_awvalid    = 1'b0;
    logic last_arvalid    = 1'b0;
    logic last_bvalid     = 1'b0;
    logic last_rvalid     = 1'b0;
    logic last_bready     = 1'b0;
    logic last_rready     = 1'b0;
    logic last_swap       = 1'b0;

    // A core reset answers a write and a read held behind it at one edge.
    bit   both_in_reset   = 1'b0;

    function automatic bit shadow(logic [11:0] addr);
        return addr[11:8] == 4'h1 || addr == 12'h018 || addr == 12'h01C;
    endfunction

    bit swap_random = 1'b0;
    int swap_waits  = 0;

    always @(negedge clk) begin
        axi_bready <= !ready_random || ($urandom % 4) != 0;
        axi_rready <= !ready_random || ($urandom % 4) != 0;
        if (swap_random && ($urandom % 16) == 0) begin
            swap_pending = !swap_pending;
        end
    end

    always @(posedge clk) begin
        edge_count <= edge_count + 1;

        if (rst_n && core_rst_n) begin
            // Registered ready outputs follow a valid that was seen
            if (axi_awready && !last_awvalid) begin
                fail("awready without awvalid at the edge before");
            end
            if (axi_arready && !last_arvalid) begin
                fail("arready without arvalid at the edge before");
            end
            if (axi_awvalid && axi_awready && shadow(axi_awaddr) && last_swap) begin
                fail($sformatf("shadow address 0x%03h accepted while a swap is pending", axi_awaddr));
            end
            if (axi_arvalid && axi_arready && shadow(axi_araddr) && last_swap) begin
                fail($sformatf("shadow address 0x%03h accepted while a swap is pending", axi_araddr));
            end
            if (axi_arvalid && axi_arready && (aw_taken > writes_started || w_taken > writes_started)) begin
                fail("AR accepted while part of a write is held");
            end
        end

        if (swap_pending && ((axi_awvalid && shadow(axi_awaddr)) || (axi_arvalid && shadow(axi_araddr)))) begin
            swap_waits++;
        end

        // Handshakes
        if (axi_awvalid && axi_awready) begin
            aw_edge  = edge_count;
            aw_taken <= aw_taken + 1;
        end
        if (axi_wvalid && axi_wready) begin
            w_edge  = edge_count;
            w_taken <= w_taken + 1;
        end
        if (axi_arvalid && axi_arready) begin
            ar_edge = edge_count;
        end

        // Responses held until taken
        both_in_reset = axi_bvalid && axi_rvalid && (both_in_reset || !core_rst_n);
        if (rst_n) begin
            if (last_bvalid && !last_bready && !axi_bvalid) begin
                fail("bvalid fell before bready");
            end
            if (last_rvalid && !last_rready && !axi_rvalid) begin
                fail("rvalid fell before rready");
            end
            if (axi_bvalid && axi_rvalid && !both_in_reset) begin
                fail("bvalid and rvalid together outside a core reset");
            end
        end

        if (rst_n && ((axi_bvalid && axi_bready) || (axi_rvalid && axi_rready))) begin
            response_t want;
            bit        write;
            write = axi_bvalid;
            responses++;
            last_resp  = write ? axi_bresp : axi_rresp;
            last_rdata = axi_rdata;
            if (expected_responses.size() == 0) begin
                fail($sformatf("%s response with no request answered", write ? "B" : "R"));
            end else begin
                want = expected_responses.pop_front();
                if (want.write != write) begin
                    fail($sformatf("%s response, expected %s", write ? "B" : "R", want.write ? "B" : "R"));
                end else if (write && axi_bresp != want.resp) begin
                    fail($sformatf("bresp %02b, expected %02b", axi_bresp, want.resp));
                end else if (!write && (axi_rresp != want.resp || axi_rdata != want.data)) begin
                    fail($sformatf("rresp %02b rdata 0x%08h, expected %02b 0x%08h",
                                   axi_rresp, axi_rdata, want.resp, want.data));
                end
            end
        end

        last_awvalid = axi_awvalid;
        last_arvalid = axi_arvalid;
        last_bvalid  = axi_bvalid;
        last_rvalid  = axi_rvalid;
        last_bready  = axi_bready;
        last_rready  = axi_rready;
        last_swap    = swap_pending;
    end

    // ------------------------------------------------------------------
    // Master
    // ------------------------------------------------------------------

    // Every task starts and ends just after a falling edge. A channel's
    // ready changes only at the rising edge, so a valid seen with ready
    // here is taken at the next rising edge.
    task automatic cycles(int count);
        repeat (count) @(negedge clk);
    endtask

    task automatic scramble_w();
        axi_wdata = $urandom;
        axi_wstrb = 4'($urandom);
    endtask

    task automatic send_aw(logic [11:0] addr);
        axi_awaddr  = addr;
        axi_awvalid = 1'b1;
        while (!axi_awready) @(negedge clk);
        @(negedge clk);
        axi_awvalid = 1'b0;
        axi_awaddr  = 12'($urandom);
    endtask

    // The data bus is changed as soon as W is taken, so a data register
    // that loads in a later cycle takes the wrong word.
    task automatic send_w(logic [31:0] data, logic [3:0] strb);
        axi_wdata  = data;
        axi_wstrb  = strb;
        axi_wvalid = 1'b1;
        while (!axi_wready) @(negedge clk);
        @(negedge clk);
        axi_wvalid = 1'b0;
        axi_wdata  = ~data;
        axi_wstrb  = ~strb;
    endtask

    task automatic send_ar(logic [11:0] addr);
        axi_araddr  = addr;
        axi_arvalid = 1'b1;
        while (!axi_arready) @(negedge clk);
        @(negedge clk);
        axi_arvalid = 1'b0;
        axi_araddr  = 12'($urandom);
    endtask

    task automatic expect_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb);
        expected_requests.push_back('{1'b1, addr, data, strb});
        issued++;
    endtask

    task automatic expect_read(logic [11:0] addr);
        expected_requests.push_back('{1'b0, addr, 32'h0, 4'h0});
        issued++;
    endtask

    task automatic drain();
        while (responses < issued) @(negedge clk);
        cycles(2);
        if (expected_requests.size() != 0) begin
            fail($sformatf("%0d request(s) never reached core", expected_requests.size()));
            expected_requests.delete();
        end
    endtask

    // order 0: AW and W raised together, 1: W first, 2: AW first
    task automatic write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb, int order, int gap);
        expect_write(addr, data, strb);
        case (order)
            0: fork
                send_aw(addr);
                send_w(data, strb);
            join
            1: begin
                send_w(data, strb);
                cycles(gap);
                send_aw(addr);
            end
            default: begin
                send_aw(addr);
                cycles(gap);
                send_w(data, strb);
            end
        endcase
    endtask

    task automatic read(logic [11:0] addr);
        expect_read(addr);
        send_ar(addr);
    endtask

    task automatic check_start(string what, longint handshake);
        if (start_edge != handshake + 1) begin
            fail($sformatf("%s: request started at edge %0d, last channel taken at edge %0d",
                           what, start_edge, handshake));
        end
    endtask

    task automatic check_read(logic [11:0] addr, logic [31:0] value);
        if (last_rdata != value || last_resp != OKAY) begin
            fail($sformatf("read 0x%03h returned 0x%08h resp %02b, expected 0x%08h OKAY",
                           addr, last_rdata, last_resp, value));
        end
    endtask

    // ------------------------------------------------------------------
    // Directed orderings
    // ------------------------------------------------------------------

    task automatic channels_together();
        test_case = "AW and W raised together";
        write(12'h020, 32'h1111_2222, 4'b1111, 0, 0);
        drain();
        check_start("AW and W raised together", aw_edge > w_edge ? aw_edge : w_edge);
        read(12'h020);
        drain();
        check_read(12'h020, 32'h1111_2222);
    endtask

    task automatic w_before_aw();
        test_case = "W before AW";
        for (int gap = 0; gap < 6; gap++) begin
            logic [31:0] data;
            logic [3:0]  strb;
            data = 32'hA500_0000 | (32'(gap) << 8) | 32'h5A;
            strb = gap % 2 == 0 ? 4'b1111 : 4'b0101;
            write(12'h024, 32'h0, 4'b1111, 0, 0);
            drain();
            write(12'h024, data, strb, 1, gap);
            drain();
            check_start($sformatf("gap %0d", gap), aw_edge);
            if (w_edge >= aw_edge) begin
                fail($sformatf("gap %0d: W taken at edge %0d, not before AW at %0d", gap, w_edge, aw_edge));
            end
            read(12'h024);
            drain();
            check_read(12'h024, strb == 4'b1111 ? data : data & 32'h00FF_00FF);
        end
    endtask

    task automatic aw_before_w();
        test_case = "AW before W";
        for (int gap = 0; gap < 6; gap++) begin
            logic [31:0] data;
            data = 32'h3C00_0000 | 32'(gap);
            write(12'h028, data, 4'b1111, 2, gap);
            drain();
            check_start($sformatf("gap %0d", gap), w_edge);
            if (aw_edge >= w_edge) begin
                fail($sformatf("gap %0d: AW taken at edge %0d, not before W at %0d", gap, aw_edge, w_edge));
            end
            read(12'h028);
            drain();
            check_read(12'h028, data);
        end
    endtask

    // W is taken in the cycle in which the read starts, then held through
    // the read while its bus changes. AW follows after the read response.
    task automatic w_held_through_read();
        test_case = "W held through a read";
        write(12'h02C, 32'hCAFE_0001, 4'b1111, 0, 0);
        drain();
        expect_read(12'h02C);
        expect_write(12'h02C, 32'hBEEF_0002, 4'b1111);
        send_ar(12'h02C);
        send_w(32'hBEEF_0002, 4'b1111);
        if (w_edge != ar_edge + 1) begin
            fail($sformatf("W taken at edge %0d, expected %0d", w_edge, ar_edge + 1));
        end
        while (responses < issued - 1) @(negedge clk);
        check_read(12'h02C, 32'hCAFE_0001);
        cycles(3);
        send_aw(12'h02C);
        drain();
        check_start("write after the read", aw_edge);
        read(12'h02C);
        drain();
        check_read(12'h02C, 32'hBEEF_0002);
    endtask

    // AR waits behind a held W and is carried out after the write.
    task automatic read_behind_held_w();
        int waited;
        test_case = "read behind a held W";
        expect_write(12'h030, 32'h0BAD_F00D, 4'b0011);
        expect_read(12'h030);
        send_w(32'h0BAD_F00D, 4'b0011);
        axi_araddr  = 12'h030;
        axi_arvalid = 1'b1;
        waited = 0;
        repeat (12) begin
            @(negedge clk);
            if (axi_arready) begin
                fail("arready high while W is held");
            end
            waited++;
        end
        send_aw(12'h030);
        while (!axi_arready) @(negedge clk);
        @(negedge clk);
        axi_arvalid = 1'b0;
        drain();
        if (ar_edge <= write_edge) begin
            fail("read taken before the write started");
        end
        check_read(12'h030, 32'h0000_F00D);
    endtask

    // AW and AR taken at one edge with W still missing: the read goes first.
    task automatic read_before_incomplete_write();
        test_case = "AW and AR before W";
        expect_read(12'h020);
        expect_write(12'h034, 32'h7777_0034, 4'b1111);
        axi_awaddr  = 12'h034;
        axi_awvalid = 1'b1;
        axi_araddr  = 12'h020;
        axi_arvalid = 1'b1;
        while (!(axi_awready && axi_arready)) @(negedge clk);
        @(negedge clk);
        axi_awvalid = 1'b0;
        axi_arvalid = 1'b0;
        if (aw_edge != ar_edge) begin
            fail($sformatf("AW at edge %0d and AR at edge %0d", aw_edge, ar_edge));
        end
        cycles(4);
        send_w(32'h7777_0034, 4'b1111);
        drain();
        check_start("write after the read", w_edge);
    endtask

    // AW, W and AR at one edge: the write goes first and the read returns it.
    task automatic all_channels_at_once();
        test_case = "AW, W and AR at one edge";
        expect_write(12'h038, 32'h5555_AAAA, 4'b1111);
        expect_read(12'h038);
        axi_awaddr  = 12'h038;
        axi_awvalid = 1'b1;
        axi_araddr  = 12'h038;
        axi_arvalid = 1'b1;
        @(negedge clk);
        axi_wdata  = 32'h5555_AAAA;
        axi_wstrb  = 4'b1111;
        axi_wvalid = 1'b1;
        while (!(axi_awready && axi_arready && axi_wready)) @(negedge clk);
        @(negedge clk);
        axi_awvalid = 1'b0;
        axi_arvalid = 1'b0;
        axi_wvalid  = 1'b0;
        scramble_w();
        if (aw_edge != ar_edge || w_edge != ar_edge) begin
            fail($sformatf("AW, W and AR at edges %0d, %0d and %0d", aw_edge, w_edge, ar_edge));
        end
        drain();
        check_read(12'h038, 32'h5555_AAAA);
    endtask

    // Shadow addresses wait while a swap is pending, others pass.
    task automatic swap_hold();
        test_case = "swap pending";
        swap_pending = 1'b1;
        cycles(2);
        write(12'h03C, 32'h0000_003C, 4'b1111, 0, 0);
        drain();
        expect_write(12'h104, 32'h0104_0104, 4'b1111);
        fork
            begin
                axi_awaddr  = 12'h104;
                axi_awvalid = 1'b1;
                repeat (10) begin
                    @(negedge clk);
                    if (axi_awready) begin
                        fail("awready high for a shadow address while a swap is pending");
                    end
                end
                swap_pending = 1'b0;
                while (!axi_awready) @(negedge clk);
                @(negedge clk);
                axi_awvalid = 1'b0;
            end
            send_w(32'h0104_0104, 4'b1111);
        join
        drain();
        check_start("shadow write", aw_edge);
    endtask

    // A core reset answers the request in hand with SLVERR and keeps a held W.
    task automatic core_reset();
        test_case = "core reset";
        hold_answers = 1'b1;
        write(12'h040, 32'h4040_4040, 4'b1111, 0, 0);
        while (requests < issued) @(negedge clk);
        cycles(5);
        core_rst_n = 1'b0;
        cycles(RESET_CYCLES);
        core_rst_n   = 1'b1;
        hold_answers = 1'b0;
        drain();
        if (last_resp != SLVERR) begin
            fail($sformatf("bresp %02b after a core reset, expected SLVERR", last_resp));
        end

        hold_answers = 1'b1;
        read(12'h020);
        while (requests < issued) @(negedge clk);
        core_rst_n = 1'b0;
        cycles(RESET_CYCLES);
        core_rst_n   = 1'b1;
        hold_answers = 1'b0;
        drain();
        if (last_resp != SLVERR || last_rdata != 32'h0) begin
            fail($sformatf("rresp %02b rdata 0x%08h after a core reset, expected SLVERR 0", last_resp, last_rdata));
        end

        expect_write(12'h044, 32'h4444_0044, 4'b1111);
        send_w(32'h4444_0044, 4'b1111);
        cycles(2);
        core_rst_n = 1'b0;
        cycles(RESET_CYCLES);
        core_rst_n = 1'b1;
        cycles(3);
        send_aw(12'h044);
        drain();
        read(12'h044);
        drain();
        check_read(12'h044, 32'h4444_0044);
    endtask

    // A core reset that falls just before edge E can reach state_q ahead of
    // E and the response registers after it, which a zero-delay simulation
    // never shows. That state is set here right after E: a write passed to
    // core left in RESPOND with no valid response. It must be answered
    // SLVERR at the next edge, and the port must work after the reset.
    localparam logic [1:0] STATE_RESPOND = 2'd2;

    task automatic split_edge();
        longint fall_edge;
        test_case = "core reset split at an edge";
        hold_answers = 1'b1;
        write(12'h048, 32'h4848_0048, 4'b1111, 0, 0);
        while (requests < issued) @(negedge clk);
        cycles(2);

        // fall 5 ps before E, state set 1 ps after it
        #(HALF_PERIOD_PS - 5);
        core_rst_n = 1'b0;
        @(posedge clk);
        #1;
        fall_edge = edge_count;
        if (!$cast(u_axi_slave.state_q, STATE_RESPOND)) begin
            fail("RESPOND is not a state of the slave");
        end
        u_axi_slave.axi_bvalid = 1'b0;
        u_axi_slave.write_q    = 1'b1;

        @(posedge clk);
        #1;
        if (axi_bvalid !== 1'b1 || axi_bresp !== SLVERR) begin
            fail($sformatf("bvalid %b bresp %02b at edge %0d, the edge after the split one, expected SLVERR",
                           axi_bvalid, axi_bresp, edge_count));
        end
        cycles(RESET_CYCLES);
        core_rst_n   = 1'b1;
        hold_answers = 1'b0;
        drain();
        if (last_resp != SLVERR) begin
            fail($sformatf("bresp %02b after the split edge, expected SLVERR", last_resp));
        end

        // the port after the reset
        write(12'h04C, 32'h4C4C_004C, 4'b1111, 0, 0);
        drain();
        read(12'h04C);
        drain();
        check_read(12'h04C, 32'h4C4C_004C);
        $display("split edge: core reset fell at edge %0d, port answered and reused", fall_edge);
    endtask

    task automatic error_answers();
        test_case = "error answers";
        write(ERROR_ADDR, 32'hFFFF_FFFF, 4'b1111, 1, 2);
        drain();
        if (last_resp != SLVERR) begin
            fail($sformatf("bresp %02b, expected SLVERR", last_resp));
        end
        read(ERROR_ADDR);
        drain();
        if (last_resp != SLVERR) begin
            fail($sformatf("rresp %02b, expected SLVERR", last_resp));
        end
    endtask

    // ------------------------------------------------------------------
    // Random traffic
    // ------------------------------------------------------------------

    // One transaction at a time, with random channel order, gaps, strobes,
    // answer delays, response back-pressure and swap-pending phases.
    int order_count [3] = '{0, 0, 0};
    int random_reads    = 0;

    task automatic random_traffic();
        test_case = "random";
        for (int index = 0; index < RANDOM_COUNT; index++) begin
            logic [11:0] addr;
            int          pick;
            pick = int'($urandom % 20);
            if (pick == 0) begin
                addr = ERROR_ADDR;
            end else if (pick < 8) begin
                addr = 12'h100 | 12'($urandom % 64) << 2;
            end else begin
                addr = 12'($urandom % 16) << 2 | 12'h200;
            end
            cycles(int'($urandom % 3));
            if ($urandom % 5 < 3) begin
                int order;
                order = int'($urandom % 3);
                order_count[order]++;
                write(addr, $urandom, 4'($urandom), order, int'($urandom % 5));
            end else begin
                random_reads++;
                read(addr);
            end
            drain();
        end
    endtask

    // ------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------

    initial begin
        repeat (RESET_CYCLES) @(negedge clk);
        rst_n      = 1'b1;
        core_rst_n = 1'b1;
        cycles(4);

        answer_random = 1'b0;
        ready_random  = 1'b0;
        channels_together();
        w_before_aw();
        aw_before_w();
        w_held_through_read();
        read_behind_held_w();
        read_before_incomplete_write();
        all_channels_at_once();
        swap_hold();
        core_reset();
        split_edge();
        error_answers();

        answer_random = 1'b1;
        ready_random  = 1'b1;
        channels_together();
        w_before_aw();
        aw_before_w();
        w_held_through_read();
        read_behind_held_w();
        swap_random = 1'b1;
        random_traffic();
        swap_random  = 1'b0;
        swap_pending = 1'b0;

        if (expected_responses.size() != 0) begin
            fail($sformatf("%0d answer(s) never reached the master", expected_responses.size()));
        end
        $display("transactions %0d, requests %0d, responses %0d", issued, requests, responses);
        $display("random writes by order: together %0d, W first %0d, AW first %0d, random reads %0d",
                 order_count[0], order_count[1], order_count[2], random_reads);
        $display("cycles with a shadow address waiting on a pending swap %0d", swap_waits);
        if (errors == 0) begin
            $display("RESULT PASS");
        end else begin
            $display("RESULT FAIL (%0d errors)", errors);
            $fatal(1, "AXI slave testbench failed");
        end
        $finish;
    end

    // A mutant that stops answering ends here rather than at the run limit.
    initial begin
        repeat (LIMIT_CYCLES) @(posedge clk);
        $display("ERROR [%s] edge %0d: no end after %0d cycles, %0d of %0d answered",
                 test_case, edge_count, LIMIT_CYCLES, responses, issued);
        $display("RESULT FAIL (%0d errors and a time-out)", errors);
        $fatal(1, "AXI slave testbench timed out");
    end

endmodule

`default_nettype wire
