Release 1.3 benches: the top bench takes counter 4 of every case from its stage
results, since the committed cases carry release 1.2's counter 4, and a new run
sends headers beyond the window, within and beyond the packet, and takes counter
4 through saturation and its reads (interface specification, section Exception
counters).

diff --git a/tb/parser_tb.sv b/tb/parser_tb.sv
index 8c23855..ae2249e 100644
--- a/tb/parser_tb.sv
+++ b/tb/parser_tb.sv
@@ -260,7 +260,8 @@ module parser_tb;
       vector = slot_prefix(vector, expected.cut_stage);
       flags = 8'h03;
       for (int slot = 0; slot < STAGES; slot++)
-        flags[4:2] = flags[4:2] | vector[16*slot +: 3];
+        flags[3:2] = flags[3:2] | vector[16*slot +: 2];
+      flags[4] = window_class(vector);
     end
 
     if (prefix) begin
@@ -2638,8 +2639,9 @@ module parser_tb;
       vector[16*tile +: 16] = view.result;
       hits[tile] = view.hit;
       flags[1] = flags[1] | view.miss;
-      flags[4:2] = flags[4:2] | view.result[2:0];
+      flags[3:2] = flags[3:2] | view.result[1:0];
     end
+    flags[4] = window_class(vector);
     flags[5] = !view.done;
   endfunction
 
@@ -2853,6 +2855,262 @@ module parser_tb;
     check_all_counters();
   endtask
 
