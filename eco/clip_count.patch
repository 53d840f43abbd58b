diff -ruN a/rtl/cyclic_prefix.sv b/rtl/cyclic_prefix.sv
--- a/rtl/cyclic_prefix.sv
+++ b/rtl/cyclic_prefix.sv
@@ -13,6 +13,8 @@
     input  wire logic [11:0] clip_bank0,
     input  wire logic [11:0] clip_bank1,
     output logic      [39:0] dac_data,
+    input  wire logic        clip_clear,
+    output logic      [31:0] clip_count,
     input  wire logic        test_enable
 );
 
@@ -150,6 +152,7 @@
 
     logic [47:0] word_data;
     logic [39:0] rounded;
+    logic [3:0]  limited;
 
     assign word_data = clip_buffer_q ? prefix_data[1] : prefix_data[0];
 
@@ -160,6 +163,7 @@
 
         assign sample  = {word_data[12*l+11], word_data[12*l +: 12]};
         assign clipped = sample > clip_high ? clip_high : sample < clip_low_q ? clip_low_q : sample;
+        assign limited[l] = sample > clip_high || sample < clip_low_q;
         assign biased  = clipped + 13'sd2;
 
         // Samples above 2045 round up to 512 and saturate
@@ -177,6 +181,36 @@
         dac_data <= sample_q;
     end
 
