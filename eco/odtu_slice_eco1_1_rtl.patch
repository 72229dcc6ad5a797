--- a/design.json
+++ b/design.json
@@ -16,6 +16,7 @@
     "rtl/odtu_rx.sv",
     "rtl/odtu_slice.sv",
     "rtl/odtu_slot_demux.sv",
+    "rtl/odtu_status_summary.sv",
     "rtl/odtu_sync.sv",
     "rtl/odtu_tpram_128x64.sv",
     "rtl/odtu_tpram_64x64.sv",
diff -ruN a/rtl/odtu_regs.sv b/rtl/odtu_regs.sv
--- a/rtl/odtu_regs.sv
+++ b/rtl/odtu_regs.sv
@@ -132,6 +132,22 @@
   logic [N_SLOT-1:0]        msi_alarm;
   logic [N_CHAN-1:0][31:0]  events;
 
+  // STATUS SUMMARY
+  logic [3:0]               summary;
+
+  odtu_status_summary #(
+    .N_CHAN (N_CHAN)
+  ) u_summary (
+    .slot_used        (cfg_slot_used),
+    .msi_alarm        (msi_alarm),
+    .msi_bad          (msi_bad),
+    .chan_enable      (cfg_chan_enable),
+    .gmp_sync         (gmp_sync),
+    .events           (events),
+    .align_loss_count (align_loss_count),
+    .summary          (summary)
+  );
+
   // READ SELECT
   logic [31:0]              read_value;
 
@@ -141,7 +157,7 @@
       GROUP_GLOBAL: begin
         case (index[2:0])
           3'd0:    read_value = ID_VALUE;
-          3'd1:    read_value = {period, 15'd0, aligned};
+          3'd1:    read_value = {period, 11'd0, summary, aligned};
           3'd2:    read_value = {16'd0, align_loss_count};
           3'd3:    read_value = {20'd0, loop_ki, 4'd0, loop_kp};
           default: read_value = {31'd0, cfg_error};
diff -ruN a/rtl/odtu_status_summary.sv b/rtl/odtu_status_summary.sv
--- a/rtl/odtu_status_summary.sv
+++ b/rtl/odtu_status_summary.sv
@@ -0,0 +1,23 @@
+// Summary of the alarm and event state that GLOBAL_STATUS returns in one read.
+module odtu_status_summary
+  import odtu_pkg::*;
+#(
+  parameter int N_CHAN = 40
+) (
+  input  logic [N_SLOT-1:0]        slot_used,
+  input  logic [N_SLOT-1:0]        msi_alarm,
+  input  logic [N_SLOT-1:0]        msi_bad,
+  input  logic [N_CHAN-1:0]        chan_enable,
+  input  logic [N_CHAN-1:0]        gmp_sync,
+  input  logic [N_CHAN-1:0][31:0]  events,
+  input  logic [15:0]              align_loss_count,
+  output logic [3:0]               summary           // GLOBAL_STATUS bits 4:1
+);
+
+  // A mismatch keeps its bit set after the alarm is cleared.
+  assign summary[0] = |(slot_used & (msi_alarm | msi_bad));
+  assign summary[1] = |(chan_enable & ~gmp_sync);
+  assign summary[2] = |events;
+  assign summary[3] = |align_loss_count;
+
+endmodule
