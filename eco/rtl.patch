diff -ruN a/rtl/channel.sv b/rtl/channel.sv
--- a/rtl/channel.sv
+++ b/rtl/channel.sv
@@ -31,6 +31,8 @@
   output logic [31:0] events,
   output logic [31:0] lost,
   output logic [31:0] over_range,
+  output logic [31:0] real_time,
+  output logic [31:0] live_time,
   output logic        event_valid,
   output logic [15:0] event_energy,
   input  logic        event_pop,
@@ -294,6 +296,8 @@
   logic               count_event;
   logic               count_lost;
   logic               count_over_range;
+  logic               count_real;
+  logic               count_live;
   logic signed [22:0] adc_baseline;
   logic               bist_enable;
   logic               bist_write;
@@ -340,6 +344,8 @@
     .count_event                 (count_event),
     .count_lost                  (count_lost),
     .count_over_range            (count_over_range),
+    .count_real                  (count_real),
+    .count_live                  (count_live),
     .baseline                    (adc_baseline),
     .bist_enable                 (bist_enable),
     .bist_write                  (bist_write),
@@ -542,6 +548,28 @@
     .count        (over_range)
   );
 
+  count_crossing u_real_time (
+    .source_clk   (adc_clk),
+    .source_rst_n (adc_rst_n),
+    .increment    (count_real),
+    .target_clk   (core_clk_gated),
+    .target_rst_n (read_rst_n),
+    .count_rst_n  (core_chip_rst_n),
+    .clear        (clear_delayed),
+    .count        (real_time)
+  );
+
+  count_crossing u_live_time (
+    .source_clk   (adc_clk),
+    .source_rst_n (adc_rst_n),
+    .increment    (count_live),
+    .target_clk   (core_clk_gated),
+    .target_rst_n (read_rst_n),
+    .count_rst_n  (core_chip_rst_n),
+    .clear        (clear_delayed),
+    .count        (live_time)
+  );
+
   value_crossing #(
     .WIDTH (24)
   ) u_baseline (
diff -ruN a/rtl/chukar_core.sv b/rtl/chukar_core.sv
--- a/rtl/chukar_core.sv
+++ b/rtl/chukar_core.sv
@@ -84,6 +84,8 @@
   logic [CHANNELS-1:0][31:0]  events;
   logic [CHANNELS-1:0][31:0]  lost;
   logic [CHANNELS-1:0][31:0]  over_range;
+  logic [CHANNELS-1:0][31:0]  real_time;
+  logic [CHANNELS-1:0][31:0]  live_time;
 
   // Channel event FIFOs and gated core clocks
   logic [CHANNELS-1:0]        event_valid;
@@ -230,6 +232,8 @@
       .events                      (events[c]),
       .lost                        (lost[c]),
       .over_range                  (over_range[c]),
+      .real_time                   (real_time[c]),
+      .live_time                   (live_time[c]),
       .event_valid                 (event_valid[c]),
       .event_energy                (event_energy[c]),
       .event_pop                   (event_pop[c]),
@@ -477,6 +481,8 @@
     .events                      (events),
     .lost                        (lost),
     .over_range                  (over_range),
+    .real_time                   (real_time),
+    .live_time                   (live_time),
     .hist_enable                 (hist_enable),
     .gain                        (gain),
     .offset                      (offset),
diff -ruN a/rtl/chukar_pkg.sv b/rtl/chukar_pkg.sv
--- a/rtl/chukar_pkg.sv
+++ b/rtl/chukar_pkg.sv
@@ -56,6 +56,11 @@
   parameter logic [2:0] OFFSET_OUT_OF_RANGE = 3'd5;
   parameter logic [2:0] OFFSET_SKIPPED      = 3'd6;
 
+  // Channel time base at 0x70 + 2c
+  parameter logic [7:0] TIME_BASE          = 8'h70;
+  parameter logic       OFFSET_REAL_TIME   = 1'b0;
+  parameter logic       OFFSET_LIVE_TIME   = 1'b1;
+
   // Reset values
   parameter logic [7:0]  SHAPE_K_RESET                    = 8'd16;
   parameter logic [7:0]  SHAPE_M_RESET                    = 8'd8;
diff -ruN a/rtl/event_builder.sv b/rtl/event_builder.sv
--- a/rtl/event_builder.sv
+++ b/rtl/event_builder.sv
@@ -29,6 +29,8 @@
   output logic               count_pileup,
   output logic               count_event,
   output logic               count_lost,
+  output logic               count_real,
+  output logic               count_live,
   output logic               busy,
 
   output logic signed [22:0] baseline
@@ -163,6 +165,12 @@
   assign count_pileup = (sample_in & piled) | pileup_deferred;
   assign count_event = emit & ~event_full;
   assign count_lost = emit & event_full;
+
+  // Time base: every decided sample is real time; it is live unless it is
+  // still settling, holds a trigger, or lies within k + m - 1 samples after
+  // one, so that a trigger there would be rejected as a pile-up
+  assign count_real = sample_in;
+  assign count_live = sample_in & settled & ~trigger & (age_step >= rise_flat);
   assign busy = pileup_deferred;
 
 endmodule
diff -ruN a/rtl/reg_file.sv b/rtl/reg_file.sv
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -45,6 +45,8 @@
   input  logic [CHANNELS-1:0][31:0]  events,
   input  logic [CHANNELS-1:0][31:0]  lost,
   input  logic [CHANNELS-1:0][31:0]  over_range,
+  input  logic [CHANNELS-1:0][31:0]  real_time,
+  input  logic [CHANNELS-1:0][31:0]  live_time,
 
   // Back end
   output logic [CHANNELS-1:0]        hist_enable,
@@ -561,6 +563,8 @@
           OFFSET_SKIPPED:      register_value = skipped_count[c];
           default:             register_value = '0;
         endcase
+      if (register_index[7:1] == TIME_BASE[7:1] + 7'(c))
+        register_value = (register_index[0] == OFFSET_LIVE_TIME) ? live_time[c] : real_time[c];
     end
   end
 
diff -ruN a/rtl/shaper.sv b/rtl/shaper.sv
--- a/rtl/shaper.sv
+++ b/rtl/shaper.sv
@@ -35,6 +35,8 @@
   output logic               count_event,
   output logic               count_lost,
   output logic               count_over_range,
+  output logic               count_real,
+  output logic               count_live,
   output logic signed [22:0] baseline,
 
   // BIST of both delay lines
@@ -277,6 +279,8 @@
     .count_pileup   (count_pileup),
     .count_event    (count_event),
     .count_lost     (count_lost),
+    .count_real     (count_real),
+    .count_live     (count_live),
     .busy           (builder_busy),
     .baseline       (baseline)
   );
