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
diff --git a/tests/clip_count/clip_count.sby b/tests/clip_count/clip_count.sby
new file mode 100644
index 0000000..f39c59d
--- /dev/null
+++ b/tests/clip_count/clip_count.sby
@@ -0,0 +1,31 @@
+# ==================================================================
+# clip_count.sby   Saturation proof of the clip counter
+# ==================================================================
+
+[tasks]
+prove
+cover
+
+[options]
+prove: mode prove
+prove: depth 4
+cover: mode cover
+cover: depth 8
+
+[engines]
+prove: smtbmc z3
+cover: smtbmc z3
+
+[script]
+# Prefix SRAM read data become free inputs
+read_slang --top cyclic_prefix --blackboxed-module fakeregfile_64x64 \
+    cyclic_prefix.sv prefix_buffer.sv clock_gate.sv fakeregfile_64x64.sv clip_count_props.sv
+cutpoint -blackbox
+prep -top cyclic_prefix
+
+[files]
+rtl/cyclic_prefix.sv
+rtl/prefix_buffer.sv
+rtl/lib/clock_gate.sv
+rtl/macros/fakeregfile_64x64.sv
+tests/clip_count/clip_count_props.sv
diff --git a/tests/clip_count/clip_count_props.sv b/tests/clip_count/clip_count_props.sv
new file mode 100644
index 0000000..d8e44a9
--- /dev/null
+++ b/tests/clip_count/clip_count_props.sv
@@ -0,0 +1,168 @@
+// ==================================================================
+// clip_count_props.sv   Clip counter properties of cyclic_prefix
+// ==================================================================
+
+`default_nettype none
+
+module clip_count_props (
+    input wire logic               clk,
+    input wire logic               rst_n,
+    input wire logic               clip_clear,
+    input wire logic        [31:0] clip_count,
+    input wire logic        [3:0]  clip_flags_q,
+    input wire logic               clip_valid_q,
+    input wire logic               clip_active_q,
+    input wire logic        [11:0] clip_high_q,
+    input wire logic signed [12:0] clip_low_q,
+    input wire logic        [5:0]  read_time_q,
+    input wire logic        [47:0] word_data,
+    input wire logic        [39:0] sample_q
+);
+
+    localparam logic [31:0] FULL = 32'hFFFF_FFFF;
+
+    // ------------------------------------------------------------------
+    // Reference count step
+    // ------------------------------------------------------------------
+
+    logic [2:0]  flag_total;
+    logic [31:0] count_expected;
+
+    assign flag_total = 3'(clip_flags_q[0]) + 3'(clip_flags_q[1])
+                      + 3'(clip_flags_q[2]) + 3'(clip_flags_q[3]);
+
+    assign count_expected = clip_count > FULL - 32'(flag_total) ? FULL
+                                                                : clip_count + 32'(flag_total);
+
+    // ------------------------------------------------------------------
+    // Reference clip flags
+    // ------------------------------------------------------------------
+
+    // A sample x is limited when x > L or x < -L, with L the symbol's level
+    logic signed [13:0] limit;
+    logic        [3:0]  outside;
+
+    assign limit = $signed({2'b00, clip_high_q});
+
+    for (genvar l = 0; l < 4; l++) begin : g_lane
+        logic signed [13:0] value;
+
+        assign value      = 14'($signed(word_data[12*l +: 12]));
+        assign outside[l] = value > limit || value < -limit;
+    end
+
+    // Level +L or -L after rounding, saturated at 511
+    function automatic logic [9:0] rounded_level(input logic signed [13:0] level);
+        logic signed [13:0] quarter;
+        quarter = (level + 14'sd2) >>> 2;
+        return quarter > 14'sd511 ? 10'd511 : quarter[9:0];
+    endfunction
+
+    // ------------------------------------------------------------------
+    // Previous cycle
+    // ------------------------------------------------------------------
+
+    // The low limit is only checked once a symbol start has loaded both
+    // limits, because neither register is reset.
+    logic        past_valid    = 1'b0;
+    logic        limits_loaded = 1'b0;
+    logic        flags_checked;
+    logic        flags_valid;
+    logic        flags_valid_past;
+    logic        rst_n_past;
+    logic        clear_past;
+    logic [31:0] count_past;
+    logic [31:0] expected_past;
+    logic [2:0]  total_past;
+    logic [3:0]  flags_expected;
+    logic [9:0]  high_past;
+    logic [9:0]  low_past;
+
+    always_ff @(posedge clk) begin
+        past_valid       <= 1'b1;
+        rst_n_past       <= rst_n;
+        clear_past       <= clip_clear;
+        count_past       <= clip_count;
+        expected_past    <= count_expected;
+        total_past       <= flag_total;
+        flags_expected   <= clip_valid_q && clip_active_q ? outside : 4'd0;
+        flags_checked    <= limits_loaded;
+        flags_valid_past <= flags_valid;
+        high_past        <= rounded_level(limit);
+        low_past         <= rounded_level(-limit);
+        if (read_time_q == 6'd0) begin
+            limits_loaded <= 1'b1;
+        end
+    end
+
+    // ------------------------------------------------------------------
+    // Counter
+    // ------------------------------------------------------------------
+
+    always_comb begin
+        if (past_valid) begin
+            if (!rst_n_past) begin
+                reset_count: assert (clip_count == 32'd0);
+                reset_flags: assert (clip_flags_q == 4'd0);
+            end else if (clear_past) begin
+                clear_load: assert (clip_count == 32'(total_past));
+            end else begin
+                step: assert (clip_count == expected_past);
+                no_wrap: assert (clip_count >= count_past);
+                if (count_past == FULL) begin
+                    hold_full: assert (clip_count == FULL);
+                end
+                if (count_past == 32'hFFFF_FFFD && total_past == 3'd4) begin
+                    four_at_fffffffd: assert (clip_count == FULL);
+                end
+            end
+        end
+    end
+
+    // ------------------------------------------------------------------
+    // Flags against the samples sent
+    // ------------------------------------------------------------------
+
+    assign flags_valid = past_valid && rst_n_past && flags_checked;
+
+    always_comb begin
+        if (limits_loaded) begin
+            low_limit: assert (clip_low_q == -$signed({1'b0, clip_high_q}));
+        end
+        if (flags_valid) begin
+            flags: assert (clip_flags_q == flags_expected);
+        end
+    end
+
+    // A counted sample is the one about to reach dac_data
+    for (genvar l = 0; l < 4; l++) begin : g_sent
+        always_comb begin
+            if (flags_valid && clip_flags_q[l]) begin
+                flagged_level: assert (sample_q[10*l +: 10] == high_past
+                                       || sample_q[10*l +: 10] == low_past);
+            end
+        end
+    end
+
+    // ------------------------------------------------------------------
+    // Reachability
+    // ------------------------------------------------------------------
+
+    // The counter starts at any value, because 0xFFFFFFFD lies 2^30 cycles
+    // beyond reset. The flags added must have been checked against samples.
+    always_comb begin
+        if (past_valid && rst_n_past && !clear_past && flags_valid_past) begin
+            cover_four_at_fffffffd: cover (count_past == 32'hFFFF_FFFD && total_past == 3'd4
+                                           && clip_count == FULL);
+        end
+        if (past_valid && rst_n_past && clear_past && flags_valid_past) begin
+            cover_clear_with_four: cover (total_past == 3'd4 && count_past > 32'd4
+                                          && clip_count == 32'd4);
+        end
+    end
+
+endmodule
+
+bind cyclic_prefix clip_count_props u_clip_count_props (.*);
+
+`default_nettype wire
diff --git a/tests/clip_count/run.sh b/tests/clip_count/run.sh
new file mode 100755
index 0000000..5e02033
--- /dev/null
+++ b/tests/clip_count/run.sh
@@ -0,0 +1,179 @@
+#!/bin/sh
+# ==================================================================
+# run.sh   Clip counter proof and its mutant self-test
+# ==================================================================
+
+set -eu
+
+here=$(cd "$(dirname "$0")" && pwd)
+root=$(cd "$here/../.." && pwd)
+build=${BUILD_DIR:-build/tests/clip_count}
+limit=${PROOF_TIMEOUT:-600}
+
+self_test=0
+if [ "${1:-}" = "--self-test" ]; then
+    self_test=1
+fi
+
+# ------------------------------------------------------------------
+# Tools and inputs
+# ------------------------------------------------------------------
+
+for tool in sby yosys yosys-smtbmc z3 python3 timeout; do
+    if ! command -v "$tool" > /dev/null; then
+        echo "FAIL clip_count: $tool not found"
+        exit 1
+    fi
+done
+
+sources="rtl/cyclic_prefix.sv rtl/prefix_buffer.sv rtl/lib/clock_gate.sv rtl/macros/fakeregfile_64x64.sv"
+for file in $sources tests/clip_count/clip_count_props.sv tests/clip_count/clip_count.sby; do
+    if [ ! -f "$root/$file" ]; then
+        echo "FAIL clip_count: $file is missing"
+        exit 1
+    fi
+done
+
+cd "$root"
+mkdir -p "$build"
+build=$(cd "$build" && pwd)
+
+properties="reset_count reset_flags clear_load step no_wrap hold_full four_at_fffffffd low_limit flags flagged_level"
+covers="cover_four_at_fffffffd cover_clear_with_four"
+
+# Runs one task of the proof from the tree given and prints the status
+# of every property; the status stays UNKNOWN when sby gives none.
+run_task() {
+    tree=$1
+    task=$2
+    workdir=$3
+    status=0
+    (cd "$tree" && timeout "$limit" sby -f -d "$workdir" "$here/clip_count.sby" "$task") \
+        > "$workdir.log" 2>&1 || status=$?
+    if [ -d "$workdir" ]; then
+        sby --status "$workdir" > "$workdir.status" 2>&1 || true
+    else
+        : > "$workdir.status"
+    fi
+    return $status
+}
+
+# Prints the status of one property from a status listing, a property
+# of several lanes taking the first status that is not PASS
+property_status() {
+    awk -v name="$2" '
+        $1 ~ ("[.]" name "$") { if (state == "" || state == "PASS") state = $2 }
+        END { print state }' "$1"
+}
+
+# ------------------------------------------------------------------
+# Proof on the design
+# ------------------------------------------------------------------
+
+failures=0
+
+if [ $self_test -eq 0 ]; then
+    if run_task "$root" prove "$build/prove"; then
+        result=pass
+    else
+        result=fail
+    fi
+    for name in $properties; do
+        state=$(property_status "$build/prove.status" "$name")
+        if [ "$result" = pass ] && [ "$state" = PASS ]; then
+            echo "PASS clip_count $name: proved by k-induction"
+        else
+            echo "FAIL clip_count $name: ${state:-no status}, see $build/prove.log"
+            failures=$((failures + 1))
+        fi
+    done
+    grep -h "Assert failed\|Temporal induction failed\|ERROR" "$build/prove.log" | head -n 5 || true
+
+    if run_task "$root" cover "$build/cover"; then
+        result=pass
+    else
+        result=fail
+    fi
+    for name in $covers; do
+        state=$(property_status "$build/cover.status" "$name")
+        step=$(sed -n "s/.*reached cover statement .*$name .* step \([0-9]*\)$/\1/p" "$build/cover.log" | tail -n 1)
+        if [ "$result" = pass ] && [ "$state" = PASS ] && [ -n "$step" ]; then
+            echo "PASS clip_count $name: reached in step $step"
+        else
+            echo "FAIL clip_count $name: ${state:-no status}, see $build/cover.log"
+            failures=$((failures + 1))
+        fi
+    done
+fi
+
+# ------------------------------------------------------------------
+# Mutants of the counter, each must break its property
+# ------------------------------------------------------------------
+
+# Applies one literal edit to a copy of the sources and proves it;
+# the proof must fail on the property named.
+mutant() {
+    name=$1
+    expected=$2
+    original=$3
+    replacement=$4
+    tree="$build/mutants/$name"
+    rm -rf "$tree"
+    for file in $sources tests/clip_count/clip_count_props.sv; do
+        mkdir -p "$tree/$(dirname "$file")"
+        cp "$root/$file" "$tree/$file"
+    done
+    if ! python3 - "$tree/rtl/cyclic_prefix.sv" "$original" "$replacement" <<'PY'
+import sys
+path, original, replacement = sys.argv[1:]
+text = open(path).read()
+if text.count(original) != 1:
+    sys.exit(1)
+open(path, "w").write(text.replace(original, replacement))
+PY
+    then
+        echo "FAIL clip_count self-test $name: the RTL line to change was not found"
+        failures=$((failures + 1))
+        return
+    fi
+    if run_task "$tree" prove "$build/mutants/$name.prove"; then
+        echo "FAIL clip_count self-test $name: the mutant was proved"
+        failures=$((failures + 1))
+        return
+    fi
+    state=$(property_status "$build/mutants/$name.prove.status" "$expected")
+    if [ "$state" = FAIL ]; then
+        echo "PASS clip_count self-test $name: $expected fails"
+        grep -h "Assert failed" "$build/mutants/$name.prove.log" | sed 's/^SBY [0-9:]* \[[^]]*\] /    /' | head -n 3
+    else
+        echo "FAIL clip_count self-test $name: $expected is ${state:-without status}, see $build/mutants/$name.prove.log"
+        failures=$((failures + 1))
+    fi
+}
+
+if [ $self_test -eq 1 ]; then
+    mutant no_saturation step \
+        "end else if (clip_sum[32]) begin" \
+        "end else if (1'b0) begin"
+    mutant late_bound step \
+        "end else if (clip_sum[32]) begin" \
+        "end else if (clip_sum > 33'h1_0000_0000) begin"
+    mutant clear_to_zero clear_load \
+        "clip_count <= {29'd0, clip_new};" \
+        "clip_count <= 32'd0;"
+    mutant flags_ungated flags \
+        "clip_flags_q <= clip_valid_q && clip_active_q ? limited : 4'd0;" \
+        "clip_flags_q <= limited;"
+    mutant level_counted flags \
+        "assign limited[l] = sample > clip_high || sample < clip_low_q;" \
+        "assign limited[l] = sample >= clip_high || sample < clip_low_q;"
+    mutant high_unclipped flagged_level \
+        "assign clipped = sample > clip_high ? clip_high : sample < clip_low_q ? clip_low_q : sample;" \
+        "assign clipped = sample < clip_low_q ? clip_low_q : sample;"
+fi
+
+if [ $failures -ne 0 ]; then
+    echo "FAIL clip_count: $failures check(s) failed"
+    exit 1
+fi
+echo "PASS clip_count"
