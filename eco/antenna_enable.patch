diff --git a/rtl/acq_cophase.sv b/rtl/acq_cophase.sv
index 45f73de..7b0b596 100644
--- a/rtl/acq_cophase.sv
+++ b/rtl/acq_cophase.sv
@@ -6,6 +6,11 @@
 // a search pass finds the strongest antenna and further passes shift R down to
 // 16 bits. Each of the three iterations then forms rho = R' w one antenna row
 // at a time on the same multipliers and turns every rho into a unit weight.
+//
+// A disabled antenna (antenna_enable, the mask of the fold being estimated) is
+// zeroed at the lag input, so its row and column of R are 0, it is never the
+// strongest antenna, and its weight is 0 after every iteration. The mask acts
+// on register outputs only, so that the change is a gate on each of them.
 module acq_cophase
   import acq_pkg::*;
 (
@@ -17,6 +22,7 @@ module acq_cophase
   input  logic [9:0]       lag_index,
   input  logic [3:0][31:0] lag_data,
   input  logic             corr_done,
+  input  logic [3:0]       antenna_enable,
   output logic             busy,
   output logic             done,
   output weight_t [3:0]    weight,
@@ -60,6 +66,15 @@ module acq_cophase
     end
   end
 
+  // a disabled antenna's lag is 0 as the matrix is built
+  complex16_t lag_enabled [4];
+
+  always_comb begin
+    for (int a = 0; a < 4; a++) begin
+      lag_enabled[a] = antenna_enable[a] ? lag[a] : '0;
+    end
+  end
+
   // phase sequencing
   phase_t     phase;
   phase_t     phase_next;
@@ -371,8 +386,8 @@ module acq_cophase
       conjugate = 1'b0;
       for (int s = 0; s < 5; s++) begin
         logic [1:0] other;
-        first_lag |= {32{slot[s]}} & lag[FIRST[10*u+2*s+:2]];
-        second_lag |= {32{slot[s]}} & lag[SECOND[10*u+2*s+:2]];
+        first_lag |= {32{slot[s]}} & lag_enabled[FIRST[10*u+2*s+:2]];
+        second_lag |= {32{slot[s]}} & lag_enabled[SECOND[10*u+2*s+:2]];
         other = (row == FIRST[10*u+2*s+:2]) ? SECOND[10*u+2*s+:2] : FIRST[10*u+2*s+:2];
         if (row == FIRST[10*u+2*s+:2] || row == SECOND[10*u+2*s+:2]) begin
           in_row |= slot[s];
@@ -487,6 +502,18 @@ module acq_cophase
     end
   end
 
+  // A disabled antenna's energy is 0, so a largest energy above 0 belongs to an
+  // enabled antenna and the search's choice stands. When the largest is 0, the
+  // strongest is the lowest enabled antenna, or 0 when none is enabled.
+  logic       maximum_zero;
+  logic [1:0] lowest_enabled;
+  logic [1:0] best_enabled;
+
+  assign maximum_zero = maximum == '0;
+  assign lowest_enabled[0] = ~antenna_enable[0] & (antenna_enable[1] | ~antenna_enable[2] & antenna_enable[3]);
+  assign lowest_enabled[1] = ~antenna_enable[0] & ~antenna_enable[1] & (antenna_enable[2] | antenna_enable[3]);
+  assign best_enabled = maximum_zero ? lowest_enabled : best;
+
   always_ff @(posedge clk) begin
     if (reset || pass_start) begin
       scale_needed <= 1'b0;
@@ -570,8 +597,16 @@ module acq_cophase
   );
 
   // New weights queue up here until the iteration ends. The first set puts
-  // 1.0 on the strongest antenna.
+  // 1.0 on the strongest antenna. A disabled antenna's new weight is 0, since
+  // unit(0, 0) is 1.0.
   weight_t next [4];
+  weight_t next_enabled [4];
+
+  always_comb begin
+    for (int a = 0; a < 4; a++) begin
+      next_enabled[a] = antenna_enable[a] ? next[a] : '0;
+    end
+  end
 
   always_ff @(posedge queue_clock) begin
     next[3] <= unit_weight;
@@ -583,12 +618,12 @@ module acq_cophase
   always_ff @(posedge current_clock) begin
     for (int a = 0; a < 4; a++) begin
       if (phase == PHASE_LOAD) begin
