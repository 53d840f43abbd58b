diff -ruN a/rtl/cyclic_prefix.sv b/rtl/cyclic_prefix.sv
--- a/rtl/cyclic_prefix.sv
+++ b/rtl/cyclic_prefix.sv
@@ -15,6 +15,7 @@
     output logic      [39:0] dac_data,
     input  wire logic        clip_clear,
     output logic      [31:0] clip_count,
+    output logic             clip_event,
     input  wire logic        test_enable
 );
 
@@ -211,6 +212,20 @@
         end
     end
 
+    // EVENTS.clip source: set at the edge that puts a limited sample on
+    // dac_data, the edge at which CLIP_COUNT counts it (release 2.2).
+    logic clip_event_q;
+
+    always_ff @(posedge clk) begin
+        if (!rst_n) begin
+            clip_event_q <= 1'b0;
+        end else begin
+            clip_event_q <= |clip_flags_q;
+        end
+    end
+
+    assign clip_event = clip_event_q;
+
 endmodule
 
 `default_nettype wire
diff -ruN a/rtl/dmttx_lane.sv b/rtl/dmttx_lane.sv
--- a/rtl/dmttx_lane.sv
+++ b/rtl/dmttx_lane.sv
@@ -154,6 +154,7 @@
     logic [11:0] clip_bank1;
     logic        clip_clear;
     logic [31:0] clip_count;
+    logic        clip_event;
     logic        list_req;
     logic        list_we;
     logic [5:0]  list_addr;
@@ -249,6 +250,7 @@
         .ev_lock_lost     (ev_lock_lost),
         .ev_elastic       (ev_elastic),
         .ev_swap_refused  (ev_swap_refused),
+        .ev_clip          (clip_event),
         .clip_count       (clip_count),
         .clip_clear       (clip_clear),
         .test_enable      (scan_en)
@@ -812,6 +814,7 @@
         .dac_data     (dac_data),
         .clip_clear   (clip_clear),
         .clip_count   (clip_count),
+        .clip_event   (clip_event),
         .test_enable  (scan_en)
     );
 
diff -ruN a/rtl/lane_regs.sv b/rtl/lane_regs.sv
--- a/rtl/lane_regs.sv
+++ b/rtl/lane_regs.sv
@@ -50,6 +50,7 @@
     input  wire logic        ev_lock_lost,
     input  wire logic        ev_elastic,
     input  wire logic        ev_swap_refused,
+    input  wire logic        ev_clip,
     input  wire logic [31:0] clip_count,
     output logic             clip_clear,
     input  wire logic        test_enable
@@ -77,7 +78,7 @@
     localparam logic [11:0] ADDR_COMP1_HI      = 12'h054;
     localparam logic [11:0] ADDR_COMP1_K       = 12'h058;
 
-    localparam logic [31:0] ID_VALUE       = 32'h444D_5402;
+    localparam logic [31:0] ID_VALUE       = 32'h444D_5403;
     localparam logic [55:0] UNIFORM_COUNTS = {8{7'd8}};
     localparam logic [7:0]  UNIFORM_K      = 8'd173;
 
@@ -99,10 +100,11 @@
     logic        comp_locked;
     logic [31:0] read_value;
     logic [31:0] write_mask;
-    logic [5:0]  events_q;
+    logic [6:0]  events_q;
     logic [5:0]  irq_enable_q;
-    logic [5:0]  events_set;
-    logic [5:0]  events_clear;
+    logic        irq_enable_clip_q;
+    logic [6:0]  events_set;
+    logic [6:0]  events_clear;
     logic [31:0] comp_merge;
     logic        do_write;
     logic [31:0] clip_count_q;
@@ -138,8 +140,8 @@
             ADDR_CTRL:          read_value = {31'd0, run};
             ADDR_SWAP:          read_value = {31'd0, swap_pending};
             ADDR_STATUS:        read_value = {26'd0, active_bank, swap_pending, stopped_empty, transmitting, phased, locked};
-            ADDR_EVENTS:        read_value = {26'd0, events_q};
-            ADDR_IRQ_ENABLE:    read_value = {26'd0, irq_enable_q};
+            ADDR_EVENTS:        read_value = {25'd0, events_q};
+            ADDR_IRQ_ENABLE:    read_value = {25'd0, irq_enable_clip_q, irq_enable_q};
             ADDR_SHADOW_LENGTH: read_value = {26'd0, active_bank ? length_bank0 : length_bank1};
             ADDR_SHADOW_CLIP:   read_value = {20'd0, active_bank ? clip_bank0 : clip_bank1};
             ADDR_ACTIVE_LENGTH: read_value = {26'd0, active_bank ? length_bank1 : length_bank0};
@@ -315,6 +317,16 @@
         end
     end
 
+    // IRQ_ENABLE[6] stands on the free-running clock, since it was added in
+    // metal from a spare flip-flop that no clock gate reaches.
+    always_ff @(posedge clk) begin
+        if (!rst_n) begin
+            irq_enable_clip_q <= 1'b0;
+        end else if (do_write && req_addr == ADDR_IRQ_ENABLE) begin
+            irq_enable_clip_q <= comp_merge[6];
+        end
+    end
+
     // Swap request
     always_ff @(posedge clk) begin
         if (!rst_n) begin
@@ -328,8 +340,8 @@
     // Events and interrupt
     // ----------------------------------------------------------------
 
-    assign events_set   = {ev_swap_refused, ev_elastic, ev_lock_lost, ev_sync_off_grid, ev_underrun, ev_overrun};
-    assign events_clear = (do_write && req_addr == ADDR_EVENTS && req_wstrb[0]) ? req_wdata[5:0] : 6'd0;
+    assign events_set   = {ev_clip, ev_swap_refused, ev_elastic, ev_lock_lost, ev_sync_off_grid, ev_underrun, ev_overrun};
+    assign events_clear = (do_write && req_addr == ADDR_EVENTS && req_wstrb[0]) ? req_wdata[6:0] : 7'd0;
 
     // A new event wins over a clear in the same cycle.
     always_ff @(posedge clk) begin
@@ -338,7 +350,7 @@
             irq_core <= 1'b0;
         end else begin
             events_q <= (events_q & ~events_clear) | events_set;
-            irq_core <= |(events_q & irq_enable_q);
+            irq_core <= |(events_q & {irq_enable_clip_q, irq_enable_q});
         end
     end
 
