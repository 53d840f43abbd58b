diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -155,7 +155,10 @@
 resets             full            axi, core, each hrx and all resets alone in
                                    mid-traffic, an access in the first cycle after
                                    each, reset values, lock_lost on hrx resets,
-                                   traffic and lock after each; core, axi and both
+                                   traffic and lock after each; EVENTS.clip and
+                                   IRQ_ENABLE.clip set before the axi reset and
+                                   read as 1 right after it, with irq, and both
+                                   0 after a core reset; core, axi and both
                                    resets started in every core cycle of a read
                                    and of a write, with OKAY or SLVERR and zero
                                    data as the answer and at least one SLVERR
@@ -227,7 +230,11 @@
                                    largest level that limits a sample, then the
                                    peak itself), and 2047 to 4095. Every read
                                    equals the model's count, and each swap case
-                                   is read across its boundary
+                                   is read across its boundary. EVENTS.clip clear
+                                   at level 2047 and set in the clip case, irq
+                                   with and without IRQ_ENABLE.clip, aimed clears
+                                   and reads of EVENTS (section 8), and a clear
+                                   that ends irq once the lane is stopped
 =================  ==============  ==============================================
 
 The fullscale run (``+test=fullscale``), which the clip run contains, can
@@ -323,7 +330,40 @@
 matched, over all its cases), ``FIGURE clip_share`` (their share of the
 samples of those symbols) and ``FIGURE clip_reads``.
 
-8. Limits
+8. Clip event
+=============
+
+EVENTS.clip is set by the samples that CLIP_COUNT counts. A sample put on
+dac_data at core edge c sets it at edge c + 1, so a read at A2 sees the
+samples up to A2 - 2. A clear at A2 loses to a set at the same edge, so a
+sample at A2 - 1 keeps the bit set and one at A2 - 2 or earlier is
+cleared. The clip run logs every EVENTS access that it times with its A2
+edge and compares the reads at the end with the limited flags, as for
+CLIP_COUNT. A read must give clip 1 exactly when a sample was limited from
+the last clear (A2 - 1) or core reset up to its own A2 - 2, and every
+other event bit 0.
+
+The aimed accesses are pairs of a write and a read of EVENTS presented
+together, which the slave carries out 12 core cycles apart, write first.
+The write's A2 edge w and the read's r are chosen from the reference so
+that the samples fall as listed below. Each kind is placed eight times,
+and the run checks afterwards that every pair met its samples.
+
+====  =====================================  ======================  ====
+Kind  Limited samples                        Write                   clip
+====  =====================================  ======================  ====
+0     at w - 1, none from w to r - 2         0x40, wstrb 0001        1
+1     at w - 2, none from w - 1 to r - 2     0x40, wstrb 1111        0
+2     at r - 2, none from w - 1 to r - 3     0x40, wstrb 0001        1
+3     at r - 1, none from w - 1 to r - 2     0x40, wstrb 1111        0
+4     as kind 1                              0x40, wstrb 1110        1
+5     as kind 1                              0xFFFFFFBF, wstrb 1111  1
+====  =====================================  ======================  ====
+
+During the pairs IRQ_ENABLE holds every other enable, and irq must stay
+low in every cycle.
+
+9. Limits
 =========
 
 The symbol in which a drain ends can hold a partly mapped triple, which the
diff -ruN a/tb/dmttx_lane_tb.sv b/tb/dmttx_lane_tb.sv
--- a/tb/dmttx_lane_tb.sv
+++ b/tb/dmttx_lane_tb.sv
@@ -27,7 +27,7 @@
   localparam logic [11:0] ADDR_COMP1_K       = 12'h058;
   localparam logic [11:0] ADDR_LIST          = 12'h100;
 
-  localparam logic [31:0] ID_VALUE = 32'h444D_5402;
+  localparam logic [31:0] ID_VALUE = 32'h444D_5403;
 
   localparam int STATUS_LOCKED        = 0;
   localparam int STATUS_PHASED        = 1;
