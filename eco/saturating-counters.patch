Release 1.1: the exception counters saturate at 2^48 - 1 (interface specification,
section Exception counters), with the model and the top bench that test it.

diff --git a/model/parser_model.py b/model/parser_model.py
index 5d973d6..66a982f 100644
--- a/model/parser_model.py
+++ b/model/parser_model.py
@@ -14,7 +14,8 @@ API used by the benches and the case generator:
 * ``Parser(tables, start_state, start_offset).process(window, meta)`` returns
   ``(res_vector, flags)``, where ``flags`` has one boolean per counter class
   (index 0 is every packet). ``trace()`` gives every stage's output.
-* ``Counters`` holds the six 48-bit counters with the snapshot read.
+* ``Counters`` holds the six 48-bit counters, which saturate at 2^48 - 1,
+  with the snapshot read and the presets written through the ring.
 * ``TileRegisters`` and ``TopRegisters`` model the ring registers of a node
   with every transfer complete (no timing, so no busy status).
 * ``ring_header()`` and ``table_ring_words()`` build ring words; the latter
@@ -43,6 +44,7 @@ COUNTER_BEYOND_WINDOW = 4
 COUNTER_UNFINISHED = 5
 COUNTER_CLASSES = 6
 COUNTER_BITS = 48
+COUNTER_MAX = (1 << COUNTER_BITS) - 1
 
 # Ring control field
 CTL_IDLE = 0
@@ -262,7 +264,16 @@ class Parser:
 
 
 class Counters:
-    """Exception counters with the snapshot taken by a low-word read."""
+    """Exception counters with the snapshot taken by a low-word read.
+
+    From release 1.1 a counter saturates: once it holds ``COUNTER_MAX`` it
+    keeps that value while packets go on arriving, until ``reset()`` clears it
+    or a write of either word presets it. ``edge()`` gives one clock edge with
+    its reads, writes and counted packet in the order the specification
+    defines: a read returns the value before the edge's count, and a write at
+    the edge stands, the packet counted at that edge being lost for that
+    counter.
+    """
 
     def __init__(self):
         self.reset()
@@ -274,7 +285,7 @@ class Counters:
     def count(self, flags):
         for index, flag in enumerate(flags):
             if flag:
-                self.values[index] = (self.values[index] + 1) % (1 << COUNTER_BITS)
+                self.values[index] = min(self.values[index] + 1, COUNTER_MAX)
 
     def read_low(self, index):
         self.snapshots[index] = self.values[index] >> 32
@@ -283,6 +294,32 @@ class Counters:
     def read_high(self, index):
         return self.snapshots[index]
 