-        current[a].i <= (best == 2'(a)) ? 12'd2047 : 12'd0;
+        current[a].i <= (best_enabled == 2'(a)) ? 12'd2047 : 12'd0;
         current[a].q <= '0;
         current_conjugate[a] <= '0;
       end else begin
-        current[a] <= next[a];
-        current_conjugate[a] <= -next[a].q;
+        current[a] <= next_enabled[a];
+        current_conjugate[a] <= -next_enabled[a].q;
       end
     end
   end
@@ -607,7 +642,7 @@ module acq_cophase
       for (int a = 0; a < 4; a++) begin
         weight[a] <= current[a];
       end
-      strongest <= best;
+      strongest <= best_enabled;
     end
   end
 
diff --git a/rtl/acq_fold_ctrl.sv b/rtl/acq_fold_ctrl.sv
index b47b054..1ddc9af 100644
--- a/rtl/acq_fold_ctrl.sv
+++ b/rtl/acq_fold_ctrl.sv
@@ -71,6 +71,7 @@ module acq_fold_ctrl
 
   always_ff @(posedge clk) begin
     if (config_take) begin
+      active.antenna_enable <= config_pending.antenna_enable;
       active.trim <= config_pending.trim;
       active.code <= config_pending.code;
       active.detect <= config_pending.detect;
diff --git a/rtl/acq_pkg.sv b/rtl/acq_pkg.sv
index 29cfba3..04984f3 100644
--- a/rtl/acq_pkg.sv
+++ b/rtl/acq_pkg.sv
@@ -25,7 +25,9 @@ package acq_pkg;
   } detect_config_t;
 
   // one configuration as the core takes it; chip k of the code is code[2k+1:2k]
+  // The antenna mask comes first, so that every other field keeps the bit index it had before the mask.
   typedef struct packed {
+    logic [3:0]      antenna_enable;
     logic            enable;
     trim_t [3:0]     trim;
     logic [253:0]    code;
diff --git a/rtl/acq_regs.sv b/rtl/acq_regs.sv
index 37d2a97..01e0f86 100644
--- a/rtl/acq_regs.sv
+++ b/rtl/acq_regs.sv
@@ -46,12 +46,13 @@ module acq_regs
   localparam logic [9:0] WORD_ABORT_COUNT  = 10'h029;
   localparam logic [9:0] WORD_DROP_COUNT   = 10'h02A;
 
-  localparam logic [31:0] ID_VALUE = 32'h41435101;
+  // block code "ACQ" and the register interface's revision
+  localparam logic [31:0] ID_VALUE = 32'h41435102;
 
   // peak threshold 0x40, window 32, scale 6.0, guard 2, train 2 (T = 8)
   localparam detect_config_t DETECT_DEFAULT = {16'h0040, 7'd32, 8'd48, 3'd2, 2'd2};
 
-  localparam acq_config_t CONFIG_DEFAULT = {1'b0, 48'h0, 254'h0, DETECT_DEFAULT};
+  localparam acq_config_t CONFIG_DEFAULT = {4'b1111, 1'b0, 48'h0, 254'h0, DETECT_DEFAULT};
 
   function automatic logic config_word(input logic [9:0] word);
     return (word == WORD_CTRL)
@@ -113,6 +114,7 @@ module acq_regs
     if (write_commit) begin
       if (write_word == WORD_CTRL) begin
         config_next.enable = hwdata[0];
+        config_next.antenna_enable = hwdata[7:4];
       end
 
       if (write_word == WORD_CFAR) begin
@@ -270,6 +272,7 @@ module acq_regs
 
     if (read_word == WORD_CTRL) begin
       read_value[0] = config_next.enable;
+      read_value[7:4] = config_next.antenna_enable;
     end
 
     if (read_word == WORD_STATUS) begin
diff --git a/rtl/lishui_acq.sv b/rtl/lishui_acq.sv
index b6f4193..b2a787e 100644
--- a/rtl/lishui_acq.sv
+++ b/rtl/lishui_acq.sv
@@ -297,6 +297,7 @@ module lishui_acq
     .lag_index   (lag_index),
     .lag_data    (lag_data),
     .corr_done   (corr_done),
+    .antenna_enable (config_process.antenna_enable),
     .busy        (estimate_busy),
     .done        (estimate_done),
     .weight      (weight),
