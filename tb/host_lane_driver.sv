// ==================================================================
// host_lane_driver.sv   Host lane word source with clock offset
// ==================================================================
`timescale 1ns/1ps

module host_lane_driver #(
  parameter int LANE = 0
) (
  output logic        clk,
  output logic [15:0] data,
  output logic        valid
);

  localparam int          MARKER_SPACING = 2048;
  localparam logic [13:0] MARKER_CODE    = 14'h1E5A;

  // clock settings, applied when running is set
  real nominal_ns = 0.0;
  real offset_ppm = 0.0;
  real phase_ns   = 0.0;
  bit  running    = 1'b0;
  real period_ns  = 0.0;

  // rising edges seen since the window opened
  bit     window_open = 1'b0;
  longint rises       = 0;
  real    first_rise_ns;
  real    last_rise_ns;

  // word source, each queued word with a flag that starts a new stream
  logic [16:0] queue[$];
  logic [16:0] skew_line[$];
  int          skew_words   = 0;
  longint      payload_sent = 0;
  longint      markers_sent = 0;
  bit          marker_done  = 1'b0;
  bit          markers_off  = 1'b0;
  int          marker_count = 0;
  int          drop_marker  = -1;
  int          queue_peak   = 0;
  real         marker_ns    = -1.0e9;

  function automatic void push(input logic [15:0] word, input bit stream_start = 1'b0);
    queue.push_back({stream_start, word});
    if (queue.size() > queue_peak) queue_peak = queue.size();
  endfunction

  // Unsent words are dropped and the marker count starts again, so the
  // next payload word is word 0 and gets a marker.
  function automatic void restart();
    queue.delete();
    payload_sent = 0;
    marker_done  = 1'b0;
    markers_off  = 1'b0;
    marker_count = 0;
  endfunction

  // A new skew takes effect at once, so it is set only while the delay
  // line holds idle words.
  function automatic void set_skew(input int words);
    skew_words = words;
    skew_line.delete();
  endfunction

  // ----------------------------------------------------------------
  // Clock
  // ----------------------------------------------------------------
  // Edge k is placed at start + k half periods, rounded to the time step.
  // Adding rounded half periods instead would shift the frequency by up to
  // 0.5 ps a half period, some hundred ppm.
  initial begin
    real    half_ns;
    real    start_ns;
    longint edges;
    clk   = 1'b0;
    data  = '0;
    valid = 1'b0;
    wait (running);
    period_ns = nominal_ns / (1.0 + offset_ppm * 1.0e-6);
    half_ns   = period_ns / 2.0;
    start_ns  = $realtime + phase_ns;
    edges     = 0;
    forever begin
      edges++;
      #(start_ns + real'(edges) * half_ns - $realtime) clk = ~clk;
    end
  end

  // ----------------------------------------------------------------
  // Rate measurement
  // ----------------------------------------------------------------
  function automatic void open_window();
    window_open = 1'b1;
    rises       = 0;
  endfunction

  always @(posedge clk) begin
    if (window_open) begin
      if (rises == 0) first_rise_ns = $realtime;
      last_rise_ns = $realtime;
      rises++;
    end
  end

  // ----------------------------------------------------------------
  // Word selection
  // ----------------------------------------------------------------
  // A word flagged as a stream start is sent after the words queued ahead
  // of it, as payload word 0 of the new stream with marker 0 before it.
  always @(negedge clk) begin
    logic [16:0] word;
    logic [16:0] sent;
    if (queue.size() != 0 && queue[0][16] && !marker_done) begin
      payload_sent = 0;
      marker_count = 0;
      markers_off  = 1'b0;
    end
    if (queue.size() != 0 && !markers_off && !marker_done && (payload_sent % longint'(MARKER_SPACING)) == 0) begin
      // a dropped marker leaves an idle word in its slot
      word = marker_count == drop_marker ? 17'h0 : {1'b0, MARKER_CODE, 2'(LANE)};
      marker_done = 1'b1;
      marker_count++;
      markers_sent++;
    end else if (queue.size() != 0) begin
      word     = queue.pop_front();
      word[16] = 1'b1;
      payload_sent++;
      marker_done = 1'b0;
    end else begin
      word = '0;
    end

    // lane skew
    skew_line.push_back(word);
    if (skew_line.size() > skew_words) sent = skew_line.pop_front();
    else sent = '0;
    valid = sent[16];
    data  = sent[15:0];
    if (!sent[16] && sent[15:2] == MARKER_CODE) marker_ns = $realtime;
  end

endmodule
