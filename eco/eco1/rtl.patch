diff -ruN a/rtl/aon/ahb_regs.sv b/rtl/aon/ahb_regs.sv
--- a/rtl/aon/ahb_regs.sv	2026-12-26 12:00:14.832312819 +0000
+++ b/rtl/aon/ahb_regs.sv	2026-12-26 12:00:15.013580584 +0000
@@ -32,6 +32,7 @@
   output logic        snapshot_toggle,
   output logic [10:0] start_width,
   output logic [20:0] start_height,
+  output logic        start_cache_off,
 
   input  logic [13:0] engine_bist_fail,
   input  logic [15:0] snap_search_max,
@@ -52,6 +53,7 @@
   localparam logic [9:0] ADDR_IMAGE_HEIGHT      = 10'h004;
   localparam logic [9:0] ADDR_BIST_FAIL         = 10'h005;
   localparam logic [9:0] ADDR_PARAMETERS        = 10'h006;
+  localparam logic [9:0] ADDR_CONFIG            = 10'h007;
   localparam logic [9:0] ADDR_SEARCH_MAX_CYCLES = 10'h008;
   localparam logic [9:0] ADDR_SEARCHED          = 10'h009;
   localparam logic [9:0] ADDR_WINDOW_READS      = 10'h00A;
@@ -70,6 +72,8 @@
 
   logic [10:0] image_width;
   logic [20:0] image_height;
+  logic        config_write;
+  logic        cache_off;
   logic [31:0] pixel_count;
   logic        size_ok;
 
@@ -169,6 +173,18 @@
     end
   end
 
+  // Write CONFIG
+  // The bit has no gated bank of its own, so it holds on the free-running clock.
+  assign config_write = data_valid && data_write && (data_addr == ADDR_CONFIG);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      cache_off <= 1'b0;
+    end else if (config_write) begin
+      cache_off <= ahb_hwdata[0];
+    end
+  end
+
   // Check the image size
   assign pixel_count = image_width * image_height;
   assign size_ok     = (image_width != 11'd0) && (image_width <= 11'd1024) && (image_height != 21'd0) && (pixel_count < 32'h0020_0000);
@@ -325,11 +341,13 @@
 
   always_ff @(posedge start_clk) begin
     if (!rst_n) begin
-      start_width  <= '0;
-      start_height <= '0;
+      start_width     <= '0;
+      start_height    <= '0;
+      start_cache_off <= 1'b0;
     end else if (start_accept) begin
-      start_width  <= image_width;
-      start_height <= image_height;
+      start_width     <= image_width;
+      start_height    <= image_height;
+      start_cache_off <= cache_off;
     end
   end
 
