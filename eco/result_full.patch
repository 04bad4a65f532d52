diff --git a/rtl/acq_detect.sv b/rtl/acq_detect.sv
index 1af6d2f..4011c4f 100644
--- a/rtl/acq_detect.sv
+++ b/rtl/acq_detect.sv
@@ -22,7 +22,8 @@ module acq_detect
   output result_t           last_result,
   output logic              result_seen,
   output logic [15:0]       result_count,
-  output logic [15:0]       drop_count
+  output logic [15:0]       drop_count,
+  output logic              spare_valid
 );
 
   localparam int PAIRS = LAGS / 2;
@@ -701,8 +702,10 @@ module acq_detect
   // Two-entry result buffer
   // res_data is the head entry and spare_data the second one. A result that
   // arrives in the cycle a transfer frees an entry is kept.
+  // spare_valid leaves as a port of its own name, because synthesis names a
+  // register after the output port that it drives, and the layout of the
+  // metal-only change needs the register's release 1.5 name.
   logic transfer;
-  logic spare_valid;
   logic [47:0] spare_data;
   logic drop;
   logic dropped;
diff --git a/rtl/acq_pkg.sv b/rtl/acq_pkg.sv
index 29adb58..c4b5101 100644
--- a/rtl/acq_pkg.sv
+++ b/rtl/acq_pkg.sv
@@ -57,7 +57,9 @@ package acq_pkg;
   } result_t;
 
   // core state copied to the register side
+  // The full flag is the top field, so the other fields keep the bit indices, and the flop names, of release 1.5.
   typedef struct packed {
+    logic          result_full;
     logic          enabled;
     logic          busy;
     logic [15:0]   abort_count;
diff --git a/rtl/acq_regs.sv b/rtl/acq_regs.sv
index 01e0f86..5a98ef9 100644
--- a/rtl/acq_regs.sv
+++ b/rtl/acq_regs.sv
@@ -47,7 +47,7 @@ module acq_regs
   localparam logic [9:0] WORD_DROP_COUNT   = 10'h02A;
 
   // block code "ACQ" and the register interface's revision
-  localparam logic [31:0] ID_VALUE = 32'h41435102;
+  localparam logic [31:0] ID_VALUE = 32'h41435103;
 
   // peak threshold 0x40, window 32, scale 6.0, guard 2, train 2 (T = 8)
   localparam detect_config_t DETECT_DEFAULT = {16'h0040, 7'd32, 8'd48, 3'd2, 2'd2};
@@ -280,6 +280,7 @@ module acq_regs
       read_value[1] = status_registers.busy;
       read_value[2] = config_busy;
       read_value[3] = bus_core_reset;
+      read_value[4] = status_registers.result_full;
     end
 
     if (read_word == WORD_CFAR) begin
diff --git a/rtl/lishui_acq.sv b/rtl/lishui_acq.sv
index b2a787e..291c7a7 100644
--- a/rtl/lishui_acq.sv
+++ b/rtl/lishui_acq.sv
@@ -312,6 +312,7 @@ module lishui_acq
   logic        result_seen;
   logic [15:0] result_count;
   logic [15:0] drop_count;
+  logic        result_full;
 
   acq_detect u_detect (
     .clk            (core_clock),
@@ -331,7 +332,8 @@ module lishui_acq
     .last_result    (last_result),
     .result_seen    (result_seen),
     .result_count   (result_count),
-    .drop_count     (drop_count)
+    .drop_count     (drop_count),
+    .spare_valid    (result_full)
   );
 
   assign process_busy = corr_busy | estimate_busy | detect_busy;
@@ -351,6 +353,7 @@ module lishui_acq
   // registers and status
   acq_status_t status;
 
+  assign status.result_full = result_full;
   assign status.enabled = acq_enabled;
   assign status.busy = process_busy;
   assign status.abort_count = abort_count;
