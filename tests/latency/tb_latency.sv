// ==================================================================
// tb_latency.sv   Tone-write to DAC latency probe
// ==================================================================
`timescale 1ns/1ps

`ifndef REORDER0_RAM
`define REORDER0_RAM dut.u_ifft_input.u_reorder0.u_ram
`endif
`ifndef ROW_VALID
`define ROW_VALID dut.row_valid
`endif
`ifndef ROW_READY
`define ROW_READY dut.row_ready
`endif

module tb_latency;

  localparam int          SYMBOL_CYCLES  = 36;
  localparam int          MAX_ROWS       = 8192;
  localparam int          MAX_LINES      = 65536;
  localparam int          MAX_CYCLES     = 65536;
  localparam int          MAX_WINDOWS    = 2048;
  localparam int          LANE_DEPTH     = 256;
  localparam int          MARKER_SPACING = 2048;
  localparam logic [13:0] MARKER_CODE    = 14'h1E5A;

  // Rows handed to the host lanes but not yet taken by the gearbox. The
  // reassembly queue holds 48 rows, so this bound keeps it from overrunning.
  localparam int          ROW_BUDGET     = 28;

  int    limit    = 88;
  int    symbols  = 16;
  string case_dir = "";

  // ----------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------
  // The core period T comes from +period_ns (1.25 ns if not given). Edge k
  // of each clock is placed at its start plus k half periods, rounded once
  // to the time step, so the rounding does not build up. axi toggles on
  // core rising edges, in the same process to avoid a race, and the host
  // clocks run at 32 T / 7, the read slot rate.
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
      start_ns = (0.31 + 0.77 * lane) * plusarg_period_ns() / 1.25;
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
  logic        axi_bready  = 1'b1;
  logic [11:0] axi_araddr  = '0;
  logic        axi_arvalid = 1'b0;
  logic        axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_rvalid;
  logic        axi_rready  = 1'b1;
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
  // Case files
  // ----------------------------------------------------------------
  logic [63:0] rows[0:MAX_ROWS-1];
  logic [39:0] expected[0:MAX_LINES-1];
  logic [11:0] config_addr[0:255];
  logic [31:0] config_data[0:255];
  int          row_count      = 0;
  int          expected_lines = 0;
  int          config_count   = 0;

  function automatic int read_rows(input string path);
    int fd;
    int count;
    logic [63:0] word;
    fd = $fopen(path, "r");
    if (fd == 0) return -1;
    count = 0;
    while (count < MAX_ROWS && $fscanf(fd, "%h\n", word) == 1) begin
      rows[count] = word;
      count++;
    end
    $fclose(fd);
    return count;
  endfunction

  function automatic int read_expected(input string path);
    int fd;
    int count;
    logic [39:0] word;
    fd = $fopen(path, "r");
    if (fd == 0) return -1;
    count = 0;
    while (count < MAX_LINES && $fscanf(fd, "%h\n", word) == 1) begin
      expected[count] = word;
      count++;
    end
    $fclose(fd);
    return count;
  endfunction

  function automatic int read_config(input string path);
    int fd;
    int count;
    logic [11:0] addr;
    logic [31:0] data;
    fd = $fopen(path, "r");
    if (fd == 0) return -1;
    count = 0;
    while (count < 256 && $fscanf(fd, "%h %h\n", addr, data) == 2) begin
      config_addr[count] = addr;
      config_data[count] = data;
      count++;
    end
    $fclose(fd);
    return count;
  endfunction

  // ----------------------------------------------------------------
  // AXI writes
  // ----------------------------------------------------------------
  // Inputs change at a core falling edge while axi is high and handshakes
  // are read at a core falling edge while axi is low, away from every edge.
  task automatic to_drive();
    @(negedge core_clk);
    while (axi_clk !== 1'b1) @(negedge core_clk);
  endtask

  task automatic to_sample();
    @(negedge core_clk);
    while (axi_clk !== 1'b0) @(negedge core_clk);
  endtask

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data);
    bit aw_done;
    bit w_done;
    bit hs_aw;
    bit hs_w;
    int waited;
    to_drive();
    axi_awaddr  = addr;
    axi_awvalid = 1'b1;
    axi_wdata   = data;
    axi_wstrb   = 4'hf;
    axi_wvalid  = 1'b1;
    aw_done     = 1'b0;
    w_done      = 1'b0;
    waited      = 0;
    while (!(aw_done && w_done)) begin
      to_sample();
      hs_aw = axi_awvalid && axi_awready === 1'b1;
      hs_w  = axi_wvalid && axi_wready === 1'b1;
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
      if (waited > 2000) $fatal(1, "write to 0x%03h not accepted", addr);
    end
    waited = 0;
    forever begin
      to_sample();
      if (axi_bvalid === 1'b1) break;
      waited++;
      if (waited > 2000) $fatal(1, "write to 0x%03h not answered", addr);
    end
    if (axi_bresp !== 2'b00) $fatal(1, "write to 0x%03h answered %b", addr, axi_bresp);
    to_drive();
  endtask

  // ----------------------------------------------------------------
  // Host lanes and pacer
  // ----------------------------------------------------------------
  logic [15:0] lane_words[4][0:LANE_DEPTH-1];
  int          lane_tail[4];
  int          lane_head[4];
  bit          hosting        = 1'b0;
  int          rows_released  = 0;
  int          rows_taken     = 0;

  initial for (int lane = 0; lane < 4; lane++) begin
    lane_tail[lane] = 0;
    lane_head[lane] = 0;
  end

  always @(posedge core_clk) begin
    if (`ROW_VALID === 1'b1 && `ROW_READY === 1'b1) rows_taken <= rows_taken + 1;
  end

  always @(negedge core_clk) begin
    if (hosting && rows_released - rows_taken < ROW_BUDGET) begin
      for (int lane = 0; lane < 4; lane++) begin
        lane_words[lane][lane_tail[lane] % LANE_DEPTH] =
            rows[rows_released % row_count][63 - 16 * lane -: 16];
        lane_tail[lane] = lane_tail[lane] + 1;
      end
      rows_released = rows_released + 1;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_host
    int payload_sent = 0;
    bit marker_done  = 1'b0;
    always @(negedge hrx_clk[lane]) begin
      if (lane_head[lane] != lane_tail[lane]) begin
        if (!marker_done && payload_sent % MARKER_SPACING == 0) begin
          host_data[lane]  = {MARKER_CODE, 2'(lane)};
          host_valid[lane] = 1'b0;
          marker_done      = 1'b1;
        end else begin
          host_data[lane]  = lane_words[lane][lane_head[lane] % LANE_DEPTH];
          host_valid[lane] = 1'b1;
          lane_head[lane]  = lane_head[lane] + 1;
          payload_sent     = payload_sent + 1;
          marker_done      = 1'b0;
        end
      end else begin
        host_data[lane]  = '0;
        host_valid[lane] = 1'b0;
      end
    end
  end

  // ----------------------------------------------------------------
  // Frame sync
  // ----------------------------------------------------------------
  always @(negedge core_clk) dac_frame_sync = (cycle % SYMBOL_CYCLES) == 7;

  // ----------------------------------------------------------------
  // Probes
  // ----------------------------------------------------------------
  // Values are read at a rising edge before it updates them, so both are
  // those of the cycle that this edge ends. Latency counts from the cycle
  // in which the last write enable is high to the cycle in which the first
  // sample is on the pins.
  logic [39:0] dac_trace[0:MAX_CYCLES-1];
  int          window_last[0:MAX_WINDOWS-1];
  int          window_tones[0:MAX_WINDOWS-1];
  int          windows     = 0;
  int          last_write  = -1000;
  logic        last_half   = 1'b0;

  always @(posedge core_clk) begin
    if (cycle >= 1 && cycle <= MAX_CYCLES) dac_trace[cycle - 1] = dac_data;
    if (`REORDER0_RAM.wen_in === 1'b1 && windows < MAX_WINDOWS) begin
      // A window writes one half of the buffer, and halves alternate.
      if (windows == 0 || `REORDER0_RAM.waddr_in[5] !== last_half ||
          int'(cycle) - last_write > SYMBOL_CYCLES) begin
        windows = windows + 1;
        window_tones[windows - 1] = 0;
      end
      window_last[windows - 1]  = cycle - 1;
      window_tones[windows - 1] = window_tones[windows - 1] + 1;
      last_write = cycle;
      last_half  = `REORDER0_RAM.waddr_in[5];
    end
  end

  // ----------------------------------------------------------------
  // Analysis
  // ----------------------------------------------------------------
  function automatic bit symbol_matches(input int start, input int line);
    for (int j = 0; j < SYMBOL_CYCLES; j++) begin
      if (dac_trace[start + j] !== expected[(line + j) % expected_lines]) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic analyse();
    int first;
    int checked;
    int worst;
    int best;
    int value;
    first = -1;
    for (int start = 0; start + SYMBOL_CYCLES < int'(cycle); start++) begin
      if (symbol_matches(start, 0)) begin
        first = start;
        break;
      end
    end
    if (first < 0) $fatal(1, "the first payload symbol of the case never reached dac_data");

    checked = 0;
    worst   = -1;
    best    = 1 << 30;
    for (int k = 0; k < symbols; k++) begin
      int start = first + SYMBOL_CYCLES * k;
      if (k >= windows) $fatal(1, "symbol %0d has no tone window", k);
      if (start + SYMBOL_CYCLES >= int'(cycle)) $fatal(1, "symbol %0d not simulated", k);
      if (!symbol_matches(start, (SYMBOL_CYCLES * k) % expected_lines))
        $fatal(1, "symbol %0d at cycle %0d differs from the reference", k, start);
      value = start - window_last[k];
      $display("symbol %0d: %0d tones, last write enable in cycle %0d, first sample on the pins in cycle %0d, latency %0d",
               k, window_tones[k], window_last[k], start, value);
      if (value > worst) worst = value;
      if (value < best) best = value;
      checked++;
    end
    $display("LATENCY case=%s n=%0d symbols=%0d min=%0d max=%0d limit=%0d",
             case_dir, window_tones[0], checked, best, worst, limit);
    if (best != worst) $error("latency varies between symbols (%0d to %0d)", best, worst);
    if (worst > limit) $error("latency %0d exceeds %0d cycles", worst, limit);
    if (best == worst && worst <= limit) $display("PASS latency %s", case_dir);
    else $display("FAIL latency %s", case_dir);
  endtask

  // ----------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------
  initial begin
    if (!$value$plusargs("case=%s", case_dir)) $fatal(1, "no +case=DIR given");
    void'($value$plusargs("limit=%d", limit));
    void'($value$plusargs("symbols=%d", symbols));
    $display("clocks: core %0.4f ns, axi %0.4f ns, hosts %0.4f ns",
             plusarg_period_ns(), 2.0 * plusarg_period_ns(), plusarg_period_ns() * 32.0 / 7.0);

    row_count      = read_rows({case_dir, "/payload.hex"});
    expected_lines = read_expected({case_dir, "/expected.hex"});
    config_count   = read_config({case_dir, "/config.txt"});
    if (row_count <= 0)              $fatal(1, "no payload rows in %s", case_dir);
    if (expected_lines < SYMBOL_CYCLES) $fatal(1, "no expected symbol in %s", case_dir);
    if (config_count < 0)            $fatal(1, "no config.txt in %s", case_dir);

    // all resets for their minimum length and then some
    #150;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    axi_rst_n  = 1'b1;
    hrx_rst_n  = 4'hf;
    repeat (40) @(negedge core_clk);

    for (int index = 0; index < config_count; index++) axi_write(config_addr[index], config_data[index]);
    axi_write(12'h004, 32'h1);
    hosting = 1'b1;

    wait (windows > symbols + 1 && int'(cycle) > window_last[symbols] + 400 || int'(cycle) >= MAX_CYCLES - 1);
    if (int'(cycle) >= MAX_CYCLES - 1) $display("note: simulation reached %0d cycles with %0d tone windows", cycle, windows);
    analyse();
    $finish;
  end

endmodule