@@ -396,6 +414,7 @@
         ADDR_IMAGE_HEIGHT:      ahb_hrdata = {11'd0, image_height};
         ADDR_BIST_FAIL:         ahb_hrdata = {18'd0, bist_fail};
         ADDR_PARAMETERS:        ahb_hrdata = 32'(MULTIPLIER_CANDIDATES);
+        ADDR_CONFIG:            ahb_hrdata = {31'd0, cache_off};
         ADDR_SEARCH_MAX_CYCLES,
         ADDR_SEARCHED,
         ADDR_WINDOW_READS,
diff -ruN a/rtl/aon/aon.sv b/rtl/aon/aon.sv
--- a/rtl/aon/aon.sv	2026-12-26 12:00:14.832382350 +0000
+++ b/rtl/aon/aon.sv	2026-12-26 12:00:15.014126626 +0000
@@ -47,6 +47,7 @@
   output logic         snapshot_toggle,
   output logic [10:0]  start_width,
   output logic [20:0]  start_height,
+  output logic         start_cache_off,
 
   input  logic         sw_engine_ready,
   input  logic         sw_engine_idle,
@@ -320,6 +321,7 @@
     .snapshot_toggle     (snapshot_toggle),
     .start_width         (start_width),
     .start_height        (start_height),
+    .start_cache_off     (start_cache_off),
     .engine_bist_fail    (bist_fail),
     .snap_search_max     (snap_search_max),
     .snap_searched       (snap_searched),
diff -ruN a/rtl/back/back_end.sv b/rtl/back/back_end.sv
--- a/rtl/back/back_end.sv	2026-12-26 12:00:14.832572235 +0000
+++ b/rtl/back/back_end.sv	2026-12-26 12:00:21.324764600 +0000
@@ -6,6 +6,7 @@
   input  logic         scan_en,
   input  logic         reset_window,
   input  logic [10:0]  cfg_width,
+  input  logic         cfg_cache_off,
   input  logic         image_start,
   input  logic         drain,
   input  logic         cmd_valid,
@@ -107,6 +108,7 @@
     .scan_en                (scan_en),
     .reset_window           (reset_window),
     .cfg_width              (cfg_width),
+    .cache_off              (cfg_cache_off),
     .image_start            (image_start),
     .drain                  (drain),
     .cmd_valid              (cmd_valid),
diff -ruN a/rtl/back/token_emitter.sv b/rtl/back/token_emitter.sv
--- a/rtl/back/token_emitter.sv	2026-12-26 12:00:14.833013661 +0000
+++ b/rtl/back/token_emitter.sv	2026-12-26 12:00:26.272797880 +0000
@@ -6,6 +6,7 @@
   input  logic        scan_en,
   input  logic        reset_window,
   input  logic [10:0] cfg_width,
+  input  logic        cache_off,
   input  logic        image_start,
   input  logic        drain,
   input  logic        cmd_valid,
@@ -376,6 +377,7 @@
   end
 
   // Compare with the cache entry
+  // With CACHE_OFF set, no position hits, so a hit pixel goes out as a literal.
   always_ff @(posedge clk) begin
     if (!rst_n || image_start) begin
       s5_valid <= 1'b0;
@@ -391,7 +393,7 @@
       s5_length <= s4_length;
       s5_length_symbol <= s4_length_symbol;
       s5_index <= s4_index;
-      s5_hit <= s4_entry == s4_pixel;
+      s5_hit <= s4_entry == s4_pixel && !cache_off;
       s5_code <= s4_code;
       s5_code_symbol <= s4_code_symbol;
     end
diff -ruN a/rtl/control/engine_control.sv b/rtl/control/engine_control.sv
--- a/rtl/control/engine_control.sv	2026-12-26 12:00:14.833158322 +0000
+++ b/rtl/control/engine_control.sv	2026-12-26 12:00:21.324232194 +0000
@@ -13,6 +13,7 @@
   input  logic        drain_request,
   input  logic [10:0] start_width,
   input  logic [20:0] start_height,
+  input  logic        start_cache_off,
 
   output logic        engine_ready,
   output logic        engine_idle,
@@ -30,6 +31,7 @@
 
   output logic [10:0] cfg_width,
   output logic [20:0] cfg_height,
+  output logic        cfg_cache_off,
   output logic        image_start,
   output logic        drain,
   input  logic        front_busy,
@@ -155,11 +157,13 @@
 
   always_ff @(posedge size_clk) begin
     if (!rst_n) begin
-      cfg_width  <= '0;
-      cfg_height <= '0;
+      cfg_width     <= '0;
+      cfg_height    <= '0;
+      cfg_cache_off <= 1'b0;
     end else begin
-      cfg_width  <= start_width;
-      cfg_height <= start_height;
+      cfg_width     <= start_width;
+      cfg_height    <= start_height;
+      cfg_cache_off <= start_cache_off;
     end
   end
 
diff -ruN a/rtl/core.sv b/rtl/core.sv
--- a/rtl/core.sv	2026-12-26 12:00:14.833316438 +0000
+++ b/rtl/core.sv	2026-12-26 12:00:21.323182870 +0000
@@ -26,6 +26,7 @@
   input  logic         snapshot_toggle,
   input  logic [10:0]  start_width,
   input  logic [20:0]  start_height,
+  input  logic         start_cache_off,
 
   output logic         engine_ready,
   output logic         engine_idle,
@@ -61,6 +62,7 @@
 
   logic [10:0]  cfg_width;
   logic [20:0]  cfg_height;
+  logic         cfg_cache_off;
   logic         image_start;
   logic         drain;
   logic         front_busy;
@@ -638,6 +640,7 @@
     .reset_window    (reset_window),
     .clock_request   (back_clock_request),
     .cfg_width       (cfg_width),
+    .cfg_cache_off   (cfg_cache_off),
     .image_start     (image_start),
     .drain           (drain),
     .cmd_valid       (cmd_valid),
@@ -702,6 +705,7 @@
     .drain_request        (drain_request),
     .start_width          (start_width),
     .start_height         (start_height),
+    .start_cache_off      (start_cache_off),
     .engine_ready         (engine_ready),
     .engine_idle          (engine_idle),
     .done_toggle          (done_toggle),
@@ -717,6 +721,7 @@
     .snap_bist_cycles     (snap_bist_cycles),
     .cfg_width            (cfg_width),
     .cfg_height           (cfg_height),
+    .cfg_cache_off        (cfg_cache_off),
     .image_start          (image_start),
     .drain                (drain),
     .front_busy           (front_busy),
diff -ruN a/rtl/match_engine.sv b/rtl/match_engine.sv
--- a/rtl/match_engine.sv	2026-12-26 12:00:14.834383005 +0000
+++ b/rtl/match_engine.sv	2026-12-26 12:00:15.015020880 +0000
@@ -57,6 +57,7 @@
   logic         snapshot_toggle;
   logic [10:0]  start_width;
   logic [20:0]  start_height;
+  logic         start_cache_off;
 
   logic         engine_ready;
   logic         engine_idle;
@@ -99,6 +100,7 @@
     .snapshot_toggle      (snapshot_toggle),
     .start_width          (start_width),
     .start_height         (start_height),
+    .start_cache_off      (start_cache_off),
     .engine_ready         (engine_ready),
     .engine_idle          (engine_idle),
     .done_toggle          (done_toggle),
@@ -158,6 +160,7 @@
     .snapshot_toggle         (snapshot_toggle),
     .start_width             (start_width),
     .start_height            (start_height),
+    .start_cache_off         (start_cache_off),
     .sw_engine_ready         (engine_ready),
     .sw_engine_idle          (engine_idle),
     .sw_done_toggle          (done_toggle),