+    def write_low(self, index, data):
+        self.values[index] = self.values[index] & ~0xFFFFFFFF & COUNTER_MAX | data & 0xFFFFFFFF
+
+    def write_high(self, index, data):
+        self.values[index] = (data & 0xFFFF) << 32 | self.values[index] & 0xFFFFFFFF
+
+    def edge(self, flags=None, read=None, write=None):
+        """One clock edge. ``read`` is ``(index, high)``, ``write`` is
+        ``(index, high, data)``; returns the read data, or None."""
+        data = None
+        if read is not None:
+            index, high = read
+            data = self.read_high(index) if high else self.read_low(index)
+        written = self.values[write[0]] if write is not None else None
+        if flags is not None:
+            self.count(flags)
+        if write is not None:
+            index, high, value = write
+            # the written word stands and the other keeps its value before the edge
+            self.values[index] = written
+            if high:
+                self.write_high(index, value)
+            else:
+                self.write_low(index, value)
+        return data
+
 
 class TileRegisters:
     """Ring registers of one tile with every transfer complete.
@@ -355,6 +392,13 @@ class TopRegisters:
         if address == ADDR_START_OFFSET:
             self.start_offset = data & 0x1F
             return STATUS_DONE
+        if ADDR_COUNTER <= address < ADDR_COUNTER + 2 * COUNTER_CLASSES:
+            index, high = divmod(address - ADDR_COUNTER, 2)
+            if high:
+                self.counters.write_high(index, data)
+            else:
+                self.counters.write_low(index, data)
+            return STATUS_DONE
         return STATUS_BAD
 
     def read(self, address):
diff --git a/model/test_model.py b/model/test_model.py
index 6085b2d..220bd03 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -6,12 +6,14 @@ import pytest
 
 import packets
 import program
-from parser_model import (ADDR_COMMIT, COUNTER_BEYOND_PACKET, COUNTER_BEYOND_WINDOW,
-                          COUNTER_CLAMP, COUNTER_MISS, COUNTER_PACKETS,
+from parser_model import (ADDR_COMMIT, ADDR_COUNTER, COUNTER_BEYOND_PACKET,
+                          COUNTER_BEYOND_WINDOW, COUNTER_CLAMP, COUNTER_CLASSES,
+                          COUNTER_MAX, COUNTER_MISS, COUNTER_PACKETS,
                           COUNTER_UNFINISHED, Counters, CTL_DATA, CTL_HEADER,
                           Entry, INVALID_ENTRY, MODE_FIELD,
                           MODE_FLAG_COUNT, OP_WRITE, STATUS_BAD,
                           STATUS_DONE, STATUS_RESTART, Stage, TileRegisters,
+                          TopRegisters,
                           split_header, table_ring_words)
 
 STATE = 0x21
@@ -351,9 +353,6 @@ def test_counter_snapshot():
     assert counters.read_high(2) == 5
     assert counters.read_low(2) == 0
     assert counters.read_high(2) == 6
-    counters.values[0] = (1 << 48) - 1
-    counters.count([True] + [False] * 5)
-    assert counters.read_low(0) == 0 and counters.read_high(0) == 0
 
 
 def test_counter_classes():
@@ -363,3 +362,150 @@ def test_counter_classes():
     counters = Counters()
     counters.count(flags)
     assert counters.values == [1] * 6
+
+
+# Saturation from release 1.1
+
+def only(index):
+    return [position == index for position in range(COUNTER_CLASSES)]
+
+
+def read_value(counters, index):
+    low = counters.read_low(index)
+    return counters.read_high(index) << 32 | low
+
+
+def test_counter_max_is_all_ones():
+    assert COUNTER_MAX == 0xFFFF_FFFF_FFFF == (1 << 48) - 1
+
+
+@pytest.mark.parametrize("index", range(COUNTER_CLASSES))
+def test_each_counter_saturates_and_holds(index):
+    counters = Counters()
+    counters.values[index] = COUNTER_MAX - 2
+    for expected in (COUNTER_MAX - 1, COUNTER_MAX, COUNTER_MAX, COUNTER_MAX):
+        counters.count(only(index))
+        assert counters.values[index] == expected
+    assert counters.read_low(index) == 0xFFFFFFFF
+    assert counters.read_high(index) == 0xFFFF
+    # the other counters did not move
+    assert [value for position, value in enumerate(counters.values) if position != index] == [0] * 5
+
+
+def test_packet_of_every_class_past_the_limit():
+    counters = Counters()
+    counters.values = [COUNTER_MAX - 2] * COUNTER_CLASSES
+    for _ in range(10):
+        counters.count([True] * COUNTER_CLASSES)
+    assert counters.values == [COUNTER_MAX] * COUNTER_CLASSES
+    assert [read_value(counters, index) for index in range(COUNTER_CLASSES)] == [COUNTER_MAX] * 6
+
+
+def test_two_counters_saturate_at_the_same_edge():
+    counters = Counters()
+    counters.values = [COUNTER_MAX - 1, 7, COUNTER_MAX - 1, COUNTER_MAX - 1, 0, COUNTER_MAX - 1]
+    counters.count([True, False, True, False, False, False])
+    assert counters.values == [COUNTER_MAX, 7, COUNTER_MAX, COUNTER_MAX - 1, 0, COUNTER_MAX - 1]
+    counters.count([True, True, True, True, False, False])
+    assert counters.values == [COUNTER_MAX, 8, COUNTER_MAX, COUNTER_MAX, 0, COUNTER_MAX - 1]
+
+
+def test_low_word_preset_of_saturated_counter_counts_again():
+    registers = TopRegisters()
+    counters = registers.counters
+    counters.values[3] = COUNTER_MAX
+    assert registers.write(ADDR_COUNTER + 6, 0xFFFFFFF0) == STATUS_DONE
+    assert counters.values[3] == 0xFFFF_FFFF_FFF0
+    for _ in range(5):
+        counters.count(only(3))
+    assert read_value(counters, 3) == 0xFFFF_FFFF_FFF5
+    for _ in range(20):
+        counters.count(only(3))
+    assert read_value(counters, 3) == COUNTER_MAX
+
+
+def test_high_word_preset_of_saturated_counter_counts_across_the_carry():
+    registers = TopRegisters()
+    counters = registers.counters
+    counters.values[0] = COUNTER_MAX
+    assert registers.write(ADDR_COUNTER + 1, 0x7FFF) == STATUS_DONE
+    assert counters.values[0] == 0x7FFF_FFFF_FFFF
+    counters.count(only(0))
+    assert counters.values[0] == 0x8000_0000_0000
+    counters.count(only(0))
+    assert read_value(counters, 0) == 0x8000_0000_0001
+
+
+def test_preset_of_both_words_counts_from_the_preset():
+    registers = TopRegisters()
+    counters = registers.counters
+    counters.values[5] = COUNTER_MAX
+    registers.write(ADDR_COUNTER + 11, 0)
+    registers.write(ADDR_COUNTER + 10, 16)
+    counters.count(only(5))
+    assert read_value(counters, 5) == 17
+    # the bits above 47 of a high-word write are not stored
+    registers.write(ADDR_COUNTER + 11, 0xABCD_FFFF)
+    registers.write(ADDR_COUNTER + 10, 0xFFFF_FFFE)
+    counters.count(only(5))
+    counters.count(only(5))
+    assert counters.values[5] == COUNTER_MAX
+    assert registers.read(ADDR_COUNTER + 10) == STATUS_DONE
+    assert registers.fetch() == (STATUS_DONE, 0xFFFFFFFF)
+    assert registers.read(ADDR_COUNTER + 11) == STATUS_DONE
+    assert registers.fetch() == (STATUS_DONE, 0xFFFF)
+
+
+def test_read_at_the_saturating_edge():
+    # the packet counted at the read's edge is not in the value read but in the next one
+    counters = Counters()
+    counters.values[1] = COUNTER_MAX - 2
+    assert counters.edge(only(1), read=(1, False)) == 0xFFFFFFFD
+    assert counters.edge(only(1), read=(1, False)) == 0xFFFFFFFE
+    assert counters.values[1] == COUNTER_MAX
+    assert counters.edge(read=(1, True)) == 0xFFFF
+    assert counters.edge(only(1), read=(1, False)) == 0xFFFFFFFF
+    assert counters.edge(only(1), read=(1, False)) == 0xFFFFFFFF
+    assert counters.values[1] == COUNTER_MAX
+
+
+def test_snapshot_is_taken_only_by_a_low_read():
+    counters = Counters()
+    counters.values[2] = 0x1234_0000_0000
+    counters.read_low(2)
+    counters.write_high(2, 0xFFFF)
+    counters.write_low(2, 0xFFFFFFFD)
+    for _ in range(4):
+        counters.count(only(2))
+    assert counters.read_high(2) == 0x1234
+    assert counters.read_low(2) == 0xFFFFFFFF
+    assert counters.read_high(2) == 0xFFFF
+
+
+def test_write_at_the_edge_of_a_count_stands():
+    counters = Counters()
+    counters.values[0] = COUNTER_MAX
+    counters.edge(only(0), write=(0, False, 0x100))
+    assert counters.values[0] == 0xFFFF_0000_0100
+    counters.edge(only(0), write=(0, True, 0x0001))
+    assert counters.values[0] == 0x0001_0000_0100
+    counters.edge(only(0))
+    assert counters.values[0] == 0x0001_0000_0101
+    # a write to one counter loses the packet only for that counter
+    counters.values[4] = COUNTER_MAX - 1
+    counters.edge([True, False, False, False, True, False], write=(0, False, 5))
+    assert counters.values[0] == 0x0001_0000_0005
+    assert counters.values[4] == COUNTER_MAX
+
+
+def test_reset_clears_saturated_counters_and_keeps_snapshots():
+    registers = TopRegisters()
+    counters = registers.counters
+    counters.values = [COUNTER_MAX] * COUNTER_CLASSES
+    for index in range(COUNTER_CLASSES):
+        counters.read_low(index)
+    registers.core_reset()
+    assert counters.values == [0] * COUNTER_CLASSES
+    assert [counters.read_high(index) for index in range(COUNTER_CLASSES)] == [0xFFFF] * 6
+    counters.count([True] * COUNTER_CLASSES)
+    assert [read_value(counters, index) for index in range(COUNTER_CLASSES)] == [1] * 6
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
diff --git a/tb/parser_tb.sv b/tb/parser_tb.sv
index e27e091..de660e9 100644
--- a/tb/parser_tb.sv
+++ b/tb/parser_tb.sv
@@ -8,12 +8,17 @@ module parser_tb;
   localparam real RING_PERIOD = 4.0;
   localparam real EDGE_MARGIN = 0.06;
   localparam int WORKLOAD_PACKETS = 16384;
+  // Errors before a run stops; +error_limit=N raises it to see every failing step
   localparam int ERROR_LIMIT = 30;
-  localparam longint COUNTER_WRAP = 64'h1_0000_0000_0000;
+  // From release 1.1 a counter saturates at 2^48 - 1
+  localparam longint COUNTER_MAX = 64'h0000_FFFF_FFFF_FFFF;
+  // Packets of one class sent back to back for a read at the saturating edge
+  localparam int EDGE_STREAM = 96;
 
   // Run options
   string test_name;
   int seed;
+  int error_limit;
   real clk_period;
   real clk_half;
   real ring_phase;
@@ -94,7 +99,7 @@ module parser_tb;
   function automatic void fail(string message);
     errors++;
     $display("ERROR at %0.3f ns: %s", $realtime, message);
-    if (errors >= ERROR_LIMIT) begin
+    if (errors >= error_limit) begin
       $display("stopping after %0d errors", errors);
       $display("BENCH FAIL");
       $finish;
@@ -144,6 +149,12 @@ module parser_tb;
   int ring_fall_cycles[$];
   longint count_low [CLASSES];
   longint count_high [CLASSES];
+  // Edges at which one watched counter counted, to show a stream contiguous
+  int watch_index;
+  longint watch_seen;
+  longint watch_count;
+  int watch_first;
+  int watch_last;
   longint accepted_total;
   longint results_total;
   int latency_min;
@@ -421,6 +432,13 @@ module parser_tb;
     // Result presented since the last edge
     if (core_checking)
       check_result();
+    if (watch_index >= 0 && count_low[watch_index] != watch_seen) begin
+      if (watch_count == 0)
+        watch_first = cycle - 1;
+      watch_last = cycle - 1;
+      watch_count += count_low[watch_index] - watch_seen;
+      watch_seen = count_low[watch_index];
+    end
 
     // Next window
     if (packet_queue.size() > 0 && packet_queue[0] >= 0) begin
@@ -887,7 +905,8 @@ module parser_tb;
   task automatic wait_traffic_drained();
     int limit;
     limit = cycle + packet_queue.size() + 4 * LATENCY;
-    while ((packet_queue.size() > 0 || expected_q.size() > 0) && cycle < limit)
+    // a packet driven at the last edge is accepted at the next
+    while ((packet_queue.size() > 0 || expected_q.size() > 0 || win_valid === 1'b1) && cycle < limit)
       @(negedge clk);
     if (packet_queue.size() > 0 || expected_q.size() > 0)
       fail($sformatf("%0d results still outstanding", expected_q.size()));
@@ -1085,37 +1104,53 @@ module parser_tb;
   // Counters
   //--------------------------------------------------------------------------
 
+  // What a counter holds after the packets that the bench has counted for it
+  function automatic longint saturated(longint counted);
+    return counted > COUNTER_MAX ? COUNTER_MAX : counted;
+  endfunction
+
   // Low word, then high word from the snapshot. The value must lie between
-  // the packets counted before the READ and those counted by its FETCH.
-  task automatic check_counter(int index);
+  // the packets counted before the READ and those counted by its FETCH, each
+  // bound held at 2^48 - 1 where the counter saturates.
+  task automatic check_counter_value(int index, output logic [47:0] value);
     longint lower;
     longint upper;
     logic [31:0] low_word;
     logic [31:0] high_word;
-    logic [47:0] value;
-    longint counted;
     int status;
     logic [31:0] response;
-    lower = count_low[index];
+    lower = saturated(count_low[index]);
     transact(OP_READ, 0, ADDR_COUNTER + 2 * index, 0, STATUS_DONE, status, response);
     transact(OP_FETCH, 0, 0, 0, STATUS_DONE, status, low_word);
-    upper = count_high[index];
+    upper = saturated(count_high[index]);
     read_register(0, ADDR_COUNTER + 2 * index + 1, high_word);
     value = {high_word[15:0], low_word};
     if (high_word[31:16] !== 16'd0)
       fail($sformatf("counter %0d high word %h has bits above 47", index, high_word));
-    // the bounds run on past 2^48 where the counter wraps
-    counted = longint'(value);
-    if (counted < lower && upper >= COUNTER_WRAP)
-      counted += COUNTER_WRAP;
-    if ($isunknown(value) || counted < lower || counted > upper)
+    if ($isunknown(value) || longint'(value) < lower || longint'(value) > upper)
       fail($sformatf("counter %0d reads %h, expected %h to %h", index, value, lower, upper));
   endtask
 
-  // Presets a counter with no traffic running
-  task automatic write_counter(int index, logic [47:0] value);
+  task automatic check_counter(int index);
+    logic [47:0] value;
+    check_counter_value(index, value);
+  endtask
+
+  // The value the bench knows exactly, with no traffic running
+  function automatic longint known_counter(int index);
+    if (saturated(count_low[index]) != saturated(count_high[index]))
+      fail($sformatf("counter %0d is not known exactly: %h to %h", index, saturated(count_low[index]),
+                     saturated(count_high[index])));
+    return saturated(count_low[index]);
+  endfunction
+
+  // Presets a counter with no traffic running, the low word first or the high word first
+  task automatic write_counter(int index, logic [47:0] value, bit high_first = 0);
+    if (high_first)
+      write_register(0, ADDR_COUNTER + 2 * index + 1, {16'd0, value[47:32]});
     write_register(0, ADDR_COUNTER + 2 * index, value[31:0]);
-    write_register(0, ADDR_COUNTER + 2 * index + 1, {16'd0, value[47:32]});
+    if (!high_first)
+      write_register(0, ADDR_COUNTER + 2 * index + 1, {16'd0, value[47:32]});
     ring_idle(SAFE_SPACING);
     @(negedge clk);
     count_low[index] = longint'(value);
@@ -1125,15 +1160,20 @@ module parser_tb;
   // Writes a counter's low word while packets are counted. A packet counted
   // at the edge of the write is lost, so the value lies between the written
   // one plus the packets after the write's completion and the written one
-  // plus those after its header.
+  // plus those after its header. The high word keeps its value, which must be
+  // the same at both bounds (0 below 2^32, all ones when saturated).
   task automatic write_counter_in_traffic(int index, logic [31:0] value);
     longint counted_before;
+    longint high_bits;
+    high_bits = saturated(count_low[index]) >> 32;
     counted_before = count_high[index];
     write_register(0, ADDR_COUNTER + 2 * index, value);
     ring_idle(SAFE_SPACING);
     @(negedge clk);
-    count_high[index] = longint'(value) + count_high[index] - counted_before;
-    count_low[index] = longint'(value);
+    if (saturated(count_high[index]) >> 32 != high_bits)
+      fail($sformatf("counter %0d high word moved during a low-word write in traffic", index));
+    count_high[index] = (high_bits << 32) + longint'(value) + count_high[index] - counted_before;
+    count_low[index] = (high_bits << 32) + longint'(value);
   endtask
 
   task automatic check_all_counters();
@@ -1141,6 +1181,229 @@ module parser_tb;
       check_counter(index);
   endtask
 
+  //--------------------------------------------------------------------------
+  // Saturation at 2^48 - 1 (release 1.1)
+  //--------------------------------------------------------------------------
+
+  // Whether a record counts in a class, with the programmed START_STATE
+  function automatic bit record_in_class(int record, int index);
+    logic [7:0] flags;
+    flags = record_flags(records[record], 0);
+    return record_control(records[record]) != CONTROL_STEP && flags[index];
+  endfunction
+
+  // Pushes packets that all count in class "index", back to back from a random record on
+  function automatic void push_class(int index, int count);
+    int record;
+    int found;
+    record = random_range(0, record_count - 1);
+    found = 0;
+    for (int tries = 0; found < count && tries < count * record_count; tries++) begin
+      if (record_in_class(record, index)) begin
+        packet_queue.push_back(record);
+        found++;
+      end
+      record = (record + 1) % record_count;
+    end
+    if (found < count)
+      fail($sformatf("the cases hold no packet of counter class %0d", index));
+  endfunction
+
+  // Pushes the READ of one counter word and the FETCH that returns it, at
+  // the node's safe spacing. The FETCH carries the word's address in its
+  // (ignored) address field, so that an error names the word.
+  function automatic int push_counter_read(int index, bit high, bit check = 0, logic [31:0] expected = 0);
+    int address;
+    address = ADDR_COUNTER + 2 * index + int'(high);
+    void'(push_command(OP_READ, 0, address, random32(), STATUS_DONE, 1));
+    return push_command(OP_FETCH, 0, address, random32(), STATUS_DONE, 1, check, expected);
+  endfunction
+
+  // Reads the counters in "mask", each as the bench knows it exactly with no
+  // traffic: the low word, then the high word from the snapshot that the low
+  // read took, and with "twice" the snapshot once more. The reads follow
+  // each other at the node's safe spacing.
+  task automatic expect_counters(logic [CLASSES-1:0] mask, bit twice = 0);
+    logic [47:0] expected;
+    int tag;
+    tag = -1;
+    @(negedge ring_clk);
+    for (int index = 0; index < CLASSES; index++)
+      if (mask[index]) begin
+        expected = 48'(known_counter(index));
+        void'(push_counter_read(index, 0, 1, expected[31:0]));
+        tag = push_counter_read(index, 1, 1, {16'd0, expected[47:32]});
+        if (twice)
+          tag = push_counter_read(index, 1, 1, {16'd0, expected[47:32]});
+      end
+    if (tag >= 0)
+      wait_command(tag);
+    wait_ring_idle();
+  endtask
+
+  // Writes counter words with no traffic running, at the node's safe
+  // spacing, counter by counter: its low word if "low" has it, its high word
+  // if "high" has it, the high word first where "high_first" says so. A word
+  // not written keeps its value, saturated or not. A high-word write carries
+  // random bits above 47, which the counter does not hold.
+  task automatic write_counter_words(logic [CLASSES-1:0] low, logic [CLASSES-1:0] high,
+                                     logic [CLASSES-1:0] high_first, logic [47:0] values [CLASSES]);
+    longint known [CLASSES];
+    int tag;
+    for (int index = 0; index < CLASSES; index++)
+      if (low[index] || high[index])
+        known[index] = known_counter(index);
+    tag = -1;
+    @(negedge ring_clk);
+    for (int index = 0; index < CLASSES; index++) begin
+      if (high[index] && high_first[index])
+        tag = push_command(OP_WRITE, 0, ADDR_COUNTER + 2 * index + 1, {16'(random32()), values[index][47:32]},
+                           STATUS_DONE, 1);
+      if (low[index]) begin
+        tag = push_command(OP_WRITE, 0, ADDR_COUNTER + 2 * index, values[index][31:0], STATUS_DONE, 1);
+        known[index] = known[index] & 64'hFFFF_0000_0000 | longint'(values[index][31:0]);
+      end
+      if (high[index] && !high_first[index])
+        tag = push_command(OP_WRITE, 0, ADDR_COUNTER + 2 * index + 1, {16'(random32()), values[index][47:32]},
+                           STATUS_DONE, 1);
+      if (high[index])
+        known[index] = known[index] & 64'h0000_FFFF_FFFF | longint'(values[index][47:32]) << 32;
+    end
+    if (tag >= 0)
+      wait_command(tag);
+    wait_ring_idle();
+    ring_idle(SAFE_SPACING);
+    @(negedge clk);
+    for (int index = 0; index < CLASSES; index++)
+      if (low[index] || high[index]) begin
+        count_low[index] = known[index];
+        count_high[index] = known[index];
+      end
+  endtask
+
+  // Presets the counters in "mask" to "value" through both words, with no
+  // traffic running; odd counters take the high word first
+  task automatic preset_counters(logic [CLASSES-1:0] mask, logic [47:0] value);
+    logic [47:0] values [CLASSES];
+    for (int index = 0; index < CLASSES; index++)
+      values[index] = value;
+    write_counter_words(mask, mask, 6'b101010, values);
+  endtask
+
+  // Checks that a counter has gone past the limit, which the test needs
+  function automatic void expect_past_limit(int index);
+    if (count_low[index] <= COUNTER_MAX)
+      fail($sformatf("test premise: counter %0d got no packet past 2^48 - 1 (%0d below)", index,
+                     COUNTER_MAX - count_low[index] + 1));
+  endfunction
+
+  // One read of a counter while packets of its class are counted in every
+  // cycle. The counter is preset to "preset" with no traffic; the READ is
+  // pushed a fixed number of ring cycles after the stream, so that it
+  // executes while the stream is counted. Gives the value read, low word and
+  // snapshot, which with every cycle counting tells the edge of the read: a
+  // value of 2^48 - 2 was read at the edge at which the counter saturated.
+  // Once the stream has gone, the counter must hold all of it, saturated.
+  task automatic edge_read(int index, longint preset, output logic [47:0] value);
+    longint lower;
+    longint upper;
+    int tag_low;
+    int tag_high;
+    wait_traffic_drained();
+    write_counter(index, 48'(preset));
+    watch_index = index;
+    watch_seen = count_low[index];
+    watch_count = 0;
+    @(negedge ring_clk);
+    safe_point();
+    lower = saturated(count_low[index]);
+    push_class(index, EDGE_STREAM);
+    // the stream reaches the result register 44 clk cycles on; the READ
+    // follows two ring cycles after that
+    push_idle(int'($ceil((LATENCY + 2) * 2.0 * clk_half / RING_PERIOD)) + 2);
+    tag_low = push_counter_read(index, 0);
+    tag_high = push_counter_read(index, 1);
+    wait_command(tag_high);
+    upper = saturated(count_high[index]);
+    value = {commands[tag_high].response[15:0], commands[tag_low].response};
+    if ($isunknown(value) || commands[tag_high].response[31:16] !== 16'd0 || longint'(value) < lower
+        || longint'(value) > upper)
+      fail($sformatf("counter %0d read while its class counts in every cycle: %h, expected %h to %h", index,
+                     value, lower, upper));
+    wait_traffic_drained();
+    watch_index = -1;
+    if (watch_count != EDGE_STREAM || watch_last - watch_first + 1 != EDGE_STREAM)
+      fail($sformatf("test premise: counter %0d counted %0d packets over %0d edges, expected %0d in a row", index,
+                     watch_count, watch_last - watch_first + 1, EDGE_STREAM));
+    if (longint'(value) <= preset || longint'(value) >= preset + EDGE_STREAM)
+      fail($sformatf("test premise: counter %0d read %h outside the stream from %h", index, value, preset));
+    // the packet counted at the read's edge is in the next read, and the counter holds
+    expect_counters(CLASSES'(1) << index);
+  endtask
+
+  // Reads of one counter at the edge before the one at which it reaches
+  // 2^48 - 1, at that edge, and after it. A first read from a preset far
+  // from the top finds the edge of the read within the stream; each trial
+  // then places the saturating edge from the last read's edge, until each of
+  // the three has been seen.
+  task automatic reads_at_saturating_edge(int index);
+    logic [47:0] value;
+    longint ahead;
+    longint reach;
+    longint preset;
+    int seen [3];
+    int wanted;
+    preset = 64'h0000_0000_8000_0000 - EDGE_STREAM / 2;
+    edge_read(index, preset, value);
+    // packets counted before the edge of the read
+    ahead = longint'(value) - preset;
+    $display("counter %0d: preset %h, read %h", index, preset, value);
+    seen = '{0, 0, 0};
+    for (int trial = 0; trial < 8 && (seen[0] == 0 || seen[1] == 0 || seen[2] == 0); trial++) begin
+      // 0: the read at the saturating edge, 1: one edge before it, 2: after it
+      wanted = seen[0] == 0 ? 0 : seen[1] == 0 ? 1 : 2;
+      reach = ahead + 1 + (wanted == 1 ? 1 : wanted == 2 ? -1 : 0);
+      preset = COUNTER_MAX - reach;
+      edge_read(index, preset, value);
+      if (longint'(value) == COUNTER_MAX - 1)
+        seen[0]++;
+      else if (longint'(value) == COUNTER_MAX - 2)
+        seen[1]++;
+      else if (longint'(value) == COUNTER_MAX)
+        seen[2]++;
+      $display("counter %0d: preset %h, %0d packets to the top, read %h", index, preset, reach, value);
+      // a value below the top tells the packets counted before the read;
+      // the top itself tells only that there were at least "reach"
+      if (longint'(value) > preset && longint'(value) < COUNTER_MAX)
+        ahead = longint'(value) - preset;
+      else if (longint'(value) == COUNTER_MAX && wanted != 2)
+        ahead = reach;
+    end
+    $display("counter %0d: reads at the saturating edge %0d, one edge before %0d, after %0d", index, seen[0],
+             seen[1], seen[2]);
+    if (seen[0] == 0 || seen[1] == 0 || seen[2] == 0)
+      fail($sformatf("counter %0d: no read found at, before or after the saturating edge (%0d, %0d, %0d)", index,
+                     seen[0], seen[1], seen[2]));
+    // a read some edges after the saturating one still finds the top
+    reach = ahead - 3;
+    preset = COUNTER_MAX - reach;
+    edge_read(index, preset, value);
+    $display("counter %0d: preset %h, %0d packets to the top, read %h", index, preset, reach, value);
+    if (longint'(value) != COUNTER_MAX)
+      fail($sformatf("counter %0d read %h some edges after it saturated", index, value));
+  endtask
+
+  // Presets every counter to "value" and sends packets of each class until
+  // every counter is past 2^48 - 1
+  task automatic saturate_all(logic [47:0] value);
+    preset_counters('1, value);
+    for (int index = 1; index < CLASSES; index++)
+      push_class(index, 4);
+    wait_traffic_drained();
+    for (int index = 0; index < CLASSES; index++)
+      expect_past_limit(index);
+  endtask
+
   //--------------------------------------------------------------------------
   // Start of every run
   //--------------------------------------------------------------------------
@@ -1229,6 +1492,10 @@ module parser_tb;
   task automatic test_counters();
     logic [31:0] value;
     int class_index;
+    int classes;
+    int most;
+    int record_index;
+    logic [47:0] values [CLASSES];
     startup();
     program_tables(0);
     write_start(program_start_state, program_start_offset);
@@ -1266,20 +1533,148 @@ module parser_tb;
     wait_traffic_drained();
     check_all_counters();
 
-    // wrap at 2^48
-    step("counter wrap at 2^48");
+    // saturation at 2^48 - 1, the counters preset below it with gaps in the traffic
+    step("counter saturation at 2^48 - 1");
     write_counter(0, 48'hFFFF_FFFF_FFC0);
-    write_counter(random_range(1, CLASSES - 1), 48'hFFFF_FFFF_FFFF);
+    class_index = random_range(1, CLASSES - 1);
+    write_counter(class_index, 48'hFFFF_FFFF_FFFF);
     push_packets(random_range(0, record_count - 1), 200, 10);
+    // the class may be rare in the cases, so some packets of it for certain
+    push_class(class_index, 3);
     wait_traffic_drained();
+    expect_past_limit(0);
+    expect_past_limit(class_index);
     check_all_counters();
 
-    // an idle core reset clears counters, snapshots and start registers
-    step("idle core reset");
+    // every counter 2 below the top, preset through its low word first or its
+    // high word first, then packets of each class past the limit
+    step("counters preset to 2^48 - 3, packets of every class past the limit");
+    preset_counters('1, COUNTER_MAX - 2);
+    expect_counters('1);
+    for (int index = 1; index < CLASSES; index++)
+      push_class(index, 5);
+    wait_traffic_drained();
+    for (int index = 0; index < CLASSES; index++)
+      expect_past_limit(index);
+    expect_counters('1, 1);
+
+    // reads in cycles that count packets, and every counter holds
+    step("saturated counters hold while packets go on arriving");
+    push_packets(random_range(0, record_count - 1), 400, 0);
+    for (int index = 1; index < CLASSES; index++)
+      push_class(index, 20);
+    repeat (4)
+      check_counter(random_range(0, CLASSES - 1));
+    wait_traffic_drained();
+    expect_counters('1);
+
+    // a low-word write to a saturated counter at an edge that counts a packet
+    step("low-word write to a saturated counter while every cycle counts");
+    push_packets(random_range(0, record_count - 1), 700, 0);
+    repeat (40) @(negedge clk);
+    write_counter_in_traffic(0, 32'h0000_0100 + (random32() >> 24));
+    check_counter(0);
+    write_counter_in_traffic(0, 32'hFFFF_FFFF - 32'(random_range(60, 200)));
+    // enough packets after the second write to take the counter past the top again
+    push_packets(random_range(0, record_count - 1), 300, 0);
+    check_counter(0);
+    wait_traffic_drained();
+    expect_past_limit(0);
+    expect_counters('1);
+
+    // one word written into a saturated counter, the other word kept: the low
+    // word 31 (counter 0) or 4 below the top, the high word 16'h7FFF, so that
+    // the next packet carries into bit 47
+    step("presets of one word after saturation count again");
+    for (int index = 0; index < CLASSES; index++)
+      values[index] = index == 0 ? 48'h7FFF_FFFF_FFE0 : 48'h7FFF_FFFF_FFFB;
+    write_counter_words(6'b010101, 6'b101010, 6'b000000, values);
+    expect_counters('1);
+    for (int index = 1; index < CLASSES; index++)
+      push_class(index, 3);
+    wait_traffic_drained();
+    expect_counters('1);
+    // the low-word presets go on to saturate again, the high-word ones carry on
+    for (int index = 1; index < CLASSES; index++)
+      push_class(index, 6);
+    wait_traffic_drained();
+    for (int index = 0; index < CLASSES; index += 2)
+      expect_past_limit(index);
+    expect_counters('1);
+
+    step("presets of both words after saturation count again");
+    saturate_all(COUNTER_MAX - 1);
+    expect_counters('1);
+    for (int index = 0; index < CLASSES; index++)
+      values[index] = 48'(random32() >> 8) << 8 | 48'(index);
+    write_counter_words('1, '1, 6'b010101, values);
+    expect_counters('1);
+    push_packets(random_range(0, record_count - 1), 100, 20);
+    for (int index = 1; index < CLASSES; index++)
+      push_class(index, 2);
+    wait_traffic_drained();
+    expect_counters('1);
+
+    // one packet takes several counters from 2^48 - 2 to the top at the same
+    // edge, while the counters of classes it does not count stay below
+    step("two counters saturate at the same edge");
+    most = 0;
+    for (int record = 0; record < record_count; record++) begin
+      classes = 0;
+      for (int index = 1; index < CLASSES; index++)
+        classes += int'(record_in_class(record, index));
+      if (classes > most) begin
+        most = classes;
+        record_index = record;
+      end
+    end
+    preset_counters('1, COUNTER_MAX - 1);
+    packet_queue.push_back(record_index);
+    wait_traffic_drained();
+    for (int index = 0; index < CLASSES; index++)
+      if (record_in_class(record_index, index) != (saturated(count_low[index]) == COUNTER_MAX))
+        fail($sformatf("test premise: counter %0d after one packet of record %0d", index, record_index));
+    expect_counters('1);
+    packet_queue.push_back(record_index);
+    push_packets(random_range(0, record_count - 1), 30, 0);
+    wait_traffic_drained();
+    expect_counters('1);
+
+    // the snapshot is taken by a low-word read alone: presets and saturation leave it
+    step("snapshot taken before a preset stays through saturation");
+    class_index = random_range(1, CLASSES - 1);
+    write_counter(class_index, {16'h1234 ^ 16'(random32() & 32'h0FFF), random32()});
+    expect_counters(CLASSES'(1) << class_index);
+    value = 32'(known_counter(class_index) >> 32);
+    write_counter(class_index, COUNTER_MAX - 2, 1);
+    push_class(class_index, 4);
+    wait_traffic_drained();
+    expect_past_limit(class_index);
+    read_expect(0, ADDR_COUNTER + 2 * class_index + 1, value,
+                $sformatf("counter %0d snapshot from before the preset", class_index));
+    expect_counters(CLASSES'(1) << class_index);
+
+    // reads whose edge is that at which the counter reaches 2^48 - 1, one
+    // edge earlier and later
+    step("reads at the saturating edge, counter 0");
+    reads_at_saturating_edge(0);
+    class_index = random_range(1, CLASSES - 1);
+    step($sformatf("reads at the saturating edge, counter %0d", class_index));
+    reads_at_saturating_edge(class_index);
+
+    // every counter saturated, and its snapshot taken, before the core reset
+    step("counters saturated before the core reset");
+    saturate_all(COUNTER_MAX - 2);
+    expect_counters('1);
+
+    // an idle core reset clears saturated counters and start registers, and
+    // each snapshot keeps the high word that the last low-word read took
+    step("idle core reset clears saturated counters");
     pulse_resets(1, 0);
     wait_ready();
     for (int index = 0; index < CLASSES; index++)
-      read_expect(0, ADDR_COUNTER + 2 * index + 1, 0, $sformatf("counter %0d high word after rst_n", index));
+      read_expect(0, ADDR_COUNTER + 2 * index + 1, 32'h0000_FFFF,
+                  $sformatf("counter %0d high word after rst_n, the snapshot from before it", index));
     for (int index = 0; index < CLASSES; index++)
       read_expect(0, ADDR_COUNTER + 2 * index, 0, $sformatf("counter %0d after rst_n", index));
     read_expect(0, ADDR_START_STATE, 0, "START_STATE after rst_n");
@@ -2235,6 +2628,8 @@ module parser_tb;
       test_name = "traffic";
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
+    if (!$value$plusargs("error_limit=%d", error_limit))
+      error_limit = ERROR_LIMIT;
     if (!$value$plusargs("period_ns=%f", clk_period))
       clk_period = 0.678;
     // half periods in whole picoseconds, so that edges fall on known times
@@ -2284,6 +2679,7 @@ module parser_tb;
         table_valid[stage][index] = 0;
       end
     clear_core_expectations();
+    watch_index = -1;
 
     clk = 1'b0;
     ring_clk = 1'b0;
