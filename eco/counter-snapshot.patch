diff --git a/model/parser_model.py b/model/parser_model.py
index cba0067..4667118 100644
--- a/model/parser_model.py
+++ b/model/parser_model.py
@@ -295,11 +295,18 @@ class Counters:
     """
 
     def __init__(self):
+        self.ring_reset()
         self.reset()
 
+    def ring_reset(self):
+        """Ring reset, as the core domain sees it: the snapshots clear."""
+        self.snapshots = [0] * COUNTER_CLASSES
+
     def reset(self):
+        """Core reset: the counters clear, and each snapshot keeps the high
+        word of the last low-word read, so that a read split by the reset
+        gives one value."""
         self.values = [0] * COUNTER_CLASSES
-        self.snapshots = [0] * COUNTER_CLASSES
 
     def count(self, flags):
         for index, flag in enumerate(flags):
diff --git a/rtl/top/exception_counters.sv b/rtl/top/exception_counters.sv
index c759a3e..4d5d31c 100644
--- a/rtl/top/exception_counters.sv
+++ b/rtl/top/exception_counters.sv
@@ -1,14 +1,19 @@
 // Exception counters, 48 bits each, read and written through the ring
 // controller. Every counter and every snapshot sits behind its own clock gate,
-// which opens on an increment, a write or a load and also while the core reset
-// is asserted, so that the synchronous clear always sees a clock edge. A read
-// of a counter's low word copies its high word into the snapshot at the same
-// edge. A write wins over an increment at the same edge. A counter saturates
-// at 2^48 - 1: once every bit is set, an increment no longer opens its clock
-// gate, while a write, a load and the reset still do.
+// which opens on an increment, a write or a load and also while the reset
+// that clears it is asserted, so that the synchronous clear always sees a
+// clock edge. A read of a counter's low word copies its high word into the
+// snapshot at the same edge. The core reset clears the counters, and the
+// snapshots keep the high word of the last low-word read through it, so that
+// a read split by a core reset returns one value. Only the ring reset, as the
+// core domain sees it, clears the snapshots. A write wins over an increment at
+// the same edge. A counter saturates at 2^48 - 1: once every bit is set, an
+// increment no longer opens its clock gate, while a write, a load and the
+// reset still do.
 module exception_counters (
   input  logic        clk,
   input  logic        core_rst,
+  input  logic        ring_rst_core,
   input  logic        scan_en,
   input  logic [5:0]  count_increment,
   input  logic        counter_read,
@@ -61,13 +66,13 @@ module exception_counters (
     // Snapshot
     clock_gate u_snapshot_gate (
       .clk        (clk),
-      .enable     (snapshot_load || core_rst),
+      .enable     (snapshot_load || ring_rst_core),
       .test_enable(scan_en),
       .gated_clk  (snapshot_clk)
     );
 
     always_ff @(posedge snapshot_clk) begin
-      if (core_rst) begin
+      if (ring_rst_core) begin
         snapshot <= 16'd0;
       end else begin
         snapshot <= count[47:32];
diff --git a/rtl/top/parser.sv b/rtl/top/parser.sv
index b2ec359..d25305d 100644
--- a/rtl/top/parser.sv
+++ b/rtl/top/parser.sv
@@ -182,6 +182,7 @@ module parser (
   exception_counters u_counters (
     .clk               (clk),
     .core_rst          (core_rst),
+    .ring_rst_core     (ring_rst_core),
     .scan_en           (scan_en),
     .count_increment   (count_increment),
     .counter_read      (counter_read),
