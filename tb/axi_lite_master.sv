// ==================================================================
// axi_lite_master.sv   AXI4-Lite master and protocol monitor
// ==================================================================
`timescale 1ns/1ps

module axi_lite_master (
  input  logic        core_clk,
  input  logic        axi_clk,
  input  logic        core_rst_n,
  input  logic        axi_rst_n,
  input  int unsigned cycle,
  output logic [11:0] axi_awaddr,
  output logic        axi_awvalid,
  input  logic        axi_awready,
  output logic [31:0] axi_wdata,
  output logic [3:0]  axi_wstrb,
  output logic        axi_wvalid,
  input  logic        axi_wready,
  input  logic [1:0]  axi_bresp,
  input  logic        axi_bvalid,
  output logic        axi_bready,
  output logic [11:0] axi_araddr,
  output logic        axi_arvalid,
  input  logic        axi_arready,
  input  logic [31:0] axi_rdata,
  input  logic [1:0]  axi_rresp,
  input  logic        axi_rvalid,
  output logic        axi_rready
);

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int ANSWER_TIMEOUT = 1000;
  localparam int ACCEPT_TIMEOUT = 4000;

  int errors = 0;
  int unsigned axi_cycle = 0;

  // ----------------------------------------------------------------
  // Master drive registers
  // ----------------------------------------------------------------
  logic [11:0] awaddr_q  = '0;
  logic        awvalid_q = 1'b0;
  logic [31:0] wdata_q   = '0;
  logic [3:0]  wstrb_q   = '0;
  logic        wvalid_q  = 1'b0;
  logic        bready_q  = 1'b0;
  logic [11:0] araddr_q  = '0;
  logic        arvalid_q = 1'b0;
  logic        rready_q  = 1'b0;

  // valid is held low while axi is in reset, as the protocol asks
  assign axi_awaddr  = awaddr_q;
  assign axi_awvalid = awvalid_q & axi_rst_n;
  assign axi_wdata   = wdata_q;
  assign axi_wstrb   = wstrb_q;
  assign axi_wvalid  = wvalid_q & axi_rst_n;
  assign axi_bready  = bready_q;
  assign axi_araddr  = araddr_q;
  assign axi_arvalid = arvalid_q & axi_rst_n;
  assign axi_rready  = rready_q;

  // ----------------------------------------------------------------
  // Timing points
  // ----------------------------------------------------------------
  // Inputs change at the core falling edge in the high phase of axi_clk
  // (drive point) and outputs are read at the core falling edge in its low
  // phase (sample point), so nothing changes or is read at a clock edge.
  always @(posedge axi_clk) axi_cycle <= axi_cycle + 1;

  task automatic to_drive();
    @(negedge core_clk);
    while (axi_clk !== 1'b1) @(negedge core_clk);
  endtask

  task automatic to_sample();
    @(negedge core_clk);
    while (axi_clk !== 1'b0) @(negedge core_clk);
  endtask

  task automatic wait_axi_cycles(input int count);
    repeat (count) to_drive();
  endtask

  function automatic void fail(input string message);
    errors++;
    $display("[cycle %0d] ERROR axi: %s", cycle, message);
  endfunction

  // ----------------------------------------------------------------
  // Write transaction
  // ----------------------------------------------------------------
  // done is 0 when an axi reset abandoned the transaction. aw_cycle and
  // b_cycle are the core cycles of the address and response handshakes.
  // start_now skips the wait for the next drive point, for callers that
  // are already on one.
  task automatic write(input  logic [11:0] addr,
                       input  logic [31:0] data,
                       input  logic [3:0]  strb,
                       output logic [1:0]  resp,
                       output bit          done,
                       output int unsigned aw_cycle,
                       output int unsigned b_cycle,
                       input  int          bready_delay = 0,
                       input  bit          start_now = 1'b0,
                       input  int          w_lag = 0);
    bit aw_done;
    bit w_done;
    bit hs_aw;
    bit hs_w;
    bit hs_b;
    int waited;
    int b_wait;

    done     = 1'b0;
    resp     = 2'bxx;
    aw_cycle = 0;
    b_cycle  = 0;
    if (!start_now) to_drive();
    awaddr_q  = addr;
    awvalid_q = 1'b1;
    wdata_q   = data;
    wstrb_q   = strb;
    wvalid_q  = (w_lag == 0);
    bready_q  = (bready_delay == 0);
    aw_done   = 1'b0;
    w_done    = 1'b0;
    waited    = 0;
    b_wait    = 0;

    forever begin
      to_sample();
      if (axi_rst_n !== 1'b1) begin
        awvalid_q = 1'b0;
        wvalid_q  = 1'b0;
        bready_q  = 1'b0;
        return;
      end
      hs_aw = awvalid_q && axi_awready === 1'b1;
      hs_w  = wvalid_q && axi_wready === 1'b1;
      hs_b  = bready_q && axi_bvalid === 1'b1;
      if (hs_b) resp = axi_bresp;
      if (axi_bvalid === 1'b1 && !bready_q) b_wait++;

      to_drive();
      if (hs_aw) begin
        awvalid_q = 1'b0;
        aw_done   = 1'b1;
        aw_cycle  = cycle;
      end
      if (hs_w) begin
        wvalid_q = 1'b0;
        w_done   = 1'b1;
      end
      if (hs_b) begin
        bready_q = 1'b0;
        b_cycle  = cycle;
        done     = 1'b1;
        return;
      end
      if (b_wait >= bready_delay) bready_q = 1'b1;
      waited++;
      if (!w_done && waited >= w_lag) wvalid_q = 1'b1;
      if (!(aw_done && w_done) && waited > ACCEPT_TIMEOUT) begin
        fail($sformatf("write to 0x%03h not accepted within %0d axi cycles", addr, ACCEPT_TIMEOUT));
        awvalid_q = 1'b0;
        wvalid_q  = 1'b0;
        bready_q  = 1'b0;
        return;
      end
      if (waited > ACCEPT_TIMEOUT + ANSWER_TIMEOUT) begin
        fail($sformatf("write to 0x%03h accepted but never answered", addr));
        bready_q = 1'b0;
        return;
      end
    end
  endtask

  // ----------------------------------------------------------------
  // Read transaction
  // ----------------------------------------------------------------
  task automatic read(input  logic [11:0] addr,
                      output logic [31:0] data,
                      output logic [1:0]  resp,
                      output bit          done,
                      output int unsigned ar_cycle,
                      output int unsigned r_cycle,
                      input  int          rready_delay = 0,
                      input  bit          start_now = 1'b0);
    bit ar_done;
    bit hs_ar;
    bit hs_r;
    int waited;
    int r_wait;

    done     = 1'b0;
    data     = 'x;
    resp     = 2'bxx;
    ar_cycle = 0;
    r_cycle  = 0;
    if (!start_now) to_drive();
    araddr_q  = addr;
    arvalid_q = 1'b1;
    rready_q  = (rready_delay == 0);
    ar_done   = 1'b0;
    waited    = 0;
    r_wait    = 0;

    forever begin
      to_sample();
      if (axi_rst_n !== 1'b1) begin
        arvalid_q = 1'b0;
        rready_q  = 1'b0;
        return;
      end
      hs_ar = arvalid_q && axi_arready === 1'b1;
      hs_r  = rready_q && axi_rvalid === 1'b1;
      if (hs_r) begin
        data = axi_rdata;
        resp = axi_rresp;
      end
      if (axi_rvalid === 1'b1 && !rready_q) r_wait++;

      to_drive();
      if (hs_ar) begin
        arvalid_q = 1'b0;
        ar_done   = 1'b1;
        ar_cycle  = cycle;
      end
      if (hs_r) begin
        rready_q = 1'b0;
        r_cycle  = cycle;
        done     = 1'b1;
        return;
      end
      if (r_wait >= rready_delay) rready_q = 1'b1;
      waited++;
      if (!ar_done && waited > ACCEPT_TIMEOUT) begin
        fail($sformatf("read of 0x%03h not accepted within %0d axi cycles", addr, ACCEPT_TIMEOUT));
        arvalid_q = 1'b0;
        rready_q  = 1'b0;
        return;
      end
      if (waited > ACCEPT_TIMEOUT + ANSWER_TIMEOUT) begin
        fail($sformatf("read of 0x%03h accepted but never answered", addr));
        rready_q = 1'b0;
        return;
      end
    end
  endtask

  // ----------------------------------------------------------------
  // Back-to-back streams
  // ----------------------------------------------------------------
  // The next request is presented in the cycle after the previous address
  // handshake, without waiting for its response.
  task automatic write_stream(input  logic [11:0] addr[],
                              input  logic [31:0] data[],
                              input  logic [3:0]  strb[],
                              output logic [1:0]  resp[]);
    int count;
    int issued;
    int answered;
    int waited;
    bit hs_aw;
    bit hs_w;
    bit hs_b;
    bit aw_done;
    bit w_done;

    count    = addr.size();
    resp     = new[count];
    issued   = 0;
    answered = 0;
    waited   = 0;
    to_drive();
    bready_q = 1'b1;
    if (count > 0) begin
      awaddr_q  = addr[0];
      awvalid_q = 1'b1;
      wdata_q   = data[0];
      wstrb_q   = strb[0];
      wvalid_q  = 1'b1;
    end
    aw_done = 1'b0;
    w_done  = 1'b0;
    while (answered < count) begin
      to_sample();
      if (axi_rst_n !== 1'b1) begin
        fail("write stream cut by axi reset");
        break;
      end
      hs_aw = awvalid_q && axi_awready === 1'b1;
      hs_w  = wvalid_q && axi_wready === 1'b1;
      hs_b  = axi_bvalid === 1'b1;
      if (hs_b) begin
        resp[answered] = axi_bresp;
        answered++;
      end
      to_drive();
      if (hs_aw) begin
        awvalid_q = 1'b0;
        aw_done   = 1'b1;
      end
      if (hs_w) begin
        wvalid_q = 1'b0;
        w_done   = 1'b1;
      end
      if (aw_done && w_done) begin
        issued++;
        aw_done = 1'b0;
        w_done  = 1'b0;
        if (issued < count) begin
          awaddr_q  = addr[issued];
          awvalid_q = 1'b1;
          wdata_q   = data[issued];
          wstrb_q   = strb[issued];
          wvalid_q  = 1'b1;
        end
      end
      waited++;
      if (waited > ACCEPT_TIMEOUT) begin
        fail($sformatf("write stream stalled after %0d of %0d answers", answered, count));
        break;
      end
    end
    awvalid_q = 1'b0;
    wvalid_q  = 1'b0;
    bready_q  = 1'b0;
  endtask

  task automatic read_stream(input  logic [11:0] addr[],
                             output logic [31:0] data[],
                             output logic [1:0]  resp[]);
    int count;
    int issued;
    int answered;
    int waited;
    bit hs_ar;

    count    = addr.size();
    data     = new[count];
    resp     = new[count];
    issued   = 0;
    answered = 0;
    waited   = 0;
    to_drive();
    rready_q = 1'b1;
    if (count > 0) begin
      araddr_q  = addr[0];
      arvalid_q = 1'b1;
    end
    while (answered < count) begin
      to_sample();
      if (axi_rst_n !== 1'b1) begin
        fail("read stream cut by axi reset");
        break;
      end
      hs_ar = arvalid_q && axi_arready === 1'b1;
      if (axi_rvalid === 1'b1) begin
        data[answered] = axi_rdata;
        resp[answered] = axi_rresp;
        answered++;
      end
      to_drive();
      if (hs_ar) begin
        issued++;
        arvalid_q = 1'b0;
        if (issued < count) begin
          araddr_q  = addr[issued];
          arvalid_q = 1'b1;
        end
      end
      waited++;
      if (waited > ACCEPT_TIMEOUT) begin
        fail($sformatf("read stream stalled after %0d of %0d answers", answered, count));
        break;
      end
    end
    arvalid_q = 1'b0;
    rready_q  = 1'b0;
  endtask

  // ----------------------------------------------------------------
  // Reset edges
  // ----------------------------------------------------------------
  // Axi edges seen with each reset port low, and with both high. A port
  // falls between edges, so its first count is E1, the first axi edge
  // after the fall, and its second E2. The bench sets reset_checks when
  // the first reset ends.
  int core_reset_edges = 0;
  int axi_reset_edges  = 0;
  int awake_edges      = 0;
  bit reset_checks     = 1'b0;

  always @(posedge axi_clk) begin
    if (core_rst_n !== 1'b1) core_reset_edges++;
    else core_reset_edges = 0;
    if (axi_rst_n !== 1'b1) axi_reset_edges++;
    else axi_reset_edges = 0;
    if (core_rst_n === 1'b1 && axi_rst_n === 1'b1) awake_edges++;
    else awake_edges = 0;
  end

  // ----------------------------------------------------------------
  // Protocol monitor
  // ----------------------------------------------------------------
  int aw_open = 0;
  int w_open  = 0;
  int ar_open = 0;
  int awake_age = 0;
  int write_wait = 0;
  int read_wait = 0;
  bit b_held = 1'b0;
  bit r_held = 1'b0;
  logic [1:0]  b_held_resp;
  logic [1:0]  r_held_resp;
  logic [31:0] r_held_data;

  always @(negedge core_clk) begin
    bit hs_aw;
    bit hs_w;
    bit hs_b;
    bit hs_ar;
    bit hs_r;
    if (axi_clk === 1'b0) begin

      if (axi_rst_n !== 1'b1 || core_rst_n !== 1'b1) awake_age = 0;
      else awake_age++;

      // ready low from E1 of a reset until the third axi edge after both
      // ports are high again, and responses low from E2 of an axi reset
      if (reset_checks && (core_reset_edges > 0 || axi_reset_edges > 0 || awake_edges < 3)
          && (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0))
        fail($sformatf("ready not low in reset or before the third axi edge after it (awready %b wready %b arready %b, core_rst_n %b axi_rst_n %b, %0d axi edges since release)",
                       axi_awready, axi_wready, axi_arready, core_rst_n, axi_rst_n, awake_edges));
      if (reset_checks && axi_reset_edges >= 2 && (axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0))
        fail($sformatf("response valid from E2 of an axi reset (bvalid %b rvalid %b)", axi_bvalid, axi_rvalid));

      // known outputs once both sides are out of reset
      if (awake_age > 20 && $isunknown({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid}))
        fail("unknown handshake output");

      if (axi_rst_n !== 1'b1) begin
        aw_open    = 0;
        w_open     = 0;
        ar_open    = 0;
        write_wait = 0;
        read_wait  = 0;
        b_held     = 1'b0;
        r_held     = 1'b0;
      end else begin
        hs_aw = axi_awvalid && axi_awready === 1'b1;
        hs_w  = axi_wvalid && axi_wready === 1'b1;
        hs_b  = axi_bvalid === 1'b1 && axi_bready;
        hs_ar = axi_arvalid && axi_arready === 1'b1;
        hs_r  = axi_rvalid === 1'b1 && axi_rready;

        // answers only to open requests
        if (axi_bvalid === 1'b1 && !(aw_open > 0 && w_open > 0))
          fail("bvalid with no write outstanding (stale or unrequested response)");
        if (axi_rvalid === 1'b1 && ar_open == 0)
          fail("rvalid with no read outstanding (stale or unrequested response)");

        // response codes
        if (axi_bvalid === 1'b1 && axi_bresp !== OKAY && axi_bresp !== SLVERR)
          fail($sformatf("bresp %b is neither OKAY nor SLVERR", axi_bresp));
        if (axi_rvalid === 1'b1 && axi_rresp !== OKAY && axi_rresp !== SLVERR)
          fail($sformatf("rresp %b is neither OKAY nor SLVERR", axi_rresp));
        if (axi_rvalid === 1'b1 && axi_rresp === SLVERR && axi_rdata !== 32'h0)
          fail($sformatf("SLVERR read with data 0x%08h, not zero", axi_rdata));
        if (axi_rvalid === 1'b1 && $isunknown(axi_rdata))
          fail($sformatf("read data unknown: %h", axi_rdata));

        // held responses stay stable
        if (b_held && (axi_bvalid !== 1'b1 || axi_bresp !== b_held_resp))
          fail("write response changed or dropped before bready");
        if (r_held && (axi_rvalid !== 1'b1 || axi_rresp !== r_held_resp || axi_rdata !== r_held_data))
          fail("read response changed or dropped before rready");
        b_held      = axi_bvalid === 1'b1 && !axi_bready;
        r_held      = axi_rvalid === 1'b1 && !axi_rready;
        b_held_resp = axi_bresp;
        r_held_resp = axi_rresp;
        r_held_data = axi_rdata;

        // open request count
        if (hs_b) begin
          aw_open--;
          w_open--;
        end
        if (hs_r) ar_open--;
        if (hs_aw) aw_open++;
        if (hs_w) w_open++;
        if (hs_ar) ar_open++;

        // every accepted request is answered
        if (aw_open > 0 && w_open > 0) write_wait++;
        else write_wait = 0;
        if (ar_open > 0) read_wait++;
        else read_wait = 0;
        if (write_wait == ANSWER_TIMEOUT) fail("accepted write not answered");
        if (read_wait == ANSWER_TIMEOUT) fail("accepted read not answered");
      end
    end
  end

endmodule