@@ -42,6 +42,10 @@
   localparam logic [31:0] EVENT_LOCK_LOST     = 32'h08;
   localparam logic [31:0] EVENT_ELASTIC       = 32'h10;
   localparam logic [31:0] EVENT_SWAP_REFUSED  = 32'h20;
+  localparam logic [31:0] EVENT_CLIP          = 32'h40;
+
+  // Clip is left out of the events that the runs clear and compare,
+  // because the full case limits samples and sets it in every run.
   localparam logic [31:0] EVENT_ALL           = 32'h3F;
 
   localparam logic [1:0] OKAY   = 2'b00;
@@ -680,8 +684,8 @@
   endfunction
 
   function automatic string events_text(input logic [31:0] value);
-    return $sformatf("0x%02h (overrun %b underrun %b sync_off_grid %b lock_lost %b elastic %b swap_refused %b)",
-                     value, value[0], value[1], value[2], value[3], value[4], value[5]);
+    return $sformatf("0x%02h (overrun %b underrun %b sync_off_grid %b lock_lost %b elastic %b swap_refused %b clip %b)",
+                     value, value[0], value[1], value[2], value[3], value[4], value[5], value[6]);
   endfunction
 
   task automatic write_reg(input logic [11:0] addr, input logic [31:0] data,
@@ -754,6 +758,22 @@
     write_reg(ADDR_EVENTS, EVENT_ALL);
   endtask
 
+  // Polls EVENTS until clip reads 1.
+  task automatic wait_clip_event(input int timeout_cycles, input string when_text);
+    logic [31:0] events;
+    int unsigned start;
+    start = cycle;
+    forever begin
+      read_reg(ADDR_EVENTS, events);
+      if (events[6] === 1'b1) return;
+      if (cycle - start > timeout_cycles) begin
+        fail($sformatf("EVENTS.clip not set within %0d cycles %s, EVENTS %s", timeout_cycles, when_text,
+                       events_text(events)));
+        return;
+      end
+    end
+  endtask
+
   task automatic wait_cycles(input int count);
     repeat (count) @(negedge core_clk);
   endtask
@@ -930,7 +950,7 @@
     logic [11:0] unmapped[] = '{12'h02C, 12'h030, 12'h03C, 12'h04C, 12'h05C, 12'h060, 12'h0FC, 12'h200, 12'h204, 12'h400, 12'h800, 12'hFFC};
     logic [11:0] rw_addr[] = '{ADDR_IRQ_ENABLE, ADDR_SHADOW_LENGTH, ADDR_SHADOW_CLIP, ADDR_COMP0_LO,
                                ADDR_COMP0_HI, ADDR_COMP0_K, ADDR_COMP1_LO, ADDR_COMP1_HI, ADDR_COMP1_K};
-    logic [31:0] rw_mask[] = '{32'h3F, 32'h3F, 32'hFFF, 32'h7F7F7F7F, 32'h7F7F7F7F, 32'hFF,
+    logic [31:0] rw_mask[] = '{32'h7F, 32'h3F, 32'hFFF, 32'h7F7F7F7F, 32'h7F7F7F7F, 32'hFF,
                                32'h7F7F7F7F, 32'h7F7F7F7F, 32'hFF};
     logic [31:0] patterns[] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h1234_5678};
     logic [3:0]  bad_strobes[] = '{4'b0000, 4'b0001, 4'b0111, 4'b1110, 4'b1000, 4'b0011};
