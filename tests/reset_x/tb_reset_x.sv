// ==================================================================
// tb_reset_x.sv   Unknown control outputs after each reset
// ==================================================================
`timescale 1ns/1ps

module tb_reset_x;

  localparam real         RESET_NS       = 100.0;
  localparam int          SYMBOL_CYCLES  = 36;
  localparam int          MAX_ROWS       = 8192;
  localparam int          MARKER_SPACING = 2048;
  localparam logic [13:0] MARKER_CODE    = 14'h1E5A;
  localparam int          ANSWER_TIMEOUT = 2000;
  localparam int          REPORT_LIMIT   = 20;

  // ----------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------
  // The core period T comes from +period_ns (1.25 ns if not given). Edge k
  // of each clock is placed at its start plus k half periods, rounded once
  // to the time step, so the rounding does not build up. axi toggles on
  // core rising edges, and the host clocks run at 32 T / 7. Resets keep
  // their 100 ns at every period, the minimum of the interface.
  logic       core_clk = 1'b0;
  logic       axi_clk  = 1'b0;
  logic [3:0] hrx_clk  = 4'b0;

  function automatic real plusarg_period_ns();
    real period;
    if ($value$plusargs("period_ns=%f", period)) return period;
    return 1.25;
  endfunction

  initial begin
    real    half_ns;
    longint edges;
    half_ns = plusarg_period_ns() / 2.0;
    edges   = 0;
    forever begin
      edges += 2;
      #(real'(edges - 1) * half_ns - $realtime);
      core_clk = 1'b1;
      axi_clk  = ~axi_clk;
      #(real'(edges) * half_ns - $realtime);
      core_clk = 1'b0;
    end
  end

  // Start phases are the ones used at 1.25 ns, scaled with T.
  for (genvar lane = 0; lane < 4; lane++) begin : g_hrx_clock
    initial begin
      real    half_ns;
      real    start_ns;
      longint edges;
      half_ns  = plusarg_period_ns() * 16.0 / 7.0;
      start_ns = (0.29 + 0.83 * lane) * plusarg_period_ns() / 1.25;
      edges    = 0;
      forever begin
        edges++;
        #(start_ns + real'(edges) * half_ns - $realtime) hrx_clk[lane] = ~hrx_clk[lane];
      end
    end
  end

  int unsigned cycle = 0;
  always @(posedge core_clk) cycle <= cycle + 1;

  // ----------------------------------------------------------------
  // Device under test
  // ----------------------------------------------------------------
  logic        core_rst_n = 1'b0;
  logic        axi_rst_n  = 1'b0;
  logic [3:0]  hrx_rst_n  = 4'b0;
  logic [15:0] host_data[4];
  logic [3:0]  host_valid = 4'b0;

  logic [11:0] axi_awaddr  = '0;
  logic        axi_awvalid = 1'b0;
  logic        axi_awready;
  logic [31:0] axi_wdata   = '0;
  logic [3:0]  axi_wstrb   = 4'hf;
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
  logic [39:0] dac_data;
  logic        dac_frame_sync = 1'b0;
  logic [7:0]  scan_out;

  initial for (int lane = 0; lane < 4; lane++) host_data[lane] = '0;

  dmttx_lane dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .hrx0_clk       (hrx_clk[0]),
    .hrx0_rst_n     (hrx_rst_n[0]),
    .hrx0_data      (host_data[0]),
    .hrx0_valid     (host_valid[0]),
    .hrx1_clk       (hrx_clk[1]),
    .hrx1_rst_n     (hrx_rst_n[1]),
    .hrx1_data      (host_data[1]),
    .hrx1_valid     (host_valid[1]),
    .hrx2_clk       (hrx_clk[2]),
    .hrx2_rst_n     (hrx_rst_n[2]),
    .hrx2_data      (host_data[2]),
    .hrx2_valid     (host_valid[2]),
    .hrx3_clk       (hrx_clk[3]),
    .hrx3_rst_n     (hrx_rst_n[3]),
    .hrx3_data      (host_data[3]),
    .hrx3_valid     (host_valid[3]),
    .axi_clk        (axi_clk),
    .axi_rst_n      (axi_rst_n),
    .axi_awaddr     (axi_awaddr),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_bresp      (axi_bresp),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_araddr     (axi_araddr),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .irq            (irq),
    .dac_data       (dac_data),
    .dac_frame_sync (dac_frame_sync),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // ----------------------------------------------------------------
  // Unknown-value check
  // ----------------------------------------------------------------
  // Armed once every reset has been held for its minimum length, and
  // left armed through every later reset.
  bit    armed    = 1'b0;
  int    x_errors = 0;
  int    errors   = 0;
  string phase    = "power-up";

  localparam int OUTPUTS = 8;
  localparam string OUTPUT_NAME[OUTPUTS] = '{"axi_awready", "axi_wready", "axi_arready", "axi_bvalid",
                                             "axi_rvalid", "irq", "dac_data", "scan_out"};
  int    x_count[OUTPUTS];
  string x_first[OUTPUTS];

  initial for (int index = 0; index < OUTPUTS; index++) x_count[index] = 0;

  function automatic void report_x(input int index, input string value);
    x_errors++;
    if (x_count[index] == 0)
      x_first[index] = $sformatf("first at %0.1f ns (cycle %0d) during %s", $realtime, cycle, phase);
    x_count[index]++;
    if (x_errors <= REPORT_LIMIT)
      $display("[%0.1f ns, cycle %0d] ERROR %s is %s during %s", $realtime, cycle, OUTPUT_NAME[index], value, phase);
  endfunction

  // Activity, to show that the traffic reached the outputs
  int dac_active   = 0;
  int irq_active   = 0;
  int reads_done   = 0;
  int writes_done  = 0;
  int error_answers = 0;
  logic [31:0] events_seen = '0;

  always @(negedge core_clk) begin
    if (dac_data !== '0 && !$isunknown(dac_data)) dac_active++;
    if (irq === 1'b1) irq_active++;
    if (armed) begin
      if ($isunknown(axi_awready)) report_x(0, $sformatf("%b", axi_awready));
      if ($isunknown(axi_wready))  report_x(1, $sformatf("%b", axi_wready));
      if ($isunknown(axi_arready)) report_x(2, $sformatf("%b", axi_arready));
      if ($isunknown(axi_bvalid))  report_x(3, $sformatf("%b", axi_bvalid));
      if ($isunknown(axi_rvalid))  report_x(4, $sformatf("%b", axi_rvalid));
      if ($isunknown(irq))         report_x(5, $sformatf("%b", irq));
      if ($isunknown(dac_data))    report_x(6, $sformatf("%b", dac_data));
      if ($isunknown(scan_out))    report_x(7, $sformatf("%b", scan_out));
    end
  end

  // ----------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------
  // Domains: 0 core, 1 axi, 2..5 hrx0..hrx3. Each is asserted and
  // released at a random point of its own clock, like a port would be.
  function automatic string domain_name(input int domain);
    case (domain)
      0:       return "core";
      1:       return "axi";
      default: return $sformatf("hrx%0d", domain - 2);
    endcase
  endfunction

  task automatic set_reset(input int domain, input logic value);
    case (domain)
      0:       core_rst_n = value;
      1:       axi_rst_n  = value;
      default: hrx_rst_n[domain - 2] = value;
    endcase
  endtask

  task automatic pulse_reset(input int domain, input real extra_ns);
    #($urandom_range(0, 5000) / 1000.0);
    set_reset(domain, 1'b0);
    #(RESET_NS + extra_ns);
    set_reset(domain, 1'b1);
  endtask

  // ----------------------------------------------------------------
  // AXI master
  // ----------------------------------------------------------------
  // Inputs change at a core falling edge while axi is high, outputs are
  // read at a core falling edge while axi is low. Valid is dropped as soon
  // as axi enters reset, and a transfer in flight is then abandoned.
  task automatic to_drive();
    @(negedge core_clk);
    while (axi_clk !== 1'b1) @(negedge core_clk);
  endtask

  task automatic to_sample();
    @(negedge core_clk);
    while (axi_clk !== 1'b0) @(negedge core_clk);
  endtask

  task automatic drop_valids();
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    axi_arvalid = 1'b0;
    axi_bready  = 1'b0;
    axi_rready  = 1'b0;
  endtask

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data);
    bit aw_done;
    bit w_done;
    bit hs_aw;
    bit hs_w;
    int waited;
    to_drive();
    if (axi_rst_n !== 1'b1) return;
    axi_awaddr  = addr;
    axi_awvalid = 1'b1;
    axi_wdata   = data;
    axi_wstrb   = 4'hf;
    axi_wvalid  = 1'b1;
    axi_bready  = 1'b1;
    aw_done     = 1'b0;
    w_done      = 1'b0;
    waited      = 0;
    forever begin
      to_sample();
      if (axi_rst_n !== 1'b1) break;
      hs_aw = axi_awvalid && axi_awready === 1'b1;
      hs_w  = axi_wvalid && axi_wready === 1'b1;
      if (aw_done && w_done && axi_bvalid === 1'b1) begin
        writes_done++;
        if (axi_bresp !== 2'b00) error_answers++;
        to_drive();
        break;
      end
      to_drive();
      if (hs_aw) begin
        axi_awvalid = 1'b0;
        aw_done     = 1'b1;
      end
      if (hs_w) begin
        axi_wvalid = 1'b0;
        w_done     = 1'b1;
      end
      waited++;
      if (aw_done && w_done && waited > ANSWER_TIMEOUT) begin
        errors++;
        $display("[%0.1f ns] ERROR write to 0x%03h accepted and not answered during %s", $realtime, addr, phase);
        break;
      end
      // A request held off by a reset elsewhere is simply withdrawn.
      if (!(aw_done || w_done) && waited > ANSWER_TIMEOUT) break;
    end
    drop_valids();
  endtask

  task automatic axi_read(input logic [11:0] addr);
    bit ar_done;
    bit hs_ar;
    int waited;
    to_drive();
    if (axi_rst_n !== 1'b1) return;
    axi_araddr  = addr;
    axi_arvalid = 1'b1;
    axi_rready  = 1'b1;
    ar_done     = 1'b0;
    waited      = 0;
    forever begin
      to_sample();
      if (axi_rst_n !== 1'b1) break;
      hs_ar = axi_arvalid && axi_arready === 1'b1;
      if (ar_done && axi_rvalid === 1'b1) begin
        reads_done++;
        if (axi_rresp !== 2'b00) error_answers++;
        if (addr == 12'h010 && !$isunknown(axi_rdata)) events_seen |= axi_rdata;
        to_drive();
        break;
      end
      to_drive();
      if (hs_ar) begin
        axi_arvalid = 1'b0;
        ar_done     = 1'b1;
      end
      waited++;
      if (ar_done && waited > ANSWER_TIMEOUT) begin
        errors++;
        $display("[%0.1f ns] ERROR read of 0x%03h accepted and not answered during %s", $realtime, addr, phase);
        break;
      end
      if (!ar_done && waited > ANSWER_TIMEOUT) break;
    end
    drop_valids();
  endtask

  // Every bit of EVENTS and IRQ_ENABLE that the design holds, from
  // +event_mask (hex, 3F if not given).
  function automatic logic [31:0] plusarg_event_mask();
    logic [31:0] mask;
    if ($value$plusargs("event_mask=%h", mask)) return mask;
    return 32'h3F;
  endfunction

  // Register traffic until the given time, with every event enabled so
  // that irq moves.
  task automatic register_traffic(input realtime until_ns);
    int step;
    step = 0;
    while ($realtime < until_ns) begin
      if (axi_rst_n !== 1'b1) begin
        to_drive();
        continue;
      end
      case (step % 5)
        0: axi_read(12'h00C);
        1: axi_read(12'h010);
        2: axi_write(12'h014, plusarg_event_mask());
        3: axi_write(12'h010, plusarg_event_mask());
        4: axi_read(12'h100 + 12'(4 * ($urandom % 64)));
      endcase
      step++;
    end
  endtask

  // ----------------------------------------------------------------
  // Host lanes
  // ----------------------------------------------------------------
  // The host sends payload in about half of its slots, close to the
  // line rate, from the case's rows, with a marker before every 2048th
  // payload word. Overruns and underruns only raise events here.
  logic [63:0] rows[0:MAX_ROWS-1];
  int          row_count = 0;
  bit          hosting   = 1'b0;

  for (genvar lane = 0; lane < 4; lane++) begin : g_host
    int payload_sent = 0;
    int credit       = 0;
    bit marker_done  = 1'b0;
    always @(negedge hrx_clk[lane]) begin
      credit = credit + 17;
      if (hosting && credit >= 32) begin
        if (!marker_done && payload_sent % MARKER_SPACING == 0) begin
          host_data[lane]  = {MARKER_CODE, 2'(lane)};
          host_valid[lane] = 1'b0;
          marker_done      = 1'b1;
        end else begin
          host_data[lane]  = rows[payload_sent % row_count][63 - 16 * lane -: 16];
          host_valid[lane] = 1'b1;
          payload_sent     = payload_sent + 1;
          marker_done      = 1'b0;
          credit           = credit - 32;
        end
      end else begin
        if (credit >= 32) credit = 32;
        host_data[lane]  = '0;
        host_valid[lane] = 1'b0;
      end
    end
  end

  // An off-grid pulse now and then raises sync_off_grid, so that irq moves.
  always @(negedge core_clk)
    dac_frame_sync = hosting && ((cycle % SYMBOL_CYCLES) == 11 || (cycle % 997) == 500);

  // ----------------------------------------------------------------
  // Case configuration
  // ----------------------------------------------------------------
  logic [11:0] config_addr[0:255];
  logic [31:0] config_data[0:255];
  int          config_count = 0;

  task automatic load_case(input string case_dir);
    int fd;
    logic [63:0] row;
    logic [11:0] addr;
    logic [31:0] data;
    fd = $fopen({case_dir, "/payload.hex"}, "r");
    if (fd == 0) $fatal(1, "no payload.hex in %s", case_dir);
    while (row_count < MAX_ROWS && $fscanf(fd, "%h\n", row) == 1) begin
      rows[row_count] = row;
      row_count++;
    end
    $fclose(fd);
    fd = $fopen({case_dir, "/config.txt"}, "r");
    if (fd == 0) $fatal(1, "no config.txt in %s", case_dir);
    while (config_count < 256 && $fscanf(fd, "%h %h\n", addr, data) == 2) begin
      config_addr[config_count] = addr;
      config_data[config_count] = data;
      config_count++;
    end
    $fclose(fd);
    if (row_count == 0) $fatal(1, "no payload rows in %s", case_dir);
  endtask

  task automatic configure_and_run();
    for (int index = 0; index < config_count; index++) axi_write(config_addr[index], config_data[index]);
    axi_write(12'h014, plusarg_event_mask());
    axi_write(12'h004, 32'h1);
  endtask

  // ----------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------
  string case_dir = "";
  real   traffic_ns = 4000.0;

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) $fatal(1, "no +case=DIR given");
    void'($value$plusargs("traffic_ns=%f", traffic_ns));
    $display("clocks: core %0.4f ns, axi %0.4f ns, hosts %0.4f ns",
             plusarg_period_ns(), 2.0 * plusarg_period_ns(), plusarg_period_ns() * 32.0 / 7.0);
    load_case(case_dir);

    // Power-up: every reset from time 0, released one by one
    #(RESET_NS);
    armed = 1'b1;
    phase = "power-up reset";
    begin
      int order[6];
      for (int domain = 0; domain < 6; domain++) order[domain] = domain;
      order.shuffle();
      for (int index = 0; index < 6; index++) begin
        #($urandom_range(0, 8000) / 1000.0);
        set_reset(order[index], 1'b1);
      end
    end
    #300;

    // Each reset alone and all together, host and AXI idle
    for (int domain = 0; domain < 6; domain++) begin
      phase = {domain_name(domain), " reset, idle"};
      pulse_reset(domain, 0.0);
      #300;
    end
    phase = "all resets, idle";
    for (int domain = 0; domain < 6; domain++) begin
      fork
        automatic int target = domain;
        pulse_reset(target, 0.0);
      join_none
    end
    wait fork;
    #300;

`ifdef FAULT_IRQ_X
    // Self-test of the check: irq is made unknown for a few cycles.
    force dut.irq = 1'bx;
    repeat (3) @(negedge core_clk);
    release dut.irq;
