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
  localparam logic [11:0] ADDR_COMP0_LO      = 12'h040;
  localparam logic [11:0] ADDR_COMP0_HI      = 12'h044;
  localparam logic [11:0] ADDR_COMP0_K       = 12'h048;
  localparam logic [11:0] ADDR_COMP1_LO      = 12'h050;
  localparam logic [11:0] ADDR_COMP1_HI      = 12'h054;
  localparam logic [11:0] ADDR_COMP1_K       = 12'h058;
  localparam logic [11:0] ADDR_LIST          = 12'h100;

  localparam logic [31:0] ID_VALUE = 32'h444D_5401;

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
  localparam logic [31:0] EVENT_ALL           = 32'h3F;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // ================================================================
  // Bench constants
  // ================================================================
  localparam real RESET_NS      = 100.0;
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
  int unsigned reset_assert_cycle  = 0;
  int unsigned reset_release_cycle = 0;

  // axi_clk toggles on core rising edges, so its rising edges are core
  // rising edges and it runs at half the core rate.
  initial begin
    forever begin
      #(core_period_ns / 2.0);
      core_clk = 1'b1;
      axi_clk  = ~axi_clk;
      #(core_period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  always @(posedge core_clk) cycle <= cycle + 1;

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

  function automatic void deal_row();
    logic [63:0] row;
    row = payload[int'(rows_dealt % longint'(payload_rows))];
    u_host0.push(row[63:48]);
    u_host1.push(row[47:32]);
    u_host2.push(row[31:16]);
    u_host3.push(row[15:0]);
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
    pacer_on   = 1'b0;
    pacer_sum  = 0;
    rows_dealt = 0;
    rows_limit = -1;
    u_host0.restart();
    u_host1.restart();
    u_host2.restart();
    u_host3.restart();
  endfunction

  function automatic void host_setup(input real ppm0, input real ppm1, input real ppm2, input real ppm3,
                                     input int skew0, input int skew1, input int skew2, input int skew3);
    u_host0.offset_ppm = ppm0;
    u_host1.offset_ppm = ppm1;
    u_host2.offset_ppm = ppm2;
    u_host3.offset_ppm = ppm3;
    u_host0.skew_words = skew0;
    u_host1.skew_words = skew1;
    u_host2.skew_words = skew2;
    u_host3.skew_words = skew3;
    u_host0.phase_ns = 0.37;
    u_host1.phase_ns = 1.91;
    u_host2.phase_ns = 3.13;
    u_host3.phase_ns = 4.42;
    u_host0.running = 1'b1;
    u_host1.running = 1'b1;
    u_host2.running = 1'b1;
    u_host3.running = 1'b1;
  endfunction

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

  // Runs that are far from done stop here rather than hang.
  initial begin
    real limit_us;
    string name;
    if (!$value$plusargs("test=%s", name)) name = "";
    case (name)
      "offset_skew":  limit_us = 1100.0;
      "resets":       limit_us = 400.0;
      "swap":         limit_us = 250.0;
      "lengths":      limit_us = 150.0;
      "tone32":       limit_us = 120.0;
      "events":       limit_us = 150.0;
      "pause":        limit_us = 150.0;
      default:        limit_us = 100.0;
    endcase
    #(limit_us * 1000.0);
    $display("[cycle %0d] ERROR: watchdog, test %s not finished after %0.0f us", cycle, name, limit_us);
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
    return $sformatf("0x%02h (overrun %b underrun %b sync_off_grid %b lock_lost %b elastic %b swap_refused %b)",
                     value, value[0], value[1], value[2], value[3], value[4], value[5]);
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

  // Run is written first, then the host starts at row 0 with a marker.
  task automatic start_traffic();
    write_reg(ADDR_CTRL, 32'h1);
    host_restart();
    pacer_step = line_rate(case_n, case_k0, case_k1);
    u_check.arm(case_period == 1);
    pacer_on = 1'b1;
  endtask

  // Waits until the checker has seen a number of payload symbols of the
  // current segment.
  task automatic wait_symbols(input int count, input string when_text);
    int unsigned start;
    int unsigned limit;
    start = cycle;
    limit = 20000 + count * SYMBOL_CYCLES * 2;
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
    wait_status(STATUS_STOPPED_EMPTY, 1'b1, 40000, {"stopped_empty ", when_text}, ok);
    pacer_on = 1'b0;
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
  // every clock edge and every bench drive or sample point. The lane drops
  // its AXI ready outputs as soon as a reset asserts, so a reset must land
  // before the falling edge at which the master samples ready, not between
  // that sample and the clock edge it stands for.
  task automatic pulse_reset(input bit core, input bit axi, input logic [3:0] hrx);
    @(posedge core_clk);
    #(core_period_ns / 4.0);
    if (core) begin
      core_rst_n = 1'b0;
      u_check.release_check();
    end
    if (axi) axi_rst_n = 1'b0;
    hrx_rst_n = hrx_rst_n & ~hrx;
    reset_assert_cycle = cycle;
    #(RESET_NS);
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
    logic [11:0] unmapped[] = '{12'h028, 12'h02C, 12'h030, 12'h03C, 12'h04C, 12'h05C, 12'h060,
                                12'h0FC, 12'h200, 12'h204, 12'h400, 12'h800, 12'hFFC};
    logic [11:0] rw_addr[] = '{ADDR_IRQ_ENABLE, ADDR_SHADOW_LENGTH, ADDR_SHADOW_CLIP, ADDR_COMP0_LO,
                               ADDR_COMP0_HI, ADDR_COMP0_K, ADDR_COMP1_LO, ADDR_COMP1_HI, ADDR_COMP1_K};
    logic [31:0] rw_mask[] = '{32'h3F, 32'h3F, 32'hFFF, 32'h7F7F7F7F, 32'h7F7F7F7F, 32'hFF,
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
    write_reg(ADDR_IRQ_ENABLE, 32'h3F, OKAY, 4'b0000);
    check_reg(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after a write without strobes");
    write_reg(ADDR_IRQ_ENABLE, 32'h3F, OKAY, 4'b1110);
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
    write_reg(ADDR_EVENTS, EVENT_ALL & ~EVENT_SWAP_REFUSED);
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
    write_reg(ADDR_IRQ_ENABLE, EVENT_ALL & ~EVENT_SWAP_REFUSED);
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
    string       what;

    clip_before  = 32'h100 + offset;
    written = 32'h600 + offset;
    what = $sformatf("%s with %s%s reset %0d cycles after the request", pick(is_write, "write", "read"),
                     pick(core, "core", ""), pick(axi, pick(core, " and axi", "axi"), ""), offset);
    write_reg(ADDR_SHADOW_CLIP, clip_before);
    op_finished = 1'b0;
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

    // the answer
    if (!done) begin
      if (!axi)
        fail($sformatf("%s: request presented in cycle %0d, %s, core_rst_n low from cycle %0d to cycle %0d, no answer",
                       what, request_cycle, pick(accept_cycle != 0, $sformatf("accepted at the edge of cycle %0d", accept_cycle),
                       "never accepted"), reset_assert_cycle, reset_release_cycle));
    end else if (accept_cycle != 0 && accept_cycle < reset_assert_cycle) begin
      if (resp === SLVERR) begin
        sweep_slverr++;
        if (!is_write && data !== 32'h0) fail($sformatf("%s: SLVERR with data 0x%08h", what, data));
      end else if (resp === OKAY) begin
        sweep_okay++;
        if (!is_write && data !== clip_before)
          fail($sformatf("%s: OKAY with 0x%08h, expected 0x%08h", what, data, clip_before));
      end else begin
        fail($sformatf("%s: answered %s", what, response_name(resp)));
      end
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
    apply_config();
    set_sync(7);
    start_traffic();
    wait_symbols(12, "before the resets");

    // axi reset alone, with a read in flight
    begin
      int compared;
      compared = u_check.compared;
      fork
        u_axi.read(ADDR_ACTIVE_CLIP, data, resp, done, ar_cycle, r_cycle);
        begin
          wait_cycles(5);
          pulse_reset(1'b0, 1'b1, 4'b0000);
          first_access("an axi reset in mid-traffic");
        end
      join
      wait_symbols(u_check.segment_symbols + 4, "after an axi reset");
      if (u_check.mode != u_check.CHECKING || u_check.compared < compared + 4)
        fail("payload symbols did not continue through an axi reset");
      check_running("after an axi reset");
    end

    // core reset alone
    write_reg(ADDR_IRQ_ENABLE, 32'h3F);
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

    wait_status(STATUS_STOPPED_EMPTY, 1'b1, 20000, {"stopped_empty ", when_text}, ok);
    read_status(status);
    if (status[STATUS_TRANSMITTING] !== 1'b0)
      fail($sformatf("STATUS %s once stopped and empty", status_text(status)));
    pacer_on = 1'b0;
    wait_cycles(2 * SYMBOL_CYCLES + 4);
    if (u_check.mode != u_check.STOPPED)
      fail($sformatf("output not zero two symbols after stopped_empty %s", when_text));

    // the drained symbols end with a whole number of triples
    total = u_check.segment_symbols;
    found = 1'b0;
    for (int triples = 1; triples * 192 <= (total + 1) * case_n; triples++) begin
      if (!u_check.partial_seen && triples * 192 == total * case_n) found = 1'b1;
      if (u_check.partial_seen && triples * 192 > total * case_n && triples * 192 < (total + 1) * case_n) found = 1'b1;
    end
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
    u_host3.drop_marker = 1;
    wait (rows_dealt > 2048 + 64);
    u_check.release_check();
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
      if (i == 0 || reset_between) set_sync(3 + 5 * i);
      start_traffic();
      wait_symbols(counts[i] < case_symbols || case_period == 1 ? counts[i] : case_symbols,
                   $sformatf("in case %s", names[i]));
      if (u_check.compared == 0) fail($sformatf("nothing compared in case %s", names[i]));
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
  // Sequence
  // ================================================================
  initial begin : main_sequence
    real   period;
    string name;
    string name_b;
    int    seed;

    if ($value$plusargs("period_ns=%f", period)) core_period_ns = period;
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    if (!$value$plusargs("case=%s", name)) name = pick(test_name == "fullscale", "fullscale", "full");
    if (!$value$plusargs("case_b=%s", name_b)) name_b = "swap";
    if ($value$plusargs("seed=%d", seed)) random_state = seed;
    note($sformatf("test %s, core period %0.3f ns", test_name, core_period_ns));

    // host clocks and skew
    if (test_name == "offset_skew") host_setup(100.0, -100.0, 40.0, -70.0, 0, 16, 5, 11);
    else host_setup(25.0, -15.0, 5.0, -35.0, 0, 2, 5, 1);

    // every reset for its minimum length from time zero
    #(RESET_NS + core_period_ns / 4.0);
    core_rst_n = 1'b1;
    axi_rst_n  = 1'b1;
    hrx_rst_n  = 4'b1111;
    wait_cycles(40);

    case (test_name)
      "workload":     test_workload(name);
      "offset_skew":  test_offset_skew(name);
      "resets":       test_resets(name);
      "axi":          test_axi();
      "swap":         test_swap(name, name_b);
      "sync":         test_sync(name);
      "stop_restart": test_stop_restart(name);
      "lengths":      run_cases('{"partial20", "n35", "n1"}, '{384, 192, 192}, 1'b0);
      "tone32":       run_cases('{"tone32", "tone1_32"}, '{192, 96}, 1'b1);
      "events":       test_events(name);
      "pause":        test_pause(name);
      "fullscale":    run_cases('{name}, '{192}, 1'b0);
      default:        fail($sformatf("unknown test '%s'", test_name));
    endcase
    wait_cycles(10);
    finish_run();
  end

endmodule
