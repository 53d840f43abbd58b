// ==================================================================
// dmttx_lane_tb.sv   Self-checking top-level testbench of the lane
// ==================================================================
`timescale 1ns/1ps

module dmttx_lane_tb;

  // ================================================================
  // Register map
  // ================================================================
  localparam logic [11:0] ADDR_ID            = 12'h000;
  localparam logic [11:0] ADDR_CTRL          = 12'h004;
  localparam logic [11:0] ADDR_SWAP          = 12'h008;
  localparam logic [11:0] ADDR_STATUS        = 12'h00C;
  localparam logic [11:0] ADDR_EVENTS        = 12'h010;
  localparam logic [11:0] ADDR_IRQ_ENABLE    = 12'h014;
  localparam logic [11:0] ADDR_SHADOW_LENGTH = 12'h018;
  localparam logic [11:0] ADDR_SHADOW_CLIP   = 12'h01C;
  localparam logic [11:0] ADDR_ACTIVE_LENGTH = 12'h020;
  localparam logic [11:0] ADDR_ACTIVE_CLIP   = 12'h024;
  localparam logic [11:0] ADDR_CLIP_COUNT    = 12'h028;
  localparam logic [11:0] ADDR_COMP0_LO      = 12'h040;
  localparam logic [11:0] ADDR_COMP0_HI      = 12'h044;
  localparam logic [11:0] ADDR_COMP0_K       = 12'h048;
  localparam logic [11:0] ADDR_COMP1_LO      = 12'h050;
  localparam logic [11:0] ADDR_COMP1_HI      = 12'h054;
  localparam logic [11:0] ADDR_COMP1_K       = 12'h058;
  localparam logic [11:0] ADDR_LIST          = 12'h100;

  localparam logic [31:0] ID_VALUE = 32'h444D_5403;

  localparam int STATUS_LOCKED        = 0;
  localparam int STATUS_PHASED        = 1;
  localparam int STATUS_TRANSMITTING  = 2;
  localparam int STATUS_STOPPED_EMPTY = 3;
  localparam int STATUS_SWAP_PENDING  = 4;
  localparam int STATUS_ACTIVE_BANK   = 5;

  localparam logic [31:0] EVENT_OVERRUN       = 32'h01;
  localparam logic [31:0] EVENT_UNDERRUN      = 32'h02;
  localparam logic [31:0] EVENT_SYNC_OFF_GRID = 32'h04;
  localparam logic [31:0] EVENT_LOCK_LOST     = 32'h08;
  localparam logic [31:0] EVENT_ELASTIC       = 32'h10;
  localparam logic [31:0] EVENT_SWAP_REFUSED  = 32'h20;
  localparam logic [31:0] EVENT_CLIP          = 32'h40;

  // Clip is left out of the events that the runs clear and compare,
  // because the full case limits samples and sets it in every run.
  localparam logic [31:0] EVENT_ALL           = 32'h3F;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // ================================================================
  // Bench constants
  // ================================================================
  localparam real RESET_NS      = 100.0;
  localparam int  RESET_CYCLES  = 100;
  localparam int  SYMBOL_CYCLES = 36;
  localparam int  PACER_FULL    = SYMBOL_CYCLES * 64 * 64;
  localparam int  MAX_ROWS      = 32768;
  localparam int  ERROR_LIMIT   = 40;
  localparam int  LIST_ENTRIES  = 64;
  localparam int  OUTPUT_CYCLES = 120;
  localparam int  DECIDE_CYCLE  = 24;

  // ================================================================
  // Clocks, resets and cycle count
  // ================================================================
  real         core_period_ns = 1.25;
  logic        core_clk       = 1'b0;
  logic        axi_clk        = 1'b0;
  logic        core_rst_n     = 1'b0;
  logic        axi_rst_n      = 1'b0;
  logic [3:0]  hrx_rst_n      = 4'b0000;
  int unsigned cycle          = 0;
  int          reset_cycles   = RESET_CYCLES;
  int unsigned reset_assert_cycle  = 0;
  int unsigned reset_release_cycle = 0;

  // Every process that needs the period at time zero reads the plusarg
  // itself, so none depends on the order in which they start.
  function automatic real plusarg_period_ns();
    real period;
    if ($value$plusargs("period_ns=%f", period)) return period;
    return 1.25;
  endfunction

  // Edge k of core_clk is placed at k half periods, rounded to the time
  // step, so the rounding does not add up. axi_clk toggles on core rising
  // edges, so its rising edges are core rising edges and it runs at half
  // the core rate.
  initial begin
    real    half_ns;
    longint edges;
    core_period_ns = plusarg_period_ns();
    half_ns = core_period_ns / 2.0;
    edges = 0;
    forever begin
      edges += 2;
      #(real'(edges - 1) * half_ns - $realtime);
      core_clk = 1'b1;
      axi_clk  = ~axi_clk;
      #(real'(edges) * half_ns - $realtime);
      core_clk = 1'b0;
    end
  end

  always @(posedge core_clk) cycle <= cycle + 1;

  // core rising edges seen since the window opened
  bit     core_window_open = 1'b0;
  longint core_rises       = 0;
  real    core_first_rise_ns;
  real    core_last_rise_ns;

  always @(posedge core_clk) begin
    if (core_window_open) begin
      if (core_rises == 0) core_first_rise_ns = $realtime;
      core_last_rise_ns = $realtime;
      core_rises++;
    end
  end

  // ================================================================
  // Host lanes
  // ================================================================
  logic [3:0]  hrx_clk;
  logic [15:0] hrx_data[4];
  logic [3:0]  hrx_valid;

  host_lane_driver #(.LANE(0)) u_host0 (.clk(hrx_clk[0]), .data(hrx_data[0]), .valid(hrx_valid[0]));
  host_lane_driver #(.LANE(1)) u_host1 (.clk(hrx_clk[1]), .data(hrx_data[1]), .valid(hrx_valid[1]));
  host_lane_driver #(.LANE(2)) u_host2 (.clk(hrx_clk[2]), .data(hrx_data[2]), .valid(hrx_valid[2]));
  host_lane_driver #(.LANE(3)) u_host3 (.clk(hrx_clk[3]), .data(hrx_data[3]), .valid(hrx_valid[3]));

  // ================================================================
  // AXI4-Lite
  // ================================================================
  logic [11:0] axi_awaddr;
  logic        axi_awvalid;
  logic        axi_awready;
  logic [31:0] axi_wdata;
  logic [3:0]  axi_wstrb;
  logic        axi_wvalid;
  logic        axi_wready;
  logic [1:0]  axi_bresp;
  logic        axi_bvalid;
  logic        axi_bready;
  logic [11:0] axi_araddr;
  logic        axi_arvalid;
  logic        axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_rvalid;
  logic        axi_rready;
  logic        irq;

  axi_lite_master u_axi (
    .core_clk    (core_clk),
    .axi_clk     (axi_clk),
    .core_rst_n  (core_rst_n),
    .axi_rst_n   (axi_rst_n),
    .cycle       (cycle),
    .axi_awaddr  (axi_awaddr),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_araddr  (axi_araddr),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready)
  );

  // ================================================================
  // DAC side
  // ================================================================
  logic [39:0] dac_data;
  logic        dac_frame_sync = 1'b0;
  logic [7:0]  scan_out;

  dac_checker u_check (
    .core_clk (core_clk),
    .dac_data (dac_data),
    .cycle    (cycle)
  );

  // ================================================================
  // Design
  // ================================================================
  dmttx_lane dut (
    .hrx0_clk       (hrx_clk[0]),
    .hrx0_rst_n     (hrx_rst_n[0]),
    .hrx0_data      (hrx_data[0]),
    .hrx0_valid     (hrx_valid[0]),
    .hrx1_clk       (hrx_clk[1]),
    .hrx1_rst_n     (hrx_rst_n[1]),
    .hrx1_data      (hrx_data[1]),
    .hrx1_valid     (hrx_valid[1]),
    .hrx2_clk       (hrx_clk[2]),
    .hrx2_rst_n     (hrx_rst_n[2]),
    .hrx2_data      (hrx_data[2]),
    .hrx2_valid     (hrx_valid[2]),
    .hrx3_clk       (hrx_clk[3]),
    .hrx3_rst_n     (hrx_rst_n[3]),
    .hrx3_data      (hrx_data[3]),
    .hrx3_valid     (hrx_valid[3]),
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
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  // ================================================================
  // Unknown outputs
  // ================================================================
  int awake_cycles = 0;

  always @(negedge core_clk) begin
    if (core_rst_n === 1'b1 && axi_rst_n === 1'b1) awake_cycles++;
    else awake_cycles = 0;
    if (awake_cycles > 40 && $isunknown({dac_data, irq}))
      fail($sformatf("unknown output after reset: dac_data %h irq %b", dac_data, irq));
  end

  // ================================================================
  // Output timing in reset
  // ================================================================
  // In the runs that place resets at many points of a cycle, every AXI
  // output and irq may change only at an axi_clk rising edge, and dac_data
  // only at a core_clk rising edge, from the first reset release on. In
  // every run irq is low from E2 of either reset, and dac_data from the
  // fifth core edge in a core reset.
  localparam int DAC_RESET_EDGES = 5;

  bit          edge_watch     = 1'b0;
  real         axi_edge_ns    = 0.0;
  real         core_edge_ns   = 0.0;
  int          core_edges_low = 0;
  int unsigned fall_e1_cycle  = 0;
  int unsigned fall_e2_cycle  = 0;

  always @(posedge axi_clk) axi_edge_ns = $realtime;

  always @(posedge core_clk) begin
    core_edge_ns = $realtime;
    if (core_rst_n !== 1'b1) core_edges_low++;
    else core_edges_low = 0;
  end

  always @(axi_awready or axi_wready or axi_arready or axi_bvalid or axi_bresp or axi_rvalid or axi_rresp
           or axi_rdata or irq) begin
    if (edge_watch && $realtime != axi_edge_ns)
      fail($sformatf("AXI output changed %0.3f ns after the last axi_clk edge (awready %b wready %b arready %b bvalid %b rvalid %b irq %b, core_rst_n %b axi_rst_n %b)",
                     $realtime - axi_edge_ns, axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid, irq,
                     core_rst_n, axi_rst_n));
  end

  always @(dac_data) begin
    if (edge_watch && $realtime != core_edge_ns)
      fail($sformatf("dac_data changed %0.3f ns after the last core_clk edge", $realtime - core_edge_ns));
  end

  always @(negedge core_clk) begin
    if (u_axi.reset_checks && axi_clk === 1'b0 && (u_axi.core_reset_edges >= 2 || u_axi.axi_reset_edges >= 2)
        && irq !== 1'b0)
      fail($sformatf("irq %b from E2 of a reset (core_rst_n %b axi_rst_n %b)", irq, core_rst_n, axi_rst_n));
    if (u_axi.reset_checks && core_edges_low >= DAC_RESET_EDGES && dac_data !== 40'h0)
      fail($sformatf("dac_data %010h at core edge %0d of a core reset", dac_data, core_edges_low));
  end

  // Rises of bvalid and rvalid, logged at the drive point after their edge
  bit          response_log = 1'b0;
  bit          b_seen       = 1'b0;
  bit          r_seen       = 1'b0;
  int unsigned b_rises[$];
  int unsigned r_rises[$];

  always @(negedge core_clk) begin
    if (axi_clk === 1'b1) begin
      if (response_log && axi_bvalid === 1'b1 && !b_seen) b_rises.push_back(cycle);
      if (response_log && axi_rvalid === 1'b1 && !r_seen) r_rises.push_back(cycle);
      b_seen = axi_bvalid === 1'b1;
      r_seen = axi_rvalid === 1'b1;
    end
  end

  // Drive points after E1 and E2 of the latest reset port to fall, in the
  // numbering of the cycles logged at drive points
  initial forever begin
    @(negedge core_rst_n or negedge axi_rst_n);
    @(posedge axi_clk);
    @(negedge core_clk);
    fall_e1_cycle = cycle;
    @(posedge axi_clk);
    @(negedge core_clk);
    fall_e2_cycle = cycle;
  end

  // ================================================================
  // Frame sync
  // ================================================================
  // The pulse is set half a cycle ahead of the rising edge that samples it.
  bit          sync_on          = 1'b0;
  int          sync_phase       = 0;
  int unsigned sync_extra_cycle = 0;

  always @(negedge core_clk) begin
    dac_frame_sync = (sync_on && ((cycle + 1) % SYMBOL_CYCLES) == sync_phase)
                   || (sync_extra_cycle != 0 && cycle + 1 == sync_extra_cycle);
  end

  function automatic void set_sync(input int phase);
    sync_phase = phase % SYMBOL_CYCLES;
    sync_on    = 1'b1;
    u_check.set_grid(sync_phase);
  endfunction

  // ================================================================
  // Payload pacer
  // ================================================================
  // Rows go to the host lanes at exactly the line rate of the loading,
  // n (k0 + 64) / 64 + n (k1 + 64) / 64 bits per symbol, in core time.
  logic [63:0] payload[0:MAX_ROWS-1];
  int          payload_rows = 0;
  bit          pacer_on     = 1'b0;
  int          pacer_step   = 0;
  int          pacer_sum    = 0;
  longint      rows_dealt   = 0;
  longint      rows_limit   = -1;
  bit          stream_start = 1'b0;

  function automatic void deal_row();
    logic [63:0] row;
    row = payload[int'(rows_dealt % longint'(payload_rows))];
    u_host0.push(row[63:48], stream_start);
    u_host1.push(row[47:32], stream_start);
    u_host2.push(row[31:16], stream_start);
    u_host3.push(row[15:0], stream_start);
    stream_start = 1'b0;
    rows_dealt++;
  endfunction

  always @(negedge core_clk) begin
    if (pacer_on && payload_rows > 0 && (rows_limit < 0 || rows_dealt < rows_limit)) begin
      pacer_sum += pacer_step;
      if (pacer_sum >= PACER_FULL) begin
        pacer_sum -= PACER_FULL;
        deal_row();
      end
    end
  end

  function automatic int line_rate(input int n, input int k0, input int k1);
    return n * (k0 + k1 + 128);
  endfunction

  function automatic void host_restart();
    pacer_on     = 1'b0;
    pacer_sum    = 0;
    rows_dealt   = 0;
    rows_limit   = -1;
    stream_start = 1'b0;
    u_host0.restart();
    u_host1.restart();
    u_host2.restart();
    u_host3.restart();
  endfunction

  // A new stream from row 0, with marker 0 sent after the words of the old
  // stream that the lanes still hold
  function automatic void host_new_stream();
    pacer_sum    = 0;
    rows_dealt   = 0;
    rows_limit   = -1;
    stream_start = 1'b1;
    pacer_on     = 1'b1;
  endfunction

  // rows dealt at once, which the pacer's schedule does not count
  function automatic void host_ahead(input int rows);
    for (int i = 0; i < rows; i++) deal_row();
  endfunction

  // After a stop the host sends the rest of its stream without markers.
  function automatic void host_stop_markers();
    u_host0.markers_off = 1'b1;
    u_host1.markers_off = 1'b1;
    u_host2.markers_off = 1'b1;
    u_host3.markers_off = 1'b1;
  endfunction

  function automatic real last_marker_ns();
    real last;
    last = u_host0.marker_ns;
    if (u_host1.marker_ns > last) last = u_host1.marker_ns;
    if (u_host2.marker_ns > last) last = u_host2.marker_ns;
    if (u_host3.marker_ns > last) last = u_host3.marker_ns;
    return last;
  endfunction

  // Only with the host lanes idle, after a stop
  task automatic host_skew(input int skew0, input int skew1, input int skew2, input int skew3);
    wait_host_sent();
    wait_cycles(200);
    u_host0.set_skew(skew0);
    u_host1.set_skew(skew1);
    u_host2.set_skew(skew2);
    u_host3.set_skew(skew3);
  endtask

  function automatic void host_setup(input real ppm0, input real ppm1, input real ppm2, input real ppm3,
                                     input int skew0, input int skew1, input int skew2, input int skew3);
    real nominal_ns;
    u_host0.offset_ppm = ppm0;
    u_host1.offset_ppm = ppm1;
    u_host2.offset_ppm = ppm2;
    u_host3.offset_ppm = ppm3;
    u_host0.skew_words = skew0;
    u_host1.skew_words = skew1;
    u_host2.skew_words = skew2;
    u_host3.skew_words = skew3;

    // nominal rate equal to the read slots, 7 in 32 core cycles
    nominal_ns = core_period_ns * 32.0 / 7.0;
    u_host0.nominal_ns = nominal_ns;
    u_host1.nominal_ns = nominal_ns;
    u_host2.nominal_ns = nominal_ns;
    u_host3.nominal_ns = nominal_ns;
    u_host0.phase_ns = 0.065 * nominal_ns;
    u_host1.phase_ns = 0.334 * nominal_ns;
    u_host2.phase_ns = 0.548 * nominal_ns;
    u_host3.phase_ns = 0.774 * nominal_ns;
    u_host0.running = 1'b1;
    u_host1.running = 1'b1;
    u_host2.running = 1'b1;
    u_host3.running = 1'b1;
  endfunction

  // ================================================================
  // Host rates
  // ================================================================
  localparam real OFFSET_TOLERANCE_PPM = 2.0;

  function automatic void open_rate_windows();
    core_window_open = 1'b1;
    core_rises       = 0;
    u_host0.open_window();
    u_host1.open_window();
    u_host2.open_window();
    u_host3.open_window();
  endfunction

  // mean period between the first and the last rising edge of a window
  function automatic real mean_period_ns(input real first_ns, input real last_ns, input longint rises);
    if (rises < 2) return 0.0;
    return (last_ns - first_ns) / real'(rises - 1);
  endfunction

  // Each lane's offset is taken against the read slot rate of the core
  // edges as simulated, from the mean periods over the window.
  function automatic void check_host_rates();
    real    core_ns;
    real    slot_ns;
    real    host_ns[4];
    real    asked[4];
    longint rises[4];
    real    achieved;
    if (core_rises < 2) begin
      fail("host rates: no core edges in the measured window");
      return;
    end
    core_ns    = mean_period_ns(core_first_rise_ns, core_last_rise_ns, core_rises);
    slot_ns    = core_ns * 32.0 / 7.0;
    host_ns[0] = mean_period_ns(u_host0.first_rise_ns, u_host0.last_rise_ns, u_host0.rises);
    host_ns[1] = mean_period_ns(u_host1.first_rise_ns, u_host1.last_rise_ns, u_host1.rises);
    host_ns[2] = mean_period_ns(u_host2.first_rise_ns, u_host2.last_rise_ns, u_host2.rises);
    host_ns[3] = mean_period_ns(u_host3.first_rise_ns, u_host3.last_rise_ns, u_host3.rises);
    asked      = '{u_host0.offset_ppm, u_host1.offset_ppm, u_host2.offset_ppm, u_host3.offset_ppm};
    rises      = '{u_host0.rises, u_host1.rises, u_host2.rises, u_host3.rises};
    $display("core period %0.6f ns over %0d rising edges, read slot period %0.6f ns",
             core_ns, core_rises, slot_ns);
    for (int lane = 0; lane < 4; lane++) begin
      if (rises[lane] < 2) begin
        fail($sformatf("host lane %0d: fewer than two rising edges in the measured window", lane));
        continue;
      end
      achieved = (slot_ns / host_ns[lane] - 1.0) * 1.0e6;
      $display("host lane %0d: offset %0.3f ppm against the read slots, %0.3f ppm set, period %0.6f ns over %0d rising edges",
               lane, achieved, asked[lane], host_ns[lane], rises[lane]);
      if (achieved - asked[lane] > OFFSET_TOLERANCE_PPM || asked[lane] - achieved > OFFSET_TOLERANCE_PPM)
        fail($sformatf("host lane %0d runs at %0.3f ppm, more than %0.1f ppm from the %0.3f ppm set",
                       lane, achieved, OFFSET_TOLERANCE_PPM, asked[lane]));
    end
  endfunction

  // ================================================================
  // DAC stream checksum
  // ================================================================
  // A 64-bit FNV-1a hash of every dac_data word from the end of the first
  // reset, and a second one of the non-zero words alone, which leaves out
  // the cycles in which they came.
  localparam logic [63:0] HASH_START = 64'hCBF2_9CE4_8422_2325;
  localparam logic [63:0] HASH_PRIME = 64'h0000_0100_0000_01B3;

  bit          stream_on     = 1'b0;
  longint      stream_cycles = 0;
  longint      stream_words  = 0;
  logic [63:0] stream_hash   = HASH_START;
  logic [63:0] sample_hash   = HASH_START;

  always @(negedge core_clk) begin
    if (stream_on) begin
      stream_cycles++;
      stream_hash = (stream_hash ^ {24'h0, dac_data}) * HASH_PRIME;
      if (dac_data != 40'h0) begin
        stream_words++;
        sample_hash = (sample_hash ^ {24'h0, dac_data}) * HASH_PRIME;
      end
    end
  end

  // ================================================================
  // Reporting
  // ================================================================
  string test_name = "";
  int    errors    = 0;

  function automatic int total_errors();
    return errors + u_axi.errors + u_check.errors;
  endfunction

  function automatic void fail(input string message);
    errors++;
    $display("[cycle %0d] ERROR: %s", cycle, message);
  endfunction

  function automatic void note(input string message);
    $display("[cycle %0d] %s", cycle, message);
  endfunction

  // a string choice that keeps both texts as strings
  function automatic string pick(input bit condition, input string when_true, input string when_false);
    if (condition) return when_true;
    return when_false;
  endfunction

  task automatic finish_run();
    int total;
    check_host_rates();
    $display("DAC stream: checksum %016h over %0d cycles, %016h over its %0d non-zero words",
             stream_hash, stream_cycles, sample_hash, stream_words);
    $display("simulated time %0.3f us", $realtime / 1000.0);
    total = total_errors();
    $display("summary: test %s, %0d payload symbols compared, %0d rows dealt, %0d errors (bench %0d, axi %0d, dac %0d)",
             test_name, u_check.compared, rows_dealt, total, errors, u_axi.errors, u_check.errors);
    if (u_check.unchecked > 0)
      $display("%0d payload symbols beyond the end of a reference file were not compared", u_check.unchecked);
    if (total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  always @(negedge core_clk) begin
    if (cycle % 64 == 0 && total_errors() >= ERROR_LIMIT) begin
      $display("[cycle %0d] stopping after %0d errors", cycle, total_errors());
      finish_run();
    end
  end

  // Runs that are far from done stop here rather than hang. The limits
  // hold at a core period of 1.25 ns and scale with the period, so every
  // run is allowed the same number of core cycles at any period.
  initial begin
    real limit_us;
    real limit_ns;
    string name;
    if (!$value$plusargs("test=%s", name)) name = "";
    case (name)
      "offset_skew":  limit_us = 1100.0;
      "resets":       limit_us = 400.0;
      "swap":         limit_us = 250.0;
      "lengths":      limit_us = 150.0;
      "tone32":       limit_us = 120.0;
      "events":       limit_us = 150.0;
      "pause":        limit_us = 250.0;
      "stop_restart": limit_us = 300.0;
      "clip":         limit_us = 300.0;
      default:        limit_us = 100.0;
    endcase
    limit_ns = limit_us * 1000.0 * plusarg_period_ns() / 1.25;
    #(limit_ns);
    $display("[cycle %0d] ERROR: watchdog, test %s not finished after %0.1f us", cycle, name, limit_ns / 1000.0);
    errors++;
    finish_run();
  end

  // ================================================================
  // Test cases
  // ================================================================
  string       case_name = "";
  int          case_symbols;
  int          case_rows;
  int          case_n;
  int          case_k0;
  int          case_k1;
  int          case_period;
  int          case_n_b;
  int          case_clip_b;
  int          case_swap_symbol;
  int          case_back_symbol;
  int          case_idle_cycle;
  logic [11:0] config_addr[$];
  logic [31:0] config_data[$];

  // Loads a case into the pacer and the checker. A missing or malformed
  // file fails the run with its name.
  task automatic load_case(input string name, output bit ok);
    string folder;
    string path;
    string line;
    string key;
    int    value;
    int    fd;
    int    status;
    int    count;
    logic [11:0] addr;
    logic [31:0] data;
    logic [63:0] row;

    ok = 1'b0;
    folder = {"tests/cases/", name, "/"};
    config_addr.delete();
    config_data.delete();
    case_name        = name;
    case_symbols     = -1;
    case_rows        = -1;
    case_n           = -1;
    case_k0          = -1;
    case_k1          = -1;
    case_period      = 0;
    case_n_b         = -1;
    case_clip_b      = -1;
    case_swap_symbol = -1;
    case_back_symbol = -1;
    case_idle_cycle  = -1;

    // case.txt
    path = {folder, "case.txt"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("case %s: %s not found, the run cannot compare anything", name, path));
      return;
    end
    while (!$feof(fd)) begin
      line = "";
      status = $fgets(line, fd);
      if (status == 0) break;
      if (line.len() == 0 || line[0] == "#") continue;
      if ($sscanf(line, "%s %d", key, value) != 2) continue;
      case (key)
        "symbols":     case_symbols     = value;
        "rows":        case_rows        = value;
        "n":           case_n           = value;
        "k0":          case_k0          = value;
        "k1":          case_k1          = value;
        "period":      case_period      = value;
        "n_b":         case_n_b         = value;
        "clip_b":      case_clip_b      = value;
        "swap_symbol": case_swap_symbol = value;
        "back_symbol": case_back_symbol = value;
        "idle_cycle":  case_idle_cycle  = value;
        default: ;
      endcase
    end
    $fclose(fd);
    if (case_symbols < 1 || case_rows < 1 || case_n < 0 || case_k0 < 0 || case_k1 < 0) begin
      fail($sformatf("case %s: %s lacks symbols, rows, n, k0 or k1", name, path));
      return;
    end

    // config.txt
    path = {folder, "config.txt"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("case %s: %s not found", name, path));
      return;
    end
    while (!$feof(fd)) begin
      status = $fscanf(fd, "%h %h\n", addr, data);
      if (status != 2) break;
      config_addr.push_back(addr);
      config_data.push_back(data);
    end
    $fclose(fd);
    if (config_addr.size() == 0) begin
      fail($sformatf("case %s: %s holds no writes", name, path));
      return;
    end

    // payload.hex
    path = {folder, "payload.hex"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("case %s: %s not found", name, path));
      return;
    end
    count = 0;
    while (!$feof(fd) && count < MAX_ROWS) begin
      status = $fscanf(fd, "%h\n", row);
      if (status != 1) break;
      payload[count] = row;
      count++;
    end
    $fclose(fd);
    if (count != case_rows) begin
      fail($sformatf("case %s: %s holds %0d rows, case.txt says %0d", name, path, count, case_rows));
      return;
    end
    payload_rows = count;

    // expected.hex
    path = {folder, "expected.hex"};
    count = u_check.load(name, path);
    if (count == -1) begin
      fail($sformatf("case %s: %s not found", name, path));
      return;
    end
    if (count != case_symbols) begin
      fail($sformatf("case %s: %s holds %0d whole symbols, case.txt says %0d", name, path, count, case_symbols));
      return;
    end

    note($sformatf("case %s: %0d symbols, %0d rows, n %0d, k0 %0d, k1 %0d, period %0d, %0d config writes",
                   name, case_symbols, case_rows, case_n, case_k0, case_k1, case_period, config_addr.size()));
    ok = 1'b1;
  endtask

  function automatic int config_value(input logic [11:0] addr, input int occurrence = 0);
    int seen;
    seen = 0;
    foreach (config_addr[i]) begin
      if (config_addr[i] == addr) begin
        if (seen == occurrence) return config_data[i];
        seen++;
      end
    end
    return -1;
  endfunction

  // rows that carry a number of triples at the case's loading
  function automatic int payload_rows_for(input int triples);
    return (triples * 3 * (case_k0 + case_k1 + 128) + 63) / 64;
  endfunction

  // symbols needed to carry a number of payload rows at the case's loading
  function automatic int symbols_for_rows(input longint rows);
    longint rate;
    rate = longint'(line_rate(case_n, case_k0, case_k1));
    return int'((rows * 4096 + rate - 1) / rate);
  endfunction

  // ================================================================
  // Register access
  // ================================================================
  function automatic string response_name(input logic [1:0] resp);
    case (resp)
      OKAY:    return "OKAY";
      SLVERR:  return "SLVERR";
      2'b01:   return "EXOKAY";
      2'b11:   return "DECERR";
      default: return $sformatf("%b", resp);
    endcase
  endfunction

  function automatic string status_text(input logic [31:0] value);
    return $sformatf("0x%02h (locked %b phased %b transmitting %b stopped_empty %b swap_pending %b active_bank %b)",
                     value, value[0], value[1], value[2], value[3], value[4], value[5]);
  endfunction

  function automatic string events_text(input logic [31:0] value);
    return $sformatf("0x%02h (overrun %b underrun %b sync_off_grid %b lock_lost %b elastic %b swap_refused %b clip %b)",
                     value, value[0], value[1], value[2], value[3], value[4], value[5], value[6]);
  endfunction

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] data,
                           input logic [1:0] expect_resp = OKAY, input logic [3:0] strb = 4'hF);
    logic [1:0]  resp;
    bit          done;
    int unsigned aw_cycle;
    int unsigned b_cycle;
    u_axi.write(addr, data, strb, resp, done, aw_cycle, b_cycle);
    if (!done)
      fail($sformatf("write 0x%08h to 0x%03h was not completed", data, addr));
    else if (resp !== expect_resp)
      fail($sformatf("write 0x%08h to 0x%03h with wstrb %b answered %s, expected %s",
                     data, addr, strb, response_name(resp), response_name(expect_resp)));
  endtask

  task automatic read_reg(input logic [11:0] addr, output logic [31:0] data);
    logic [1:0]  resp;
    bit          done;
    int unsigned ar_cycle;
    int unsigned r_cycle;
    u_axi.read(addr, data, resp, done, ar_cycle, r_cycle);
    if (!done)
      fail($sformatf("read of 0x%03h was not completed", addr));
    else if (resp !== OKAY)
      fail($sformatf("read of 0x%03h answered %s, expected OKAY", addr, response_name(resp)));
  endtask

  task automatic check_reg(input logic [11:0] addr, input logic [31:0] expected,
                           input string name, input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] value;
    read_reg(addr, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s (0x%03h) reads 0x%08h, expected 0x%08h under mask 0x%08h", name, addr, value, expected, mask));
  endtask

  task automatic read_status(output logic [31:0] value);
    read_reg(ADDR_STATUS, value);
  endtask

  // Polls STATUS until a bit takes a value.
  task automatic wait_status(input int bit_index, input bit value, input int timeout_cycles,
                             input string name, output bit ok);
    logic [31:0] status;
    int unsigned start;
    start = cycle;
    ok = 1'b0;
    forever begin
      read_status(status);
      if (status[bit_index] === value) begin
        ok = 1'b1;
        return;
      end
      if (cycle - start > timeout_cycles) begin
        fail($sformatf("STATUS.%s did not become %0d within %0d cycles, STATUS %s",
                       name, value, timeout_cycles, status_text(status)));
        return;
      end
    end
  endtask

  task automatic check_events(input logic [31:0] expected, input string when_text);
    logic [31:0] value;
    read_reg(ADDR_EVENTS, value);
    if ((value & EVENT_ALL) !== expected)
      fail($sformatf("EVENTS %s, expected %s %s", events_text(value), events_text(expected), when_text));
  endtask

  task automatic clear_events();
    write_reg(ADDR_EVENTS, EVENT_ALL);
  endtask

  // Polls EVENTS until clip reads 1.
  task automatic wait_clip_event(input int timeout_cycles, input string when_text);
    logic [31:0] events;
    int unsigned start;
    start = cycle;
    forever begin
      read_reg(ADDR_EVENTS, events);
      if (events[6] === 1'b1) return;
      if (cycle - start > timeout_cycles) begin
        fail($sformatf("EVENTS.clip not set within %0d cycles %s, EVENTS %s", timeout_cycles, when_text,
                       events_text(events)));
        return;
      end
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_until_cycle(input int unsigned target);
    while (cycle < target) @(negedge core_clk);
  endtask

  // irq is registered in the axi domain, so it is given a few cycles.
  task automatic check_irq(input logic expected, input string when_text);
    u_axi.wait_axi_cycles(8);
    if (irq !== expected) fail($sformatf("irq is %b, expected %b %s", irq, expected, when_text));
  endtask

  // ================================================================
  // Traffic
  // ================================================================
  task automatic apply_config(input int first = 0, input int last = -1);
    if (last < 0) last = config_addr.size() - 1;
    for (int i = first; i <= last; i++) write_reg(config_addr[i], config_data[i]);
  endtask

  // Run is written no sooner than 400 cycles after the last marker of the
  // stopped stream, and the host then starts at row 0 with a marker.
  localparam int MARKER_TO_RUN = 400;

  task automatic wait_marker_gap();
    while ($realtime < last_marker_ns() + real'(MARKER_TO_RUN) * core_period_ns) @(negedge core_clk);
  endtask

  // for runs that set run again at a chosen time
  function automatic void check_marker_gap(input string when_text);
    if ($realtime < last_marker_ns() + real'(MARKER_TO_RUN) * core_period_ns)
      fail($sformatf("run set again %0.0f cycles after the last marker %s, sooner than %0d", ($realtime - last_marker_ns())
                     / core_period_ns, when_text, MARKER_TO_RUN));
  endfunction

  task automatic start_traffic();
    wait_marker_gap();
    write_reg(ADDR_CTRL, 32'h1);
    host_restart();
    pacer_step = line_rate(case_n, case_k0, case_k1);
    u_check.arm(case_period == 1);
    host_new_stream();
  endtask

  // A restart drops the words that the host lanes still hold, so every
  // dealt row is sent first. Otherwise some lanes may have sent a row that
  // others drop, and the lanes hold mismatched words afterwards.
  task automatic wait_host_sent();
    while (u_host0.queue.size() != 0 || u_host1.queue.size() != 0 || u_host2.queue.size() != 0
           || u_host3.queue.size() != 0)
      @(negedge core_clk);
  endtask

  // After a stop the host goes on with its stream, without markers, until
  // STATUS.transmitting reads 0.
  task automatic finish_stream(input string when_text);
    bit ok;
    host_stop_markers();
    wait_status(STATUS_TRANSMITTING, 1'b0, 40000, {"transmitting ", when_text}, ok);
    pacer_on = 1'b0;
    wait_host_sent();
  endtask

  // Waits until the checker has seen a number of payload symbols of the
  // current segment.
  task automatic wait_symbols(input int count, input string when_text);
    int unsigned start;
    int unsigned limit;
    start = cycle;
    limit = 20000 + count * SYMBOL_CYCLES * 2;

    // A start waits for a triple and the start reserve, up to 26 rows, so
    // the slowest lines need more than the fixed allowance.
    if (pacer_step > 0) begin
      int unsigned start_rows;
      int unsigned start_limit;
      start_rows  = 26 + (3 * (case_k0 + case_k1 + 128) + 63) / 64 + 2;
      start_limit = start_rows * (PACER_FULL / pacer_step) + 4000 + count * SYMBOL_CYCLES * 2;
      if (start_limit > limit) limit = start_limit;
    end
    while (u_check.segment_symbols < count || u_check.mode == u_check.ARMED) begin
      @(negedge core_clk);
      if (cycle - start > limit) begin
        if (u_check.mode == u_check.ARMED)
          fail($sformatf("no payload symbol at the pins within %0d cycles %s", limit, when_text));
        else
          fail($sformatf("only %0d of %0d payload symbols at the pins within %0d cycles %s",
                         u_check.segment_symbols, count, limit, when_text));
        return;
      end
      if (total_errors() >= ERROR_LIMIT) return;
    end
  endtask

  // Stop and wait for the drain. With check_drain the symbols after the
  // stop request are compared until the output is zero.
  task automatic stop_lane(input bit check_drain, input string when_text);
    bit ok;
    if (check_drain) u_check.drain();
    else u_check.release_check();
    write_reg(ADDR_CTRL, 32'h0);
    finish_stream(when_text);
    wait_status(STATUS_STOPPED_EMPTY, 1'b1, 40000, {"stopped_empty ", when_text}, ok);
    host_restart();
    if (!check_drain) begin
      wait_cycles(2 * SYMBOL_CYCLES);
      u_check.stopped();
    end
  endtask

  task automatic check_running(input string when_text);
    logic [31:0] status;
    read_status(status);
    if (status[STATUS_LOCKED] !== 1'b1 || status[STATUS_PHASED] !== 1'b1 ||
        status[STATUS_TRANSMITTING] !== 1'b1 || status[STATUS_STOPPED_EMPTY] !== 1'b0)
      fail($sformatf("STATUS %s while transmitting %s", status_text(status), when_text));
  endtask

  // ================================================================
  // Random numbers
  // ================================================================
  // A fixed generator keeps runs identical between simulators.
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned next_random();
    random_state = random_state * 32'd1664525 + 32'd1013904223;
    return random_state >> 8;
  endfunction

  // ================================================================
  // Resets
  // ================================================================
  // Reset ports change a quarter cycle after a core rising edge, away from
  // every clock edge and every bench drive or sample point, or at another
  // fraction of the cycle when 'phase' gives one. A pulse lasts a whole
  // number of core cycles, so it ends at the same phase.
  task automatic pulse_reset(input bit core, input bit axi, input logic [3:0] hrx, input real phase = 0.25);
    @(posedge core_clk);
    #(core_period_ns * phase);
    if (core) begin
      core_rst_n = 1'b0;
      u_check.release_check();
    end
    if (axi) axi_rst_n = 1'b0;
    hrx_rst_n = hrx_rst_n & ~hrx;
    reset_assert_cycle = cycle;
    repeat (reset_cycles) @(posedge core_clk);
    #(core_period_ns * phase);
    if (core) core_rst_n = 1'b1;
    if (axi) axi_rst_n = 1'b1;
    hrx_rst_n = hrx_rst_n | hrx;
    reset_release_cycle = cycle;
  endtask

  // ================================================================
  // Test: workload
  // ================================================================
  task automatic test_workload(input string name);
    bit  ok;
    real symbol_cycles;
    load_case(name, ok);
    if (!ok) return;
    apply_config();
    set_sync(11);
    start_traffic();
    wait_symbols(600, "in the sustained workload");
    if (u_check.segment_symbols > 1) begin
      symbol_cycles = real'(u_check.last_cycle - u_check.first_cycle) / real'(u_check.segment_symbols - 1);
      note($sformatf("%0d payload symbols from cycle %0d to cycle %0d", u_check.segment_symbols,
                     u_check.first_cycle, u_check.last_cycle));
      $display("FIGURE symbol_cycles %0.3f", symbol_cycles);
    end
    check_running("after the workload");
    check_events(32'h0, "after the workload");
  endtask

  // ================================================================
  // Test: clock offsets and lane skew
  // ================================================================
  task automatic test_offset_skew(input string name);
    bit ok;
    int target;
    load_case(name, ok);
    if (!ok) return;
    apply_config();
    set_sync(29);
    start_traffic();

    // 40 marker periods and a little more
    target = symbols_for_rows(40 * 2048 + 256);
    note($sformatf("running %0d payload symbols to cover 40 marker periods", target));
    wait_symbols(target, "with clock offsets and lane skew");
    note($sformatf("markers sent per lane: %0d %0d %0d %0d, host queue peaks: %0d %0d %0d %0d words",
                   u_host0.markers_sent, u_host1.markers_sent, u_host2.markers_sent, u_host3.markers_sent,
                   u_host0.queue_peak, u_host1.queue_peak, u_host2.queue_peak, u_host3.queue_peak));
    if (u_host0.markers_sent < 41)
      fail($sformatf("only %0d markers sent, fewer than 40 marker periods", u_host0.markers_sent));
    check_running("after 40 marker periods");
    check_events(32'h0, "after 40 marker periods with offsets and skew");
  endtask

  // ================================================================
  // Test: register map
  // ================================================================
  function automatic logic [27:0] list_pattern(input int entry, input int salt);
    logic [31:0] mixed;
    mixed = (entry + 1) * 32'h9E37_79B9 ^ salt * 32'h85EB_CA6B;
    return mixed[27:0];
  endfunction

  task automatic test_axi();
    logic [31:0] value;
    logic [31:0] status;
    logic [11:0] unmapped[] = '{12'h02C, 12'h030, 12'h03C, 12'h04C, 12'h05C, 12'h060, 12'h0FC, 12'h200, 12'h204, 12'h400, 12'h800, 12'hFFC};
    logic [11:0] rw_addr[] = '{ADDR_IRQ_ENABLE, ADDR_SHADOW_LENGTH, ADDR_SHADOW_CLIP, ADDR_COMP0_LO,
                               ADDR_COMP0_HI, ADDR_COMP0_K, ADDR_COMP1_LO, ADDR_COMP1_HI, ADDR_COMP1_K};
    logic [31:0] rw_mask[] = '{32'h7F, 32'h3F, 32'hFFF, 32'h7F7F7F7F, 32'h7F7F7F7F, 32'hFF,
                               32'h7F7F7F7F, 32'h7F7F7F7F, 32'hFF};
    logic [31:0] patterns[] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h1234_5678};
    logic [3:0]  bad_strobes[] = '{4'b0000, 4'b0001, 4'b0111, 4'b1110, 4'b1000, 4'b0011};
    logic [11:0] stream_addr[];
    logic [31:0] stream_data[];
    logic [3:0]  stream_strb[];
    logic [1:0]  stream_resp[];
    logic [31:0] stream_read[];
    logic [27:0] tags_a[4];
    logic [27:0] tags_b[4];
    logic        bank;
    bit          ok;

    // reset values
    check_reg(ADDR_ID, ID_VALUE, "ID");
    check_reg(ADDR_CTRL, 32'h0, "CTRL after reset");
    check_reg(ADDR_SWAP, 32'h0, "SWAP after reset");
    read_status(status);
    if ((status & ~32'h20) !== 32'h08)
      fail($sformatf("STATUS after reset %s, expected only stopped_empty", status_text(status)));
    bank = status[STATUS_ACTIVE_BANK];
    check_reg(ADDR_EVENTS, 32'h0, "EVENTS after reset");
    check_reg(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after reset");
    check_reg(ADDR_SHADOW_LENGTH, 32'h0, "SHADOW_LENGTH after reset");
    check_reg(ADDR_SHADOW_CLIP, 32'h7FF, "SHADOW_CLIP after reset");
    check_reg(ADDR_ACTIVE_LENGTH, 32'h0, "ACTIVE_LENGTH after reset");
    check_reg(ADDR_ACTIVE_CLIP, 32'h7FF, "ACTIVE_CLIP after reset");
    check_reg(ADDR_CLIP_COUNT, 32'h0, "CLIP_COUNT after reset");
    check_reg(ADDR_COMP0_LO, 32'h0808_0808, "COMP0_LO after reset");
    check_reg(ADDR_COMP0_HI, 32'h0808_0808, "COMP0_HI after reset");
    check_reg(ADDR_COMP0_K, 32'd173, "COMP0_K after reset");
    check_reg(ADDR_COMP1_LO, 32'h0808_0808, "COMP1_LO after reset");
    check_reg(ADDR_COMP1_HI, 32'h0808_0808, "COMP1_HI after reset");
    check_reg(ADDR_COMP1_K, 32'd173, "COMP1_K after reset");
    if (irq !== 1'b0) fail($sformatf("irq is %b after reset", irq));

    // unmapped addresses
    foreach (unmapped[i]) begin
      check_reg(unmapped[i], 32'h0, "unmapped address");
      write_reg(unmapped[i], 32'hFFFF_FFFF);
      check_reg(unmapped[i], 32'h0, "unmapped address after a write");
    end
    check_reg(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after writes to unmapped addresses");
    check_reg(ADDR_SHADOW_CLIP, 32'h7FF, "SHADOW_CLIP after writes to unmapped addresses");
    check_reg(ADDR_COMP0_LO, 32'h0808_0808, "COMP0_LO after writes to unmapped addresses");
    check_reg(ADDR_CTRL, 32'h0, "CTRL after writes to unmapped addresses");

    // CLIP_COUNT takes any write with OKAY and stays 0 while nothing is sent
    write_reg(ADDR_CLIP_COUNT, 32'hFFFF_FFFF);
    check_reg(ADDR_CLIP_COUNT, 32'h0, "CLIP_COUNT after a write");
    write_reg(ADDR_CLIP_COUNT, 32'h1234_5678, OKAY, 4'b0000);
    check_reg(ADDR_CLIP_COUNT, 32'h0, "CLIP_COUNT after a write without strobes");

    // read-back, undefined bits read zero
    foreach (rw_addr[i]) begin
      foreach (patterns[j]) begin
        write_reg(rw_addr[i], patterns[j]);
        check_reg(rw_addr[i], patterns[j] & rw_mask[i], $sformatf("read-back of 0x%03h", rw_addr[i]));
      end
    end
    write_reg(ADDR_IRQ_ENABLE, 32'h0);
    write_reg(ADDR_SHADOW_LENGTH, 32'h0);
    write_reg(ADDR_SHADOW_CLIP, 32'h7FF);
    write_reg(ADDR_COMP0_LO, 32'h0808_0808);
    write_reg(ADDR_COMP0_HI, 32'h0808_0808);
    write_reg(ADDR_COMP0_K, 32'd173);
    write_reg(ADDR_COMP1_LO, 32'h0808_0808);
    write_reg(ADDR_COMP1_HI, 32'h0808_0808);
    write_reg(ADDR_COMP1_K, 32'd173);
    write_reg(ADDR_CTRL, 32'hFFFF_FFFE);
    check_reg(ADDR_CTRL, 32'h0, "CTRL after writing all ones but run");

    // whole list, written and read back to back
    stream_addr = new[LIST_ENTRIES];
    stream_data = new[LIST_ENTRIES];
    stream_strb = new[LIST_ENTRIES];
    for (int e = 0; e < LIST_ENTRIES; e++) begin
      stream_addr[e] = ADDR_LIST + 12'(4 * e);
      stream_data[e] = {4'hF, list_pattern(e, 1)};
      stream_strb[e] = 4'hF;
    end
    u_axi.write_stream(stream_addr, stream_data, stream_strb, stream_resp);
    foreach (stream_resp[e])
      if (stream_resp[e] !== OKAY)
        fail($sformatf("back-to-back write of LIST[%0d] answered %s", e, response_name(stream_resp[e])));
    u_axi.read_stream(stream_addr, stream_read, stream_resp);
    foreach (stream_read[e])
      if (stream_resp[e] !== OKAY || stream_read[e] !== {4'h0, list_pattern(e, 1)})
        fail($sformatf("back-to-back read of LIST[%0d]: 0x%08h %s, expected 0x%08h OKAY",
                       e, stream_read[e], response_name(stream_resp[e]), {4'h0, list_pattern(e, 1)}));

    // byte strobes
    write_reg(ADDR_SHADOW_CLIP, 32'h0);
    write_reg(ADDR_SHADOW_CLIP, 32'hFFFF_FFFF, OKAY, 4'b0001);
    check_reg(ADDR_SHADOW_CLIP, 32'h0FF, "SHADOW_CLIP after a write of byte 0");
    write_reg(ADDR_SHADOW_CLIP, 32'hFFFF_FFFF, OKAY, 4'b0010);
    check_reg(ADDR_SHADOW_CLIP, 32'hFFF, "SHADOW_CLIP after a write of byte 1");
    write_reg(ADDR_SHADOW_CLIP, 32'h0, OKAY, 4'b0001);
    check_reg(ADDR_SHADOW_CLIP, 32'hF00, "SHADOW_CLIP after clearing byte 0");
    write_reg(ADDR_SHADOW_CLIP, 32'h0, OKAY, 4'b0000);
    check_reg(ADDR_SHADOW_CLIP, 32'hF00, "SHADOW_CLIP after a write without strobes");
    write_reg(ADDR_SHADOW_CLIP, 32'h0, OKAY, 4'b1100);
    check_reg(ADDR_SHADOW_CLIP, 32'hF00, "SHADOW_CLIP after a write of bytes 2 and 3");
    write_reg(ADDR_SHADOW_CLIP, 32'h7FF);
    write_reg(ADDR_COMP0_LO, 32'h0102_0304);
    write_reg(ADDR_COMP0_LO, 32'h7F7F_7F7F, OKAY, 4'b0100);
    check_reg(ADDR_COMP0_LO, 32'h017F_0304, "COMP0_LO after a write of byte 2");
    write_reg(ADDR_COMP0_LO, 32'h7F7F_7F7F, OKAY, 4'b1000);
    check_reg(ADDR_COMP0_LO, 32'h7F7F_0304, "COMP0_LO after a write of byte 3");
    write_reg(ADDR_COMP0_LO, 32'h0808_0808);
    write_reg(ADDR_IRQ_ENABLE, 32'h7F, OKAY, 4'b0000);
    check_reg(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after a write without strobes");
    write_reg(ADDR_IRQ_ENABLE, 32'h7F, OKAY, 4'b1110);
    check_reg(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after a write of bytes 1 to 3");
    write_reg(ADDR_IRQ_ENABLE, 32'h0);
    write_reg(ADDR_CTRL, 32'h1, OKAY, 4'b0000);
    check_reg(ADDR_CTRL, 32'h0, "CTRL after a write without strobes");

    // list writes need all four strobes
    write_reg(ADDR_LIST + 12'h014, {4'h0, list_pattern(5, 2)});
    foreach (bad_strobes[i]) begin
      write_reg(ADDR_LIST + 12'h014, {4'h0, ~list_pattern(5, 2)}, SLVERR, bad_strobes[i]);
      check_reg(ADDR_LIST + 12'h014, {4'h0, list_pattern(5, 2)},
                $sformatf("LIST[5] after a refused write with wstrb %b", bad_strobes[i]));
    end

    // swap before run, bank steering
    for (int e = 0; e < 4; e++) begin
      tags_a[e] = list_pattern(e, 3);
      tags_b[e] = list_pattern(e, 4);
      write_reg(ADDR_LIST + 12'(4 * e), {4'h0, tags_a[e]});
    end
    write_reg(ADDR_SHADOW_LENGTH, 32'd4);
    write_reg(ADDR_SHADOW_CLIP, 32'h321);
    write_reg(ADDR_SWAP, 32'h1);
    check_reg(ADDR_SWAP, 32'h0, "SWAP right after a swap with nothing mapped");
    check_reg(ADDR_STATUS, {26'h0, ~bank, 5'h0}, "STATUS.active_bank after a swap", 32'h20);
    check_reg(ADDR_ACTIVE_LENGTH, 32'd4, "ACTIVE_LENGTH after a swap");
    check_reg(ADDR_ACTIVE_CLIP, 32'h321, "ACTIVE_CLIP after a swap");
    check_reg(ADDR_SHADOW_LENGTH, 32'd0, "SHADOW_LENGTH of the other bank after a swap");
    check_reg(ADDR_SHADOW_CLIP, 32'h7FF, "SHADOW_CLIP of the other bank after a swap");
    for (int e = 0; e < 4; e++) write_reg(ADDR_LIST + 12'(4 * e), {4'h0, tags_b[e]});
    for (int e = 0; e < 4; e++)
      check_reg(ADDR_LIST + 12'(4 * e), {4'h0, tags_b[e]}, $sformatf("LIST[%0d] of the new shadow bank", e));
    write_reg(ADDR_SWAP, 32'h1);
    check_reg(ADDR_SWAP, 32'h0, "SWAP right after a second swap");
    check_reg(ADDR_STATUS, {26'h0, bank, 5'h0}, "STATUS.active_bank after a second swap", 32'h20);
    for (int e = 0; e < 4; e++)
      check_reg(ADDR_LIST + 12'(4 * e), {4'h0, tags_a[e]}, $sformatf("LIST[%0d] after swapping back", e));
    check_reg(ADDR_SHADOW_LENGTH, 32'd4, "SHADOW_LENGTH after swapping back");
    check_reg(ADDR_SHADOW_CLIP, 32'h321, "SHADOW_CLIP after swapping back");
    check_reg(ADDR_ACTIVE_LENGTH, 32'd0, "ACTIVE_LENGTH after swapping back");
    check_reg(ADDR_ACTIVE_CLIP, 32'h7FF, "ACTIVE_CLIP after swapping back");
    write_reg(ADDR_SWAP, 32'hFFFF_FFFE);
    check_reg(ADDR_STATUS, {26'h0, bank, 5'h0}, "STATUS.active_bank after a SWAP write with bit 0 clear", 32'h20);

    // list length limit
    write_reg(ADDR_SHADOW_LENGTH, 32'd36);
    write_reg(ADDR_SWAP, 32'h1);
    check_reg(ADDR_ACTIVE_LENGTH, 32'd36, "ACTIVE_LENGTH after a swap with 36 entries");
    write_reg(ADDR_SWAP, 32'h1);
    check_events(32'h0, "after swaps with 36 entries or fewer");
    write_reg(ADDR_SHADOW_LENGTH, 32'd37);
    write_reg(ADDR_SWAP, 32'h1);
    check_reg(ADDR_SWAP, 32'h0, "SWAP after a refused swap");
    check_reg(ADDR_STATUS, {26'h0, bank, 5'h0}, "STATUS.active_bank after a refused swap", 32'h20);
    check_reg(ADDR_ACTIVE_LENGTH, 32'd0, "ACTIVE_LENGTH after a refused swap");
    check_reg(ADDR_SHADOW_LENGTH, 32'd37, "SHADOW_LENGTH after a refused swap");
    check_events(EVENT_SWAP_REFUSED, "after a swap with 37 entries");

    // events, write one to clear, and irq
    check_irq(1'b0, "with the event set and IRQ_ENABLE clear");
    write_reg(ADDR_IRQ_ENABLE, EVENT_SWAP_REFUSED);
    check_irq(1'b1, "with swap_refused set and enabled");
    write_reg(ADDR_EVENTS, (EVENT_ALL | EVENT_CLIP) & ~EVENT_SWAP_REFUSED);
    check_events(EVENT_SWAP_REFUSED, "after writing ones to the other bits");
    check_irq(1'b1, "after writing ones to the other event bits");
    write_reg(ADDR_EVENTS, EVENT_SWAP_REFUSED, OKAY, 4'b0000);
    check_events(EVENT_SWAP_REFUSED, "after a write without strobes");
    write_reg(ADDR_EVENTS, EVENT_SWAP_REFUSED);
    check_events(32'h0, "after writing one to swap_refused");
    check_irq(1'b0, "after the event was cleared");
    write_reg(ADDR_SWAP, 32'h1);
    check_events(EVENT_SWAP_REFUSED, "after a second refused swap");
    check_irq(1'b1, "after a second refused swap");
    write_reg(ADDR_IRQ_ENABLE, (EVENT_ALL | EVENT_CLIP) & ~EVENT_SWAP_REFUSED);
    check_irq(1'b0, "with swap_refused set but not enabled");
    write_reg(ADDR_IRQ_ENABLE, EVENT_SWAP_REFUSED);
    check_irq(1'b1, "with swap_refused enabled again");
    write_reg(ADDR_EVENTS, EVENT_ALL);
    check_irq(1'b0, "after clearing every event");
    write_reg(ADDR_IRQ_ENABLE, 32'h0);
    write_reg(ADDR_SHADOW_LENGTH, 32'd4);

    // compositions refused while run is set
    write_reg(ADDR_CTRL, 32'h1);
    check_reg(ADDR_CTRL, 32'h1, "CTRL after writing run");
    write_reg(ADDR_COMP0_LO, 32'h0101_0101, SLVERR);
    write_reg(ADDR_COMP0_HI, 32'h0101_0101, SLVERR);
    write_reg(ADDR_COMP0_K, 32'h11, SLVERR);
    write_reg(ADDR_COMP1_LO, 32'h0101_0101, SLVERR);
    write_reg(ADDR_COMP1_HI, 32'h0101_0101, SLVERR);
    write_reg(ADDR_COMP1_K, 32'h11, SLVERR);
    check_reg(ADDR_COMP0_LO, 32'h0808_0808, "COMP0_LO after a refused write");
    check_reg(ADDR_COMP0_HI, 32'h0808_0808, "COMP0_HI after a refused write");
    check_reg(ADDR_COMP0_K, 32'd173, "COMP0_K after a refused write");
    check_reg(ADDR_COMP1_LO, 32'h0808_0808, "COMP1_LO after a refused write");
    check_reg(ADDR_COMP1_HI, 32'h0808_0808, "COMP1_HI after a refused write");
    check_reg(ADDR_COMP1_K, 32'd173, "COMP1_K after a refused write");
    write_reg(ADDR_SHADOW_CLIP, 32'h456);
    check_reg(ADDR_SHADOW_CLIP, 32'h456, "SHADOW_CLIP written while run is set");
    write_reg(ADDR_CTRL, 32'h0);
    wait_status(STATUS_STOPPED_EMPTY, 1'b1, 2000, "stopped_empty after run was cleared", ok);
    write_reg(ADDR_COMP0_K, 32'h11);
    check_reg(ADDR_COMP0_K, 32'h11, "COMP0_K written once stopped");
    write_reg(ADDR_COMP0_K, 32'd173);

    // a write and a read pending together: the write goes first
    begin
      logic [11:0] same_addr[] = '{ADDR_SHADOW_CLIP, ADDR_IRQ_ENABLE, ADDR_LIST + 12'h01C, ADDR_COMP1_K};
      logic [31:0] old_value[] = '{32'h111, 32'h01, 32'h0123_4567, 32'h22};
      logic [31:0] new_value[] = '{32'h2EE, 32'h00, 32'h0765_4321, 32'h33};
      foreach (same_addr[i]) begin
        logic [1:0]  write_resp;
        logic [1:0]  read_resp;
        logic [31:0] read_data;
        bit          write_done;
        bit          read_done;
        int unsigned aw_cycle;
        int unsigned b_cycle;
        int unsigned ar_cycle;
        int unsigned r_cycle;
        write_reg(same_addr[i], old_value[i]);
        u_axi.to_drive();
        fork
          u_axi.write(same_addr[i], new_value[i], 4'hF, write_resp, write_done, aw_cycle, b_cycle, 0, 1'b1);
          u_axi.read(same_addr[i], read_data, read_resp, read_done, ar_cycle, r_cycle, 0, 1'b1);
        join
        if (!write_done || !read_done || write_resp !== OKAY || read_resp !== OKAY)
          fail($sformatf("write and read of 0x%03h pending together: write %s, read %s",
                         same_addr[i], response_name(write_resp), response_name(read_resp)));
        else if (read_data !== new_value[i])
          fail($sformatf("write and read of 0x%03h pending together: read 0x%08h, expected the written 0x%08h (write taken first)",
                         same_addr[i], read_data, new_value[i]));
        if (ar_cycle < aw_cycle)
          fail($sformatf("read of 0x%03h accepted in cycle %0d, before the pending write (cycle %0d)",
                         same_addr[i], ar_cycle, aw_cycle));
      end
      write_reg(ADDR_SHADOW_CLIP, 32'h7FF);
      write_reg(ADDR_COMP1_K, 32'd173);
    end

    // back-to-back reads and writes on both channels
    begin
      logic [11:0] write_addr[];
      logic [31:0] write_data[];
      logic [3:0]  write_strb[];
      logic [1:0]  write_resp[];
      logic [11:0] read_addr[];
      logic [31:0] read_data[];
      logic [1:0]  read_resp[];
      write_addr = new[16];
      write_data = new[16];
      write_strb = new[16];
      read_addr  = new[16];
      for (int i = 0; i < 16; i++) begin
        write_addr[i] = ADDR_LIST + 12'(4 * (32 + i));
        write_data[i] = {4'h0, list_pattern(32 + i, 5)};
        write_strb[i] = 4'hF;
        read_addr[i]  = (i % 2 == 0) ? ADDR_ID : ADDR_ACTIVE_CLIP;
      end
      fork
        u_axi.write_stream(write_addr, write_data, write_strb, write_resp);
        u_axi.read_stream(read_addr, read_data, read_resp);
      join
      for (int i = 0; i < 16; i++) begin
        if (write_resp[i] !== OKAY)
          fail($sformatf("back-to-back write %0d answered %s", i, response_name(write_resp[i])));
        if (read_resp[i] !== OKAY || read_data[i] !== ((i % 2 == 0) ? ID_VALUE : 32'h7FF))
          fail($sformatf("back-to-back read %0d of 0x%03h: 0x%08h %s", i, read_addr[i], read_data[i],
                         response_name(read_resp[i])));
      end
      u_axi.read_stream(write_addr, read_data, read_resp);
      for (int i = 0; i < 16; i++)
        if (read_resp[i] !== OKAY || read_data[i] !== write_data[i])
          fail($sformatf("LIST[%0d] after back-to-back writes: 0x%08h, expected 0x%08h", 32 + i, read_data[i],
                         write_data[i]));
    end

    // slow response handshakes
    begin
      logic [1:0]  resp;
      logic [31:0] data;
      bit          done;
      int unsigned first;
      int unsigned last;
      u_axi.write(ADDR_SHADOW_CLIP, 32'h5A5, 4'hF, resp, done, first, last, 3);
      if (!done || resp !== OKAY) fail("write with bready held low for three cycles failed");
      u_axi.read(ADDR_SHADOW_CLIP, data, resp, done, first, last, 4);
      if (!done || resp !== OKAY || data !== 32'h5A5)
        fail($sformatf("read with rready held low for four cycles: 0x%08h %s", data, response_name(resp)));
      write_reg(ADDR_SHADOW_CLIP, 32'h7FF);
    end
    check_irq(1'b0, "at the end of the register test");
  endtask

  // ================================================================
  // Test: resets
  // ================================================================
  // The access in the first cycle after a reset ends is the read of ID.
  task automatic first_access(input string when_text);
    logic [31:0] data;
    logic [1:0]  resp;
    bit          done;
    int unsigned ar_cycle;
    int unsigned r_cycle;
    u_axi.read(ADDR_ID, data, resp, done, ar_cycle, r_cycle);
    if (!done || resp !== OKAY || data !== ID_VALUE)
      fail($sformatf("read of ID in the first cycle after %s: 0x%08h %s", when_text, data, response_name(resp)));
  endtask

  task automatic check_core_reset_values(input string when_text);
    logic [31:0] status;
    check_reg(ADDR_CTRL, 32'h0, {"CTRL after ", when_text});
    check_reg(ADDR_IRQ_ENABLE, 32'h0, {"IRQ_ENABLE after ", when_text});
    check_reg(ADDR_SHADOW_CLIP, 32'h7FF, {"SHADOW_CLIP after ", when_text});
    check_reg(ADDR_ACTIVE_LENGTH, 32'h0, {"ACTIVE_LENGTH after ", when_text});
    check_reg(ADDR_COMP0_K, 32'd173, {"COMP0_K after ", when_text});
    check_reg(ADDR_CLIP_COUNT, 32'h0, {"CLIP_COUNT after ", when_text});
    check_reg(ADDR_EVENTS, 32'h0, {"EVENTS.clip after ", when_text}, EVENT_CLIP);
    read_status(status);
    if (status[STATUS_STOPPED_EMPTY] !== 1'b1 || status[STATUS_TRANSMITTING] !== 1'b0)
      fail($sformatf("STATUS %s after %s", status_text(status), when_text));
  endtask

  // Starts the lane again from the case's first row and compares symbols.
  task automatic resume_traffic(input bit reconfigure, input string when_text);
    host_restart();
    if (reconfigure) apply_config();
    clear_events();
    start_traffic();
    wait_symbols(10, {"after ", when_text});
    check_running({"after ", when_text});
  endtask

  // A read or write of SHADOW_CLIP with a reset starting a chosen number of
  // core cycles after the request is presented.
  int sweep_slverr = 0;
  int sweep_okay   = 0;

  task automatic sweep_point(input bit core, input bit axi, input bit is_write, input int offset);
    logic [31:0] clip_before;
    logic [31:0] written;
    logic [31:0] data;
    logic [1:0]  resp;
    bit          done;
    bit          op_finished;
    int unsigned accept_cycle;
    int unsigned answer_cycle;
    int unsigned request_cycle;
    int unsigned rises[$];
    bit          answered_before;
    string       what;

    clip_before  = 32'h100 + offset;
    written = 32'h600 + offset;
    what = $sformatf("%s with %s%s reset %0d cycles after the request", pick(is_write, "write", "read"),
                     pick(core, "core", ""), pick(axi, pick(core, " and axi", "axi"), ""), offset);
    write_reg(ADDR_SHADOW_CLIP, clip_before);
    op_finished = 1'b0;
    b_rises.delete();
    r_rises.delete();
    u_axi.to_drive();
    request_cycle = cycle;
    fork
      begin
        if (is_write) u_axi.write(ADDR_SHADOW_CLIP, written, 4'hF, resp, done, accept_cycle, answer_cycle, 0, 1'b1);
        else u_axi.read(ADDR_SHADOW_CLIP, data, resp, done, accept_cycle, answer_cycle, 0, 1'b1);
        op_finished = 1'b1;
      end
      begin
        repeat (offset) @(negedge core_clk);
        pulse_reset(core, axi, 4'b0000);
        if (op_finished) first_access({what, " ends"});
      end
    join

    // The answer. A request taken up to E1 gets SLVERR at E2 of a core
    // reset, or OKAY by E1 where core answered it before the fall, and one
    // taken after E1 waits for the release.
    if (is_write) rises = b_rises;
    else rises = r_rises;
    answered_before = rises.size() > 0 && rises[0] <= fall_e1_cycle;
    if (!done) begin
      if (!axi)
        fail($sformatf("%s: request presented in cycle %0d, %s, core_rst_n low from cycle %0d to cycle %0d, no answer",
                       what, request_cycle, pick(accept_cycle != 0, $sformatf("accepted at the edge of cycle %0d", accept_cycle),
                       "never accepted"), reset_assert_cycle, reset_release_cycle));
    end else if (accept_cycle != 0 && accept_cycle <= fall_e1_cycle) begin
      if (resp === SLVERR) begin
        sweep_slverr++;
        if (!is_write && data !== 32'h0) fail($sformatf("%s: SLVERR with data 0x%08h", what, data));
        if (core && !axi && (rises.size() == 0 || rises[0] != fall_e2_cycle))
          fail($sformatf("%s: SLVERR valid from cycle %0d, expected E2 in cycle %0d (fall in cycle %0d)", what,
                         rises.size() > 0 ? rises[0] : 0, fall_e2_cycle, reset_assert_cycle));
      end else if (resp === OKAY) begin
        sweep_okay++;
        if (!answered_before)
          fail($sformatf("%s: OKAY valid from cycle %0d, after E1 of the fall (cycle %0d)", what,
                         rises.size() > 0 ? rises[0] : 0, fall_e1_cycle));
        if (!is_write && data !== clip_before)
          fail($sformatf("%s: OKAY with 0x%08h, expected 0x%08h", what, data, clip_before));
      end else begin
        fail($sformatf("%s: answered %s", what, response_name(resp)));
      end
    end else if (accept_cycle != 0 && accept_cycle < reset_release_cycle) begin
      fail($sformatf("%s: accepted at the edge of cycle %0d, after E1 (cycle %0d) and before the release", what,
                     accept_cycle, fall_e1_cycle));
    end else if (accept_cycle >= reset_release_cycle) begin
      if (resp !== OKAY) fail($sformatf("%s: request taken after the reset answered %s", what, response_name(resp)));
      else if (!is_write && core && data !== 32'h7FF)
        fail($sformatf("%s: read taken after the reset gave 0x%08h, expected the reset value 0x7FF", what, data));
    end

    // the register afterwards
    read_reg(ADDR_SHADOW_CLIP, data);
    if (core) begin
      if (done && is_write && accept_cycle >= reset_release_cycle) begin
        if (data !== written) fail($sformatf("%s: SHADOW_CLIP 0x%08h, expected 0x%08h", what, data, written));
      end else if (data !== 32'h7FF) begin
        fail($sformatf("%s: SHADOW_CLIP 0x%08h, expected the reset value 0x7FF", what, data));
      end
    end else if (data !== clip_before && !(is_write && data === written)) begin
      fail($sformatf("%s: SHADOW_CLIP 0x%08h, expected 0x%08h or 0x%08h", what, data, clip_before, written));
    end
  endtask

  task automatic test_resets(input string name);
    bit          ok;
    logic [31:0] events;
    logic [31:0] data;
    int          span;
    int unsigned start;
    int unsigned ar_cycle;
    int unsigned r_cycle;
    logic [1:0]  resp;
    bit          done;

    load_case(name, ok);
    if (!ok) return;
    response_log = 1'b1;
    apply_config();
    set_sync(7);
    start_traffic();
    wait_symbols(12, "before the resets");

    // axi reset alone, with a read in flight. EVENTS.clip and its enable
    // are set first and must be kept. EVENTS is read first after the
    // reset, because the full case limits few samples and a cleared bit
    // would seldom be set again by then.
    wait_clip_event(40 * SYMBOL_CYCLES, "before the axi reset");
    write_reg(ADDR_IRQ_ENABLE, EVENT_CLIP);
    begin
      int compared;
      compared = u_check.compared;
      fork
        u_axi.read(ADDR_ACTIVE_CLIP, data, resp, done, ar_cycle, r_cycle);
        begin
          wait_cycles(5);
          pulse_reset(1'b0, 1'b1, 4'b0000);
          check_reg(ADDR_EVENTS, EVENT_CLIP, "EVENTS.clip in the first cycle after an axi reset in mid-traffic",
                    EVENT_CLIP);
          check_reg(ADDR_IRQ_ENABLE, EVENT_CLIP, "IRQ_ENABLE after an axi reset in mid-traffic");
          check_reg(ADDR_ID, ID_VALUE, "ID after an axi reset in mid-traffic");
        end
      join
      check_irq(1'b1, "after an axi reset with EVENTS.clip set and enabled");
      wait_symbols(u_check.segment_symbols + 4, "after an axi reset");
      if (u_check.mode != u_check.CHECKING || u_check.compared < compared + 4)
        fail("payload symbols did not continue through an axi reset");
      check_running("after an axi reset");
    end

    // core reset alone, with EVENTS.clip and every enable set
    write_reg(ADDR_IRQ_ENABLE, EVENT_ALL | EVENT_CLIP);
    wait_cycles(next_random() % 200);
    pulse_reset(1'b1, 1'b0, 4'b0000);
    first_access("a core reset in mid-traffic");
    check_core_reset_values("a core reset");
    u_check.stopped();
    wait_cycles(2 * SYMBOL_CYCLES);
    u_check.release_check();
    resume_traffic(1'b1, "a core reset");

    // each host lane reset alone
    for (int lane = 0; lane < 4; lane++) begin
      clear_events();
      wait_cycles(100 + next_random() % 300);
      u_check.release_check();
      pulse_reset(1'b0, 1'b0, 4'b0001 << lane);
      first_access($sformatf("a reset of hrx%0d", lane));
      read_reg(ADDR_EVENTS, events);
      if (events[3] !== 1'b1)
        fail($sformatf("EVENTS %s after a reset of hrx%0d, expected lock_lost", events_text(events), lane));
      stop_lane(1'b0, $sformatf("after a reset of hrx%0d", lane));
      resume_traffic(1'b0, $sformatf("a reset of hrx%0d", lane));
    end

    // every reset together
    wait_cycles(next_random() % 200);
    pulse_reset(1'b1, 1'b1, 4'b1111);
    first_access("all resets together");
    check_core_reset_values("all resets together");
    resume_traffic(1'b1, "all resets together");

    // sweeps over the cycles of a transaction, lane stopped
    stop_lane(1'b0, "before the reset sweeps");
    u_check.release_check();
    start = cycle;
    read_reg(ADDR_SHADOW_CLIP, data);
    span = int'(cycle - start) + 8;
    note($sformatf("a register read takes %0d core cycles, reset sweeps cover %0d", span - 8, span));
    for (int is_write = 0; is_write < 2; is_write++) begin
      string kind;
      kind = pick(is_write != 0, "write", "read");
      sweep_slverr = 0;
      sweep_okay   = 0;
      for (int offset = 0; offset < span; offset++) sweep_point(1'b1, 1'b0, is_write[0], offset);
      if (sweep_slverr == 0)
        fail($sformatf("no %s answered SLVERR in the core reset sweep", kind));
      if (sweep_okay == 0)
        fail($sformatf("no %s answered OKAY before the core reset in the sweep", kind));
      note($sformatf("core reset sweep of %ss: %0d SLVERR, %0d OKAY", kind, sweep_slverr, sweep_okay));
      for (int offset = 0; offset < span; offset++) sweep_point(1'b0, 1'b1, is_write[0], offset);
      for (int offset = 0; offset < span; offset += 3) sweep_point(1'b1, 1'b1, is_write[0], offset);
    end

    // traffic and lock once more
    resume_traffic(1'b1, "the reset sweeps");
  endtask

  // ================================================================
  // Test: table swap
  // ================================================================
  // The model of both list banks: which bank is active, and the entries,
  // length and clip level that each bank holds.
  logic        model_active;
  logic [27:0] model_list[2][LIST_ENTRIES];
  int          model_length[2];
  int          model_clip[2];
  int          landing_low;
  int          landing_high;

  // Writes the shadow bank through AXI and the model alike.
  task automatic shadow_write_list(input int entry, input logic [27:0] value);
    write_reg(ADDR_LIST + 12'(4 * entry), {4'h0, value});
    model_list[!model_active][entry] = value;
  endtask

  task automatic model_check_shadow(input string when_text);
    logic [31:0] data;
    check_reg(ADDR_SHADOW_LENGTH, model_length[!model_active], {"SHADOW_LENGTH ", when_text});
    check_reg(ADDR_SHADOW_CLIP, model_clip[!model_active], {"SHADOW_CLIP ", when_text});
    check_reg(ADDR_ACTIVE_LENGTH, model_length[model_active], {"ACTIVE_LENGTH ", when_text});
    check_reg(ADDR_ACTIVE_CLIP, model_clip[model_active], {"ACTIVE_CLIP ", when_text});
  endtask

  // Issues SWAP in the first drive cycle at or after a target cycle and
  // returns the cycle in which AW and W became valid.
  task automatic issue_swap(input int unsigned target, output int unsigned issue_cycle);
    logic [1:0]  resp;
    bit          done;
    int unsigned aw_cycle;
    int unsigned b_cycle;
    if (target > 0) wait_until_cycle(target - 1);
    u_axi.to_drive();
    issue_cycle = cycle;
    u_axi.write(ADDR_SWAP, 32'h1, 4'hF, resp, done, aw_cycle, b_cycle, 0, 1'b1);
    if (!done || resp !== OKAY) fail($sformatf("SWAP write answered %s", response_name(resp)));
  endtask

  // Polls SWAP until it reads zero. Returns the answer cycle of the first
  // zero read and the request cycle of the last read of one.
  task automatic wait_swap_done(output int unsigned zero_cycle, output int unsigned last_one_cycle);
    logic [31:0] data;
    logic [1:0]  resp;
    bit          done;
    int unsigned ar_cycle;
    int unsigned r_cycle;
    int unsigned start;
    start = cycle;
    last_one_cycle = 0;
    forever begin
      u_axi.read(ADDR_SWAP, data, resp, done, ar_cycle, r_cycle);
      if (!done || resp !== OKAY) begin
        fail($sformatf("read of SWAP answered %s", response_name(resp)));
        zero_cycle = cycle;
        return;
      end
      if (data[0] === 1'b0) begin
        zero_cycle = r_cycle;
        return;
      end
      last_one_cycle = ar_cycle;
      if (cycle - start > 2000) begin
        fail("SWAP still pending 2000 cycles after the request");
        zero_cycle = cycle;
        return;
      end
    end
  endtask

  // Symbol index at the pins whose first sample is at or after a cycle.
  function automatic int symbol_at(input int unsigned at_cycle);
    if (at_cycle <= u_check.first_cycle) return 0;
    return int'((at_cycle - u_check.first_cycle + SYMBOL_CYCLES - 1) / SYMBOL_CYCLES);
  endfunction

  // Finds the first symbol from 'from' on whose zero flag is 'zero', and
  // waits for three more symbols after it.
  task automatic find_switch(input int from, input bit zero, output int found);
    int next;
    found = -1;
    next  = from;
    while (next < from + 16) begin
      wait_symbols(next + 1, "while waiting for a swap to reach the pins");
      if (total_errors() >= ERROR_LIMIT) return;
      for (; next < u_check.segment_symbols; next++) begin
        if (found < 0 && u_check.history_zero[next] == zero) found = next;
      end
      if (found >= 0 && u_check.segment_symbols >= found + 3) return;
    end
  endtask

  // Symbols from 'from' up to the switch keep the old bank, later ones up
  // to 'to' the new one.
  task automatic check_history(input int from, input int switch_symbol, input int to, input bit new_zero,
                               input string when_text);
    for (int k = from; k < to && k < u_check.segment_symbols; k++) begin
      if (u_check.history_zero[k] != (k >= switch_symbol ? new_zero : !new_zero)) begin
        fail($sformatf("symbol %0d at the pins is %s, expected the %s list %s (switch at symbol %0d)", k,
                       pick(u_check.history_zero[k], "all zero", "the reference"), pick(k >= switch_symbol, "new", "old"),
                       when_text, switch_symbol));
        return;
      end
    end
  endtask

  // True when every loaded entry of a bank has gain zero.
  function automatic bit bank_is_zero(input logic bank);
    for (int e = 0; e < case_n; e++)
      if (model_list[bank][e][27:16] != 12'h0) return 1'b0;
    return 1'b1;
  endfunction

  // One swap between the case's list and its zero-gain copy, with a shadow
  // access 'delay' axi cycles after the request when access_kind >= 0.
  // Every landing narrows the window of request-to-pins delays and must
  // agree with the earlier ones.
  task automatic probe_swap(input int unsigned target, input int access_kind, input int delay,
                            input string when_text);
    int unsigned issue_cycle;
    int unsigned zero_cycle;
    int unsigned last_one_cycle;
    int unsigned access_cycle;
    int unsigned switch_cycle;
    int unsigned last;
    int          issue_symbol;
    int          switch_symbol;
    int          relative;
    int          low;
    int          high;
    int          entry;
    int          original;
    bit          new_zero;
    bit          swap_written;
    bit          is_write;
    bit          done;
    bit          swap_done;
    logic [31:0] data;
    logic [1:0]  resp;
    logic [1:0]  swap_resp;
    logic [27:0] bogus;
    int unsigned swap_aw;
    int unsigned swap_b;

    new_zero     = bank_is_zero(!model_active);
    entry        = delay % case_n;
    is_write     = access_kind == 0 || access_kind == 3 || access_kind == 4;
    swap_written = 1'b0;
    access_cycle = 0;
    original     = 0;
    done         = 1'b1;
    resp         = OKAY;

    if (target > 0) wait_until_cycle(target - 1);
    u_axi.to_drive();
    issue_cycle  = cycle;
    issue_symbol = symbol_at(issue_cycle);
    model_active = !model_active;
    bogus        = model_list[!model_active][entry] ^ 28'h5A5_0000;

    fork
      begin
        u_axi.write(ADDR_SWAP, 32'h1, 4'hF, swap_resp, swap_done, swap_aw, swap_b, 0, 1'b1);
        swap_written = 1'b1;
      end
      begin
        if (access_kind >= 0) begin
          if (delay > 0) u_axi.wait_axi_cycles(delay);
          // the write channel is taken by SWAP until its answer
          if (is_write) wait (swap_written);
          case (access_kind)
            0: u_axi.write(ADDR_LIST + 12'(4 * entry), {4'h0, bogus}, 4'hF, resp, done, access_cycle, last, 0, 1'b1);
            1: u_axi.read(ADDR_LIST + 12'(4 * (delay % LIST_ENTRIES)), data, resp, done, access_cycle, last, 0, 1'b1);
            2: u_axi.read(ADDR_SHADOW_CLIP, data, resp, done, access_cycle, last, 0, 1'b1);
            3: u_axi.write(ADDR_SHADOW_CLIP, 32'd50, 4'hF, resp, done, access_cycle, last, 0, 1'b1);
            4: u_axi.write(ADDR_SHADOW_LENGTH, model_length[!model_active] - 1, 4'hF, resp, done, access_cycle, last, 0, 1'b1);
            default: u_axi.read(ADDR_SHADOW_LENGTH, data, resp, done, access_cycle, last, 0, 1'b1);
          endcase
        end
      end
    join
    if (!swap_done || swap_resp !== OKAY) fail($sformatf("SWAP write %s answered %s", when_text, response_name(swap_resp)));
    if (!done || resp !== OKAY) fail($sformatf("shadow access %s answered %s", when_text, response_name(resp)));

    // the access against the new shadow bank
    case (access_kind)
      0: begin
        original = int'(model_list[!model_active][entry]);
        model_list[!model_active][entry] = bogus;
      end
      1: begin
        if (data !== {4'h0, model_list[!model_active][delay % LIST_ENTRIES]})
          fail($sformatf("shadow LIST[%0d] read %s: 0x%08h, expected 0x%08h of the new shadow bank",
                         delay % LIST_ENTRIES, when_text, data, {4'h0, model_list[!model_active][delay % LIST_ENTRIES]}));
      end
      2: begin
        if (data !== model_clip[!model_active])
          fail($sformatf("SHADOW_CLIP read %s: 0x%08h, expected 0x%03h of the new shadow bank", when_text, data,
                         model_clip[!model_active]));
      end
      3: begin
        original = model_clip[!model_active];
        model_clip[!model_active] = 50;
      end
      4: begin
        original = model_length[!model_active];
        model_length[!model_active] = original - 1;
      end
      5: begin
        if (data !== model_length[!model_active])
          fail($sformatf("SHADOW_LENGTH read %s: 0x%08h, expected %0d of the new shadow bank", when_text, data,
                         model_length[!model_active]));
      end
      default: ;
    endcase

    // the landing at the pins
    wait_swap_done(zero_cycle, last_one_cycle);
    find_switch(issue_symbol, new_zero, switch_symbol);
    if (switch_symbol < 0) begin
      fail($sformatf("swap %s (request in cycle %0d) never reached the pins", when_text, issue_cycle));
      return;
    end
    check_history(issue_symbol > 2 ? issue_symbol - 2 : 0, switch_symbol, switch_symbol + 3, new_zero, when_text);

    // SWAP reads one until the last symbol of the old list has passed the
    // clip stage, so the new list reaches the pins right after it reads zero.
    switch_cycle = u_check.first_cycle + SYMBOL_CYCLES * switch_symbol;
    if (switch_cycle > zero_cycle + 12)
      fail($sformatf("SWAP read zero in cycle %0d but the new list reached the pins only in cycle %0d %s",
                     zero_cycle, switch_cycle, when_text));
    if (last_one_cycle != 0 && switch_cycle + 12 < last_one_cycle)
      fail($sformatf("SWAP still read one in cycle %0d, after the new list reached the pins in cycle %0d %s",
                     last_one_cycle, switch_cycle, when_text));
    if (access_kind >= 0 && access_cycle + 12 < switch_cycle)
      fail($sformatf("shadow access accepted in cycle %0d while the swap was pending (new list at the pins in cycle %0d) %s",
                     access_cycle, switch_cycle, when_text));

    // request-to-pins window
    relative = int'(issue_cycle - u_check.first_cycle);
    low  = SYMBOL_CYCLES * (switch_symbol - 1) - relative;
    high = SYMBOL_CYCLES * switch_symbol - relative;
    if (low > landing_low) landing_low = low;
    if (high < landing_high) landing_high = high;
    if (landing_low >= landing_high)
      fail($sformatf("swap requested in cycle %0d reached the pins at symbol %0d, which no single request-to-pins delay explains %s",
                     issue_cycle, switch_symbol, when_text));

    // restore what the access changed
    case (access_kind)
      0: begin
        shadow_write_list(entry, original[27:0]);
        check_reg(ADDR_LIST + 12'(4 * entry), {4'h0, model_list[!model_active][entry]},
                  $sformatf("shadow LIST[%0d] after restoring it %s", entry, when_text));
      end
      3: begin
        check_reg(ADDR_SHADOW_CLIP, 32'd50, {"SHADOW_CLIP after its write ", when_text});
        write_reg(ADDR_SHADOW_CLIP, original);
        model_clip[!model_active] = original;
      end
      4: begin
        check_reg(ADDR_SHADOW_LENGTH, original - 1, {"SHADOW_LENGTH after its write ", when_text});
        write_reg(ADDR_SHADOW_LENGTH, original);
        model_length[!model_active] = original;
      end
      default: ;
    endcase
  endtask

  // Next cycle at which a request lands in the middle of a window, given
  // the learned delay, at least 'ahead' cycles from now.
  function automatic int unsigned aim(input int ahead, input int phase);
    int unsigned base;
    base = cycle + ahead;
    base = u_check.first_cycle + SYMBOL_CYCLES * ((base - u_check.first_cycle) / SYMBOL_CYCLES + 1);
    return base + phase;
  endfunction

  task automatic test_swap(input string name_a, input string name_b);
    bit          ok;
    logic [31:0] status;
    logic [31:0] data;
    int          swap_at;
    int          clip_a;
    int          pending_axi;
    int unsigned issue_cycle;
    int unsigned zero_cycle;
    int unsigned last_one_cycle;
    int          compared_before;
    int          u_low;
    int          u_high;

    // ---- first pass: list A of the sustained case and its zero-gain copy
    load_case(name_a, ok);
    if (!ok) return;
    clip_a = config_value(ADDR_SHADOW_CLIP);
    apply_config();
    read_status(status);
    model_active = status[STATUS_ACTIVE_BANK];
    for (int e = 0; e < LIST_ENTRIES; e++) begin
      model_list[0][e] = 28'h0;
      model_list[1][e] = 28'h0;
    end
    foreach (config_addr[i])
      if (config_addr[i] >= ADDR_LIST) model_list[model_active][(config_addr[i] - ADDR_LIST) / 4] = config_data[i][27:0];
    model_length[model_active] = case_n;
    model_clip[model_active]   = clip_a;

    // zero-gain copy in the shadow, unused entries tagged in both banks
    for (int e = 0; e < LIST_ENTRIES; e++)
      shadow_write_list(e, e < case_n ? {12'h000, model_list[model_active][e][15:0]} : list_pattern(e, 7));
    write_reg(ADDR_SHADOW_LENGTH, case_n);
    write_reg(ADDR_SHADOW_CLIP, clip_a);
    model_length[!model_active] = case_n;
    model_clip[!model_active]   = clip_a;

    // a swap before run completes at once, in both directions
    write_reg(ADDR_SWAP, 32'h1);
    model_active = !model_active;
    check_reg(ADDR_SWAP, 32'h0, "SWAP right after a swap before run");
    check_reg(ADDR_LIST, {4'h0, model_list[!model_active][0]}, "shadow LIST[0] after a swap before run");
    check_reg(ADDR_STATUS, {26'h0, model_active, 5'h0}, "STATUS.active_bank after a swap before run", 32'h20);
    for (int e = case_n; e < LIST_ENTRIES; e++) shadow_write_list(e, list_pattern(e, 8));
    write_reg(ADDR_SWAP, 32'h1);
    model_active = !model_active;
    check_reg(ADDR_SWAP, 32'h0, "SWAP right after swapping back before run");
    model_check_shadow("before run");

    // run, with zero symbols accepted for the zero-gain list
    set_sync(19);
    u_check.zero_allowed = 1'b1;
    start_traffic();
    wait_symbols(4, "in the swap test");

    // request-to-pins delay, narrowed by probes at chosen phases
    landing_low  = -100000;
    landing_high = 100000;
    probe_swap(aim(40, 0), -1, 0, "in probe 1");
    probe_swap(aim(40, 0), -1, 0, "in probe 2");
    for (int probe = 3; probe <= 12 && landing_high - landing_low > 2; probe++) begin
      int middle;
      middle = (landing_low + landing_high) / 2;
      // aim the window boundary at the middle of the open interval
      probe_swap(aim(40, ((-middle) % SYMBOL_CYCLES + SYMBOL_CYCLES) % SYMBOL_CYCLES), -1, 0,
                 $sformatf("in probe %0d", probe));
    end
    note($sformatf("a SWAP request with AW and W valid in cycle t reaches the pins in the first symbol starting after t + %0d .. t + %0d",
                   landing_low, landing_high));
    if (landing_high - landing_low > 4)
      fail($sformatf("request-to-pins delay of a swap not resolved: (%0d, %0d]", landing_low, landing_high));

    // pending time in axi cycles
    issue_swap(aim(10, 5), issue_cycle);
    model_active = !model_active;
    wait_swap_done(zero_cycle, last_one_cycle);
    pending_axi = int'(zero_cycle - issue_cycle) / 2 + 4;
    note($sformatf("SWAP pending for about %0d axi cycles", pending_axi - 4));
    wait_cycles(4 * SYMBOL_CYCLES);

    // a shadow access in every axi cycle from the request to the landing
    for (int delay = 0; delay <= pending_axi; delay++) begin
      probe_swap(aim(8, (delay * 7) % SYMBOL_CYCLES), delay % 6, delay,
                 $sformatf("with an access %0d axi cycles after the request", delay));
      if (total_errors() >= ERROR_LIMIT) return;
    end

    // a list of 37 entries is refused
    begin
      int before_symbols;
      write_reg(ADDR_SHADOW_LENGTH, 32'd37);
      clear_events();
      before_symbols = u_check.segment_symbols;
      write_reg(ADDR_SWAP, 32'h1);
      check_reg(ADDR_SWAP, 32'h0, "SWAP after a refused swap while running");
      check_events(EVENT_SWAP_REFUSED, "after a swap with 37 entries while running");
      check_reg(ADDR_SHADOW_LENGTH, 32'd37, "SHADOW_LENGTH after a refused swap");
      check_reg(ADDR_ACTIVE_LENGTH, model_length[model_active], "ACTIVE_LENGTH after a refused swap");
      check_reg(ADDR_LIST, {4'h0, model_list[!model_active][0]}, "shadow LIST[0] after a refused swap");
      write_reg(ADDR_SHADOW_LENGTH, model_length[!model_active]);
      wait_symbols(before_symbols + 10, "after a refused swap");
      check_history(before_symbols, 1 << 30, u_check.segment_symbols, !u_check.history_zero[before_symbols],
                    "after a refused swap");
      clear_events();
    end

    // back to list A and stop
    if (bank_is_zero(model_active)) begin
      issue_swap(0, issue_cycle);
      model_active = !model_active;
      wait_swap_done(zero_cycle, last_one_cycle);
      wait_cycles(8 * SYMBOL_CYCLES);
    end
    stop_lane(1'b0, "after the first pass of the swap test");
    u_check.zero_allowed = 1'b0;

    // ---- second pass: the model's swap case, second list from symbol swap_symbol
    load_case(name_b, ok);
    if (!ok) return;
    if (case_n_b < 0 || case_swap_symbol < 1) begin
      fail($sformatf("case %s gives no n_b or swap_symbol", name_b));
      return;
    end
    u_check.release_check();
    apply_config();
    clear_events();
    compared_before = u_check.compared;
    start_traffic();
    wait_symbols(1, "in the second pass of the swap test");

    // request inside the window before symbol swap_symbol
    swap_at = case_swap_symbol;
    u_low  = SYMBOL_CYCLES * (swap_at - 1) - landing_low;
    u_high = SYMBOL_CYCLES * swap_at - landing_high;
    if (u_low > u_high) begin
      fail($sformatf("no request cycle lands the swap on symbol %0d", swap_at));
      return;
    end
    issue_swap(u_check.first_cycle + (u_low + u_high) / 2, issue_cycle);
    pacer_step = line_rate(case_n_b, case_k0, case_k1);
    note($sformatf("SWAP for symbol %0d requested %0d cycles after symbol 0 (window %0d .. %0d)", swap_at,
                   issue_cycle - u_check.first_cycle, u_low, u_high));
    if (int'(issue_cycle - u_check.first_cycle) < u_low - 1 || int'(issue_cycle - u_check.first_cycle) > u_high)
      fail("the SWAP request missed its window");
    wait_swap_done(zero_cycle, last_one_cycle);
    check_reg(ADDR_ACTIVE_LENGTH, case_n_b, "ACTIVE_LENGTH after the swap of the second list");
    check_reg(ADDR_ACTIVE_CLIP, case_clip_b, "ACTIVE_CLIP after the swap of the second list");
    wait_symbols(case_symbols, "in the second pass of the swap test");
    if (u_check.compared - compared_before < case_symbols)
      fail($sformatf("only %0d of %0d symbols of case %s compared", u_check.compared - compared_before,
                     case_symbols, name_b));
    check_events(32'h0, "after the swap of the second list");
  endtask

  // ================================================================
  // Test: frame sync
  // ================================================================
  task automatic test_sync(input string name);
    bit          ok;
    logic [31:0] status;
    int          offsets[] = '{1, 17, 20, 35, 18, 2};
    int          compared;

    load_case(name, ok);
    if (!ok) return;
    apply_config();

    // pulses on another phase before run are not the phase
    sync_phase = 5;
    sync_on    = 1'b1;
    wait_cycles(20 * SYMBOL_CYCLES);
    sync_on = 1'b0;
    write_reg(ADDR_CTRL, 32'h1);
    host_restart();
    pacer_step = line_rate(case_n, case_k0, case_k1);
    u_check.arm(case_period == 1);
    pacer_on = 1'b1;
    wait_cycles(100);
    set_sync(23);
    wait_symbols(10, "after the first frame sync pulse");
    read_status(status);
    if (status[STATUS_PHASED] !== 1'b1) fail($sformatf("STATUS %s, expected phased", status_text(status)));

    // off-grid pulses
    write_reg(ADDR_IRQ_ENABLE, EVENT_SYNC_OFF_GRID);
    clear_events();
    check_events(32'h0, "with pulses on the grid");
    check_irq(1'b0, "with pulses on the grid");
    foreach (offsets[i]) begin
      compared = u_check.compared;
      sync_extra_cycle = aim(40, offsets[i]);
      wait_until_cycle(sync_extra_cycle + 40);
      sync_extra_cycle = 0;
      check_events(EVENT_SYNC_OFF_GRID, $sformatf("after a pulse %0d cycles off the grid", offsets[i]));
      check_irq(1'b1, $sformatf("after a pulse %0d cycles off the grid", offsets[i]));
      write_reg(ADDR_EVENTS, EVENT_SYNC_OFF_GRID);
      check_irq(1'b0, "after clearing sync_off_grid");
      wait_symbols(u_check.segment_symbols + 6, "after an off-grid pulse");
      if (u_check.compared < compared + 6)
        fail($sformatf("output not continued after a pulse %0d cycles off the grid", offsets[i]));
    end

    // off-grid pulse with irq disabled
    write_reg(ADDR_IRQ_ENABLE, 32'h0);
    sync_extra_cycle = aim(40, 9);
    wait_until_cycle(sync_extra_cycle + 40);
    sync_extra_cycle = 0;
    check_events(EVENT_SYNC_OFF_GRID, "after an off-grid pulse with irq disabled");
    check_irq(1'b0, "after an off-grid pulse with irq disabled");
    clear_events();

    // missing pulses and a return to the grid change nothing
    sync_on = 1'b0;
    wait_symbols(u_check.segment_symbols + 10, "without frame sync pulses");
    sync_on = 1'b1;
    wait_symbols(u_check.segment_symbols + 10, "with frame sync pulses back on the grid");
    check_events(32'h0, "with pulses on the grid again");
    check_running("at the end of the frame sync test");
  endtask

  // ================================================================
  // Test: stop and restart
  // ================================================================
  // Triples in the symbols of a drain: the whole symbols, and a partly
  // mapped one that ends a triple inside it, or -1 when they end none
  function automatic int drained_triples();
    int total;
    total = u_check.segment_symbols;
    for (int triples = 1; triples * 192 <= (total + 1) * case_n; triples++) begin
      if (!u_check.partial_seen && triples * 192 == total * case_n) return triples;
      if (u_check.partial_seen && triples * 192 > total * case_n && triples * 192 < (total + 1) * case_n)
        return triples;
    end
    return -1;
  endfunction

  task automatic stop_restart_once(input int run_symbols, input int extra_cycles, input string when_text);
    logic [31:0] status;
    int          at_stop;
    int          total;
    bit          ok;
    bit          found;
    int          comp0_k;

    wait_symbols(run_symbols, {"before the stop ", when_text});
    wait_cycles(extra_cycles);
    at_stop = u_check.segment_symbols;
    u_check.drain();
    write_reg(ADDR_CTRL, 32'h0);

    // compositions are refused while the lane drains
    read_status(status);
    if (status[STATUS_STOPPED_EMPTY] !== 1'b0)
      fail($sformatf("STATUS %s right after the stop request, expected draining", status_text(status)));
    comp0_k = config_value(ADDR_COMP0_K);
    write_reg(ADDR_COMP0_K, 32'h80, SLVERR);
    write_reg(ADDR_COMP1_LO, 32'h1010_1010, SLVERR);
    check_reg(ADDR_COMP0_K, comp0_k, {"COMP0_K after a write refused while draining ", when_text});

    finish_stream(when_text);
    wait_status(STATUS_STOPPED_EMPTY, 1'b1, 20000, {"stopped_empty ", when_text}, ok);
    read_status(status);
    if (status[STATUS_TRANSMITTING] !== 1'b0)
      fail($sformatf("STATUS %s once stopped and empty", status_text(status)));
    wait_cycles(2 * SYMBOL_CYCLES + 4);
    if (u_check.mode != u_check.STOPPED)
      fail($sformatf("output not zero two symbols after stopped_empty %s", when_text));

    // the drained symbols end with a whole number of triples
    total = u_check.segment_symbols;
    found = drained_triples() > 0;
    note($sformatf("stop after %0d payload symbols: %0d whole symbols reached the pins%s", at_stop, total,
                   pick(u_check.partial_seen, " and one partly mapped symbol", "")));
    if (!found)
      fail($sformatf("%0d whole symbols%s do not end a whole number of block triples at n = %0d %s", total,
                     pick(u_check.partial_seen, " and a partial one", ""), case_n, when_text));
    if (total < at_stop) fail("fewer symbols compared than were at the pins when stop was written");

    // compositions are accepted once stopped and empty
    write_reg(ADDR_COMP0_K, 32'h80);
    check_reg(ADDR_COMP0_K, 32'h80, {"COMP0_K written once stopped ", when_text});
    foreach (config_addr[i])
      if (config_addr[i] >= ADDR_COMP0_LO && config_addr[i] <= ADDR_COMP1_K) write_reg(config_addr[i], config_data[i]);

    // restart from row 0
    u_check.release_check();
    clear_events();
    start_traffic();
  endtask

  task automatic test_stop_restart(input string name);
    bit ok;
    load_case(name, ok);
    if (!ok) return;
    apply_config();
    set_sync(31);
    start_traffic();
    stop_restart_once(40, 13, "(first stop)");
    stop_restart_once(27, 29, "(second stop)");
    wait_symbols(30, "after the second restart");
    check_running("after the second restart");
  endtask

  // ================================================================
  // Test: underrun, overrun and loss of lock
  // ================================================================
  // Each fault is followed by a stop and a restart from row 0, after which
  // the output must match the reference again.
  task automatic recover(input string when_text);
    stop_lane(1'b0, when_text);
    u_check.release_check();
    clear_events();
    check_irq(1'b0, {"after clearing the events ", when_text});
    start_traffic();
    wait_symbols(12, {"after restarting ", when_text});
    check_running({"after restarting ", when_text});
    check_events(32'h0, {"after restarting ", when_text});
  endtask

  task automatic test_events(input string name);
    bit          ok;
    logic [31:0] events;

    load_case(name, ok);
    if (!ok) return;
    apply_config();
    write_reg(ADDR_IRQ_ENABLE, EVENT_ALL);
    set_sync(13);
    start_traffic();
    wait_symbols(20, "before the faults");
    check_events(32'h0, "before the faults");
    check_irq(1'b0, "before the faults");

    // the host stops for longer than the start reserve lasts
    u_check.release_check();
    pacer_on = 1'b0;
    wait_cycles(1500);
    pacer_on = 1'b1;
    wait_cycles(200);
    read_reg(ADDR_EVENTS, events);
    if (events[1] !== 1'b1)
      fail($sformatf("EVENTS %s after the host paused for 1500 cycles, expected underrun", events_text(events)));
    check_irq(1'b1, "after an underrun");
    recover("after an underrun");

    // the host sends at twice the line rate
    u_check.release_check();
    pacer_step = 2 * line_rate(case_n, case_k0, case_k1);
    wait_cycles(3000);
    pacer_step = line_rate(case_n, case_k0, case_k1);
    read_reg(ADDR_EVENTS, events);
    if (events[0] !== 1'b1)
      fail($sformatf("EVENTS %s after the host sent at twice the line rate, expected overrun", events_text(events)));
    check_irq(1'b1, "after an overrun");
    recover("after an overrun");

    // lane 3 leaves out its second marker
    // Row 2048 reaches the pins about 32 rows after it is dealt, so the
    // check ends once it is dealt.
    u_host3.drop_marker = 1;
    wait (rows_dealt >= 2048);
    u_check.release_check();
    wait (rows_dealt > 2048 + 64);
    wait_cycles(200);
    read_reg(ADDR_EVENTS, events);
    if (events[3] !== 1'b1)
      fail($sformatf("EVENTS %s after lane 3 left out a marker, expected lock_lost", events_text(events)));
    check_irq(1'b1, "after a loss of lock");
    u_host3.drop_marker = -1;
    recover("after a loss of lock");
  endtask

  // ================================================================
  // Test: host pauses at a triple boundary
  // ================================================================
  // The host sends exactly one period of the case, which ends with a whole
  // block triple in the last cycle of a symbol, and then only idle words.
  task automatic deal_one_period(input string when_text);
    rows_limit = case_rows;
    wait_symbols(case_symbols - 8, when_text);
    if (rows_dealt != case_rows)
      fail($sformatf("%0d rows dealt %s, expected %0d", rows_dealt, when_text, case_rows));
  endtask

  // window cycle 24 of payload symbol s decides window s + 1
  function automatic int unsigned decision_cycle(input int symbol);
    return u_check.first_cycle + SYMBOL_CYCLES * symbol - OUTPUT_CYCLES + DECIDE_CYCLE;
  endfunction

  // The slave raises awready one axi cycle after it sees AW valid, so AW
  // and W driven in cycle d are taken at the axi edge of cycle d + 4 (A0).
  // CTRL is written at A2, four cycles later, and the transmitter is in
  // DRAIN from the cycle after that, which is the gearbox's first idle one.
  localparam int DRIVE_TO_HANDSHAKE = 4;
  localparam int STOP_TO_IDLE       = 5;

  // The host sends the rows of the pad case once, which leaves a triple
  // open, and the stop is placed so that the gearbox idles from the case's
  // idle_cycle. Its zero pad and the symbols that carry it follow the model.
  task automatic pad_stop(input string name);
    bit          ok;
    logic [31:0] events;
    logic [1:0]  resp;
    bit          done;
    int unsigned idle;
    int unsigned drive;
    int unsigned aw_cycle;
    int unsigned b_cycle;
    int          compared_before;
    int          unchecked_before;

    load_case(name, ok);
    if (!ok) return;
    if (case_idle_cycle < 0 || case_period != 0) begin
      fail($sformatf("case %s gives no idle_cycle or is periodic", name));
      return;
    end
    u_check.release_check();
    apply_config();
    clear_events();
    compared_before  = u_check.compared;
    unchecked_before = u_check.unchecked;
    start_traffic();
    rows_limit = case_rows;
    wait_symbols(1, "before the zero pad");

    idle  = u_check.first_cycle - OUTPUT_CYCLES + case_idle_cycle;
    drive = idle - STOP_TO_IDLE - DRIVE_TO_HANDSHAKE;
    wait_until_cycle(drive - 1);
    u_axi.to_drive();
    if (cycle != drive) begin
      fail($sformatf("the stop for idle cycle %0d cannot be driven in cycle %0d, the next drive point is %0d",
                     idle, drive, cycle));
      return;
    end
    u_axi.write(ADDR_CTRL, 32'h0, 4'hF, resp, done, aw_cycle, b_cycle, 0, 1'b1);
    if (!done || resp !== OKAY || aw_cycle != drive + DRIVE_TO_HANDSHAKE)
      fail($sformatf("stop write answered %s with its AW handshake in cycle %0d, expected OKAY in cycle %0d",
                     response_name(resp), aw_cycle, drive + DRIVE_TO_HANDSHAKE));
    note($sformatf("stop for the zero pad: AW handshake in cycle %0d, gearbox idle from cycle %0d (idle cycle %0d of the case)",
                   aw_cycle, idle, case_idle_cycle));

    wait_status(STATUS_STOPPED_EMPTY, 1'b1, 2000 + SYMBOL_CYCLES * case_symbols, "stopped_empty after the zero pad", ok);
    wait_cycles(2 * SYMBOL_CYCLES);
    if (u_check.compared - compared_before != case_symbols)
      fail($sformatf("%0d of %0d symbols of case %s matched before the lane stopped", u_check.compared - compared_before,
                     case_symbols, name));
    if (u_check.unchecked != unchecked_before)
      fail($sformatf("%0d non-zero symbols after the padded triple", u_check.unchecked - unchecked_before));
    read_reg(ADDR_EVENTS, events);
    if (events[1] !== 1'b1)
      fail($sformatf("EVENTS %s after the zero pad, expected underrun", events_text(events)));
    pacer_on = 1'b0;
    host_restart();
    u_check.stopped();
  endtask

  task automatic test_pause(input string name);
    bit          ok;
    logic [31:0] events;
    int unsigned start;
    int          last_symbol;

    load_case(name, ok);
    if (!ok) return;
    if ((case_symbols * case_n) % 192 != 0 || case_rows * 4096 != case_symbols * line_rate(case_n, case_k0, case_k1)) begin
      fail($sformatf("case %s does not end a whole block triple at the end of a symbol and a row", name));
      return;
    end
    apply_config();
    write_reg(ADDR_IRQ_ENABLE, EVENT_ALL);
    set_sync(7);

    // transmitting with no work: every window stays active and reports underrun
    start_traffic();
    deal_one_period("before the host pause");
    u_check.drain();
    start = cycle;
    while (u_check.mode != u_check.STOPPED && cycle - start < 40 * SYMBOL_CYCLES) @(negedge core_clk);
    if (u_check.mode != u_check.STOPPED)
      fail("output not zero after the last symbol of the period");
    if (u_check.compared != case_symbols)
      fail($sformatf("%0d payload symbols before the output went to zero, expected %0d", u_check.compared, case_symbols));
    wait_cycles(2 * SYMBOL_CYCLES);
    clear_events();
    wait_cycles(4 * SYMBOL_CYCLES);
    read_reg(ADDR_EVENTS, events);
    if (events[1] !== 1'b1)
      fail($sformatf("EVENTS %s while transmitting with no payload left, expected underrun", events_text(events)));
    check_running("with no payload left");

    // nothing is left to drain, so the lane stops within a window and the latency
    start = cycle;
    write_reg(ADDR_CTRL, 32'h0);
    wait_status(STATUS_STOPPED_EMPTY, 1'b1, 4 * SYMBOL_CYCLES + OUTPUT_CYCLES, "stopped_empty after a stop with nothing left", ok);
    note($sformatf("stopped and empty %0d cycles after the stop request", cycle - start));
    wait_cycles(1200);
    pacer_on = 1'b0;
    host_restart();

    // a stop that becomes a flush: the swap to an empty list lands in the
    // window that maps the last symbols of the period
    u_check.release_check();
    clear_events();
    write_reg(ADDR_SHADOW_LENGTH, 32'h0);
    start_traffic();
    deal_one_period("before the flush");
    last_symbol = case_symbols - 2;
    wait_until_cycle(decision_cycle(last_symbol) - 44);
    u_check.drain();
    write_reg(ADDR_CTRL, 32'h0);
    write_reg(ADDR_SWAP, 32'h1);
    note($sformatf("stop and swap written by cycle %0d, decision in cycle %0d", cycle, decision_cycle(last_symbol)));
    wait_status(STATUS_STOPPED_EMPTY, 1'b1, 2000, "stopped_empty after a flush", ok);
    // the last payload symbol has left the DAC port once stopped_empty reads 1
    u_check.zero_check = 1'b1;
    note($sformatf("stopped and empty in cycle %0d", cycle));
    wait_cycles(3 * SYMBOL_CYCLES);
    if (u_check.segment_symbols != last_symbol + 1)
      fail($sformatf("%0d payload symbols reached the pins before the flush, expected %0d",
                     u_check.segment_symbols, last_symbol + 1));
    read_reg(ADDR_EVENTS, events);
    if (events[1] !== 1'b0)
      fail($sformatf("EVENTS %s after a flush, expected no underrun", events_text(events)));
    pacer_on = 1'b0;

    // a stop with a triple left open by the host
    pad_stop("pad");
  endtask

  // ================================================================
  // Test: several cases in turn
  // ================================================================
  task automatic run_cases(input string names[], input int counts[], input bit reset_between);
    bit ok;
    foreach (names[i]) begin
      load_case(names[i], ok);
      if (!ok) return;
      apply_config();
      clear_events();
      if (i == 0 || reset_between) set_sync(3 + 5 * i);
      start_traffic();
      wait_symbols(counts[i] < case_symbols || case_period == 1 ? counts[i] : case_symbols,
                   $sformatf("in case %s", names[i]));
      if (u_check.compared == 0) fail($sformatf("nothing compared in case %s", names[i]));
      check_events(32'h0, $sformatf("in case %s", names[i]));
      if (i + 1 < names.size()) begin
        if (reset_between) begin
          u_check.release_check();
          pacer_on = 1'b0;
          pulse_reset(1'b1, 1'b1, 4'b1111);
          host_restart();
          wait_cycles(40);
        end else begin
          stop_lane(1'b1, $sformatf("after case %s", names[i]));
          u_check.release_check();
        end
      end
    end
  endtask

  // ================================================================
  // Test: clipped sample count
  // ================================================================
  // Every CLIP_COUNT access is logged with its core edge A2, taken as two
  // core cycles before the edge at which bvalid or rvalid rises (A3). The
  // reads are compared at the end of the run, once every symbol they cover
  // has matched the reference and its limited flags are known.
  localparam int DRIVE_TO_A2       = 8;
  localparam int A0_TO_A3          = 6;
  localparam int AIMED_CLEARS      = 48;
  localparam int AIMED_READS       = 48;
  localparam int RANDOM_ACCESS     = 400;
  localparam int OUTPUT_LATENCY    = 120;
  localparam int FULLSCALE_SYMBOLS = 192;

  int unsigned clip_read_edge[$];
  logic [31:0] clip_read_value[$];
  string       clip_read_text[$];
  string       clip_read_case[$];
  int unsigned clip_start[$];
  int unsigned clip_aimed_edge[$];
  int unsigned clip_boundary[$];
  string       clip_boundary_case[$];
  string       clip_case_now = "";
  int          drive_parity;
  int          clip_slverr = 0;
  int          clip_okay   = 0;

  function automatic void log_read(input int unsigned edge_cycle, input logic [31:0] value, input string text);
    clip_read_edge.push_back(edge_cycle);
    clip_read_value.push_back(value);
    clip_read_text.push_back(text);
    clip_read_case.push_back(clip_case_now);
  endfunction

  // a clear at A2 counts the samples from A2 + 1 on
  function automatic void log_clear(input int unsigned edge_cycle);
    clip_start.push_back(edge_cycle + 1);
  endfunction

  task automatic clip_read(input string text, input bit start_now = 1'b0);
    logic [31:0] data;
    logic [1:0]  resp;
    bit          done;
    int unsigned ar_cycle;
    int unsigned r_cycle;
    r_rises.delete();
    u_axi.read(ADDR_CLIP_COUNT, data, resp, done, ar_cycle, r_cycle, 0, start_now);
    if (!done || resp !== OKAY || r_rises.size() != 1) begin
      fail($sformatf("read of CLIP_COUNT %s: done %b, %s, %0d rvalid rises", text, done, response_name(resp),
                     r_rises.size()));
      return;
    end
    if (r_rises[0] != ar_cycle + A0_TO_A3)
      fail($sformatf("read of CLIP_COUNT %s: rvalid rose in cycle %0d, expected A3 = %0d", text, r_rises[0],
                     ar_cycle + A0_TO_A3));
    log_read(r_rises[0] - 2, data, text);
  endtask

  task automatic clip_write(input logic [31:0] data, input logic [3:0] strb, input string text,
                            input bit start_now = 1'b0);
    logic [1:0]  resp;
    bit          done;
    int unsigned aw_cycle;
    int unsigned b_cycle;
    b_rises.delete();
    u_axi.write(ADDR_CLIP_COUNT, data, strb, resp, done, aw_cycle, b_cycle, 0, start_now);
    if (!done || resp !== OKAY || b_rises.size() != 1) begin
      fail($sformatf("write of CLIP_COUNT with wstrb %b %s: done %b, %s, %0d bvalid rises", strb, text, done,
                     response_name(resp), b_rises.size()));
      return;
    end
    if (b_rises[0] != aw_cycle + A0_TO_A3)
      fail($sformatf("write of CLIP_COUNT %s: bvalid rose in cycle %0d, expected A3 = %0d", text, b_rises[0],
                     aw_cycle + A0_TO_A3));
    log_clear(b_rises[0] - 2);
  endtask

  // The model's total of limited samples from case.txt, -1 without one
  function automatic int case_clipped(input string name);
    int    fd;
    int    value;
    int    clipped;
    string line;
    string key;
    clipped = -1;
    fd = $fopen({"tests/cases/", name, "/case.txt"}, "r");
    if (fd == 0) return -1;
    while ($fgets(line, fd) != 0)
      if ($sscanf(line, "%s %d", key, value) == 2 && key == "clipped_samples") clipped = value;
    $fclose(fd);
    return clipped;
  endfunction

  // Loads the limited flags of the loaded case. A case without limited.hex
  // is taken only when the model limits none of its samples.
  task automatic load_clip_flags(input string name, output bit ok);
    int count;
    ok = 1'b0;
    count = u_check.load_limited({"tests/cases/", name, "/limited.hex"});
    if (count < 0) begin
      if (case_clipped(name) != 0) begin
        fail($sformatf("case %s: no limited.hex, and case.txt gives %0d limited samples", name, case_clipped(name)));
        return;
      end
      u_check.zero_limited(case_symbols * SYMBOL_CYCLES);
    end else if (count != case_symbols * SYMBOL_CYCLES) begin
      fail($sformatf("case %s: limited.hex holds %0d lines, expected %0d", name, count, case_symbols * SYMBOL_CYCLES));
      return;
    end
    clip_case_now = name;
    ok = 1'b1;
  endtask

  // Limited samples that the model puts on dac_data in a cycle of the
  // running segment, or -1 when the cycle cannot be predicted.
  function automatic int predicted_limited(input int unsigned at_cycle);
    int offset;
    if (u_check.mode != u_check.CHECKING || at_cycle < u_check.first_cycle) return -1;
    offset = int'(at_cycle - u_check.first_cycle);
    return $countones(u_check.limited[((offset / SYMBOL_CYCLES) % case_symbols) * SYMBOL_CYCLES
                                      + offset % SYMBOL_CYCLES]);
  endfunction

  // first A2 edge from 'from' on with limited samples at both offsets
  function automatic int unsigned find_edge(input int unsigned from, input int first_offset, input int second_offset);
    for (int unsigned at = from; at < from + 4000; at++)
      if (int'(at % 2) == drive_parity && predicted_limited(at + first_offset) > 0
          && predicted_limited(at + second_offset) > 0)
        return at;
    return 0;
  endfunction

  // the one of two neighbouring edges that a drive point reaches as A2
  function automatic int unsigned reachable(input int unsigned first, input int unsigned second);
    return int'(first % 2) == drive_parity ? first : second;
  endfunction

  // A clear or a read driven so that its A2 falls on a given edge
  task automatic clip_at_edge(input bit is_write, input int unsigned edge_cycle, input logic [3:0] strb,
                              input string text, output bit driven);
    driven = 1'b0;
    wait_until_cycle(edge_cycle - DRIVE_TO_A2 - 1);
    u_axi.to_drive();
    if (cycle != edge_cycle - DRIVE_TO_A2) begin
      fail($sformatf("%s aimed at edge %0d cannot be driven in cycle %0d", text, edge_cycle, edge_cycle - DRIVE_TO_A2));
      return;
    end
    driven = 1'b1;
    if (is_write) begin
      clip_write(next_random(), strb, text, 1'b1);
      if (clip_start[$] != edge_cycle + 1)
        fail($sformatf("%s aimed at edge %0d carried out at edge %0d", text, edge_cycle, clip_start[$] - 1));
    end else begin
      clip_read(text, 1'b1);
      if (clip_read_edge[$] != edge_cycle)
        fail($sformatf("%s aimed at edge %0d carried out at edge %0d", text, edge_cycle, clip_read_edge[$]));
    end
  endtask

  // A clear or a read whose A2 falls on an edge with limited samples at
  // chosen offsets
  task automatic clip_aimed(input bit is_write, input int first_offset, input int second_offset,
                            input logic [3:0] strb, input string text);
    int unsigned edge_cycle;
    bit          driven;
    edge_cycle = find_edge(cycle + 2 * DRIVE_TO_A2, first_offset, second_offset);
    if (edge_cycle == 0) begin
      fail($sformatf("no edge with limited samples at A2 + %0d and A2 + %0d for %s", first_offset, second_offset, text));
      return;
    end
    clip_at_edge(is_write, edge_cycle, strb, text, driven);
    if (driven && is_write) clip_aimed_edge.push_back(edge_cycle);
  endtask

  // A write and a read of CLIP_COUNT presented together or one axi cycle
  // apart. Their order comes from the slave, and their edges from the
  // response log.
  task automatic clip_pair(input bit read_first, input int lag, input logic [3:0] strb, input string text);
    logic [31:0] data;
    logic [1:0]  write_resp;
    logic [1:0]  read_resp;
    bit          write_done;
    bit          read_done;
    int unsigned aw_cycle;
    int unsigned b_cycle;
    int unsigned ar_cycle;
    int unsigned r_cycle;
    int unsigned write_edge;
    int unsigned read_edge;
    b_rises.delete();
    r_rises.delete();
    u_axi.to_drive();
    fork
      begin
        if (read_first) repeat (2 * lag) @(negedge core_clk);
        u_axi.write(ADDR_CLIP_COUNT, next_random(), strb, write_resp, write_done, aw_cycle, b_cycle, 0, 1'b1);
      end
      begin
        if (!read_first) repeat (2 * lag) @(negedge core_clk);
        u_axi.read(ADDR_CLIP_COUNT, data, read_resp, read_done, ar_cycle, r_cycle, 0, 1'b1);
      end
    join
    if (!write_done || !read_done || write_resp !== OKAY || read_resp !== OKAY || b_rises.size() != 1
        || r_rises.size() != 1) begin
      fail($sformatf("%s: write %s, read %s, %0d bvalid and %0d rvalid rises", text, response_name(write_resp),
                     response_name(read_resp), b_rises.size(), r_rises.size()));
      return;
    end
    write_edge = b_rises[0] - 2;
    read_edge  = r_rises[0] - 2;
    if ((read_edge < write_edge) != read_first)
      fail($sformatf("%s: read carried out at edge %0d, write at edge %0d, expected the %s first", text, read_edge,
                     write_edge, pick(read_first, "read", "write")));
    log_clear(write_edge);
    log_read(read_edge, data, text);
  endtask

  // A clear presented 'offset' core cycles before a core reset starts. A
  // clear taken up to E1 gets SLVERR at E2 unless bvalid had already risen
  // before the fall, even when core carried it out, and the reset leaves
  // the count at 0 in every case. The lane is started again afterwards.
  task automatic clip_reset_point(input int offset);
    logic [1:0]  resp;
    bit          done;
    int unsigned aw_cycle;
    int unsigned b_cycle;
    logic [31:0] clear_data;
    logic [3:0]  clear_strobe;
    string       what;
    what = $sformatf("clear with a core reset %0d cycles after its request", offset);
    clip_read({"before a ", what});
    wait_cycles(2 * SYMBOL_CYCLES);
    clear_strobe = 4'(next_random());
    clear_data   = next_random();
    b_rises.delete();
    u_axi.to_drive();
    fork
      u_axi.write(ADDR_CLIP_COUNT, clear_data, clear_strobe, resp, done, aw_cycle, b_cycle, 0, 1'b1);
      begin
        repeat (offset) @(negedge core_clk);
        pulse_reset(1'b1, 1'b0, 4'b0000);
      end
    join
    clip_start.push_back(reset_release_cycle);
    event_start_edge.push_back(reset_assert_cycle);
    event_start.push_back(reset_release_cycle);
    if (!done) begin
      fail($sformatf("%s: no answer", what));
    end else if (aw_cycle <= fall_e1_cycle) begin
      // OKAY by E1 where core carried the clear out before the fall
      if (b_rises.size() > 0 && b_rises[0] <= fall_e1_cycle && resp === OKAY) begin
        clip_okay++;
      end else if (b_rises.size() > 0 && b_rises[0] <= reset_assert_cycle) begin
        fail($sformatf("%s: bvalid rose in cycle %0d before the reset in cycle %0d, but the answer is %s", what,
                       b_rises[0], reset_assert_cycle, response_name(resp)));
      end else begin
        clip_slverr++;
        if (resp !== SLVERR || b_rises.size() == 0 || b_rises[0] != fall_e2_cycle)
          fail($sformatf("%s: taken in cycle %0d, not answered OKAY by E1 of the reset in cycle %0d, but the answer is %s from cycle %0d (E2 %0d)",
                         what, aw_cycle, reset_assert_cycle, response_name(resp), b_rises.size() > 0 ? b_rises[0] : 0,
                         fall_e2_cycle));
      end
    end else if (resp !== OKAY || b_rises.size() == 0) begin
      fail($sformatf("%s: taken after the reset and answered %s", what, response_name(resp)));
    end else begin
      log_clear(b_rises[$] - 2);
    end
    first_access({"a ", what});
    clip_read({"after a ", what});
    u_check.stopped();
    wait_cycles(2 * SYMBOL_CYCLES);
    u_check.release_check();
    resume_traffic(1'b1, {"a ", what});
  endtask

  // One period of the loaded fullscale case, as the fullscale run compares
  // it, with the count read throughout. Its level of 2047 limits nothing.
  task automatic clip_fullscale();
    string name;
    name = case_name;
    apply_config();
    set_sync(3);
    start_traffic();
    wait_symbols(1, $sformatf("in case %s", name));
    while (u_check.segment_symbols < FULLSCALE_SYMBOLS - 4 && total_errors() < ERROR_LIMIT) begin
      wait_cycles(next_random() % 96);
      if (next_random() % 10 < 8) clip_read($sformatf("in case %s", name));
      else begin
        logic [3:0] strobe;
        strobe = 4'(next_random());
        clip_write(next_random(), strobe, $sformatf("in case %s", name));
      end
    end
    wait_symbols(FULLSCALE_SYMBOLS, $sformatf("in case %s", name));
    if (u_check.compared == 0) fail($sformatf("nothing compared in case %s", name));
    stop_lane(1'b1, $sformatf("after case %s", name));
    u_check.release_check();
  endtask

  // One pass of a level swap case, whose second clip level applies from
  // symbol swap_symbol on. 'kind' places accesses at that boundary: 0 a
  // read up to its first or second new cycle, 1 a clear counting from one
  // of its last two old cycles, 2 a clear and a read presented together
  // around it, 3 a clear at its first or second new cycle.
  task automatic clip_level_pass(input string name, input int kind);
    bit          ok;
    bit          driven;
    int unsigned boundary;
    int unsigned target;
    int unsigned issue_cycle;
    int unsigned edge_cycle;
    int unsigned last_access;
    int          compared_before;
    string       text;

    text = $sformatf("in pass %0d of case %s", kind, name);
    load_case(name, ok);
    if (!ok) return;
    if (case_swap_symbol < 2 || case_clip_b < 0 || case_n_b != case_n) begin
      fail($sformatf("case %s: no swap_symbol or clip_b, or a second list of another length", name));
      return;
    end
    load_clip_flags(name, ok);
    if (!ok) return;
    u_check.release_check();
    apply_config();
    clear_events();
    compared_before = u_check.compared;
    start_traffic();
    wait_symbols(2, text);
    clip_write(next_random(), 4'b1111, {"at the start ", text});

    // SWAP with AW and W valid 4 cycles into the window of symbol
    // swap_symbol - 1, so that it lands on the next window boundary
    boundary = u_check.first_cycle + SYMBOL_CYCLES * case_swap_symbol;
    target   = boundary - SYMBOL_CYCLES + 4 - OUTPUT_LATENCY;
    while (cycle + 140 < target) begin
      wait_cycles(next_random() % 96);
      clip_read({"before the swap ", text});
    end
    issue_swap(target, issue_cycle);
    if (issue_cycle > target + 1)
      fail($sformatf("SWAP for symbol %0d issued in cycle %0d, after cycle %0d %s", case_swap_symbol, issue_cycle,
                     target + 1, text));
    clip_boundary.push_back(boundary);
    clip_boundary_case.push_back(name);
    wait_cycles(next_random() % 40);
    clip_read({"with the swap pending ", text});

    // at the boundary
    case (kind)
      0: clip_at_edge(1'b0, reachable(boundary + 2, boundary + 3), 4'b1111, {"across the boundary ", text},
                      driven);
      1: clip_at_edge(1'b1, reachable(boundary - 2, boundary - 3), 4'b0000, {"clear before the boundary ", text},
                      driven);
      2: begin
        edge_cycle = reachable(boundary - 2, boundary - 3);
        wait_until_cycle(edge_cycle - DRIVE_TO_A2 - 1);
        clip_pair(1'b0, 0, 4'b1111, {"around the boundary, with a clear, ", text});
        if (clip_start[$] != edge_cycle + 1)
          fail($sformatf("clear aimed at edge %0d carried out at edge %0d %s", edge_cycle, clip_start[$] - 1, text));
      end
      default: clip_at_edge(1'b1, reachable(boundary, boundary + 1), 4'b1111, {"clear after the boundary ", text},
                            driven);
    endcase
    clip_read({"after the boundary ", text});

    // reads and clears up to the last symbols of the case
    last_access = u_check.first_cycle + SYMBOL_CYCLES * (case_symbols - 2);
    while (cycle + 120 < last_access) begin
      wait_cycles(next_random() % 80);
      if (next_random() % 10 < 8) clip_read({"after the swap ", text});
      else begin
        logic [3:0] strobe;
        strobe = 4'(next_random());
        clip_write(next_random(), strobe, {"after the swap ", text});
      end
    end
    check_reg(ADDR_ACTIVE_CLIP, case_clip_b, {"ACTIVE_CLIP after the swap ", text});
    check_reg(ADDR_SWAP, 32'h0, {"SWAP after the swap ", text});
    wait_symbols(case_symbols, text);
    if (u_check.compared - compared_before < case_symbols)
      fail($sformatf("only %0d of %0d symbols compared %s", u_check.compared - compared_before, case_symbols, text));
    check_events(32'h0, {"after the swap ", text});
    stop_lane(1'b0, {"after the swap ", text});
  endtask

  // ================================================================
  // Clip event
  // ================================================================
  // EVENTS accesses of the clip run are logged with their A2 edges as the
  // CLIP_COUNT ones are. A sample limited in cycle c sets EVENTS.clip at
  // edge c + 1, so a read at A2 sees the samples up to A2 - 2. A clear at
  // A2 loses to a set at the same edge and keeps the samples from A2 - 1
  // on. The aimed pairs place a clear and a read, presented together, so
  // that one limited sample falls on one side of each of these edges.
  localparam int EVENT_KINDS = 6;
  localparam int EVENT_PAIRS = 8;

  int unsigned event_read_edge[$];
  logic [31:0] event_read_value[$];
  string       event_read_text[$];
  int unsigned event_start_edge[$];
  int unsigned event_start[$];
  int unsigned event_aimed_write[$];
  int unsigned event_aimed_read[$];
  int          event_aimed_kind[$];
  bit          irq_low_watch = 1'b0;

  always @(negedge core_clk) begin
    if (irq_low_watch && irq !== 1'b0) begin
      fail($sformatf("irq is %b with IRQ_ENABLE.clip clear and no other event", irq));
      irq_low_watch = 1'b0;
    end
  end

  // A write with bit 6 and wstrb[0] set clears clip at its A2 edge
  function automatic void log_event_clear(input int unsigned edge_cycle, input logic [31:0] data,
                                          input logic [3:0] strobe);
    if (strobe[0] && data[6]) begin
      event_start_edge.push_back(edge_cycle);
      event_start.push_back(edge_cycle - 1);
    end
  endfunction

  task automatic event_read(input string text);
    logic [31:0] data;
    logic [1:0]  resp;
    bit          done;
    int unsigned ar_cycle;
    int unsigned r_cycle;
    r_rises.delete();
    u_axi.read(ADDR_EVENTS, data, resp, done, ar_cycle, r_cycle);
    if (!done || resp !== OKAY || r_rises.size() != 1) begin
      fail($sformatf("read of EVENTS %s: done %b, %s, %0d rvalid rises", text, done, response_name(resp),
                     r_rises.size()));
      return;
    end
    event_read_edge.push_back(r_rises[0] - 2);
    event_read_value.push_back(data);
    event_read_text.push_back(text);
  endtask

  // A write and a read of EVENTS presented together, from a drive point.
  // The slave carries out the write first.
  task automatic event_pair(input logic [31:0] data, input logic [3:0] strobe, input string text,
                            output int unsigned write_edge, output int unsigned read_edge);
    logic [31:0] value;
    logic [1:0]  write_resp;
    logic [1:0]  read_resp;
    bit          write_done;
    bit          read_done;
    int unsigned aw_cycle;
    int unsigned b_cycle;
    int unsigned ar_cycle;
    int unsigned r_cycle;
    write_edge = 0;
    read_edge  = 0;
    b_rises.delete();
    r_rises.delete();
    fork
      u_axi.write(ADDR_EVENTS, data, strobe, write_resp, write_done, aw_cycle, b_cycle, 0, 1'b1);
      u_axi.read(ADDR_EVENTS, value, read_resp, read_done, ar_cycle, r_cycle, 0, 1'b1);
    join
    if (!write_done || !read_done || write_resp !== OKAY || read_resp !== OKAY || b_rises.size() != 1
        || r_rises.size() != 1) begin
      fail($sformatf("%s: write %s, read %s, %0d bvalid and %0d rvalid rises", text, response_name(write_resp),
                     response_name(read_resp), b_rises.size(), r_rises.size()));
      return;
    end
    write_edge = b_rises[0] - 2;
    read_edge  = r_rises[0] - 2;
    if (read_edge <= write_edge)
      fail($sformatf("%s: read carried out at edge %0d, write at edge %0d, expected the write first", text,
                     read_edge, write_edge));
    log_event_clear(write_edge, data, strobe);
    event_read_edge.push_back(read_edge);
    event_read_value.push_back(value);
    event_read_text.push_back(text);
  endtask

  // Limited samples in a cycle, from the reference while running or from
  // the log afterwards; -1 when unknown
  function automatic int limited_in(input int unsigned at_cycle, input bit logged);
    if (logged) return u_check.limited_at(at_cycle);
    return predicted_limited(at_cycle);
  endfunction

  // no known limited sample anywhere from 'first' to 'last'
  function automatic bit none_limited(input int unsigned first, input int unsigned last, input bit logged);
    for (int unsigned at = first; at <= last; at++)
      if (limited_in(at, logged) != 0) return 1'b0;
    return 1'b1;
  endfunction

  // Whether a clear at edge w and a read at edge r meet the samples that
  // an aimed pair of a kind asks for:
  //   0  limited at w - 1 alone, which the clear keeps
  //   1  limited at w - 2 alone, which the clear discards (also 4, without
  //      wstrb[0], and 5, with bit 6 zero, which discard nothing)
  //   2  limited at r - 2 alone, the last cycle that the read sees
  //   3  limited at r - 1 and none in the window, too late for the read
  function automatic bit event_pattern(input int kind, input int unsigned w, input int unsigned r,
                                       input bit logged);
    case (kind)
      0:       return limited_in(w - 1, logged) > 0 && none_limited(w, r - 2, logged);
      2:       return none_limited(w - 1, r - 3, logged) && limited_in(r - 2, logged) > 0;
      3:       return none_limited(w - 1, r - 2, logged) && limited_in(r - 1, logged) > 0;
      default: return limited_in(w - 2, logged) > 0 && none_limited(w - 1, r - 2, logged);
    endcase
  endfunction

  task automatic event_aimed(input int kind, input int gap, input string text);
    logic [31:0] data;
    logic [3:0]  strobe;
    int unsigned target;
    int unsigned write_edge;
    int unsigned read_edge;
    data   = kind == 5 ? ~EVENT_CLIP : EVENT_CLIP;
    strobe = kind == 4 ? 4'b1110 : (kind % 2 == 0 ? 4'b0001 : 4'b1111);
    target = 0;
    for (int unsigned at = cycle + 2 * DRIVE_TO_A2; at < cycle + 4000 && target == 0; at++)
      if (int'(at % 2) == drive_parity && event_pattern(kind, at, at + gap, 1'b0)) target = at;
    if (target == 0) begin
      fail($sformatf("no edge for %s", text));
      return;
    end
    wait_until_cycle(target - DRIVE_TO_A2 - 1);
    u_axi.to_drive();
    if (cycle != target - DRIVE_TO_A2) begin
      fail($sformatf("%s aimed at edge %0d cannot be driven in cycle %0d", text, target, target - DRIVE_TO_A2));
      return;
    end
    event_pair(data, strobe, text, write_edge, read_edge);
    event_aimed_write.push_back(write_edge);
    event_aimed_read.push_back(read_edge);
    event_aimed_kind.push_back(kind);
  endtask

  // EVENTS.clip in traffic: set, the interrupt by its enable alone, and
  // the aimed pairs with irq watched low while only clip is set
  task automatic clip_event_traffic();
    int unsigned write_edge;
    int unsigned read_edge;
    int          gap;
    wait_clip_event(20 * SYMBOL_CYCLES, "in the clip case");
    check_irq(1'b1, "with EVENTS.clip set and enabled");
    write_reg(ADDR_IRQ_ENABLE, EVENT_ALL);
    check_irq(1'b0, "with EVENTS.clip set and every other event enabled");
    write_reg(ADDR_IRQ_ENABLE, EVENT_CLIP);
    check_irq(1'b1, "after IRQ_ENABLE.clip was set again");
    write_reg(ADDR_IRQ_ENABLE, 32'h0);
    check_irq(1'b0, "after IRQ_ENABLE.clip was cleared");
    write_reg(ADDR_IRQ_ENABLE, EVENT_ALL);
    u_axi.wait_axi_cycles(8);
    irq_low_watch = 1'b1;

    // the read edge of a pair comes from a first pair
    event_read("before the first clear");
    u_axi.to_drive();
    event_pair(EVENT_CLIP, 4'b1111, "first clear and read", write_edge, read_edge);
    gap = int'(read_edge - write_edge);
    note($sformatf("a clear and a read of EVENTS presented together are carried out %0d cycles apart", gap));
    for (int i = 0; i < EVENT_PAIRS; i++) begin
      for (int kind = 0; kind < EVENT_KINDS; kind++) begin
        event_aimed(kind, gap, $sformatf("aimed pair %0d of kind %0d", i, kind));
        wait_cycles(next_random() % 40);
      end
    end
    event_read("after the aimed pairs");
    irq_low_watch = 1'b0;
    write_reg(ADDR_IRQ_ENABLE, 32'h0);
  endtask

  // Reads of EVENTS against the reference: clip is 1 when a sample was
  // limited from the last clear or core reset before A2 up to A2 - 2.
  task automatic check_event_reads();
    int unsigned start;
    int unsigned start_edge;
    int          count;
    bit          expected;
    bit          unknown;
    int          ones;
    int          zeros;
    int          met;
    ones  = 0;
    zeros = 0;
    foreach (event_read_edge[i]) begin
      start      = 0;
      start_edge = 0;
      foreach (event_start_edge[j]) begin
        if (event_start_edge[j] < event_read_edge[i] && event_start_edge[j] >= start_edge) begin
          start_edge = event_start_edge[j];
          start      = event_start[j];
        end
      end
      expected = 1'b0;
      unknown  = 1'b0;
      for (int unsigned at = start; at + 2 <= event_read_edge[i]; at++) begin
        count = u_check.limited_at(at);
        if (count > 0) expected = 1'b1;
        if (count < 0) unknown = 1'b1;
      end
      if (unknown && !expected) begin
        fail($sformatf("read of EVENTS %s at edge %0d covers a cycle from %0d on that holds no matched symbol",
                       event_read_text[i], event_read_edge[i], start));
        continue;
      end
      if ((event_read_value[i] & (EVENT_ALL | EVENT_CLIP)) !== (expected ? EVENT_CLIP : 32'h0))
        fail($sformatf("read of EVENTS %s at edge %0d: %s, expected clip %0d for the samples from cycle %0d to %0d",
                       event_read_text[i], event_read_edge[i], events_text(event_read_value[i]), expected, start,
                       event_read_edge[i] - 2));
      if (expected) ones++;
      else zeros++;
    end

    // the aimed pairs met their samples
    met = 0;
    foreach (event_aimed_kind[i])
      if (event_pattern(event_aimed_kind[i], event_aimed_write[i], event_aimed_read[i], 1'b1)) met++;
      else fail($sformatf("aimed pair of kind %0d with its clear at edge %0d and its read at edge %0d missed its samples",
                          event_aimed_kind[i], event_aimed_write[i], event_aimed_read[i]));
    note($sformatf("%0d EVENTS reads compared, %0d expecting clip and %0d not, %0d of %0d aimed pairs met",
                   event_read_edge.size(), ones, zeros, met, event_aimed_kind.size()));
    if (ones == 0 || zeros == 0) fail("the EVENTS reads did not expect clip both set and clear");
  endtask

  // Reads compared with the model: the samples sent from the last clear or
  // core reset before A2 up to A2 - 2, saturating at 0xFFFFFFFF.
  task automatic check_clip_reads();
    int unsigned start;
    longint      expected;
    int          count;
    bit          known;
    int          nonzero;
    int          aimed;
    int unsigned read_start[$];
    int          case_reads[string];
    int          case_nonzero[string];
    int          case_across[string];
    nonzero = 0;
    foreach (clip_read_edge[i]) begin
      start = 0;
      foreach (clip_start[j])
        if (clip_start[j] <= clip_read_edge[i] && clip_start[j] > start) start = clip_start[j];
      expected = 0;
      known    = 1'b1;
      for (int unsigned at = start; at + 2 <= clip_read_edge[i]; at++) begin
        count = u_check.limited_at(at);
        if (count < 0) begin
          known = 1'b0;
          fail($sformatf("read of CLIP_COUNT %s at edge %0d covers cycle %0d, which holds no matched symbol",
                         clip_read_text[i], clip_read_edge[i], at));
          break;
        end
        expected += count;
      end
      if (expected > 64'hFFFF_FFFF) expected = 64'hFFFF_FFFF;
      if (known && clip_read_value[i] !== 32'(expected))
        fail($sformatf("read of CLIP_COUNT %s at edge %0d: 0x%08h (%0d), expected %0d samples limited from cycle %0d to %0d",
                       clip_read_text[i], clip_read_edge[i], clip_read_value[i], clip_read_value[i], expected, start,
                       clip_read_edge[i] - 2));
      if (expected != 0) nonzero++;
      read_start.push_back(start);
      case_reads[clip_read_case[i]] += 1;
      if (expected != 0) case_nonzero[clip_read_case[i]] += 1;
    end

    // every level swap case read across its boundary
    foreach (clip_boundary[k]) begin
      int first;
      int old_part;
      int new_part;
      first = -1;
      if (!case_across.exists(clip_boundary_case[k])) case_across[clip_boundary_case[k]] = 0;
      foreach (clip_read_edge[i]) begin
        if (read_start[i] < clip_boundary[k] && clip_read_edge[i] >= clip_boundary[k] + 2) begin
          case_across[clip_boundary_case[k]] += 1;
          if (first < 0) first = i;
        end
      end
      if (first >= 0) begin
        old_part = 0;
        new_part = 0;
        for (int unsigned at = read_start[first]; at + 2 <= clip_read_edge[first]; at++) begin
          if (at < clip_boundary[k]) old_part += u_check.limited_at(at);
          else new_part += u_check.limited_at(at);
        end
        note($sformatf("level swap at cycle %0d: the read %s covers cycles %0d to %0d, %0d limited before it and %0d after",
                       clip_boundary[k], clip_read_text[first], read_start[first], clip_read_edge[first] - 2,
                       old_part, new_part));
      end
    end
    foreach (case_reads[name])
      note($sformatf("case %s: %0d CLIP_COUNT reads, %0d of them non-zero, %0d across a level swap", name,
                     case_reads[name], case_nonzero.exists(name) ? case_nonzero[name] : 0,
                     case_across.exists(name) ? case_across[name] : 0));
    foreach (case_across[name])
      if (case_across[name] == 0) fail($sformatf("no read of CLIP_COUNT across the level swap of case %s", name));

    // the aimed clears met limited samples at A2 and A2 + 1
    aimed = 0;
    foreach (clip_aimed_edge[i])
      if (u_check.limited_at(clip_aimed_edge[i]) > 0 && u_check.limited_at(clip_aimed_edge[i] + 1) > 0) aimed++;
    if (aimed != clip_aimed_edge.size())
      fail($sformatf("only %0d of %0d aimed clears met limited samples at A2 and A2 + 1", aimed,
                     clip_aimed_edge.size()));
    note($sformatf("%0d CLIP_COUNT reads compared, %0d of them non-zero, %0d count starts (clears and resets), %0d aimed clears met",
                   clip_read_edge.size(), nonzero, clip_start.size(), aimed));
    if (nonzero == 0) fail("no read of CLIP_COUNT expected a non-zero count");
  endtask

  task automatic test_clip(input string name);
    bit          ok;
    logic [31:0] data;
    logic [1:0]  resp;
    bit          done;
    int unsigned ar_cycle;
    int unsigned r_cycle;

    load_case("fullscale", ok);
    if (!ok) return;
    load_clip_flags("fullscale", ok);
    if (!ok) return;
    u_check.start_limited_log();
    response_log = 1'b1;
    clip_start.push_back(cycle);
    event_start_edge.push_back(cycle);
    event_start.push_back(cycle);
    u_axi.to_drive();
    drive_parity = int'(cycle % 2);
    clip_read("after the power-up reset");
    event_read("after the power-up reset");

    // full-scale tones at level 2047, which sets no clip event
    write_reg(ADDR_IRQ_ENABLE, EVENT_CLIP);
    clip_fullscale();
    if (total_errors() >= ERROR_LIMIT) return;
    check_reg(ADDR_EVENTS, 32'h0, "EVENTS.clip after case fullscale", EVENT_CLIP);
    check_irq(1'b0, "after case fullscale with IRQ_ENABLE.clip set");

    // before traffic
    load_case(name, ok);
    if (!ok) return;
    load_clip_flags(name, ok);
    if (!ok) return;
    clip_write(32'hFFFF_FFFF, 4'b1111, "before traffic");
    clip_write(32'h0, 4'b0000, "before traffic");
    clip_read("before traffic");
    apply_config();
    set_sync(13);
    start_traffic();
    wait_symbols(4, "before the clip accesses");
    clip_read("in the first symbols");

    // EVENTS.clip and irq
    clip_event_traffic();

    // random reads and clears, a quarter of the clears without strobes
    for (int i = 0; i < RANDOM_ACCESS; i++) begin
      wait_cycles(next_random() % 96);
      if (next_random() % 10 < 7) clip_read($sformatf("at random %0d", i));
      else begin
        logic [3:0] strobe;
        strobe = 4'b0000;
        if (next_random() % 4 != 0) strobe = 4'(next_random());
        clip_write(next_random(), strobe, $sformatf("at random %0d", i));
      end
    end

    // back-to-back reads
    for (int stream = 0; stream < 8; stream++) begin
      logic [11:0] addr[];
      logic [31:0] values[];
      logic [1:0]  responses[];
      addr = new[12];
      foreach (addr[i]) addr[i] = ADDR_CLIP_COUNT;
      wait_cycles(next_random() % 64);
      r_rises.delete();
      u_axi.read_stream(addr, values, responses);
      if (r_rises.size() != addr.size()) begin
        fail($sformatf("back-to-back CLIP_COUNT reads: %0d rvalid rises for %0d reads", r_rises.size(), addr.size()));
      end else begin
        foreach (values[i]) begin
          if (responses[i] !== OKAY) fail($sformatf("back-to-back CLIP_COUNT read answered %s",
                                                    response_name(responses[i])));
          log_read(r_rises[i] - 2, values[i], $sformatf("back to back, stream %0d read %0d", stream, i));
        end
      end
    end

    // clears with limited samples at A2, which they discard, and at
    // A2 + 1, which they count; half without strobes
    for (int i = 0; i < AIMED_CLEARS; i++) begin
      clip_aimed(1'b1, 0, 1, i % 2 == 0 ? 4'b0000 : 4'b1111, $sformatf("aimed clear %0d", i));
      if (i % 3 == 0) clip_read($sformatf("after aimed clear %0d", i));
      else wait_cycles(next_random() % 40);
    end

    // reads with limited samples one and two cycles before A2
    for (int i = 0; i < AIMED_READS; i++) begin
      if (i % 2 == 0) clip_aimed(1'b0, -1, -1, 4'b1111, $sformatf("aimed read %0d, limited at A2 - 1", i));
      else clip_aimed(1'b0, -2, -2, 4'b1111, $sformatf("aimed read %0d, limited at A2 - 2", i));
      wait_cycles(next_random() % 40);
    end

    // write and read meeting, in both orders, together and one axi cycle apart
    for (int i = 0; i < 24; i++) begin
      clip_pair(1'b0, i % 2, i % 4 < 2 ? 4'b0000 : 4'b1111, $sformatf("read after a clear, pair %0d", i));
      clip_read($sformatf("after the clear of pair %0d", i));
      clip_pair(1'b1, 2, i % 4 < 2 ? 4'b1111 : 4'b0000, $sformatf("read before a clear, pair %0d", i));
      wait_cycles(next_random() % 60);
      clip_read($sformatf("after the read and clear of pair %0d", i));
    end

    // axi resets leave the count, with and without a read in flight
    for (int i = 0; i < 4; i++) begin
      r_rises.delete();
      u_axi.to_drive();
      fork
        u_axi.read(ADDR_CLIP_COUNT, data, resp, done, ar_cycle, r_cycle, 0, 1'b1);
        begin
          repeat (3 + 4 * i) @(negedge core_clk);
          pulse_reset(1'b0, 1'b1, 4'b0000);
        end
      join
      if (done && resp === OKAY && r_rises.size() == 1) log_read(r_rises[0] - 2, data, "ahead of an axi reset");
      first_access("an axi reset");
      clip_read($sformatf("after axi reset %0d", i));
      wait_cycles(next_random() % 200);
      clip_read($sformatf("later after axi reset %0d", i));
    end
    check_running("after the axi resets");

    // clears meeting a core reset, lane restarted for each
    wait_cycles(2 * SYMBOL_CYCLES);
    for (int offset = 0; offset < 16; offset++) clip_reset_point(offset);
    if (clip_slverr == 0) fail("no clear was pending at a core reset in the sweep");
    if (clip_okay == 0) fail("no clear was answered before a core reset in the sweep");
    note($sformatf("core reset sweep of CLIP_COUNT clears: %0d pending at the reset (SLVERR), %0d answered before it (OKAY)",
                   clip_slverr, clip_okay));

    // counting again after the resets
    for (int i = 0; i < 40; i++) begin
      wait_cycles(next_random() % 96);
      if (i % 8 == 7) begin
        logic [3:0] strobe;
        strobe = 4'(next_random());
        clip_write(next_random(), strobe, $sformatf("at the end %0d", i));
      end else begin
        clip_read($sformatf("at the end %0d", i));
      end
    end
    wait_cycles(3 * SYMBOL_CYCLES);
    check_running("at the end of the clip run");
    check_events(32'h0, "after the clip run");
    stop_lane(1'b1, $sformatf("after case %s", name));
    u_check.release_check();

    // with the lane stopped nothing sets clip again, so its clear ends irq
    write_reg(ADDR_IRQ_ENABLE, EVENT_CLIP);
    check_reg(ADDR_EVENTS, EVENT_CLIP, "EVENTS.clip after the clip case", EVENT_CLIP);
    check_irq(1'b1, "with EVENTS.clip set and enabled, lane stopped");
    write_reg(ADDR_EVENTS, EVENT_CLIP, OKAY, 4'b1110);
    check_reg(ADDR_EVENTS, EVENT_CLIP, "EVENTS.clip after a clear without wstrb[0]", EVENT_CLIP);
    write_reg(ADDR_EVENTS, EVENT_CLIP);
    check_reg(ADDR_EVENTS, 32'h0, "EVENTS.clip after its clear, lane stopped", EVENT_CLIP);
    check_irq(1'b0, "after EVENTS.clip was cleared, lane stopped");
    write_reg(ADDR_IRQ_ENABLE, 32'h0);

    // a level change at a boundary with limited samples on both sides, the
    // largest level that limits a sample and the peak level, 2047 and 4095
    for (int kind = 0; kind < 4; kind++) clip_level_pass("clip_swap", kind);
    clip_level_pass("clip_peak", 0);
    clip_level_pass("clip_peak", 2);
    clip_level_pass("clip_none", 0);
    clip_level_pass("clip_none", 3);

    check_clip_reads();
    check_event_reads();
    $display("FIGURE clip_samples %0d", u_check.limited_total);
    $display("FIGURE clip_share %0.4f", real'(u_check.limited_total) / real'(144 * u_check.limited_symbols));
    $display("FIGURE clip_reads %0d", clip_read_edge.size());
  endtask

  // ================================================================
  // Timed control writes
  // ================================================================
  // Waits for the drive point in cycle 'target'. ok is 0 when that cycle
  // is not a drive point or has passed.
  task automatic drive_at(input int unsigned target, output bit ok);
    if (!(cycle == target && axi_clk === 1'b1)) begin
      wait_until_cycle(target - 1);
      u_axi.to_drive();
    end
    ok = cycle == target;
  endtask

  // Writes CTRL from the current drive point and returns its A2 edge, two
  // core cycles before bvalid rises.
  task automatic write_ctrl_now(input logic [31:0] value, input string text, output int unsigned edge_cycle);
    logic [1:0]  resp;
    bit          done;
    int unsigned aw_cycle;
    int unsigned b_cycle;
    edge_cycle = 0;
    b_rises.delete();
    u_axi.write(ADDR_CTRL, value, 4'hF, resp, done, aw_cycle, b_cycle, 0, 1'b1);
    if (!done || resp !== OKAY || b_rises.size() != 1) begin
      fail($sformatf("write of CTRL.run = %0d %s: done %b, %s, %0d bvalid rises", value[0], text, done,
                     response_name(resp), b_rises.size()));
      return;
    end
    edge_cycle = b_rises[0] - 2;
  endtask

  // CTRL written so that it is carried out at edge 'edge_cycle' (A2)
  task automatic write_ctrl_at(input logic [31:0] value, input int unsigned edge_cycle, input string text);
    bit          ok;
    int unsigned done_edge;
    drive_at(edge_cycle - DRIVE_TO_A2, ok);
    if (!ok) begin
      fail($sformatf("CTRL.run = %0d %s aimed at edge %0d cannot be driven in cycle %0d", value[0], text, edge_cycle,
                     edge_cycle - DRIVE_TO_A2));
      return;
    end
    write_ctrl_now(value, text, done_edge);
    if (done_edge != edge_cycle)
      fail($sformatf("CTRL.run = %0d %s aimed at edge %0d carried out at edge %0d", value[0], text, edge_cycle,
                     done_edge));
  endtask

  // Cycle in which the mapper takes an amplitude of the run. Window s starts
  // in cycle t0 + 36 s - OUTPUT_CYCLES, where t0 is the first cycle of
  // payload symbol 0 at the pins, and entry e is used in its cycle
  // 36 - n + e.
  function automatic int unsigned amplitude_cycle(input longint amplitude);
    longint symbol;
    longint entry;
    symbol = amplitude / case_n;
    entry  = amplitude % case_n;
    return u_check.first_cycle + int'(SYMBOL_CYCLES * symbol) - OUTPUT_CYCLES + SYMBOL_CYCLES - case_n + int'(entry);
  endfunction

  // ================================================================
  // Test: list length swaps in sustained traffic
  // ================================================================
  // The host deals 4 rows ahead of the line-rate schedule once the first
  // symbol is at the pins, and keeps to the line rate of the active list,
  // which it changes in the first window of each new bank. A swap
  // lands on the window of symbol S when AW and W are valid from cycle
  // t0 + 36 (S - 1) + 4 - OUTPUT_CYCLES, as in the swap case.
  localparam int ROWS_AHEAD = 4;

  task automatic length_swap_at(input int symbol, input int length, input string text);
    int unsigned window;
    int unsigned target;
    int unsigned issue_cycle;
    int unsigned zero_cycle;
    int unsigned last_one_cycle;
    window = u_check.first_cycle + SYMBOL_CYCLES * symbol - OUTPUT_CYCLES;
    target = window - SYMBOL_CYCLES + 4;
    if (cycle + 2 > target) begin
      fail($sformatf("SWAP for symbol %0d %s is due in cycle %0d, already passed", symbol, text, target));
      return;
    end
    issue_swap(target, issue_cycle);
    if (issue_cycle > target + 1)
      fail($sformatf("SWAP for symbol %0d issued in cycle %0d, after cycle %0d %s", symbol, issue_cycle, target + 1, text));
    wait_until_cycle(window);
    pacer_step = line_rate(length, case_k0, case_k1);
    wait_swap_done(zero_cycle, last_one_cycle);
    check_reg(ADDR_ACTIVE_LENGTH, length, $sformatf("ACTIVE_LENGTH after the swap to %0d entries %s", length, text));
  endtask

  task automatic length_swap_pass(input string name);
    bit    ok;
    int    compared_before;
    string text;
    text = $sformatf("in case %s", name);
    load_case(name, ok);
    if (!ok) return;
    if (case_n_b < 1 || case_swap_symbol < 2 || case_back_symbol < case_swap_symbol + 24
        || case_back_symbol >= case_symbols) begin
      fail($sformatf("case %s: no n_b, or swap_symbol and back_symbol too close", name));
      return;
    end
    u_check.release_check();
    apply_config();
    clear_events();
    compared_before = u_check.compared;
    start_traffic();
    wait_symbols(1, text);
    host_ahead(ROWS_AHEAD);

    // to the second list, and the first one written to the shadow bank again
    length_swap_at(case_swap_symbol, case_n_b, text);
    for (int i = 0; i < config_addr.size() && config_addr[i] != ADDR_SWAP; i++)
      if (config_addr[i] >= ADDR_LIST || config_addr[i] == ADDR_SHADOW_LENGTH || config_addr[i] == ADDR_SHADOW_CLIP)
        write_reg(config_addr[i], config_data[i]);
    wait_symbols(case_back_symbol - 8, text);
    check_events(32'h0, $sformatf("%0d symbols after the swap to %0d entries %s", case_back_symbol - 8 - case_swap_symbol,
                                  case_n_b, text));

    // back to the first list
    length_swap_at(case_back_symbol, case_n, text);
    wait_symbols(case_symbols, text);
    if (u_check.compared - compared_before < case_symbols)
      fail($sformatf("only %0d of %0d symbols compared %s", u_check.compared - compared_before, case_symbols, text));
    check_events(32'h0, $sformatf("after the swap back to %0d entries %s", case_n, text));
    stop_lane(1'b0, text);
  endtask

  task automatic test_swap_length();
    set_sync(17);
    length_swap_pass("swap_short");
    length_swap_pass("swap_long");
  endtask

  // ================================================================
  // Test: swap to a longer list with the host behind
  // ================================================================
  // The host runs at the line rate of the first list with no row ahead and
  // pauses for 7.9 row intervals, which leaves it 7.9 rows behind the
  // schedule, just inside the limit of 8. The pause ends PAUSE_LEAD cycles
  // before the first window of the new bank, so the rows that the longer
  // list takes from the queue leave while the host is furthest behind.
  localparam int BEHIND_TENTHS = 79;
  localparam int PAUSE_LEAD    = 300;

  task automatic behind_swap_pass(input string name);
    bit          ok;
    int          compared_before;
    int          pause_cycles;
    int unsigned window;
    string       text;
    text = $sformatf("in case %s", name);
    load_case(name, ok);
    if (!ok) return;
    if (case_n_b <= case_n || case_swap_symbol < 2 || case_swap_symbol >= case_symbols) begin
      fail($sformatf("case %s: no longer second list, or no swap_symbol inside the case", name));
      return;
    end
    u_check.release_check();
    apply_config();
    clear_events();
    compared_before = u_check.compared;
    start_traffic();
    wait_symbols(1, text);

    // host pause
    pause_cycles = BEHIND_TENTHS * PACER_FULL / (10 * pacer_step);
    window = u_check.first_cycle + SYMBOL_CYCLES * case_swap_symbol - OUTPUT_CYCLES;
    if (cycle + pause_cycles + PAUSE_LEAD > window) begin
      fail($sformatf("a pause of %0d cycles does not fit before the window of symbol %0d %s", pause_cycles,
                     case_swap_symbol, text));
      stop_lane(1'b0, text);
      return;
    end
    wait_until_cycle(window - PAUSE_LEAD - pause_cycles);
    pacer_on = 1'b0;
    wait_cycles(pause_cycles);
    pacer_on = 1'b1;

    // swap and the rest of the case
    length_swap_at(case_swap_symbol, case_n_b, text);
    wait_symbols(case_symbols, text);
    if (u_check.compared - compared_before < case_symbols)
      fail($sformatf("only %0d of %0d symbols compared %s", u_check.compared - compared_before, case_symbols, text));
    check_events(32'h0, $sformatf("after the swap to %0d entries with the host %0d.%0d rows behind %s", case_n_b,
                                  BEHIND_TENTHS / 10, BEHIND_TENTHS % 10, text));
    stop_lane(1'b0, text);
  endtask

  // Every lane skewed as in the offset_skew run, so the trailing lane
  // holds 16 words more in flight.
  task automatic test_swap_behind();
    host_skew(0, 16, 5, 11);
    behind_swap_pass("swap_behind1");
    behind_swap_pass("swap_behind8");
  endtask

  // ================================================================
  // Test: run set again while draining
  // ================================================================
  // Run is set again 'offset' cycles after the stop. The host goes on with
  // the old stream until STATUS.transmitting reads 0 and then starts the
  // new one, 4 rows ahead, whose first symbol must reach the pins within
  // RESTART_WITHIN cycles. One triple and the start reserve of 13 rows at
  // n = 12 take 36 rows, about 830 cycles after the 4, and the end of the
  // drain, the elastic fill, the wait for a decision and the output latency
  // add about 450.
  localparam int RESTART_WITHIN = 2000;

  task automatic restart_while_draining(input int offset, input string text);
    bit          ok;
    int unsigned stop_edge;
    int unsigned quiet_cycle;
    int unsigned start;
    int          triples;

    u_check.drain();
    u_axi.to_drive();
    write_ctrl_now(32'h0, {"stop ", text}, stop_edge);
    host_stop_markers();
    check_marker_gap(text);
    write_ctrl_at(32'h1, stop_edge + offset, {"run ", text});

    // the old stream until transmitting reads 0, then the new one
    wait_status(STATUS_TRANSMITTING, 1'b0, 20000, {"transmitting ", text}, ok);
    pacer_on = 1'b0;
    quiet_cycle = cycle;
    host_new_stream();
    host_ahead(ROWS_AHEAD);

    // the drained symbols end a whole triple of the old stream
    start = cycle;
    while (u_check.mode != u_check.STOPPED && cycle - start < 20 * SYMBOL_CYCLES) @(negedge core_clk);
    triples = drained_triples();
    note($sformatf("stop at edge %0d, run at edge %0d: %0d whole symbols drained%s, transmitting 0 by cycle %0d %s",
                   stop_edge, stop_edge + offset, u_check.segment_symbols,
                   pick(u_check.partial_seen, " and a partly mapped one", ""), quiet_cycle, text));
    if (u_check.mode != u_check.STOPPED)
      fail($sformatf("drained output not followed by a zero symbol %s", text));
    else if (triples < 1)
      fail($sformatf("%0d whole symbols do not end a whole number of triples at n = %0d %s", u_check.segment_symbols,
                     case_n, text));

    // the new run from its row 0
    u_check.release_check();
    u_check.arm(case_period == 1);
    while (u_check.mode == u_check.ARMED && cycle - quiet_cycle < RESTART_WITHIN) @(negedge core_clk);
    if (u_check.mode == u_check.ARMED)
      fail($sformatf("no symbol of the new run at the pins within %0d cycles after transmitting read 0 %s",
                     RESTART_WITHIN, text));
    else
      note($sformatf("new run at the pins from cycle %0d, %0d cycles after transmitting read 0 %s",
                     u_check.first_cycle, u_check.first_cycle - quiet_cycle, text));
  endtask

  // A stop while starting flushes the staged triple. STATUS.transmitting
  // reads 0 all the while, so the host starts the new stream as soon as run
  // is set again. The frame sync is held back until then, so that the lane
  // stays in its starting state with one triple staged and rows queued,
  // and the stop comes 'later' rows after the rows of that triple and the
  // start reserve.
  localparam int FLUSH_RESTARTS = 4;

  task automatic restart_while_flushing(input int later, input int offset, input string text);
    bit          ok;
    int unsigned stop_edge;
    int unsigned quiet_cycle;
    int          phase;

    phase = sync_phase;
    sync_on = 1'b0;
    start_traffic();
    while (rows_dealt < longint'(payload_rows_for(1) + 8 + later)) @(negedge core_clk);
    u_axi.to_drive();
    write_ctrl_now(32'h0, {"stop ", text}, stop_edge);
    host_stop_markers();
    check_marker_gap(text);
    write_ctrl_at(32'h1, stop_edge + offset, {"run ", text});
    wait_status(STATUS_TRANSMITTING, 1'b0, 20000, {"transmitting ", text}, ok);
    pacer_on = 1'b0;
    quiet_cycle = cycle;
    host_new_stream();
    host_ahead(ROWS_AHEAD);
    set_sync(phase);
    u_check.arm(case_period == 1);
    while (u_check.mode == u_check.ARMED && cycle - quiet_cycle < RESTART_WITHIN) @(negedge core_clk);
    if (u_check.mode == u_check.ARMED)
      fail($sformatf("no symbol of the new run at the pins within %0d cycles after transmitting read 0, stop at edge %0d, run at edge %0d %s",
                     RESTART_WITHIN, stop_edge, stop_edge + offset, text));
    else
      note($sformatf("stop at edge %0d, run at edge %0d: new run at the pins from cycle %0d, %0d cycles after transmitting read 0 %s",
                     stop_edge, stop_edge + offset, u_check.first_cycle, u_check.first_cycle - quiet_cycle, text));
  endtask

  task automatic test_restart_drain(input string name);
    bit ok;
    int offsets[] = '{12, 24, 36, 48, 60};
    load_case(name, ok);
    if (!ok) return;
    response_log = 1'b1;
    apply_config();
    clear_events();
    set_sync(23);
    start_traffic();
    foreach (offsets[i]) begin
      wait_symbols(10 + 2 * i, $sformatf("before restart %0d", i));
      if (total_errors() >= ERROR_LIMIT) return;
      restart_while_draining(offsets[i], $sformatf("(restart %0d, run %0d cycles after the stop)", i, offsets[i]));
      if (u_check.mode == u_check.ARMED) return;
    end
    wait_symbols(case_symbols, "after the last restart");
    check_running("after the last restart");
    check_events(32'h0, "after the restarts");

    // stops while starting, run set again by the next write
    for (int i = 0; i < FLUSH_RESTARTS; i++) begin
      stop_lane(1'b0, "before a stop while starting");
      u_check.release_check();
      restart_while_flushing(i, offsets[0], $sformatf("(flush %0d, run %0d cycles after the stop)", i, offsets[0]));
      if (u_check.mode == u_check.ARMED) return;
      wait_symbols(16, $sformatf("after flush %0d", i));
      if (total_errors() >= ERROR_LIMIT) return;
    end
    check_running("after the last stop while starting");
    check_events(32'h0, "after the stops while starting");
  endtask

  // ================================================================
  // Test: stops one cycle after a triple load
  // ================================================================
  // The mapper takes amplitude 188 of the running triple in cycle T, and
  // the staged triple loads in cycle T + 1, as amplitude 189 leaves stage
  // 3. The first triple loads in the cycle after the start decision. Each
  // stop is carried out (A2) one core cycle after a load, at the edge that
  // starts the first cycle in which the gearbox can open the next triple,
  // and the grid phase gives that edge the parity of the drive points. The
  // drain must then complete that triple from consecutive rows.
  localparam int LOAD_STOPS       = 24;
  localparam int FIRST_LOAD_STOPS = 6;
  localparam int LOAD_TO_STOP     = 2;
  localparam int DECISION_TO_STOP = 2;

  // phase of the grid that gives an A2 edge of the drive points' parity
  function automatic int grid_for(input int unsigned edge_offset);
    int phase;
    phase = 11;
    if (int'((phase + edge_offset) % 2) != drive_parity) phase++;
    return phase;
  endfunction

  // the drain ends exactly with a given triple and holds no error
  task automatic check_stop_drain(input int last_triple, input int compared_before, input string text);
    int whole;
    bit partial;
    whole   = (last_triple + 1) * 192 / case_n;
    partial = (last_triple + 1) * 192 % case_n != 0;
    if (u_check.mode != u_check.STOPPED || u_check.segment_symbols != whole || u_check.partial_seen != partial)
      fail($sformatf("drain %s: %0d symbols match the reference%s, expected %0d%s up to the end of triple %0d", text,
                     u_check.segment_symbols, pick(u_check.partial_seen, ", then one that does not", ""), whole,
                     pick(partial, " and a partly mapped one", ""), last_triple));
    if (u_check.compared - compared_before != u_check.segment_symbols)
      fail($sformatf("drain %s: %0d of %0d symbols matched", text, u_check.compared - compared_before,
                     u_check.segment_symbols));
  endtask

  task automatic stop_after_load(input int index);
    int          load_triple;
    int unsigned stop_edge;
    int          compared_before;
    bit          ok;
    string       text;
    text = $sformatf("after load %0d", index);
    compared_before = u_check.compared;
    start_traffic();
    wait_symbols(1, text);
    host_ahead(ROWS_AHEAD);

    // the load of triple 1, 2 or 3, and the triple that it lets the gearbox open
    load_triple = 1 + index % 3;
    stop_edge = amplitude_cycle(192 * load_triple - 4) + LOAD_TO_STOP;
    u_check.drain((load_triple + 2) * 192 / case_n);
    write_ctrl_at(32'h0, stop_edge, text);
    finish_stream(text);
    wait_status(STATUS_STOPPED_EMPTY, 1'b1, 20000, {"stopped_empty ", text}, ok);
    wait_cycles(2 * SYMBOL_CYCLES);
    check_stop_drain(load_triple + 1, compared_before, text);
    check_events(32'h0, text);
    host_restart();
    u_check.release_check();
  endtask

  // The first triple loads right after the start decision. The host sends
  // the rows of one triple and FIRST_QUEUED more and pauses until they have
  // all arrived, and the frame sync pulse is held back. The host goes on at
  // the line rate RESUME_AHEAD cycles before a decision, which fills the
  // elastic buffers again, and the pulse is given on the grid 12 cycles
  // before that decision, so that the lane starts there with 9 to about 26
  // rows queued.
  localparam int FIRST_QUEUED = 9;
  localparam int ROWS_ARRIVE  = 600;
  localparam int RESUME_AHEAD = 200;

  task automatic stop_after_first_load(input int index);
    int unsigned decision;
    int          compared_before;
    bit          ok;
    string       text;
    text = $sformatf("after the first load, stop %0d", index);
    compared_before = u_check.compared;
    sync_on = 1'b0;
    start_traffic();
    rows_limit = payload_rows_for(1) + FIRST_QUEUED;
    while (rows_dealt < rows_limit) @(negedge core_clk);
    wait_cycles(ROWS_ARRIVE);

    // a decision cycle on the grid
    decision = cycle + RESUME_AHEAD + 2;
    while (int'((decision + SYMBOL_CYCLES - sync_phase + OUTPUT_CYCLES + SYMBOL_CYCLES - DECIDE_CYCLE) % SYMBOL_CYCLES) != 0)
      decision++;
    wait_until_cycle(decision - RESUME_AHEAD);
    rows_limit = -1;
    wait_until_cycle(decision - 16);
    sync_on = 1'b1;
    u_check.drain(2 * 192 / case_n);
    write_ctrl_at(32'h0, decision + DECISION_TO_STOP, text);
    finish_stream(text);
    wait_status(STATUS_STOPPED_EMPTY, 1'b1, 20000, {"stopped_empty ", text}, ok);
    wait_cycles(2 * SYMBOL_CYCLES);
    if (u_check.segment_symbols == 0 || u_check.first_cycle != decision + OUTPUT_CYCLES + SYMBOL_CYCLES - DECIDE_CYCLE)
      fail($sformatf("run %s started with symbol 0 at the pins in cycle %0d, expected %0d from the decision in cycle %0d",
                     text, u_check.first_cycle, decision + OUTPUT_CYCLES + SYMBOL_CYCLES - DECIDE_CYCLE, decision));
    check_stop_drain(1, compared_before, text);
    check_events(32'h0, text);
    host_restart();
    u_check.release_check();
  endtask

  task automatic test_stop_load(input string name);
    bit ok;
    load_case(name, ok);
    if (!ok) return;
    response_log = 1'b1;
    u_axi.to_drive();
    drive_parity = int'(cycle % 2);
    apply_config();
    clear_events();

    // Both kinds of stop fall on edges of the grid phase's parity, so one
    // grid serves them, and the windows are already on it at each start.
    set_sync(grid_for(LOAD_TO_STOP));
    if (grid_for(DECISION_TO_STOP + SYMBOL_CYCLES - DECIDE_CYCLE) != sync_phase) begin
      fail("the stops after loads and after first loads need grids of different parity");
      return;
    end
    for (int i = 0; i < LOAD_STOPS && total_errors() < ERROR_LIMIT; i++) stop_after_load(i);
    for (int i = 0; i < FIRST_LOAD_STOPS && total_errors() < ERROR_LIMIT; i++) stop_after_first_load(i);
  endtask

  // ================================================================
  // Test: stops at a slow line rate
  // ================================================================
  // At n = 1 and k0 + k1 = 105 a row comes every 633 cycles. The lane is
  // stopped after the load of triple 1, while triple 2 is cut, and the
  // drain must complete triple 2 from the rows that the host sends at the
  // line rate. In the second stop the host runs 6 rows behind the line-rate
  // schedule, so that the gearbox waits for most rows of triple 2.
  localparam int SLOW_BEHIND = 6;

  task automatic slow_stop(input int after_load, input int behind, input string text);
    int unsigned stop_edge;
    int          compared_before;
    bit          ok;
    compared_before = u_check.compared;
    start_traffic();
    wait_symbols(2, text);
    if (behind > 0) begin
      pacer_on = 1'b0;
      wait_cycles(behind * PACER_FULL / pacer_step);
      pacer_on = 1'b1;
    end
    stop_edge = amplitude_cycle(192 - 4) + 1 + after_load;
    if (int'(stop_edge % 2) != drive_parity) stop_edge++;
    u_check.drain(3 * 192 / case_n);
    write_ctrl_at(32'h0, stop_edge, text);
    finish_stream(text);
    wait_status(STATUS_STOPPED_EMPTY, 1'b1, 40000, {"stopped_empty ", text}, ok);
    wait_cycles(2 * SYMBOL_CYCLES);
    note($sformatf("stop %s at edge %0d, %0d cycles after the load of triple 1: %0d symbols drained", text, stop_edge,
                   stop_edge - amplitude_cycle(192 - 4) - 1, u_check.segment_symbols));
    check_stop_drain(2, compared_before, text);
    check_events(32'h0, text);
    host_restart();
    u_check.release_check();
  endtask

  task automatic test_slow_drain(input string name);
    bit ok;
    load_case(name, ok);
    if (!ok) return;
    if (case_n != 1 || case_symbols < 3 * 192) begin
      fail($sformatf("case %s is not a case of n = 1 with three triples", name));
      return;
    end
    response_log = 1'b1;
    u_axi.to_drive();
    drive_parity = int'(cycle % 2);
    apply_config();
    clear_events();
    set_sync(5);
    slow_stop(40, 0, "at the line rate");
    slow_stop(560, SLOW_BEHIND, $sformatf("%0d rows behind the line rate", SLOW_BEHIND));
  endtask

  // ================================================================
  // Test: core reset answers
  // ================================================================
  // AW and AR are presented at drive point d and W one axi cycle later, so
  // that all three are taken at A0 = d + 4. core_rst_n falls a quarter
  // cycle after core edge d + k, before A0 for k = 2 and 3, and from A0 to
  // A3 (d + 10) for k = 4 to 9. The read gets SLVERR and zero data at E2
  // whatever happens on B, with bready high or held low. The write gets
  // SLVERR at E2 too, or OKAY by E1 where core carried it out before the
  // fall.
  localparam int ANSWER_FIRST = 2;
  localparam int ANSWER_LAST  = 9;
  localparam int BREADY_HELD  = 6;

  int write_okay = 0;

  task automatic reset_answer_point(input int k, input int bready_delay);
    logic [31:0] data;
    logic [1:0]  write_resp;
    logic [1:0]  read_resp;
    bit          write_done;
    bit          read_done;
    int unsigned drive;
    int unsigned aw_cycle;
    int unsigned b_cycle;
    int unsigned ar_cycle;
    int unsigned r_cycle;
    string       what;

    what = $sformatf("write and read with core_rst_n falling after edge d + %0d, bready %s", k,
                     pick(bready_delay == 0, "high", $sformatf("held low %0d axi cycles", bready_delay)));
    write_reg(ADDR_SHADOW_CLIP, 32'h155);
    b_rises.delete();
    r_rises.delete();
    u_axi.to_drive();
    drive = cycle;
    fork
      u_axi.write(ADDR_SHADOW_CLIP, 32'h2AA, 4'hF, write_resp, write_done, aw_cycle, b_cycle, bready_delay, 1'b1, 1);
      u_axi.read(ADDR_SHADOW_CLIP, data, read_resp, read_done, ar_cycle, r_cycle, 0, 1'b1);
      begin
        repeat (k - 1) @(negedge core_clk);
        pulse_reset(1'b1, 1'b0, 4'b0000);
      end
    join

    if (!write_done || !read_done) begin
      fail($sformatf("%s: write done %b, read done %b", what, write_done, read_done));
      return;
    end
    if (aw_cycle > fall_e1_cycle || ar_cycle > fall_e1_cycle)
      fail($sformatf("%s: AW taken in cycle %0d and AR in cycle %0d, after E1 in cycle %0d", what, aw_cycle, ar_cycle,
                     fall_e1_cycle));
    // a write that core carried out before the fall is answered OKAY by E1
    if (write_resp === OKAY && b_rises.size() > 0 && b_rises[0] <= fall_e1_cycle)
      write_okay++;
    else if (write_resp !== SLVERR || b_rises.size() == 0 || b_rises[0] != fall_e2_cycle)
      fail($sformatf("%s: write answered %s with bvalid from cycle %0d, expected SLVERR from E2 in cycle %0d or OKAY by E1",
                     what, response_name(write_resp), b_rises.size() > 0 ? b_rises[0] : 0, fall_e2_cycle));
    if (read_resp !== SLVERR || data !== 32'h0 || r_rises.size() == 0 || r_rises[0] != fall_e2_cycle)
      fail($sformatf("%s: read answered %s with 0x%08h and rvalid from cycle %0d, expected SLVERR and 0 from E2 in cycle %0d",
                     what, response_name(read_resp), data, r_rises.size() > 0 ? r_rises[0] : 0, fall_e2_cycle));
    first_access({what, " ends"});
    check_reg(ADDR_SHADOW_CLIP, 32'h7FF, {"SHADOW_CLIP after a ", what});
  endtask

  // Falls after A0 come first, then those that leave the requests to E1.
  task automatic test_reset_answer();
    response_log = 1'b1;
    for (int i = 0; i <= ANSWER_LAST - ANSWER_FIRST; i++) begin
      int k;
      k = ANSWER_FIRST + (i + 2) % (ANSWER_LAST - ANSWER_FIRST + 1);
      reset_answer_point(k, 0);
      reset_answer_point(k, BREADY_HELD);
    end
    note($sformatf("core reset answers: %0d writes answered OKAY by E1", write_okay));
  endtask

  // ================================================================
  // Test: resets falling at any point of a cycle
  // ================================================================
  // The output timing of every reset is watched by the bench in every run.
  // Here core, axi and both resets fall at a quarter and three quarters of
  // a core cycle after either edge kind of axi_clk, with an access in
  // flight and the lane transmitting.
  task automatic split_reset(input bit core, input bit axi, input int k, input real phase, input bit is_write);
    logic [31:0] data;
    logic [1:0]  resp;
    bit          done;
    int unsigned first;
    int unsigned last;
    string       what;
    what = $sformatf("%s reset falling %0.2f cycles after core edge %0d of a %s",
                     pick(core, pick(axi, "core and axi", "core"), "axi"), phase, k, pick(is_write, "write", "read"));
    u_axi.to_drive();
    fork
      begin
        if (is_write) u_axi.write(ADDR_SHADOW_CLIP, 32'h3C3, 4'hF, resp, done, first, last, 0, 1'b1);
        else u_axi.read(ADDR_SHADOW_CLIP, data, resp, done, first, last, 0, 1'b1);
      end
      begin
        repeat (k) @(negedge core_clk);
        pulse_reset(core, axi, 4'b0000, phase);
      end
    join
    if (done && resp !== OKAY && resp !== SLVERR) fail($sformatf("%s: answered %s", what, response_name(resp)));
    first_access({what, " ends"});
  endtask

  // Resets falling between edges, with the lane transmitting from the
  // sweeps of the resets run
  task automatic reset_split_points();
    real phases[] = '{0.25, 0.75};

    // axi resets with the lane transmitting
    for (int k = 0; k < 2; k++)
      foreach (phases[p]) split_reset(1'b0, 1'b1, k + 1, phases[p], (k + p) % 2 == 1);
    check_running("after the axi resets");

    // core and both resets, lane started again after each
    for (int kind = 0; kind < 2; kind++)
      for (int k = 0; k < 2; k++)
        foreach (phases[p]) begin
          split_reset(1'b1, kind == 1, k + 1, phases[p], (k + p + kind) % 2 == 1);
          resume_traffic(1'b1, "a reset falling between edges");
        end
  endtask

  // ================================================================
  // Sequence
  // ================================================================
  initial begin : main_sequence
    string name;
    string name_b;
    int    seed;

    core_period_ns = plusarg_period_ns();
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    if (!$value$plusargs("case=%s", name)) begin
      case (test_name)
        "fullscale":     name = "fullscale";
        "clip":          name = "clip";
        default:         name = "full";
      endcase
    end
    if (!$value$plusargs("case_b=%s", name_b)) name_b = "swap";
    if ($value$plusargs("seed=%d", seed)) random_state = seed;

    // The resets last 100 core cycles, the specification's 100 ns at a core
    // period of 1.0 ns, so that a run takes the same cycles at every period
    // from 1.0 ns up. Only a shorter period needs more.
    reset_cycles = RESET_CYCLES;
    if (real'(reset_cycles) * core_period_ns < RESET_NS) reset_cycles = int'($ceil(RESET_NS / core_period_ns));
    note($sformatf("test %s, core period %0.4f ns, resets held %0d core cycles (%0.1f ns)",
                   test_name, core_period_ns, reset_cycles, real'(reset_cycles) * core_period_ns));

    // host clocks and skew
    if (test_name == "offset_skew") host_setup(100.0, -100.0, 40.0, -70.0, 0, 16, 5, 11);
    else host_setup(25.0, -15.0, 5.0, -35.0, 0, 2, 5, 1);

    // every reset from time zero, released as in pulse_reset
    repeat (reset_cycles + 1) @(posedge core_clk);
    #(core_period_ns / 4.0);
    core_rst_n = 1'b1;
    axi_rst_n  = 1'b1;
    hrx_rst_n  = 4'b1111;
    u_axi.reset_checks = 1'b1;
    edge_watch = test_name == "resets";
    open_rate_windows();
    stream_on = 1'b1;
    wait_cycles(40);

    case (test_name)
      "workload":      test_workload(name);
      "offset_skew":   test_offset_skew(name);
      "resets": begin
        test_resets(name);
        reset_split_points();
        test_reset_answer();
      end
      "axi":           test_axi();
      "swap": begin
        test_swap(name, name_b);
        stop_lane(1'b0, "after the swap passes");
        u_check.release_check();
        test_swap_length();
        test_swap_behind();
      end
      "sync":          test_sync(name);
      "stop_restart": begin
        test_stop_restart(name);
        // The restarts while draining use no lane skew, so that a new
        // marker reaches deskew as early as the elastic fill allows.
        stop_lane(1'b0, "before the restarts while draining");
        u_check.release_check();
        host_skew(0, 0, 0, 0);
        test_restart_drain("restart");
        stop_lane(1'b0, "before the slow stops");
        host_skew(0, 2, 5, 1);
        u_check.release_check();
        test_slow_drain("slow");
      end
      "lengths":       run_cases('{"partial20", "n35", "n1"}, '{384, 192, 192}, 1'b0);
      "tone32":        run_cases('{"tone32", "tone1_32"}, '{192, 96}, 1'b1);
      "events":        test_events(name);
      "pause": begin
        test_pause(name);
        u_check.release_check();
        test_stop_load(name);
      end
      "fullscale":     run_cases('{name}, '{192}, 1'b0);
      "clip":          test_clip(name);
      default:         fail($sformatf("unknown test '%s'", test_name));
    endcase
    wait_cycles(10);
    finish_run();
  end

endmodule