`endif

    // Traffic
    phase = "configuration";
    configure_and_run();
    hosting = 1'b1;
    phase = "traffic";
    register_traffic($realtime + traffic_ns);

    // Each reset alone in mid-traffic; a reset of axi or core clears the
    // registers, so the lane is configured and started again.
    for (int domain = 0; domain < 6; domain++) begin
      phase = {domain_name(domain), " reset, traffic"};
      fork
        automatic int target = domain;
        pulse_reset(target, $urandom_range(0, 20));
      join_none
      register_traffic($realtime + 400.0);
      wait fork;
      if (domain < 2) begin
        phase = {"configuration after ", domain_name(domain), " reset"};
        configure_and_run();
      end
      phase = {"traffic after ", domain_name(domain), " reset"};
      register_traffic($realtime + traffic_ns / 4);
    end

    phase = "all resets, traffic";
    for (int domain = 0; domain < 6; domain++) begin
      fork
        automatic int target = domain;
        pulse_reset(target, $urandom_range(0, 20));
      join_none
    end
    register_traffic($realtime + 300.0);
    wait fork;
    configure_and_run();
    phase = "traffic after all resets";
    register_traffic($realtime + traffic_ns / 4);

    for (int index = 0; index < OUTPUTS; index++) begin
      if (x_count[index] != 0)
        $display("unknown %s in %0d cycles, %s", OUTPUT_NAME[index], x_count[index], x_first[index]);
    end
    $display("activity: dac_data non-zero in %0d cycles, irq high in %0d, %0d reads and %0d writes answered, %0d of them SLVERR",
             dac_active, irq_active, reads_done, writes_done, error_answers);
    $display("events: enabled 0x%02h, seen in EVENTS 0x%02h", plusarg_event_mask(), events_seen);
    $display("reset_x: %0d unknown output samples, %0d unanswered transfers, %0d core cycles",
             x_errors, errors, cycle);
    if (x_errors != 0 || errors != 0) $error("FAIL reset_x");
    else $display("PASS reset_x");
    $finish;
  end

endmodule
