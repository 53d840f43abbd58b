// ==================================================================
// dac_checker.sv   DAC symbol monitor and reference comparison
// ==================================================================
`timescale 1ns/1ps

module dac_checker #(
  parameter int MAX_LINES = 262144,
  parameter int HISTORY   = 65536
) (
  input logic        core_clk,
  input logic [39:0] dac_data,
  input int unsigned cycle
);

  localparam int SYMBOL_CYCLES = 36;
  localparam int REPORT_LIMIT  = 24;

  typedef enum int {IDLE, ARMED, CHECKING, DRAIN, STOPPED} mode_t;

  // ----------------------------------------------------------------
  // Reference
  // ----------------------------------------------------------------
  logic [39:0] expected[0:MAX_LINES-1];
  int          expected_symbols = 0;
  bit          periodic         = 1'b0;
  string       case_name        = "";

  // ----------------------------------------------------------------
  // State
  // ----------------------------------------------------------------
  mode_t       mode         = IDLE;
  int          grid_phase   = -1;
  int          filled       = 0;
  bit          zero_allowed = 1'b0;
  bit          zero_check   = 1'b0;

  int          index           = 0;
  int          segment_symbols = 0;
  int unsigned first_cycle     = 0;
  int unsigned last_cycle      = 0;
  int          compared        = 0;
  int          unchecked       = 0;
  bit          partial_seen    = 1'b0;
  int          drain_whole     = -1;
  bit          drain_armed     = 1'b0;
  bit          history_zero[0:HISTORY-1];

  int          errors  = 0;
  int          reports = 0;

  logic [39:0] buffer[0:SYMBOL_CYCLES-1];
  int unsigned buffer_cycle[0:SYMBOL_CYCLES-1];

  // ----------------------------------------------------------------
  // Limited samples per cycle
  // ----------------------------------------------------------------
  // A cycle holds the model's count of limited samples once its symbol has
  // matched, 0 for a zero word outside a matched symbol and -1 otherwise.
  localparam int LOG_CYCLES = 262144;

  logic [3:0]  limited[0:MAX_LINES-1];
  bit          limited_log     = 1'b0;
  byte         cycle_limited[0:LOG_CYCLES-1];
  longint      limited_total   = 0;
  int          limited_symbols = 0;

  // ----------------------------------------------------------------
  // Control from the test sequence
  // ----------------------------------------------------------------
  function automatic void fail(input string message);
    errors++;
    if (reports < REPORT_LIMIT) $display("[cycle %0d] ERROR dac: %s", cycle, message);
    reports++;
  endfunction

  // Returns the number of symbols read, or -1 when the file is missing.
  function automatic int load(input string name, input string path);
    int fd;
    int lines;
    int status;
    logic [39:0] word;
    fd = $fopen(path, "r");
    if (fd == 0) return -1;
    lines = 0;
    while (!$feof(fd) && lines < MAX_LINES) begin
      status = $fscanf(fd, "%h\n", word);
      if (status != 1) break;
      expected[lines] = word;
      lines++;
    end
    $fclose(fd);
    case_name = name;
    expected_symbols = lines / SYMBOL_CYCLES;
    return lines % SYMBOL_CYCLES == 0 ? expected_symbols : -2;
  endfunction

  // Returns the number of masks read, or -1 when the file is missing.
  function automatic int load_limited(input string path);
    int fd;
    int lines;
    int status;
    logic [3:0] mask;
    fd = $fopen(path, "r");
    if (fd == 0) return -1;
    lines = 0;
    while (!$feof(fd) && lines < MAX_LINES) begin
      status = $fscanf(fd, "%h\n", mask);
      if (status != 1) break;
      limited[lines] = mask;
      lines++;
    end
    $fclose(fd);
    return lines;
  endfunction

  // for a case that the model does not clip
  function automatic void zero_limited(input int lines);
    for (int line = 0; line < lines && line < MAX_LINES; line++) limited[line] = 4'h0;
  endfunction

  function automatic void start_limited_log();
    foreach (cycle_limited[i]) cycle_limited[i] = -8'sd1;
    limited_total   = 0;
    limited_symbols = 0;
    limited_log     = 1'b1;
  endfunction

  function automatic int limited_at(input int unsigned at_cycle);
    if (at_cycle >= LOG_CYCLES) return -1;
    return int'(cycle_limited[at_cycle]);
  endfunction

  function automatic void log_symbol(input int symbol);
    int count;
    if (!limited_log) return;
    for (int word = 0; word < SYMBOL_CYCLES; word++) begin
      count = $countones(limited[symbol * SYMBOL_CYCLES + word]);
      if (buffer_cycle[word] < LOG_CYCLES) cycle_limited[buffer_cycle[word]] = byte'(count);
      limited_total += count;
    end
    limited_symbols++;
  endfunction

  function automatic void set_grid(input int phase);
    grid_phase = phase % SYMBOL_CYCLES;
    filled = 0;
  endfunction

  function automatic void arm(input bit is_periodic);
    periodic        = is_periodic;
    mode            = ARMED;
    zero_check      = 1'b0;
    partial_seen    = 1'b0;
    drain_armed     = 1'b0;
    index           = 0;
    segment_symbols = 0;
  endfunction

  // A drain whose length is known gives 'whole' symbols that must match,
  // and may end with a partly mapped one. It may start before the first
  // symbol reaches the pins.
  function automatic void drain(input int whole = -1);
    drain_whole = whole;
    if (mode == CHECKING) mode = DRAIN;
    else if (mode == ARMED && whole < 0) mode = IDLE;
    else if (mode == ARMED) drain_armed = 1'b1;
  endfunction

  function automatic void stopped();
    mode = STOPPED;
    zero_check = 1'b1;
  endfunction

  function automatic void release_check();
    mode = IDLE;
    zero_check = 1'b0;
  endfunction

  // ----------------------------------------------------------------
  // Symbol comparison
  // ----------------------------------------------------------------
  function automatic bit symbol_matches(input int symbol);
    int base;
    base = symbol * SYMBOL_CYCLES;
    for (int word = 0; word < SYMBOL_CYCLES; word++)
      if (buffer[word] !== expected[base + word]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit symbol_is_zero();
    for (int word = 0; word < SYMBOL_CYCLES; word++)
      if (buffer[word] !== 40'h0) return 1'b0;
    return 1'b1;
  endfunction

  function automatic string samples(input logic [39:0] value);
    return $sformatf("%0d %0d %0d %0d", $signed(value[9:0]), $signed(value[19:10]),
                     $signed(value[29:20]), $signed(value[39:30]));
  endfunction

  function automatic void report_mismatch(input int symbol, input string context_text);
    int base;
    int shown;
    base  = symbol * SYMBOL_CYCLES;
    shown = 0;
    errors++;
    for (int word = 0; word < SYMBOL_CYCLES; word++) begin
      if (buffer[word] !== expected[base + word]) begin
        if (reports < REPORT_LIMIT && shown < 4)
          $display("[cycle %0d] ERROR dac: %s symbol %0d of case %s (payload symbol %0d at the pins), samples %0d..%0d, expected.hex line %0d: dac_data %010h, expected %010h (samples %s, expected %s)",
                   buffer_cycle[word], context_text, symbol, case_name, segment_symbols, 4 * word, 4 * word + 3,
                   base + word + 1, buffer[word], expected[base + word], samples(buffer[word]),
                   samples(expected[base + word]));
        shown++;
      end
    end
    if (reports < REPORT_LIMIT)
      $display("[cycle %0d] ERROR dac: %0d of 36 cycles differ in symbol %0d of case %s (symbol started in cycle %0d)",
               buffer_cycle[SYMBOL_CYCLES-1], shown, symbol, case_name, buffer_cycle[0]);
    reports++;
  endfunction

  function automatic void advance();
    index++;
    if (index >= expected_symbols && periodic) index = 0;
  endfunction

  function automatic void note_symbol(input bit is_zero);
    if (segment_symbols < HISTORY) history_zero[segment_symbols] = is_zero;
    last_cycle = buffer_cycle[0];
    segment_symbols++;
  endfunction

  function automatic void check_symbol();
    bit is_zero;
    is_zero = symbol_is_zero();
    if (index >= expected_symbols) begin
      // past the end of a file that holds less than a period
      if (!is_zero) unchecked++;
      note_symbol(is_zero);
      return;
    end
    if (symbol_matches(index)) begin
      compared++;
      log_symbol(index);
      note_symbol(1'b0);
    end else if (zero_allowed && is_zero) begin
      note_symbol(1'b1);
    end else begin
      report_mismatch(index, "mismatch in");
      note_symbol(is_zero);
    end
    advance();
  endfunction

  function automatic void end_of_symbol();
    bit is_zero;
    is_zero = symbol_is_zero();
    case (mode)
      ARMED: begin
        if (!is_zero) begin
          mode        = CHECKING;
          first_cycle = buffer_cycle[0];
          check_symbol();
          if (drain_armed) mode = DRAIN;
        end
      end
      CHECKING: begin
        check_symbol();
      end
      DRAIN: begin
        if (is_zero) begin
          mode       = STOPPED;
          zero_check = 1'b1;
        end else if (partial_seen) begin
          fail($sformatf("symbol starting in cycle %0d is not zero after the last drained symbol", buffer_cycle[0]));
        end else if (index < expected_symbols && symbol_matches(index)) begin
          compared++;
          log_symbol(index);
          note_symbol(1'b0);
          advance();
        end else if (index < expected_symbols && segment_symbols < drain_whole) begin
          report_mismatch(index, "mismatch in drained");
          note_symbol(1'b0);
          advance();
        end else begin
          // the last triple may end inside this symbol
          partial_seen = 1'b1;
        end
      end
      default: ;
    endcase
  endfunction

  // ----------------------------------------------------------------
  // Sampling
  // ----------------------------------------------------------------
  // dac_data is read at the core falling edge, half a cycle after the
  // port registers load.
  always @(negedge core_clk) begin
    int position;
    if (limited_log && cycle < LOG_CYCLES) cycle_limited[cycle] = (dac_data === 40'h0) ? 8'sd0 : -8'sd1;
    if (zero_check && dac_data !== 40'h0)
      fail($sformatf("dac_data %010h is not zero while the lane is stopped", dac_data));
    if (grid_phase >= 0) begin
      position = int'((cycle + SYMBOL_CYCLES - grid_phase) % SYMBOL_CYCLES);
      buffer[position]       = dac_data;
      buffer_cycle[position] = cycle;
      if (filled < SYMBOL_CYCLES) filled++;
      if (position == SYMBOL_CYCLES - 1 && filled >= SYMBOL_CYCLES) end_of_symbol();
    end
  end

endmodule
