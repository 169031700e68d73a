diff --git a/rtl/top/exception_counters.sv b/rtl/top/exception_counters.sv
index 14093b3..c759a3e 100644
--- a/rtl/top/exception_counters.sv
+++ b/rtl/top/exception_counters.sv
@@ -3,7 +3,9 @@
 // which opens on an increment, a write or a load and also while the core reset
 // is asserted, so that the synchronous clear always sees a clock edge. A read
 // of a counter's low word copies its high word into the snapshot at the same
-// edge. A write wins over an increment at the same edge.
+// edge. A write wins over an increment at the same edge. A counter saturates
+// at 2^48 - 1: once every bit is set, an increment no longer opens its clock
+// gate, while a write, a load and the reset still do.
 module exception_counters (
   input  logic        clk,
   input  logic        core_rst,
@@ -29,15 +31,17 @@ module exception_counters (
     logic        snapshot_load;
     logic        low_write;
     logic        high_write;
+    logic        saturated;
 
     assign snapshot_load = counter_read && counter_select == 4'(2 * counter);
     assign low_write     = counter_write && counter_select == 4'(2 * counter);
     assign high_write    = counter_write && counter_select == 4'(2 * counter + 1);
+    assign saturated     = &count;
 
     // Counter
     clock_gate u_count_gate (
       .clk        (clk),
-      .enable     (count_increment[counter] || low_write || high_write || core_rst),
+      .enable     ((count_increment[counter] && !saturated) || low_write || high_write || core_rst),
       .test_enable(scan_en),
       .gated_clk  (count_clk)
     );