@@ -1041,9 +1061,9 @@
     write_reg(ADDR_COMP0_LO, 32'h7F7F_7F7F, OKAY, 4'b1000);
     check_reg(ADDR_COMP0_LO, 32'h7F7F_0304, "COMP0_LO after a write of byte 3");
     write_reg(ADDR_COMP0_LO, 32'h0808_0808);
-    write_reg(ADDR_IRQ_ENABLE, 32'h3F, OKAY, 4'b0000);
+    write_reg(ADDR_IRQ_ENABLE, 32'h7F, OKAY, 4'b0000);
     check_reg(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after a write without strobes");
-    write_reg(ADDR_IRQ_ENABLE, 32'h3F, OKAY, 4'b1110);
+    write_reg(ADDR_IRQ_ENABLE, 32'h7F, OKAY, 4'b1110);
     check_reg(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after a write of bytes 1 to 3");
     write_reg(ADDR_IRQ_ENABLE, 32'h0);
     write_reg(ADDR_CTRL, 32'h1, OKAY, 4'b0000);
@@ -1105,7 +1125,7 @@
     check_irq(1'b0, "with the event set and IRQ_ENABLE clear");
     write_reg(ADDR_IRQ_ENABLE, EVENT_SWAP_REFUSED);
     check_irq(1'b1, "with swap_refused set and enabled");
-    write_reg(ADDR_EVENTS, EVENT_ALL & ~EVENT_SWAP_REFUSED);
+    write_reg(ADDR_EVENTS, (EVENT_ALL | EVENT_CLIP) & ~EVENT_SWAP_REFUSED);
     check_events(EVENT_SWAP_REFUSED, "after writing ones to the other bits");
     check_irq(1'b1, "after writing ones to the other event bits");
     write_reg(ADDR_EVENTS, EVENT_SWAP_REFUSED, OKAY, 4'b0000);
@@ -1116,7 +1136,7 @@
     write_reg(ADDR_SWAP, 32'h1);
     check_events(EVENT_SWAP_REFUSED, "after a second refused swap");
     check_irq(1'b1, "after a second refused swap");
-    write_reg(ADDR_IRQ_ENABLE, EVENT_ALL & ~EVENT_SWAP_REFUSED);
+    write_reg(ADDR_IRQ_ENABLE, (EVENT_ALL | EVENT_CLIP) & ~EVENT_SWAP_REFUSED);
     check_irq(1'b0, "with swap_refused set but not enabled");
     write_reg(ADDR_IRQ_ENABLE, EVENT_SWAP_REFUSED);
     check_irq(1'b1, "with swap_refused enabled again");
@@ -1260,6 +1280,7 @@
     check_reg(ADDR_ACTIVE_LENGTH, 32'h0, {"ACTIVE_LENGTH after ", when_text});
     check_reg(ADDR_COMP0_K, 32'd173, {"COMP0_K after ", when_text});
     check_reg(ADDR_CLIP_COUNT, 32'h0, {"CLIP_COUNT after ", when_text});
+    check_reg(ADDR_EVENTS, 32'h0, {"EVENTS.clip after ", when_text}, EVENT_CLIP);
     read_status(status);
     if (status[STATUS_STOPPED_EMPTY] !== 1'b1 || status[STATUS_TRANSMITTING] !== 1'b0)
       fail($sformatf("STATUS %s after %s", status_text(status), when_text));
@@ -1367,7 +1388,12 @@
     start_traffic();
     wait_symbols(12, "before the resets");
 
-    // axi reset alone, with a read in flight
+    // axi reset alone, with a read in flight. EVENTS.clip and its enable
+    // are set first and must be kept. EVENTS is read first after the
+    // reset, because the full case limits few samples and a cleared bit
+    // would seldom be set again by then.
+    wait_clip_event(40 * SYMBOL_CYCLES, "before the axi reset");
+    write_reg(ADDR_IRQ_ENABLE, EVENT_CLIP);
     begin
       int compared;
       compared = u_check.compared;
@@ -1376,17 +1402,21 @@
         begin
           wait_cycles(5);
           pulse_reset(1'b0, 1'b1, 4'b0000);
-          first_access("an axi reset in mid-traffic");
+          check_reg(ADDR_EVENTS, EVENT_CLIP, "EVENTS.clip in the first cycle after an axi reset in mid-traffic",
+                    EVENT_CLIP);
+          check_reg(ADDR_IRQ_ENABLE, EVENT_CLIP, "IRQ_ENABLE after an axi reset in mid-traffic");
+          check_reg(ADDR_ID, ID_VALUE, "ID after an axi reset in mid-traffic");
         end
       join
+      check_irq(1'b1, "after an axi reset with EVENTS.clip set and enabled");
       wait_symbols(u_check.segment_symbols + 4, "after an axi reset");
       if (u_check.mode != u_check.CHECKING || u_check.compared < compared + 4)
         fail("payload symbols did not continue through an axi reset");
       check_running("after an axi reset");
     end
 
-    // core reset alone
-    write_reg(ADDR_IRQ_ENABLE, 32'h3F);
+    // core reset alone, with EVENTS.clip and every enable set
+    write_reg(ADDR_IRQ_ENABLE, EVENT_ALL | EVENT_CLIP);
     wait_cycles(next_random() % 200);
     pulse_reset(1'b1, 1'b0, 4'b0000);
     first_access("a core reset in mid-traffic");
@@ -2530,6 +2560,8 @@
       end
     join
     clip_start.push_back(reset_release_cycle);
+    event_start_edge.push_back(reset_assert_cycle);
+    event_start.push_back(reset_release_cycle);
     if (!done) begin
       fail($sformatf("%s: no answer", what));
     end else if (aw_cycle <= reset_assert_cycle) begin
@@ -2669,6 +2701,246 @@
     stop_lane(1'b0, {"after the swap ", text});
   endtask
 
+  // ================================================================
+  // Clip event
+  // ================================================================
+  // EVENTS accesses of the clip run are logged with their A2 edges as the
+  // CLIP_COUNT ones are. A sample limited in cycle c sets EVENTS.clip at
+  // edge c + 1, so a read at A2 sees the samples up to A2 - 2. A clear at
+  // A2 loses to a set at the same edge and keeps the samples from A2 - 1
+  // on. The aimed pairs place a clear and a read, presented together, so
+  // that one limited sample falls on one side of each of these edges.
+  localparam int EVENT_KINDS = 6;
+  localparam int EVENT_PAIRS = 8;
+
+  int unsigned event_read_edge[$];
+  logic [31:0] event_read_value[$];
+  string       event_read_text[$];
+  int unsigned event_start_edge[$];
+  int unsigned event_start[$];
+  int unsigned event_aimed_write[$];
+  int unsigned event_aimed_read[$];
+  int          event_aimed_kind[$];
+  bit          irq_low_watch = 1'b0;
+
+  always @(negedge core_clk) begin
+    if (irq_low_watch && irq !== 1'b0) begin
+      fail($sformatf("irq is %b with IRQ_ENABLE.clip clear and no other event", irq));
+      irq_low_watch = 1'b0;
+    end
+  end
+
+  // A write with bit 6 and wstrb[0] set clears clip at its A2 edge
+  function automatic void log_event_clear(input int unsigned edge_cycle, input logic [31:0] data,
+                                          input logic [3:0] strobe);
+    if (strobe[0] && data[6]) begin
+      event_start_edge.push_back(edge_cycle);
+      event_start.push_back(edge_cycle - 1);
+    end
+  endfunction
+
+  task automatic event_read(input string text);
+    logic [31:0] data;
+    logic [1:0]  resp;
+    bit          done;
+    int unsigned ar_cycle;
+    int unsigned r_cycle;
+    r_rises.delete();
+    u_axi.read(ADDR_EVENTS, data, resp, done, ar_cycle, r_cycle);
+    if (!done || resp !== OKAY || r_rises.size() != 1) begin
+      fail($sformatf("read of EVENTS %s: done %b, %s, %0d rvalid rises", text, done, response_name(resp),
+                     r_rises.size()));
+      return;
+    end
+    event_read_edge.push_back(r_rises[0] - 2);
+    event_read_value.push_back(data);
+    event_read_text.push_back(text);
+  endtask
+
+  // A write and a read of EVENTS presented together, from a drive point.
+  // The slave carries out the write first.
+  task automatic event_pair(input logic [31:0] data, input logic [3:0] strobe, input string text,
+                            output int unsigned write_edge, output int unsigned read_edge);
+    logic [31:0] value;
+    logic [1:0]  write_resp;
+    logic [1:0]  read_resp;
+    bit          write_done;
+    bit          read_done;
+    int unsigned aw_cycle;
+    int unsigned b_cycle;
+    int unsigned ar_cycle;
+    int unsigned r_cycle;
+    write_edge = 0;
+    read_edge  = 0;
+    b_rises.delete();
+    r_rises.delete();
+    fork
+      u_axi.write(ADDR_EVENTS, data, strobe, write_resp, write_done, aw_cycle, b_cycle, 0, 1'b1);
+      u_axi.read(ADDR_EVENTS, value, read_resp, read_done, ar_cycle, r_cycle, 0, 1'b1);
+    join
+    if (!write_done || !read_done || write_resp !== OKAY || read_resp !== OKAY || b_rises.size() != 1
+        || r_rises.size() != 1) begin
+      fail($sformatf("%s: write %s, read %s, %0d bvalid and %0d rvalid rises", text, response_name(write_resp),
+                     response_name(read_resp), b_rises.size(), r_rises.size()));
+      return;
+    end
+    write_edge = b_rises[0] - 2;
+    read_edge  = r_rises[0] - 2;
+    if (read_edge <= write_edge)
+      fail($sformatf("%s: read carried out at edge %0d, write at edge %0d, expected the write first", text,
+                     read_edge, write_edge));
+    log_event_clear(write_edge, data, strobe);
+    event_read_edge.push_back(read_edge);
+    event_read_value.push_back(value);
+    event_read_text.push_back(text);
+  endtask
+
+  // Limited samples in a cycle, from the reference while running or from
+  // the log afterwards; -1 when unknown
+  function automatic int limited_in(input int unsigned at_cycle, input bit logged);
+    if (logged) return u_check.limited_at(at_cycle);
+    return predicted_limited(at_cycle);
+  endfunction
+
+  // no known limited sample anywhere from 'first' to 'last'
+  function automatic bit none_limited(input int unsigned first, input int unsigned last, input bit logged);
+    for (int unsigned at = first; at <= last; at++)
+      if (limited_in(at, logged) != 0) return 1'b0;
+    return 1'b1;
+  endfunction
+
+  // Whether a clear at edge w and a read at edge r meet the samples that
+  // an aimed pair of a kind asks for:
+  //   0  limited at w - 1 alone, which the clear keeps
+  //   1  limited at w - 2 alone, which the clear discards (also 4, without
+  //      wstrb[0], and 5, with bit 6 zero, which discard nothing)
+  //   2  limited at r - 2 alone, the last cycle that the read sees
+  //   3  limited at r - 1 and none in the window, too late for the read
+  function automatic bit event_pattern(input int kind, input int unsigned w, input int unsigned r,
+                                       input bit logged);
+    case (kind)
+      0:       return limited_in(w - 1, logged) > 0 && none_limited(w, r - 2, logged);
+      2:       return none_limited(w - 1, r - 3, logged) && limited_in(r - 2, logged) > 0;
+      3:       return none_limited(w - 1, r - 2, logged) && limited_in(r - 1, logged) > 0;
+      default: return limited_in(w - 2, logged) > 0 && none_limited(w - 1, r - 2, logged);
+    endcase
+  endfunction
+
+  task automatic event_aimed(input int kind, input int gap, input string text);
+    logic [31:0] data;
+    logic [3:0]  strobe;
+    int unsigned target;
+    int unsigned write_edge;
+    int unsigned read_edge;
+    data   = kind == 5 ? ~EVENT_CLIP : EVENT_CLIP;
+    strobe = kind == 4 ? 4'b1110 : (kind % 2 == 0 ? 4'b0001 : 4'b1111);
+    target = 0;
+    for (int unsigned at = cycle + 2 * DRIVE_TO_A2; at < cycle + 4000 && target == 0; at++)
+      if (int'(at % 2) == drive_parity && event_pattern(kind, at, at + gap, 1'b0)) target = at;
+    if (target == 0) begin
+      fail($sformatf("no edge for %s", text));
+      return;
+    end
+    wait_until_cycle(target - DRIVE_TO_A2 - 1);
+    u_axi.to_drive();
+    if (cycle != target - DRIVE_TO_A2) begin
+      fail($sformatf("%s aimed at edge %0d cannot be driven in cycle %0d", text, target, target - DRIVE_TO_A2));
+      return;
+    end
+    event_pair(data, strobe, text, write_edge, read_edge);
+    event_aimed_write.push_back(write_edge);
+    event_aimed_read.push_back(read_edge);
+    event_aimed_kind.push_back(kind);
+  endtask
+
+  // EVENTS.clip in traffic: set, the interrupt by its enable alone, and
+  // the aimed pairs with irq watched low while only clip is set
+  task automatic clip_event_traffic();
+    int unsigned write_edge;
+    int unsigned read_edge;
+    int          gap;
+    wait_clip_event(20 * SYMBOL_CYCLES, "in the clip case");
+    check_irq(1'b1, "with EVENTS.clip set and enabled");
+    write_reg(ADDR_IRQ_ENABLE, EVENT_ALL);
+    check_irq(1'b0, "with EVENTS.clip set and every other event enabled");
+    write_reg(ADDR_IRQ_ENABLE, EVENT_CLIP);
+    check_irq(1'b1, "after IRQ_ENABLE.clip was set again");
+    write_reg(ADDR_IRQ_ENABLE, 32'h0);
+    check_irq(1'b0, "after IRQ_ENABLE.clip was cleared");
+    write_reg(ADDR_IRQ_ENABLE, EVENT_ALL);
+    u_axi.wait_axi_cycles(8);
+    irq_low_watch = 1'b1;
+
+    // the read edge of a pair comes from a first pair
+    event_read("before the first clear");
+    u_axi.to_drive();
+    event_pair(EVENT_CLIP, 4'b1111, "first clear and read", write_edge, read_edge);
+    gap = int'(read_edge - write_edge);
+    note($sformatf("a clear and a read of EVENTS presented together are carried out %0d cycles apart", gap));
+    for (int i = 0; i < EVENT_PAIRS; i++) begin
+      for (int kind = 0; kind < EVENT_KINDS; kind++) begin
+        event_aimed(kind, gap, $sformatf("aimed pair %0d of kind %0d", i, kind));
+        wait_cycles(next_random() % 40);
+      end
+    end
+    event_read("after the aimed pairs");
+    irq_low_watch = 1'b0;
+    write_reg(ADDR_IRQ_ENABLE, 32'h0);
+  endtask
+
+  // Reads of EVENTS against the reference: clip is 1 when a sample was
+  // limited from the last clear or core reset before A2 up to A2 - 2.
+  task automatic check_event_reads();
+    int unsigned start;
+    int unsigned start_edge;
+    int          count;
+    bit          expected;
+    bit          unknown;
+    int          ones;
+    int          zeros;
+    int          met;
+    ones  = 0;
+    zeros = 0;
+    foreach (event_read_edge[i]) begin
+      start      = 0;
+      start_edge = 0;
+      foreach (event_start_edge[j]) begin
+        if (event_start_edge[j] < event_read_edge[i] && event_start_edge[j] >= start_edge) begin
+          start_edge = event_start_edge[j];
+          start      = event_start[j];
+        end
+      end
+      expected = 1'b0;
+      unknown  = 1'b0;
+      for (int unsigned at = start; at + 2 <= event_read_edge[i]; at++) begin
+        count = u_check.limited_at(at);
+        if (count > 0) expected = 1'b1;
+        if (count < 0) unknown = 1'b1;
+      end
+      if (unknown && !expected) begin
+        fail($sformatf("read of EVENTS %s at edge %0d covers a cycle from %0d on that holds no matched symbol",
+                       event_read_text[i], event_read_edge[i], start));
+        continue;
+      end
+      if ((event_read_value[i] & (EVENT_ALL | EVENT_CLIP)) !== (expected ? EVENT_CLIP : 32'h0))
+        fail($sformatf("read of EVENTS %s at edge %0d: %s, expected clip %0d for the samples from cycle %0d to %0d",
+                       event_read_text[i], event_read_edge[i], events_text(event_read_value[i]), expected, start,
+                       event_read_edge[i] - 2));
+      if (expected) ones++;
+      else zeros++;
+    end
+
+    // the aimed pairs met their samples
+    met = 0;
+    foreach (event_aimed_kind[i])
+      if (event_pattern(event_aimed_kind[i], event_aimed_write[i], event_aimed_read[i], 1'b1)) met++;
+      else fail($sformatf("aimed pair of kind %0d with its clear at edge %0d and its read at edge %0d missed its samples",
+                          event_aimed_kind[i], event_aimed_write[i], event_aimed_read[i]));
+    note($sformatf("%0d EVENTS reads compared, %0d expecting clip and %0d not, %0d of %0d aimed pairs met",
+                   event_read_edge.size(), ones, zeros, met, event_aimed_kind.size()));
+    if (ones == 0 || zeros == 0) fail("the EVENTS reads did not expect clip both set and clear");
+  endtask
+
   // Reads compared with the model: the samples sent from the last clear or
   // core reset before A2 up to A2 - 2, saturating at 0xFFFFFFFF.
   task automatic check_clip_reads();
@@ -2769,13 +3041,19 @@
     u_check.start_limited_log();
     response_log = 1'b1;
     clip_start.push_back(cycle);
+    event_start_edge.push_back(cycle);
+    event_start.push_back(cycle);
     u_axi.to_drive();
     drive_parity = int'(cycle % 2);
     clip_read("after the power-up reset");
+    event_read("after the power-up reset");
 
-    // full-scale tones at level 2047
+    // full-scale tones at level 2047, which sets no clip event
+    write_reg(ADDR_IRQ_ENABLE, EVENT_CLIP);
     clip_fullscale();
     if (total_errors() >= ERROR_LIMIT) return;
+    check_reg(ADDR_EVENTS, 32'h0, "EVENTS.clip after case fullscale", EVENT_CLIP);
+    check_irq(1'b0, "after case fullscale with IRQ_ENABLE.clip set");
 
     // before traffic
     load_case(name, ok);
@@ -2791,6 +3069,9 @@
     wait_symbols(4, "before the clip accesses");
     clip_read("in the first symbols");
 
+    // EVENTS.clip and irq
+    clip_event_traffic();
+
     // random reads and clears, a quarter of the clears without strobes
     for (int i = 0; i < RANDOM_ACCESS; i++) begin
       wait_cycles(next_random() % 96);
@@ -2892,6 +3173,17 @@
     stop_lane(1'b1, $sformatf("after case %s", name));
     u_check.release_check();
 
+    // with the lane stopped nothing sets clip again, so its clear ends irq
+    write_reg(ADDR_IRQ_ENABLE, EVENT_CLIP);
+    check_reg(ADDR_EVENTS, EVENT_CLIP, "EVENTS.clip after the clip case", EVENT_CLIP);
+    check_irq(1'b1, "with EVENTS.clip set and enabled, lane stopped");
+    write_reg(ADDR_EVENTS, EVENT_CLIP, OKAY, 4'b1110);
+    check_reg(ADDR_EVENTS, EVENT_CLIP, "EVENTS.clip after a clear without wstrb[0]", EVENT_CLIP);
+    write_reg(ADDR_EVENTS, EVENT_CLIP);
+    check_reg(ADDR_EVENTS, 32'h0, "EVENTS.clip after its clear, lane stopped", EVENT_CLIP);
+    check_irq(1'b0, "after EVENTS.clip was cleared, lane stopped");
+    write_reg(ADDR_IRQ_ENABLE, 32'h0);
+
     // a level change at a boundary with limited samples on both sides, the
     // largest level that limits a sample and the peak level, 2047 and 4095
     for (int kind = 0; kind < 4; kind++) clip_level_pass("clip_swap", kind);
@@ -2901,6 +3193,7 @@
     clip_level_pass("clip_none", 3);
 
     check_clip_reads();
+    check_event_reads();
     $display("FIGURE clip_samples %0d", u_check.limited_total);
     $display("FIGURE clip_share %0.4f", real'(u_check.limited_total) / real'(144 * u_check.limited_symbols));
     $display("FIGURE clip_reads %0d", clip_read_edge.size());