+  //--------------------------------------------------------------------------
+  // Counter 4 beyond the window and within the packet (release 1.3)
+  //--------------------------------------------------------------------------
+
+  localparam int WINDOW_BYTES = 128;
+  localparam int CASE_SHORT = 0;
+  localparam int CASE_LONG = 1;
+  localparam int CASE_WRAPPED = 2;
+  localparam int CASE_ALONE = 3;
+  localparam int CASE_SEVERAL = 4;
+  localparam int CASE_KINDS = 5;
+  localparam int CASES_PER_STAGE = 4;
+  localparam int CASE_TRIES = 64;
+
+  int group_first [CASE_KINDS];
+  int group_count [CASE_KINDS];
+
+  function automatic string case_name(int kind);
+    case (kind)
+      CASE_SHORT: return "packets of up to 128 bytes with a header past byte 128";
+      CASE_LONG: return "long packets parsed past the window and within the packet";
+      CASE_WRAPPED: return "150-byte packets whose fifth header ends at byte 136";
+      CASE_ALONE: return "a single stage beyond the window and within the packet";
+      default: return "several stages beyond the window, with clamps and the packet's end";
+    endcase
+  endfunction
+
+  function automatic int stripped(int raw);
+    return raw > 63 ? 63 : raw;
+  endfunction
+
+  // Header lengths before the clamp and the packet length of one case. The
+  // header of stage "stage" is the first to end beyond byte 128.
+  function automatic void window_case(int kind, int stage, int index, output int raw [STAGES],
+                                      output int packet_length);
+    int lengths [STAGES];
+    int ends [STAGES];
+    int start;
+    int position;
+
+    // Headers before it end before byte 128. One that ended at byte 128
+    // would put the next header on byte 0, which stage 0 has taken.
+    start = kind == CASE_WRAPPED ? 120 : random_range(66, stage == 2 ? 126 : WINDOW_BYTES - 1);
+    split_lengths(start, stage, lengths);
+    for (int tile = 0; tile < stage; tile++)
+      raw[tile] = lengths[tile];
+    raw[stage] = kind == CASE_WRAPPED ? 16 : random_range(WINDOW_BYTES + 1 - start, 63);
+    for (int tile = stage + 1; tile < STAGES; tile++)
+      if (kind == CASE_SEVERAL && random32() % 3 == 0)
+        raw[tile] = random_range(64, 65);
+      else
+        raw[tile] = random_range(2, 63);
+    // of 150 bytes, stage 5 ends within the packet and stage 6 beyond it
+    if (kind == CASE_WRAPPED) begin
+      raw[5] = random_range(2, 13);
+      raw[6] = random_range(15 - raw[5], 63);
+    end
+
+    position = 0;
+    for (int tile = 0; tile < STAGES; tile++) begin
+      position += stripped(raw[tile]);
+      ends[tile] = position;
+    end
+    case (kind)
+      CASE_SHORT: packet_length = index % 4 == 0 ? WINDOW_BYTES : random_range(20, WINDOW_BYTES);
+      CASE_LONG: packet_length = ends[STAGES-1] + (index % 3 == 0 ? 0 : random_range(1, 400));
+      CASE_WRAPPED: packet_length = 150;
+      CASE_ALONE: packet_length = stage == STAGES - 1 ? ends[stage] + random_range(0, 50)
+                                                      : random_range(ends[stage], ends[stage+1] - 1);
+      default: packet_length = index % 2 == 0 ? random_range(ends[stage+2], ends[STAGES-1] - 1)
+                                              : ends[STAGES-1] + random_range(0, 100);
+    endcase
+  endfunction
+
+  // Adds a packet whose stages all take entry 0 with the lengths given. A
+  // wrapped header can land on a byte that an earlier stage reads, so the
+  // record is kept only when every stage starts and flags as the lengths say.
+  function automatic bit add_length_packet(int raw [STAGES], int packet_length);
+    int chosen [STAGES];
+    int fields [STAGES];
+    int hits [STAGES];
+    logic [127:0] vector;
+    logic [2:0] flags;
+    int position;
+    for (int tile = 0; tile < STAGES; tile++) begin
+      chosen[tile] = 0;
+      fields[tile] = raw[tile] - 2;
+    end
+    add_stage_packet(stage_window(chosen, fields), 16'(packet_length), hits);
+    vector = record_vector(records[record_count - 1], 0);
+    position = 0;
+    for (int tile = 0; tile < STAGES; tile++) begin
+      flags = {position + stripped(raw[tile]) > WINDOW_BYTES, position + stripped(raw[tile]) > packet_length,
+               raw[tile] > 63};
+      if (hits[tile] != 0 || vector[16*tile+3 +: 9] != 9'(position) || vector[16*tile +: 3] != flags) begin
+        record_count--;
+        return 0;
+      end
+      position += stripped(raw[tile]);
+    end
+    return 1;
+  endfunction
+
+  // Stages whose header ends beyond the window and within the packet
+  function automatic int stages_within(logic [127:0] vector, output int last);
+    int count;
+    count = 0;
+    last = -1;
+    for (int stage = 0; stage < STAGES; stage++)
+      if (vector[16*stage+2] && !vector[16*stage+1]) begin
+        count++;
+        last = stage;
+      end
+    return count;
+  endfunction
+
+  // Counters 3 and 4 of each case as its kind intends
+  function automatic void check_case_premise(int kind, int stage, int record);
+    logic [127:0] vector;
+    logic [7:0] flags;
+    int stages;
+    int last;
+    bit good;
+    vector = record_vector(records[record], 0);
+    flags = record_flags(records[record], 0);
+    stages = stages_within(vector, last);
+    case (kind)
+      CASE_SHORT: good = flags[3] && !flags[4] && stages == 0;
+      CASE_LONG: good = !flags[3] && flags[4] && last == STAGES - 1;
+      CASE_WRAPPED: good = flags[3] && flags[4] && vector[16*4+2] && !vector[16*4+1] && vector[16*6+1];
+      CASE_ALONE: good = flags[4] && stages == 1 && last == stage && flags[3] == (stage < STAGES - 1);
+      default: good = flags[4] && stages >= 3;
+    endcase
+    if (!good)
+      fail($sformatf("test premise: record %0d is no case of %s (stage %0d, vector %h, flags %b)", record,
+                     case_name(kind), stage, vector, flags));
+  endfunction
+
+  task automatic make_window_cases();
+    int raw [STAGES];
+    int packet_length;
+    int count;
+    int stage;
+    int tries;
+    record_count = 0;
+    first_step_record = -1;
+    for (int kind = 0; kind < CASE_KINDS; kind++) begin
+      group_first[kind] = record_count;
+      count = kind == CASE_WRAPPED ? 2 * CASES_PER_STAGE : (STAGES - 2) * CASES_PER_STAGE;
+      for (int index = 0; index < count; index++) begin
+        // stages 2 to 7 in turn, 2 to 4 where several follow
+        stage = kind == CASE_WRAPPED ? 4 : kind == CASE_SEVERAL ? 2 + index % 3 : 2 + index / CASES_PER_STAGE;
+        for (tries = 0; tries < CASE_TRIES; tries++) begin
+          window_case(kind, stage, index, raw, packet_length);
+          if (add_length_packet(raw, packet_length))
+            break;
+        end
+        if (tries == CASE_TRIES)
+          fail($sformatf("test premise: no window found for %s, stage %0d", case_name(kind), stage));
+        else
+          check_case_premise(kind, stage, record_count - 1);
+      end
+      group_count[kind] = record_count - group_first[kind];
+    end
+  endtask
+
+  function automatic void push_group(int kind, int count);
+    for (int index = 0; index < count; index++)
+      packet_queue.push_back(group_first[kind] + random_range(0, group_count[kind] - 1));
+  endfunction
+
+  // Each kind of case alone after random presets of every counter, then all
+  // of them back to back; counter 4 preset near the top, counted to
+  // saturation between packets that it must not count, read with its
+  // snapshot, and read at its saturating edge
+  task automatic test_window_counter();
+    logic [47:0] values [CLASSES];
+    logic [31:0] snapshot;
+    startup();
+    wait_traffic_drained();
+    // Every case takes entry 0 alone, so the other entries are left invalid
+    // to keep the programming short.
+    build_stage_tables();
+    for (int tile = 0; tile < STAGES; tile++)
+      for (int entry = 1; entry < table_entries; entry++)
+        table_valid[tile][entry] = 0;
+    program_tables(0);
+    write_start(program_start_state, program_start_offset);
+    set_modes(START_PROGRAMMED, TABLES_PROGRAMMED);
+    make_window_cases();
+
+    for (int kind = 0; kind < CASE_KINDS; kind++) begin
+      step($sformatf("%s, %0d packets", case_name(kind), group_count[kind]));
+      for (int index = 0; index < CLASSES; index++)
+        values[index] = {16'(random32() & 32'h7FFF), random32()};
+      write_counter_words('1, '1, 6'(random32()), values);
+      push_range(group_first[kind], group_count[kind], 20);
+      wait_traffic_drained();
+      expect_counters('1);
+    end
+
+    step("every case back to back");
+    push_packets(random_range(0, record_count - 1), 2 * record_count, 0);
+    wait_traffic_drained();
+    expect_counters('1);
+
+    // counter 3 takes the short packets while counter 4 waits below the top
+    step("counter 4 preset below 2^48 - 1, counted to saturation");
+    for (int index = 0; index < CLASSES; index++)
+      values[index] = {16'(random32()), random32()};
+    values[3] = COUNTER_MAX - 8;
+    values[4] = COUNTER_MAX - 6;
+    write_counter_words('1, '1, 6'b010000, values);
+    expect_counters('1, 1);
+    push_group(CASE_LONG, 3);
+    push_group(CASE_SHORT, 4);
+    wait_traffic_drained();
+    expect_counters('1, 1);
+    push_group(CASE_ALONE, 2);
+    push_group(CASE_SHORT, 2);
+    push_group(CASE_LONG, 3);
+    wait_traffic_drained();
+    expect_past_limit(4);
+    expect_counters('1, 1);
+    push_group(CASE_WRAPPED, 4);
+    push_group(CASE_SHORT, 3);
+    wait_traffic_drained();
+    expect_past_limit(3);
+    expect_counters('1, 1);
+
+    step("counter 4 snapshot kept through a preset and saturation");
+    write_counter(4, {16'h2A5C ^ 16'(random32() & 32'h0FFF), random32()});
+    expect_counters(6'b010000);
+    snapshot = 32'(known_counter(4) >> 32);
+    write_counter(4, COUNTER_MAX - 2, 1);
+    push_group(CASE_SEVERAL, 4);
+    push_group(CASE_SHORT, 2);
+    wait_traffic_drained();
+    expect_past_limit(4);
+    read_expect(0, ADDR_COUNTER + 2 * 4 + 1, snapshot, "counter 4 snapshot from before the preset");
+    expect_counters(6'b010000, 1);
+
+    // the high word stays all ones, so the counter is 2^48 - 16 or above
+    step("counter 4 counts again after a low-word preset");
+    values[4] = {16'hFFFF, 32'hFFFF_FFF0 | 32'(random_range(0, 7))};
+    write_counter_words(6'b010000, 6'b000000, 6'b000000, values);
+    expect_counters(6'b010000);
+    push_group(CASE_SHORT, 5);
+    push_group(CASE_ALONE, 4);
+    wait_traffic_drained();
+    expect_counters('1);
+
+    step("reads at the saturating edge, counter 4");
+    reads_at_saturating_edge(4);
+  endtask
+
   //--------------------------------------------------------------------------
   // Test mode
   //--------------------------------------------------------------------------
@@ -3064,6 +3322,7 @@ module parser_tb;
       "tables": test_tables();
       "test_mode": test_test_mode();
       "stages": test_stages();
+      "window_counter": test_window_counter();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
diff --git a/tb/parser_tb_pkg.sv b/tb/parser_tb_pkg.sv
index 767d9ab..febfbfd 100644
--- a/tb/parser_tb_pkg.sv
+++ b/tb/parser_tb_pkg.sv
@@ -85,8 +85,23 @@ package parser_tb_pkg;
     return zero_start ? record[1351:1224] : record[1215:1088];
   endfunction
 
+  // Counter 4 from release 1.3: some stage's header ends beyond the window
+  // but within the packet, both flags taken from that same stage
+  function automatic logic window_class(logic [127:0] vector);
+    logic counted;
+    counted = 1'b0;
+    for (int stage = 0; stage < STAGES; stage++)
+      counted = counted | (vector[16*stage+2] & ~vector[16*stage+1]);
+    return counted;
+  endfunction
+
+  // The cases' flags were made by release 1.2's model, whose counter 4 took
+  // any stage beyond the window, so bit 4 is derived again from the results.
   function automatic logic [7:0] record_flags(packet_record_t record, bit zero_start);
-    return zero_start ? record[1359:1352] : record[1223:1216];
+    logic [7:0] flags;
+    flags = zero_start ? record[1359:1352] : record[1223:1216];
+    flags[4] = window_class(record_vector(record, zero_start));
+    return flags;
   endfunction
 
   function automatic logic [7:0] record_control(packet_record_t record);
