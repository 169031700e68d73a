--- a/tb/parse_stage_tb.sv
+++ b/tb/parse_stage_tb.sv
@@ -1170,6 +1170,7 @@
   task automatic test_resets();
     logic [31:0] words [4];
     logic [31:0] read_words [4];
+    logic [31:0] kept_words [4];
     logic [3:0] status;
     logic [31:0] value;
     bit ok;
@@ -1244,6 +1245,23 @@
     if (read_words[2][0] !== 1'b0)
       fail("entry valid after a ring reset");
 
+    // Ring reset right after a single COMMIT: result fields kept, match
+    // fields from the cleared staging words, and no second write
+    pulse_ring_reset();
+    sweep_entry(1'b1, words);
+    program_entry(sweep_index, words);
+    pulse_ring_reset();
+    wait_core(300);
+    read_entry(sweep_index, read_words, ok);
+    kept_words[0] = 32'h0;
+    kept_words[1] = 32'h0;
+    kept_words[2] = {16'h0, words[2][15:3], 3'b000};
+    kept_words[3] = words[3];
+    for (int word = 0; word < 4; word++)
+      if (ok && read_words[word] !== kept_words[word])
+        fail($sformatf("entry word %0d %08h after a ring reset that followed its COMMIT, expected %08h", word,
+                       read_words[word], kept_words[word]));
+
     // First core-domain command after the core reset: edge 2 refused, edge 3 executed
     for (int edge_index = 2; edge_index <= 3; edge_index++) begin
       set_core_reset(1'b0);
--- a/tb/parser_tb.sv
+++ b/tb/parser_tb.sv
@@ -1692,6 +1692,20 @@
     wait_traffic_drained();
     check_all_counters();
     read_register(0, ADDR_START_STATE, value);
+
+    // a single counter write between two ring resets, which the second must
+    // not execute again
+    step("ring reset after a single counter write");
+    pulse_resets(0, 1);
+    wait_ready();
+    for (int index = 0; index < CLASSES; index++)
+      values[index] = 48'(random32() >> 8);
+    write_counter_words(6'b000001, 6'b000000, 6'b000000, values);
+    push_packets(random_range(0, record_count - 1), 100, 20);
+    wait_traffic_drained();
+    pulse_resets(0, 1);
+    wait_ready();
+    check_all_counters();
   endtask
 
   // Register map, hop counts, status codes, busy spacing and the restart rule
@@ -2524,6 +2538,322 @@
   endtask
 
   //--------------------------------------------------------------------------
+  // Length fields and window ends in every stage (release 1.2)
+  //--------------------------------------------------------------------------
+
+  localparam logic [7:0] STAGE_STATE = 8'h40;
+  localparam int SPREAD_ROUNDS = 4;
+  localparam int END_PACKETS = 10;
+
+  typedef struct {
+    logic [1023:0] window;
+    logic [7:0] state;
+    logic [4:0] offset;
+    logic [8:0] pos;
+    logic done;
+    logic [15:0] result;
+    logic miss;
+    int hit;
+    int length;
+  } stage_view_t;
+
+  // Length before the clamp
+  function automatic int raw_length(logic [31:0] word3, logic [7:0] field);
+    logic [7:0] masked;
+    case (word3[27:26])
+      2'd1: begin
+        masked = (field >> word3[14:12]) & word3[11:4];
+        return int'(word3[25:20]) + (int'(masked) << word3[3:2]);
+      end
+      2'd2: return int'(word3[25:20]) + ($countones(field & word3[11:4]) << word3[3:2]);
+      default: return int'(word3[25:20]);
+    endcase
+  endfunction
+
+  // One parse stage on the entries that the bench has programmed
+  function automatic stage_view_t stage_model(int tile, stage_view_t view, logic [15:0] packet_length);
+    logic [39:0] key;
+    logic [39:0] value;
+    logic [39:0] mask;
+    logic [31:0] look;
+    logic [31:0] word2;
+    logic [31:0] word3;
+    logic [7:0] field;
+    int offset;
+    int raw;
+    view.result = '0;
+    view.miss = 0;
+    view.hit = -1;
+    view.length = 0;
+    if (view.done)
+      return view;
+
+    offset = view.offset > 28 ? 28 : int'(view.offset);
+    look = {view.window[8*offset +: 8], view.window[8*(offset+1) +: 8], view.window[8*(offset+2) +: 8],
+            view.window[8*(offset+3) +: 8]};
+    key = {view.state, look};
+    for (int entry = 0; entry < table_entries && view.hit < 0; entry++) begin
+      value = {table_words[tile][entry][2][31:24], table_words[tile][entry][0]};
+      mask = {table_words[tile][entry][2][23:16], table_words[tile][entry][1]};
+      if (table_valid[tile][entry] && ((key ^ value) & mask) == '0)
+        view.hit = entry;
+    end
+    if (view.hit < 0) begin
+      view.done = 1;
+      view.miss = 1;
+      return view;
+    end
+
+    word2 = table_words[tile][view.hit][2];
+    word3 = table_words[tile][view.hit][3];
+    field = view.window[8*int'(word3[19:15]) +: 8];
+    raw = raw_length(word3, field);
+    view.length = raw > 63 ? 63 : raw;
+    if (word3[31:28] != 4'd0)
+      view.result = {word3[31:28], view.pos, int'(view.pos) + view.length > 128,
+                     int'(view.pos) + view.length > int'(packet_length), raw > 63};
+    if (view.length != 0)
+      view.window = (view.window >> (8 * view.length)) | (view.window << (1024 - 8 * view.length));
+    view.state = word2[15:8];
+    view.offset = word2[7:3];
+    view.pos = 9'((int'(view.pos) + view.length) % 512);
+    view.done = word2[15:8] == 8'hFF;
+    return view;
+  endfunction
+
+  // Result vector, counter classes and winning entries of a packet
+  function automatic void packet_model(logic [1023:0] window, logic [15:0] packet_length, logic [7:0] start_state,
+                                       logic [4:0] start_offset, output logic [127:0] vector,
+                                       output logic [7:0] flags, output int hits [STAGES]);
+    stage_view_t view;
+    view.window = window;
+    view.state = start_state;
+    view.offset = start_offset;
+    view.pos = '0;
+    view.done = 0;
+    vector = '0;
+    flags = 8'h01;
+    for (int tile = 0; tile < STAGES; tile++) begin
+      view = stage_model(tile, view, packet_length);
+      vector[16*tile +: 16] = view.result;
+      hits[tile] = view.hit;
+      flags[1] = flags[1] | view.miss;
+      flags[4:2] = flags[4:2] | view.result[2:0];
+    end
+    flags[5] = !view.done;
+  endfunction
+
+  // Entry n of each tile matches the tile's own state and header byte 0 equal
+  // to n + 1. Entry 0 takes its length, 2 + (byte 1 & 63), from byte 1. The
+  // next 31 cover every other shift and scale of the field form, then come
+  // two flag counts, the reserved mode with a field mask that it must ignore,
+  // and more field forms. Each tile puts the field bytes at other positions.
+  function automatic logic [31:0] stage_entry_word3(int tile, int entry);
+    logic [1:0] mode;
+    logic [5:0] base;
+    logic [4:0] position;
+    logic [2:0] shift;
+    logic [7:0] mask;
+    logic [1:0] scale;
+    position = 5'(entry + 25 - 2 * tile);
+    shift = 3'd0;
+    scale = 2'd0;
+    if (entry == 0) begin
+      mode = 2'd1;
+      base = 6'd2;
+      position = 5'd1;
+      mask = 8'h3F;
+    end else if (entry < 32) begin
+      mode = 2'd1;
+      shift = 3'(entry % 8);
+      scale = 2'(entry / 8);
+      mask = 8'h3F >> scale;
+      base = 6'(3 * entry % 16);
+    end else if (entry == 32) begin
+      mode = 2'd2;
+      base = 6'd4;
+      mask = 8'hB0;
+      scale = 2'd2;
+    end else if (entry == 33) begin
+      mode = 2'd2;
+      base = 6'd1;
+      mask = 8'hFF;
+      scale = 2'd1;
+    end else if (entry == 34) begin
+      mode = 2'd3;
+      base = 6'd14;
+      shift = 3'd5;
+      mask = 8'hFF;
+      scale = 2'd3;
+    end else begin
+      mode = 2'd1;
+      base = 6'd1;
+      mask = 8'h3F;
+    end
+    return {4'(entry % 15 + 1), mode, base, position, shift, mask, scale, 2'b00};
+  endfunction
+
+  task automatic build_stage_tables();
+    logic [7:0] next_state;
+    for (int tile = 0; tile < STAGES; tile++)
+      for (int entry = 0; entry < table_entries; entry++) begin
+        if (tile < STAGES - 1)
+          next_state = STAGE_STATE + 8'(tile + 1);
+        else
+          next_state = entry % 2 == 1 ? STAGE_STATE + 8'(STAGES) : 8'hFF;
+        table_words[tile][entry][0] = {8'(entry + 1), 24'd0};
+        table_words[tile][entry][1] = 32'hFF00_0000;
+        table_words[tile][entry][2] = {STAGE_STATE + 8'(tile), 8'hFF, next_state, 5'd0, 3'd0};
+        table_words[tile][entry][3] = stage_entry_word3(tile, entry);
+        table_valid[tile][entry] = 1;
+      end
+    program_start_state = STAGE_STATE;
+    program_start_offset = 5'd0;
+  endtask
+
+  // A window whose stages take the entries in "chosen" (-1: whatever the
+  // bytes give) with the field bytes in "fields" (-1: random). Since the
+  // stages rotate the window, each header starts at byte pos mod 128.
+  // Steering stops at the first stage whose byte 0 an earlier stage reads.
+  function automatic logic [1023:0] stage_window(int chosen [STAGES], int fields [STAGES]);
+    logic [1023:0] window;
+    bit claimed [128];
+    logic [31:0] word3;
+    int position;
+    int start;
+    int field_at;
+    int raw;
+    for (int word = 0; word < 32; word++)
+      window[32*word +: 32] = random32();
+    for (int index = 0; index < 128; index++)
+      claimed[index] = 0;
+    position = 0;
+    for (int tile = 0; tile < STAGES; tile++) begin
+      if (chosen[tile] < 0)
+        break;
+      word3 = table_words[tile][chosen[tile]][3];
+      start = position % 128;
+      field_at = (position + int'(word3[19:15])) % 128;
+      if (claimed[start])
+        break;
+      window[8*start +: 8] = 8'(chosen[tile] + 1);
+      claimed[start] = 1;
+      if (!claimed[field_at]) begin
+        if (fields[tile] >= 0)
+          window[8*field_at +: 8] = 8'(fields[tile]);
+        claimed[field_at] = 1;
+      end
+      raw = raw_length(word3, window[8*field_at +: 8]);
+      position += raw > 63 ? 63 : raw;
+    end
+    return window;
+  endfunction
+
+  // Lengths of "count" headers, each 2 to 63 bytes, that add up to "total"
+  function automatic void split_lengths(int total, int count, output int lengths [STAGES]);
+    int left;
+    int low;
+    int high;
+    left = total;
+    for (int index = 0; index < count; index++) begin
+      low = left - 63 * (count - index - 1);
+      high = left - 2 * (count - index - 1);
+      low = low < 2 ? 2 : low;
+      high = high > 63 ? 63 : high;
+      lengths[index] = random_range(low, high);
+      left -= lengths[index];
+    end
+  endfunction
+
+  // A packet of the cases, with its results for both START_STATE values
+  function automatic void add_stage_packet(logic [1023:0] window, logic [15:0] packet_length, output int hits [STAGES]);
+    logic [127:0] vector_a;
+    logic [127:0] vector_b;
+    logic [7:0] flags_a;
+    logic [7:0] flags_b;
+    int unused [STAGES];
+    packet_model(window, packet_length, program_start_state, program_start_offset, vector_a, flags_a, hits);
+    packet_model(window, packet_length, 8'd0, 5'd0, vector_b, flags_b, unused);
+    records[record_count] = {CONTROL_PACKET, flags_b, vector_b, flags_a, vector_a, 48'd0, packet_length, window};
+    record_count++;
+  endfunction
+
+  // Every entry of every tile wins with field bytes that set and clear every
+  // bit, and headers end just before, at and just after the window's end in
+  // stages 2 to 7, stage 7 at every distance from it
+  task automatic test_stages();
+    int chosen [STAGES];
+    int fields [STAGES];
+    int lengths [STAGES];
+    int hits [STAGES];
+    logic [7:0] patterns [STAGES][MAX_ENTRIES];
+    int gap;
+    int length;
+    int packets;
+    logic [1023:0] window;
+    startup();
+    wait_traffic_drained();
+
+    step("every entry of every tile in use, length fields spread over the bytes");
+    build_stage_tables();
+    program_tables(1);
+    write_start(program_start_state, program_start_offset);
+    set_modes(START_PROGRAMMED, TABLES_PROGRAMMED);
+    readback_entries(3);
+
+    // Each entry of each tile, reached through short headers of entry 0. Its
+    // field byte is random in even rounds and inverted in odd ones, so that
+    // every bit is seen at 0 and at 1.
+    record_count = 0;
+    first_step_record = -1;
+    for (int round = 0; round < SPREAD_ROUNDS; round++)
+      for (int target = 0; target < STAGES; target++)
+        for (int entry = 0; entry < table_entries; entry++) begin
+          if (round % 2 == 0)
+            patterns[target][entry] = 8'(random32());
+          else
+            patterns[target][entry] = ~patterns[target][entry];
+          for (int tile = 0; tile < STAGES; tile++) begin
+            chosen[tile] = tile < target ? 0 : (entry + 7 * (tile - target)) % table_entries;
+            fields[tile] = tile < target ? random_range(0, 4) : -1;
+          end
+          fields[target] = int'(patterns[target][entry]);
+          add_stage_packet(stage_window(chosen, fields), 16'(random_range(128, 600)), hits);
+          for (int tile = 0; tile <= target; tile++)
+            if (hits[tile] != chosen[tile])
+              fail($sformatf("test premise: tile %0d took entry %0d, steered to %0d", tile, hits[tile],
+                             chosen[tile]));
+        end
+
+    // Window ends: stages 0 to "last" take entry 0, and the header of stage
+    // "last" starts "gap" bytes before byte 128 and ends at it or one or two
+    // bytes beyond
+    for (int last = 2; last < STAGES; last++) begin
+      packets = last == STAGES - 1 ? 3 * 61 : END_PACKETS;
+      for (int index = 0; index < packets; index++) begin
+        gap = last == STAGES - 1 ? 2 + index / 3 : random_range(2, 62);
+        length = gap + (last == STAGES - 1 ? index % 3 : random_range(0, 2));
+        split_lengths(128 - gap, last, lengths);
+        lengths[last] = length;
+        for (int tile = 0; tile < STAGES; tile++) begin
+          chosen[tile] = tile <= last ? 0 : -1;
+          fields[tile] = tile <= last ? lengths[tile] - 2 : -1;
+        end
+        add_stage_packet(stage_window(chosen, fields), 16'(random_range(128, 600)), hits);
+        for (int tile = 0; tile <= last; tile++)
+          if (hits[tile] != 0)
+            fail($sformatf("test premise: tile %0d took entry %0d in a window-end packet", tile, hits[tile]));
+      end
+    end
+
+    step($sformatf("%0d packets of the stage tables", record_count));
+    for (int index = 0; index < record_count; index++)
+      packet_queue.push_back(index);
+    wait_traffic_drained();
+    check_all_counters();
+  endtask
+
+  //--------------------------------------------------------------------------
   // Test mode
   //--------------------------------------------------------------------------
 
@@ -2667,7 +2997,10 @@
     latency_max = 0;
     window_open = 0;
     window_results = 0;
-    meta_sequence = 0;
+    // The packet numbers in win_meta start from alternating ones and zeros,
+    // the other way round for even seeds, so that the runs together see
+    // every bit of the number at 0 and at 1.
+    meta_sequence = seed % 2 == 1 ? 32'hAAAA_AAAA : 32'h5555_5555;
     drive_record = -1;
     ring_in_tag = -1;
     for (int node = 0; node < NODES; node++)
@@ -2730,6 +3063,7 @@
       "resets": test_resets();
       "tables": test_tables();
       "test_mode": test_test_mode();
+      "stages": test_stages();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
--- a/tb/parser_xprop_tb.sv
+++ b/tb/parser_xprop_tb.sv
@@ -8,6 +8,10 @@
   localparam int RESET_RING_CYCLES = 8;
   localparam int TRAFFIC_CYCLES = 300;
   localparam int OUTPUTS = 3;
+  localparam int COUNTERS = 6;
+  localparam int COUNTED_PACKETS = 20;
+  localparam int RING_RETURN_CYCLES = 16;
+  localparam logic [15:0] COUNTER_ADDRESS = 16'h0010;
 
   logic clk = 1'b0;
   logic ring_clk = 1'b0;
@@ -118,6 +122,84 @@
     ring_in_data = 'x;
   endtask
 
+  // Ring: one command to the top's node, and the words that come back for it
+  int ring_commands = 0;
+  int ring_failures = 0;
+
+  task automatic ring_command(logic [3:0] operation, logic [15:0] address, logic [31:0] data,
+                              output logic [31:0] data_back);
+    logic [31:0] header;
+    logic [31:0] header_back;
+    int waited;
+    header = {operation, 4'd0, 4'd0, 4'd0, address};
+    @(negedge ring_clk);
+    ring_in_ctl = 2'd1;
+    ring_in_data = header;
+    @(negedge ring_clk);
+    ring_in_ctl = 2'd2;
+    ring_in_data = data;
+    @(negedge ring_clk);
+    ring_in_ctl = 2'd0;
+    ring_in_data = 'x;
+
+    waited = 0;
+    while (ring_out_ctl !== 2'd1 && waited < RING_RETURN_CYCLES) begin
+      @(negedge ring_clk);
+      waited++;
+    end
+    header_back = ring_out_data;
+    @(negedge ring_clk);
+    data_back = ring_out_data;
+    ring_commands++;
+
+    if (waited == RING_RETURN_CYCLES) begin
+      ring_failure($sformatf("header %08h did not come back", header));
+    end else if ($isunknown(header_back) || $isunknown(ring_out_ctl) || $isunknown(data_back)) begin
+      ring_failure($sformatf("header %08h came back as %08h with data word %08h (ctl %0d)", header, header_back,
+                             data_back, ring_out_ctl));
+    end else if (header_back !== {header[31:24], 4'd1, header[19:0]} || ring_out_ctl !== 2'd2) begin
+      ring_failure($sformatf("header %08h came back as %08h, ctl %0d after it", header, header_back, ring_out_ctl));
+    end else if (operation != 4'd3 && data_back !== data) begin
+      ring_failure($sformatf("data word %08h of header %08h came back as %08h", data, header, data_back));
+    end
+  endtask
+
+  function automatic void ring_failure(string message);
+    ring_failures++;
+    $display("FAIL  ring: %s at %.3f ns", message, $realtime);
+  endfunction
+
+  // Counter reads and writes
+  int counter_reads = 0;
+  int counter_failures = 0;
+
+  task automatic read_counter_word(int counter, bit high, logic [31:0] expected);
+    logic [15:0] address;
+    logic [31:0] unused;
+    logic [31:0] value;
+    address = COUNTER_ADDRESS + 16'(2 * counter) + 16'(high);
+    ring_command(4'd2, address, 32'd0, unused);
+    ring_command(4'd3, address, 32'd0, value);
+    counter_reads++;
+    if ($isunknown(value) || value !== expected) begin
+      counter_failures++;
+      $display("FAIL  counter %0d %s word reads %08h, expected %08h, at %.3f ns", counter, high ? "high" : "low",
+               value, expected, $realtime);
+    end
+  endtask
+
+  task automatic read_counter(int counter, logic [47:0] expected);
+    read_counter_word(counter, 1'b0, expected[31:0]);
+    read_counter_word(counter, 1'b1, {16'd0, expected[47:32]});
+  endtask
+
+  // A high-word write carries ones above bit 47, which must read back as 0
+  task automatic write_counter(int counter, logic [47:0] value);
+    logic [31:0] unused;
+    ring_command(4'd1, COUNTER_ADDRESS + 16'(2 * counter), value[31:0], unused);
+    ring_command(4'd1, COUNTER_ADDRESS + 16'(2 * counter) + 16'd1, {16'hFFFF, value[47:32]}, unused);
+  endtask
+
   task automatic pulse_reset(bit core, bit ring);
     @(negedge ring_clk);
     if (core) rst_n = 1'b0;
@@ -128,6 +210,11 @@
     ring_rst_n = 1'b1;
   endtask
 
+  // Counter presets: counter 0 just below the carry into its high word,
+  // counter 1 just below saturation
+  logic [47:0] preset [COUNTERS] = '{48'h0000_FFFF_FFF0, 48'hFFFF_FFFF_FFF8, 48'h5A5A_A5A5_0002, 48'hA5A5_5A5A_0003,
+                                     48'h0F0F_F0F0_0004, 48'hF0F0_0F0F_0005};
+
   initial begin
     int passed;
     int failed;
@@ -156,6 +243,34 @@
     ring_fetch(4'd8);
     repeat (20) @(negedge clk);
 
+    // Counters after a core reset alone, the snapshot read first
+    pulse_reset(1'b1, 1'b0);
+    repeat (4) @(negedge ring_clk);
+    for (int counter = 0; counter < COUNTERS; counter++) begin
+      read_counter_word(counter, 1'b1, 32'd0);
+      read_counter(counter, 48'd0);
+    end
+
+    // Presets read back, then packets counted. The tables are empty since the
+    // ring reset, so every packet misses in stage 0 and counts in counters 0
+    // and 1 alone.
+    for (int counter = 0; counter < COUNTERS; counter++)
+      write_counter(counter, preset[counter]);
+    for (int counter = 0; counter < COUNTERS; counter++)
+      read_counter(counter, preset[counter]);
+    repeat (COUNTED_PACKETS) begin
+      @(negedge clk);
+      drive_window(1'b1);
+    end
+    @(negedge clk);
+    drive_window(1'b0);
+    repeat (60) @(negedge clk);
+    read_counter(0, preset[0] + 48'(COUNTED_PACKETS));
+    read_counter(1, 48'hFFFF_FFFF_FFFF);
+    for (int counter = 2; counter < COUNTERS; counter++)
+      read_counter(counter, preset[counter]);
+    repeat (20) @(negedge clk);
+
     passed = 0;
     failed = 0;
     for (int index = 0; index < OUTPUTS; index++) begin
@@ -168,8 +283,22 @@
                  first_unknown_ns[index]);
       end
     end
+    if (ring_failures == 0) begin
+      passed++;
+      $display("pass  ring words known and executed in all %0d commands", ring_commands);
+    end else begin
+      failed++;
+      $display("FAIL  ring words wrong in %0d of %0d commands", ring_failures, ring_commands);
+    end
+    if (counter_failures == 0) begin
+      passed++;
+      $display("pass  counter words known and as written or counted in all %0d reads", counter_reads);
+    end else begin
+      failed++;
+      $display("FAIL  counter words unknown or wrong in %0d of %0d reads", counter_failures, counter_reads);
+    end
     $display("%0d passed, %0d failed", passed, failed);
-    if (failed != 0) $error("control outputs unknown after reset");
+    if (failed != 0) $error("control outputs or counter words unknown or wrong after reset");
     $finish;
   end
 