+    // ------------------------------------------------------------------
+    // Clip counter
+    // ------------------------------------------------------------------
+
+    // A sample counts at the edge that puts it on dac_data. A clear from
+    // the register block keeps the samples counted at its own edge.
+    logic [3:0]  clip_flags_q;
+    logic [2:0]  clip_new;
+    logic [32:0] clip_sum;
+
+    assign clip_new = {2'd0, clip_flags_q[0]} + {2'd0, clip_flags_q[1]}
+                    + {2'd0, clip_flags_q[2]} + {2'd0, clip_flags_q[3]};
+    assign clip_sum = {1'b0, clip_count} + {30'd0, clip_new};
+
+    always_ff @(posedge clk) begin
+        if (!rst_n) begin
+            clip_flags_q <= '0;
+            clip_count   <= '0;
+        end else begin
+            clip_flags_q <= clip_valid_q && clip_active_q ? limited : 4'd0;
+            if (clip_clear) begin
+                clip_count <= {29'd0, clip_new};
+            end else if (clip_sum[32]) begin
+                clip_count <= 32'hFFFF_FFFF;
+            end else begin
+                clip_count <= clip_sum[31:0];
+            end
+        end
+    end
+
 endmodule
 
 `default_nettype wire
diff -ruN a/rtl/dmttx_lane.sv b/rtl/dmttx_lane.sv
--- a/rtl/dmttx_lane.sv
+++ b/rtl/dmttx_lane.sv
@@ -152,6 +152,8 @@
     logic [5:0]  length_bank1;
     logic [11:0] clip_bank0;
     logic [11:0] clip_bank1;
+    logic        clip_clear;
+    logic [31:0] clip_count;
     logic        list_req;
     logic        list_we;
     logic [5:0]  list_addr;
@@ -247,6 +249,8 @@
         .ev_lock_lost     (ev_lock_lost),
         .ev_elastic       (ev_elastic),
         .ev_swap_refused  (ev_swap_refused),
+        .clip_count       (clip_count),
+        .clip_clear       (clip_clear),
         .test_enable      (scan_en)
     );
 
@@ -806,6 +810,8 @@
         .clip_bank0   (clip_bank0),
         .clip_bank1   (clip_bank1),
         .dac_data     (dac_data),
+        .clip_clear   (clip_clear),
+        .clip_count   (clip_count),
         .test_enable  (scan_en)
     );
 
diff -ruN a/rtl/lane_regs.sv b/rtl/lane_regs.sv
--- a/rtl/lane_regs.sv
+++ b/rtl/lane_regs.sv
@@ -50,6 +50,8 @@
     input  wire logic        ev_lock_lost,
     input  wire logic        ev_elastic,
     input  wire logic        ev_swap_refused,
+    input  wire logic [31:0] clip_count,
+    output logic             clip_clear,
     input  wire logic        test_enable
 );
 
@@ -67,6 +69,7 @@
     localparam logic [11:0] ADDR_SHADOW_CLIP   = 12'h01C;
     localparam logic [11:0] ADDR_ACTIVE_LENGTH = 12'h020;
     localparam logic [11:0] ADDR_ACTIVE_CLIP   = 12'h024;
+    localparam logic [11:0] ADDR_CLIP_COUNT    = 12'h028;
     localparam logic [11:0] ADDR_COMP0_LO      = 12'h040;
     localparam logic [11:0] ADDR_COMP0_HI      = 12'h044;
     localparam logic [11:0] ADDR_COMP0_K       = 12'h048;
@@ -74,7 +77,7 @@
     localparam logic [11:0] ADDR_COMP1_HI      = 12'h054;
     localparam logic [11:0] ADDR_COMP1_K       = 12'h058;
 
-    localparam logic [31:0] ID_VALUE       = 32'h444D_5401;
+    localparam logic [31:0] ID_VALUE       = 32'h444D_5402;
     localparam logic [55:0] UNIFORM_COUNTS = {8{7'd8}};
     localparam logic [7:0]  UNIFORM_K      = 8'd173;
 
@@ -102,6 +105,7 @@
     logic [5:0]  events_clear;
     logic [31:0] comp_merge;
     logic        do_write;
+    logic [31:0] clip_count_q;
 
     assign clear = !rst_n || !axi_rst_n;
 
@@ -140,6 +144,7 @@
             ADDR_SHADOW_CLIP:   read_value = {20'd0, active_bank ? clip_bank0 : clip_bank1};
             ADDR_ACTIVE_LENGTH: read_value = {26'd0, active_bank ? length_bank1 : length_bank0};
             ADDR_ACTIVE_CLIP:   read_value = {20'd0, active_bank ? clip_bank1 : clip_bank0};
+            ADDR_CLIP_COUNT:    read_value = clip_count_q;
             ADDR_COMP0_LO:      read_value = {1'b0, comp0_counts[27:21], 1'b0, comp0_counts[20:14], 1'b0, comp0_counts[13:7], 1'b0, comp0_counts[6:0]};
             ADDR_COMP0_HI:      read_value = {1'b0, comp0_counts[55:49], 1'b0, comp0_counts[48:42], 1'b0, comp0_counts[41:35], 1'b0, comp0_counts[34:28]};
             ADDR_COMP0_K:       read_value = {24'd0, comp0_k};
@@ -337,6 +342,22 @@
         end
     end
 
+    // ----------------------------------------------------------------
+    // Clip counter read stage and clear
+    // ----------------------------------------------------------------
+
+    // The counter sits at the DAC port; its value is registered here once
+    // on the way to the read multiplexer.
+    always_ff @(posedge clk) begin
+        if (!rst_n) begin
+            clip_count_q <= '0;
+            clip_clear   <= 1'b0;
+        end else begin
+            clip_count_q <= clip_count;
+            clip_clear   <= do_write && (req_addr == ADDR_CLIP_COUNT);
+        end
+    end
+
 endmodule
 
 `default_nettype wire
diff -ruN a/tb/dmttx_lane_tb.sv b/tb/dmttx_lane_tb.sv
--- a/tb/dmttx_lane_tb.sv
+++ b/tb/dmttx_lane_tb.sv
@@ -26,7 +26,7 @@
   localparam logic [11:0] ADDR_COMP1_K       = 12'h058;
   localparam logic [11:0] ADDR_LIST          = 12'h100;
 
-  localparam logic [31:0] ID_VALUE = 32'h444D_5401;
+  localparam logic [31:0] ID_VALUE = 32'h444D_5402;
 
   localparam int STATUS_LOCKED        = 0;
   localparam int STATUS_PHASED        = 1;
