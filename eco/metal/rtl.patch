diff -ruN a/rtl/channel.sv b/rtl/channel.sv
--- a/rtl/channel.sv
+++ b/rtl/channel.sv
@@ -206,6 +206,19 @@
     .q     (adc_threshold_toggle)
   );
 
+  // acq_gate two periods after the synchronizer, on the ungated root.
+  // A run started with the gate closed sees its first gated edge just as
+  // this rises, and one started with the gate still open waits for it.
+  logic [1:0] adc_acq_gate_late;
+
+  always_ff @(posedge adc_dco or negedge adc_chip_rst_n) begin
+    if (!adc_chip_rst_n) begin
+      adc_acq_gate_late <= '0;
+    end else begin
+      adc_acq_gate_late <= {adc_acq_gate_late[0], adc_acq_gate};
+    end
+  end
+
   // The gate stays open until the shaper has dropped every macro enable and
   // the crossings have settled, and while the BIST engine is active.
   assign adc_open_request = adc_bist
@@ -325,6 +338,7 @@
     .clk                         (adc_clk),
     .rst_n                       (adc_rst_n),
     .acquire                     (acquire),
+    .acquire_late                (adc_acq_gate_late[1]),
     .reload                      (restart_request),
     .busy                        (shaper_busy),
     .macro_active                (macro_active),
diff -ruN a/rtl/chukar_pkg.sv b/rtl/chukar_pkg.sv
--- a/rtl/chukar_pkg.sv
+++ b/rtl/chukar_pkg.sv
@@ -10,8 +10,8 @@
   parameter int BIST_ENGINES = 5;
 
   // Identification
-  parameter logic [31:0] CHIP_ID     = 32'h43484B01;
-  parameter logic [31:0] JTAG_IDCODE = 32'h1C4D0001;
+  parameter logic [31:0] CHIP_ID     = 32'h43484B02;
+  parameter logic [31:0] JTAG_IDCODE = 32'h2C4D0001;
 
   // SPI commands
   parameter logic [7:0] SPI_WRITE = 8'h02;
diff -ruN a/rtl/shaper.sv b/rtl/shaper.sv
--- a/rtl/shaper.sv
+++ b/rtl/shaper.sv
@@ -8,6 +8,7 @@
 
   // Run control
   input  logic               acquire,
+  input  logic               acquire_late,
   input  logic               reload,
   output logic               busy,
   output logic               macro_active,
@@ -73,8 +74,10 @@
   logic [8:0] index_step;
 
   // A restart takes no sample and clears the filters on its edge, so the
-  // first sample taken after it has index 0.
-  assign take_next = acquire & acquiring & ~reload;
+  // first sample taken after it has index 0. A run's first sample also
+  // waits for acquire_late, so that it is the same whether or not the
+  // root gate was still open when the run began.
+  assign take_next = acquire & acquire_late & acquiring & ~reload;
   assign index = restart ? 9'd0 : next_index;
   assign index_step = (index == '1) ? index : index + 9'd1;
 
