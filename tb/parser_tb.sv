// Self-checking top-level testbench of the header parser
`timescale 1ns/1ps

module parser_tb;

  import parser_tb_pkg::*;

  localparam real RING_PERIOD = 4.0;
  localparam real EDGE_MARGIN = 0.06;
  localparam int WORKLOAD_PACKETS = 16384;
  localparam int ERROR_LIMIT = 30;
  localparam longint COUNTER_WRAP = 64'h1_0000_0000_0000;

  // Run options
  string test_name;
  int seed;
  real clk_period;
  real clk_half;
  real ring_phase;
  real watchdog_ns;

  // Ports
  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;
  logic scan_en;
  logic test_mode;
  logic [76:0] scan_in;
  logic [76:0] scan_out;
  logic win_valid;
  logic [1023:0] win_data;
  logic [63:0] win_meta;
  logic res_valid;
  logic [127:0] res_vector;
  logic [63:0] res_meta;
  logic [1:0] ring_in_ctl;
  logic [31:0] ring_in_data;
  logic [1:0] ring_out_ctl;
  logic [31:0] ring_out_data;

  parser dut (
    .clk          (clk),
    .ring_clk     (ring_clk),
    .rst_n        (rst_n),
    .ring_rst_n   (ring_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .win_valid    (win_valid),
    .win_data     (win_data),
    .win_meta     (win_meta),
    .res_valid    (res_valid),
    .res_vector   (res_vector),
    .res_meta     (res_meta),
    .ring_in_ctl  (ring_in_ctl),
    .ring_in_data (ring_in_data),
    .ring_out_ctl (ring_out_ctl),
    .ring_out_data(ring_out_data)
  );

  // Random numbers
  // Two xorshift generators, so that the drivers' idle data does not shift
  // the test's own choices from one simulator to the other.
  logic [63:0] test_random;
  logic [63:0] idle_random;

  function automatic logic [31:0] random32();
    test_random = test_random ^ (test_random << 13);
    test_random = test_random ^ (test_random >> 7);
    test_random = test_random ^ (test_random << 17);
    return test_random[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic logic [31:0] idle_random32();
    idle_random = idle_random ^ (idle_random << 13);
    idle_random = idle_random ^ (idle_random >> 7);
    idle_random = idle_random ^ (idle_random << 17);
    return idle_random[63:32];
  endfunction

  // Error reporting
  int errors;

  function automatic void step(string name);
    $display("%0.3f ns: %s", $realtime, name);
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (errors >= ERROR_LIMIT) begin
      $display("stopping after %0d errors", errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // Cases
  packet_record_t records [0:MAX_RECORDS-1];
  int record_count;
  table_line_t table_lines [0:TABLE_LINES-1];
  int table_entries;
  int dut_entries;
  logic [7:0] program_start_state;
  logic [4:0] program_start_offset;
  logic [7:0] stress_start_state;
  logic [4:0] stress_start_offset;
  logic [31:0] table_words [STAGES][MAX_ENTRIES][4];
  bit table_valid [STAGES][MAX_ENTRIES];

  // Commit sweep of the random tables
  int step_count;
  int step_packets;
  int first_step_record;
  int step_tile [MAX_STEPS];
  int step_entry [MAX_STEPS];
  logic [31:0] step_words [MAX_STEPS][4];
  bit step_valid [MAX_STEPS];
  int step_tag [MAX_STEPS];
  bit step_new_seen [MAX_STEPS];

  // What the bench knows of each entry in the design
  logic [31:0] shadow_words [STAGES][MAX_ENTRIES][4];
  bit shadow_valid [STAGES][MAX_ENTRIES];
  bit shadow_known [STAGES][MAX_ENTRIES];

  // Core-domain scoreboard
  int cycle;
  int core_high_edges;
  int core_low_edges;
  int ring_low_core_edges;
  bit core_checking;
  int table_mode;
  int start_mode;
  int cut_stage;
  bit second_table;
  packet_expect_t expected_q[$];
  int ring_fall_cycles[$];
  longint count_low [CLASSES];
  longint count_high [CLASSES];
  longint accepted_total;
  longint results_total;
  int latency_min;
  int latency_max;
  bit window_open;
  longint window_accepted;
  longint window_results;
  int window_first;
  int window_last;
  real window_start_ns;
  real window_end_ns;

  // Packet driver
  int packet_queue[$];
  int drive_record;
  logic [31:0] meta_sequence;

  // Ring bookkeeping
  int ring_cycle;
  int ring_high_edges;
  int ring_low_edges;
  int rst_high_ring;
  int rst_low_ring;
  int rst_high_at [int];
  int rst_low_at [int];
  bit ring_checking;
  ring_word_t ring_queue[$];
  ring_expect_t ring_expect_q[$];
  command_t commands[$];
  int ring_in_tag;
  int node_ready_slot [NODES];

  //--------------------------------------------------------------------------
  // Core domain: scoreboard, then the packet driver
  //--------------------------------------------------------------------------

  function automatic logic [127:0] slot_prefix(logic [127:0] vector, int slots);
    logic [127:0] mask;
    mask = '0;
    for (int slot = 0; slot < slots; slot++)
      mask[16*slot +: 16] = 16'hFFFF;
    return vector & mask;
  endfunction

  function automatic void check_result();
    packet_expect_t expected;
    logic [127:0] vector;
    logic [7:0] flags;
    bit zero_start;
    bit prefix;
    bit matched;
    int latency;

    if ($isunknown(res_vector) && core_low_edges == 0)
      fail("res_vector has unknown bits after reset");
    if (res_valid === 1'b0) begin
      if (expected_q.size() > 0 && cycle - 1 - expected_q[0].capture >= LATENCY) begin
        // Results presented in the two cycles before the core reset acts may or may not come out
        if (core_low_edges != 2 && core_low_edges != 3)
          fail($sformatf("no result for the packet accepted at edge %0d (meta %h)",
                         expected_q[0].capture, expected_q[0].meta));
        void'(expected_q.pop_front());
      end
      return;
    end
    if (res_valid !== 1'b1) begin
      fail("res_valid is unknown");
      return;
    end
    if (expected_q.size() == 0) begin
      fail($sformatf("result with no packet accepted before it (meta %h)", res_meta));
      return;
    end
    expected = expected_q.pop_front();
    latency = cycle - 1 - expected.capture;
    results_total++;
    if (latency < latency_min)
      latency_min = latency;
    if (latency > latency_max)
      latency_max = latency;
    if (latency != LATENCY)
      fail($sformatf("result after %0d cycles, the latency is %0d (meta %h)", latency, LATENCY,
                     expected.meta));
    if (res_meta !== expected.meta)
      fail($sformatf("res_meta %h, expected %h", res_meta, expected.meta));

    if (expected.step >= 0) begin
      check_step_result(expected);
      return;
    end

    // Packets in flight when a ring reset clears the tables see them cleared from some stage on
    prefix = 0;
    foreach (ring_fall_cycles[index])
      if (expected.capture <= ring_fall_cycles[index] + RING_CLEAR_CYCLES
          && ring_fall_cycles[index] <= expected.capture + LATENCY)
        prefix = 1;
    zero_start = expected.zero_start;
    vector = record_vector(records[expected.record], zero_start);
    flags = record_flags(records[expected.record], zero_start);
    // A stage whose entries were taken away misses, and every later slot is empty
    if (expected.cut_stage >= 0) begin
      vector = slot_prefix(vector, expected.cut_stage);
      flags = 8'h03;
      for (int slot = 0; slot < STAGES; slot++)
        flags[4:2] = flags[4:2] | vector[16*slot +: 3];
    end

    if (prefix) begin
      matched = 0;
      for (int slots = 0; slots <= STAGES; slots++)
        if (res_vector === slot_prefix(vector, slots))
          matched = 1;
      if (!matched)
        fail($sformatf("res_vector %h is no prefix of %h while the tables clear (meta %h)",
                       res_vector, vector, expected.meta));
    end else if (expected.empty) begin
      if (res_vector !== '0)
        fail($sformatf("res_vector %h with cleared tables, expected all empty (meta %h)", res_vector,
                       expected.meta));
    end else if (res_vector !== vector) begin
      fail($sformatf("res_vector %h, expected %h (record %0d, %s, meta %h)", res_vector, vector,
                     expected.record, zero_start ? "START_STATE 0" : "programmed START_STATE",
                     expected.meta));
    end

    // Counter bounds
    if (prefix) begin
      count_low[0]++;
      count_high[0]++;
      for (int index = 1; index < CLASSES; index++)
        count_high[index]++;
    end else begin
      if (expected.empty)
        flags = 8'h03;
      for (int index = 0; index < CLASSES; index++)
        if (flags[index]) begin
          count_low[index]++;
          count_high[index]++;
        end
    end

    if (window_open) begin
      if (window_results == 0)
        window_first = cycle - 1;
      window_last = cycle - 1;
      window_end_ns = $realtime;
      window_results++;
    end
  endfunction

  // A packet of a commit step sees the entry as it was before the COMMIT
  // (vector a) or after it (vector b), never a mix. It sees the old entry if
  // it came in before the COMMIT header reached the ring, the new one if it
  // came in after the transfer must have completed, and never the old entry
  // after the new one.
  function automatic void check_step_result(packet_expect_t expected);
    logic [127:0] old_vector;
    logic [127:0] new_vector;
    logic [7:0] old_flags;
    logic [7:0] new_flags;
    logic [7:0] low_flags;
    logic [7:0] high_flags;
    real header_ns;
    real done_ns;
    bit is_old;
    bit is_new;
    int step;
    step = expected.step;
    old_vector = record_vector(records[expected.record], 0);
    new_vector = record_vector(records[expected.record], 1);
    old_flags = record_flags(records[expected.record], 0);
    new_flags = record_flags(records[expected.record], 1);
    header_ns = commands[step_tag[step]].taken_ns;
    done_ns = header_ns + (step_tile[step] + 2 + SAFE_SPACING) * RING_PERIOD;
    is_old = res_vector === old_vector;
    is_new = res_vector === new_vector;
    if (!is_old && !is_new)
      fail($sformatf("step %0d, tile %0d entry %0d: res_vector %h, neither the old %h nor the new %h (meta %h)",
                     step, step_tile[step], step_entry[step], res_vector, old_vector, new_vector, expected.meta));
    else if (!is_old && (header_ns < 0.0 || expected.capture_ns < header_ns))
      fail($sformatf("step %0d, tile %0d entry %0d: res_vector %h before the COMMIT, expected the old %h",
                     step, step_tile[step], step_entry[step], res_vector, old_vector));
    else if (!is_new && header_ns >= 0.0 && expected.capture_ns > done_ns)
      fail($sformatf("step %0d, tile %0d entry %0d: res_vector %h after the COMMIT, expected the new %h",
                     step, step_tile[step], step_entry[step], res_vector, new_vector));
    else if (!is_new && step_new_seen[step])
      fail($sformatf("step %0d, tile %0d entry %0d: old entry seen after the new one", step, step_tile[step],
                     step_entry[step]));
    if (is_new && !is_old)
      step_new_seen[step] = 1;

    low_flags = is_old && is_new ? old_flags & new_flags : is_new ? new_flags : old_flags;
    high_flags = is_old && is_new ? old_flags | new_flags : is_new ? new_flags : old_flags;
    if (!is_old && !is_new)
      high_flags = old_flags | new_flags;
    for (int index = 0; index < CLASSES; index++) begin
      if (low_flags[index])
        count_low[index]++;
      if (high_flags[index])
        count_high[index]++;
    end
  endfunction

  function automatic void clear_core_expectations();
    expected_q.delete();
    for (int index = 0; index < CLASSES; index++) begin
      count_low[index] = 0;
      count_high[index] = 0;
    end
  endfunction

  task automatic drive_idle_window();
    logic [1023:0] data;
    for (int word = 0; word < 32; word++)
      data[32*word +: 32] = idle_random32();
    win_valid <= 1'b0;
    win_data <= data;
    win_meta <= {idle_random32(), idle_random32()};
    drive_record <= -1;
  endtask

  always @(posedge clk) begin : core_side
    packet_expect_t expected;
    int item;
    logic [31:0] tag_bits;
    logic [63:0] meta;

    cycle++;

    // Reset history
    if (rst_n === 1'b1) begin
      core_high_edges++;
      core_low_edges = 0;
    end else begin
      core_low_edges++;
      core_high_edges = 0;
      start_mode = START_CLEARED;
    end
    if (ring_rst_n === 1'b1) begin
      ring_low_core_edges = 0;
    end else begin
      ring_low_core_edges++;
      if (ring_low_core_edges == 1) begin
        ring_fall_cycles.push_back(cycle);
        table_mode = TABLES_CLEARED;
      end
    end
    if (core_low_edges == 4) begin
      core_checking = 1;
      clear_core_expectations();
    end

    // Packet accepted at this edge
    if (core_checking && win_valid === 1'b1 && core_high_edges >= HOLD_OFF) begin
      expected.capture = cycle;
      expected.capture_ns = $realtime;
      expected.record = drive_record;
      expected.meta = win_meta;
      expected.empty = table_mode == TABLES_CLEARED;
      expected.zero_start = start_mode != START_PROGRAMMED || second_table;
      expected.cut_stage = cut_stage;
      expected.step = -1;
      if (first_step_record >= 0 && drive_record >= first_step_record)
        expected.step = (drive_record - first_step_record) / step_packets;
      expected_q.push_back(expected);
      accepted_total++;
      if (window_open) begin
        if (window_accepted == 0)
          window_start_ns = $realtime;
        window_accepted++;
      end
    end

    // Result presented since the last edge
    if (core_checking)
      check_result();

    // Next window
    if (packet_queue.size() > 0 && packet_queue[0] >= 0) begin
      item = packet_queue.pop_front();
      meta_sequence++;
      tag_bits = idle_random32();
      meta = record_meta(records[item]);
      win_valid <= 1'b1;
      win_data <= record_window(records[item]);
      win_meta <= {tag_bits[15:0], meta_sequence, meta[15:0]};
      drive_record <= item;
    end else begin
      if (packet_queue.size() > 0)
        void'(packet_queue.pop_front());
      drive_idle_window();
    end
  end

  //--------------------------------------------------------------------------
  // Ring domain: word capture, output check, then the word driver
  //--------------------------------------------------------------------------

  // Outcomes allowed for a core-domain command, as a mask of status codes,
  // from the rst_n history at the edge its header reaches the node
  function automatic int core_status_mask(int reach);
    int high;
    int low;
    high = rst_high_at.exists(reach) ? rst_high_at[reach] : 0;
    low = rst_low_at.exists(reach) ? rst_low_at[reach] : 0;
    // test mode takes each reset straight from its pin
    if (test_mode)
      return high > 0 ? 1 << STATUS_DONE : 1 << STATUS_RESET;
    if (high >= RING_HOLD_OFF)
      return 1 << STATUS_DONE;
    if (high > 0)
      return 1 << STATUS_RESET;
    if (low >= RING_HOLD_OFF)
      return 1 << STATUS_RESET;
    // taken at edge 1 or 2 after the fall: posted, then abandoned
    return 1 << STATUS_DONE;
  endfunction

  function automatic void check_header(ring_expect_t expected, logic [31:0] word);
    command_t command;
    int status;
    int mask;
    command = commands[expected.tag];
    status = int'(word[23:20]);
    commands[expected.tag].status = status;
    commands[expected.tag].header_seen = 1;
    if (int'(word[31:28]) != command.op || int'(word[15:0]) != command.address || word[19:16] != 4'd0)
      fail($sformatf("returned header %h for %s hop %0d address %h", word, op_name(command.op),
                     command.hop, command.address));
    if (!command.with_data)
      commands[expected.tag].state = COMMAND_ANSWERED;
    if (command.hop >= NODES) begin
      if (status != STATUS_NONE || int'(word[27:24]) != command.hop - NODES)
        fail($sformatf("%s with hop count %0d came back as %h, expected status 0 and hop %0d",
                       op_name(command.op), command.hop, word, command.hop - NODES));
      return;
    end
    if (word[27:24] != 4'd0)
      fail($sformatf("executed command came back with hop count %0d", word[27:24]));
    case (command.expect_status)
      EXPECT_ANY: mask = 'h3E;
      EXPECT_CORE: mask = core_status_mask(expected.capture + command.hop);
      default: mask = 1 << command.expect_status;
    endcase
    if (!mask[status])
      fail($sformatf("%s hop %0d address %h data %h: status %0d, allowed mask %b (rst_n high %0d low %0d edges)",
                     op_name(command.op), command.hop, command.address, command.data, status, mask[5:0],
                     rst_high_at.exists(expected.capture + command.hop) ? rst_high_at[expected.capture + command.hop] : -1,
                     rst_low_at.exists(expected.capture + command.hop) ? rst_low_at[expected.capture + command.hop] : -1));
  endfunction

  function automatic void lose_expectation(ring_expect_t expected);
    if (commands[expected.tag].state == COMMAND_SENT)
      commands[expected.tag].state = COMMAND_LOST;
  endfunction

  function automatic void check_ring_output();
    ring_expect_t expected;
    command_t command;

    if (ring_out_ctl === CTL_IDLE) begin
      if (ring_expect_q.size() > 0 && ring_cycle >= ring_expect_q[0].capture + RING_LATENCY) begin
        // Words presented in the two cycles before the ring reset acts may or may not come out
        if (ring_low_edges != 2 && ring_low_edges != 3)
          fail($sformatf("ring word %0d (ctl %0d) did not come back", ring_expect_q[0].tag, ring_expect_q[0].ctl));
        lose_expectation(ring_expect_q.pop_front());
      end
      return;
    end
    if ($isunknown(ring_out_ctl)) begin
      fail("ring_out_ctl is unknown");
      return;
    end
    if (ring_expect_q.size() == 0) begin
      fail($sformatf("unexpected ring word ctl %0d data %h", ring_out_ctl, ring_out_data));
      return;
    end
    expected = ring_expect_q.pop_front();
    if (ring_cycle != expected.capture + RING_LATENCY)
      fail($sformatf("ring word came back after %0d cycles, the ring has %0d", ring_cycle - expected.capture,
                     RING_LATENCY));
    if (ring_out_ctl !== expected.ctl) begin
      fail($sformatf("ring word came back with ctl %0d, sent with %0d", ring_out_ctl, expected.ctl));
      lose_expectation(expected);
      return;
    end
    command = commands[expected.tag];
    case (expected.ctl)
      CTL_HEADER: check_header(expected, ring_out_data);
      CTL_DATA: begin
        commands[expected.tag].response = ring_out_data;
        if (command.header_seen)
          commands[expected.tag].state = COMMAND_ANSWERED;
        else
          commands[expected.tag].state = COMMAND_LOST;
        if (command.op != OP_FETCH || command.hop >= NODES) begin
          if (ring_out_data !== command.data)
            fail($sformatf("%s hop %0d address %h: data word came back as %h, sent as %h", op_name(command.op),
                           command.hop, command.address, ring_out_data, command.data));
        end else if (commands[expected.tag].status != STATUS_DONE) begin
          if (ring_out_data !== 32'd0)
            fail($sformatf("FETCH hop %0d with status %0d returned data %h, expected 0", command.hop,
                           commands[expected.tag].status, ring_out_data));
        end else if (command.check_data && ring_out_data !== command.expect_data) begin
          fail($sformatf("FETCH hop %0d (address field %h) returned %h, expected %h", command.hop, command.address,
                         ring_out_data, command.expect_data));
        end
      end
      default: begin
        commands[expected.tag].state = COMMAND_ANSWERED;
        if (ring_out_data !== expected.data)
          fail($sformatf("reserved ring word came back as %h, sent as %h", ring_out_data, expected.data));
      end
    endcase
  endfunction

  always @(posedge ring_clk) begin : ring_side
    ring_expect_t expected;
    ring_word_t word;

    ring_cycle++;

    // Reset history
    if (ring_rst_n === 1'b1) begin
      ring_high_edges++;
      ring_low_edges = 0;
    end else begin
      ring_low_edges++;
      ring_high_edges = 0;
    end
    if (rst_n === 1'b1) begin
      rst_high_ring++;
      rst_low_ring = 0;
    end else begin
      rst_low_ring++;
      rst_high_ring = 0;
    end
    rst_high_at[ring_cycle] = rst_high_ring;
    rst_low_at[ring_cycle] = rst_low_ring;
    if (ring_low_edges == 4) begin
      ring_checking = 1;
      foreach (ring_expect_q[index])
        lose_expectation(ring_expect_q[index]);
      ring_expect_q.delete();
    end

    // Word captured by the top node at this edge
    if (ring_in_tag >= 0 && ring_in_ctl == CTL_HEADER)
      commands[ring_in_tag].taken_ns = $realtime;
    if (ring_in_tag >= 0 && ring_in_ctl != CTL_IDLE) begin
      if (ring_checking && ring_high_edges >= (test_mode ? 1 : RING_HOLD_OFF)) begin
        expected.tag = ring_in_tag;
        expected.capture = ring_cycle;
        expected.ctl = ring_in_ctl;
        expected.data = ring_in_data;
        ring_expect_q.push_back(expected);
      end else if (ring_in_ctl != CTL_DATA) begin
        commands[ring_in_tag].state = COMMAND_DROPPED;
      end
    end

    if (ring_checking)
      check_ring_output();

    // Next word
    if (ring_queue.size() > 0) begin
      word = ring_queue.pop_front();
      ring_in_ctl <= word.ctl;
      ring_in_data <= word.data;
      ring_in_tag <= word.tag;
    end else begin
      ring_in_ctl <= CTL_IDLE;
      ring_in_data <= idle_random32();
      ring_in_tag <= -1;
    end
  end

  //--------------------------------------------------------------------------
  // Ring host
  //--------------------------------------------------------------------------

  // Drive edge of the next word pushed now. Words are pushed only between
  // ring_clk rising edges, so that the driver and the host never race.
  function automatic int next_slot();
    return ring_cycle + 1 + ring_queue.size();
  endfunction

  function automatic void push_word(logic [1:0] ctl, logic [31:0] data, int tag);
    ring_word_t word;
    word.ctl = ctl;
    word.data = data;
    word.tag = tag;
    ring_queue.push_back(word);
  endfunction

  function automatic int push_reserved(logic [31:0] data);
    command_t command;
    command.op = -1;
    command.hop = -1;
    command.address = -1;
    command.data = data;
    command.expect_status = EXPECT_ANY;
    command.check_data = 0;
    command.expect_data = 0;
    command.state = COMMAND_SENT;
    command.status = -1;
    command.response = 0;
    command.header_seen = 0;
    command.with_data = 1;
    command.taken_ns = -1.0;
    commands.push_back(command);
    push_word(CTL_RESERVED, data, commands.size() - 1);
    return commands.size() - 1;
  endfunction

  function automatic void push_idle(int count);
    for (int index = 0; index < count; index++)
      push_word(CTL_IDLE, 32'd0, -1);
  endfunction

  // Busy is never seen when every command to a node waits SAFE_SPACING
  // cycles after a command that the core domain serves (guard set).
  function automatic int push_command(int op, int hop, int address, logic [31:0] data, int expect_status, bit guard,
                                      bit check_data = 0, logic [31:0] expect_data = 0, bit with_data = 1);
    command_t command;
    int tag;
    int slot;
    if (guard && hop < NODES)
      while (next_slot() < node_ready_slot[hop])
        push_idle(1);
    command.op = op;
    command.hop = hop;
    command.address = address;
    command.data = data;
    command.expect_status = expect_status;
    command.check_data = check_data;
    command.expect_data = expect_data;
    command.state = COMMAND_SENT;
    command.status = -1;
    command.response = 'x;
    command.header_seen = 0;
    command.with_data = with_data;
    command.taken_ns = -1.0;
    tag = commands.size();
    commands.push_back(command);
    slot = next_slot();
    push_word(CTL_HEADER, ring_header(op, hop, address), tag);
    if (with_data)
      push_word(CTL_DATA, data, tag);
    if (hop < NODES && (op == OP_WRITE || op == OP_READ) && core_register(hop, address))
      node_ready_slot[hop] = slot + SAFE_SPACING;
    return tag;
  endfunction

  task automatic wait_command(int tag);
    int limit;
    limit = ring_cycle + ring_queue.size() + 4 * RING_LATENCY;
    while (commands[tag].state == COMMAND_SENT) begin
      @(negedge ring_clk);
      if (ring_cycle > limit) begin
        fail($sformatf("no answer to %s hop %0d address %h", op_name(commands[tag].op), commands[tag].hop,
                       commands[tag].address));
        commands[tag].state = COMMAND_LOST;
      end
    end
  endtask

  task automatic wait_ring_idle();
    int limit;
    limit = ring_cycle + ring_queue.size() + 4 * RING_LATENCY;
    while ((ring_queue.size() > 0 || ring_expect_q.size() > 0) && ring_cycle < limit)
      @(negedge ring_clk);
    if (ring_queue.size() > 0 || ring_expect_q.size() > 0)
      fail("ring words still outstanding");
  endtask

  task automatic ring_idle(int count);
    repeat (count) @(negedge ring_clk);
  endtask

  task automatic transact(int op, int hop, int address, logic [31:0] data, int expect_status, output int status,
                          output logic [31:0] response);
    int tag;
    @(negedge ring_clk);
    tag = push_command(op, hop, address, data, expect_status, 1);
    wait_command(tag);
    status = commands[tag].status;
    response = commands[tag].response;
  endtask

  task automatic write_register(int hop, int address, logic [31:0] value, int expect_status = STATUS_DONE);
    int status;
    logic [31:0] response;
    transact(OP_WRITE, hop, address, value, expect_status, status, response);
  endtask

  task automatic expect_status(int op, int hop, int address, logic [31:0] data, int status_expected);
    int status;
    logic [31:0] response;
    transact(op, hop, address, data, status_expected, status, response);
  endtask

  // The address of a FETCH is ignored, so it carries a random one
  task automatic fetch(int hop, output int status, output logic [31:0] value);
    transact(OP_FETCH, hop, int'(random32() & 32'hFFFF), random32(), EXPECT_ANY, status, value);
  endtask

  task automatic read_register(int hop, int address, output logic [31:0] value);
    int status;
    logic [31:0] response;
    transact(OP_READ, hop, address, random32(), STATUS_DONE, status, response);
    transact(OP_FETCH, hop, int'(random32() & 32'hFFFF), random32(), STATUS_DONE, status, value);
  endtask

  task automatic read_expect(int hop, int address, logic [31:0] expected, string what,
                             logic [31:0] compared = 32'hFFFF_FFFF);
    logic [31:0] value;
    read_register(hop, address, value);
    if ((value & compared) !== (expected & compared))
      fail($sformatf("%s reads %h, expected %h", what, value & compared, expected & compared));
  endtask

  function automatic logic [31:0] readback_word(logic [31:0] words [4], bit valid, int word);
    return word == 2 ? words[2] | 32'(valid) : words[word];
  endfunction

  task automatic read_entry(int tile, int entry, output logic [31:0] words [4]);
    for (int word = 0; word < 4; word++)
      read_register(tile + 1, ADDR_ENTRY + 4 * entry + word, words[word]);
  endtask

  function automatic logic [31:0] random_entry_word(int word);
    logic [31:0] value;
    value = random32();
    if (word == 2)
      value[2:0] = 3'd0;
    if (word == 3)
      value[1:0] = 2'd0;
    return value;
  endfunction

  //--------------------------------------------------------------------------
  // Timing of the tests
  //--------------------------------------------------------------------------

  function automatic real edge_distance(real time_ns, real origin, real half);
    real phase;
    phase = (time_ns - origin) - $floor((time_ns - origin) / half) * half;
    return phase < half - phase ? phase : half - phase;
  endfunction

  // Moves on until no clock edge is within EDGE_MARGIN, so that a reset or
  // a test step never meets a clock edge in the same time step.
  task automatic safe_point();
    while (edge_distance($realtime, 0.0, clk_half) < EDGE_MARGIN
           || edge_distance($realtime, ring_phase, RING_PERIOD / 2.0) < EDGE_MARGIN)
      #0.02;
  endtask

  // Waits until a point inside ring cycle "edge" (after that rising edge)
  task automatic at_ring_cycle(int edge_number, real offset_ns);
    @(negedge ring_clk);
    while (ring_cycle < edge_number - 1)
      @(negedge ring_clk);
    if (ring_cycle > edge_number - 1)
      fail($sformatf("test step at ring edge %0d came too late (edge %0d)", edge_number, ring_cycle));
    #(RING_PERIOD / 2.0 + offset_ns);
    safe_point();
  endtask

  real fall_time;
  int fall_ring_cycle;

  task automatic drop_resets(bit core, bit ring);
    safe_point();
    if (core)
      rst_n = 1'b0;
    if (ring)
      ring_rst_n = 1'b0;
    fall_time = $realtime;
    fall_ring_cycle = ring_cycle;
  endtask

  // Releases after exactly the minimum length, 8 ring_clk cycles
  task automatic raise_resets(bit core, bit ring);
    if ($realtime < fall_time + RESET_RING_CYCLES * RING_PERIOD)
      #(fall_time + RESET_RING_CYCLES * RING_PERIOD - $realtime);
    safe_point();
    if (core)
      rst_n = 1'b1;
    if (ring)
      ring_rst_n = 1'b1;
  endtask

  // Reset pulse of the minimum length, falling at a random point of a ring cycle
  task automatic pulse_resets(bit core, bit ring);
    at_ring_cycle(ring_cycle + 2, random_range(300, 3500) * 0.001);
    drop_resets(core, ring);
    raise_resets(core, ring);
  endtask

  // Stops at the falling ring_clk edge before the edge after which the
  // minimum-length reset ends: a word pushed there is driven at that edge and
  // captured at the next, which is edge 1 after the release.
  task automatic before_release();
    @(negedge ring_clk);
    while (ring_cycle < fall_ring_cycle + RESET_RING_CYCLES - 1)
      @(negedge ring_clk);
    if (ring_cycle != fall_ring_cycle + RESET_RING_CYCLES - 1 || ring_queue.size() > 0)
      fail("test step after the end of a reset came too late");
  endtask

  task automatic wait_ready();
    while (!(rst_n === 1'b1 && ring_rst_n === 1'b1 && core_high_edges >= HOLD_OFF
             && rst_high_ring > RING_HOLD_OFF && ring_high_edges > RING_HOLD_OFF))
      @(negedge ring_clk);
  endtask

  task automatic set_modes(int start, int tables);
    @(negedge clk);
    start_mode = start;
    table_mode = tables;
  endtask

  //--------------------------------------------------------------------------
  // Traffic
  //--------------------------------------------------------------------------

  function automatic void push_packets(int first, int count, int gap_percent);
    int record;
    for (int index = 0; index < count; index++) begin
      record = (first + index) % record_count;
      if (!(record_control(records[record]) & CONTROL_BACK_TO_BACK))
        while (gap_percent > 0 && random_range(0, 99) < gap_percent)
          packet_queue.push_back(-1);
      packet_queue.push_back(record);
    end
  endfunction

  task automatic wait_traffic_drained();
    int limit;
    limit = cycle + packet_queue.size() + 4 * LATENCY;
    while ((packet_queue.size() > 0 || expected_q.size() > 0) && cycle < limit)
      @(negedge clk);
    if (packet_queue.size() > 0 || expected_q.size() > 0)
      fail($sformatf("%0d results still outstanding", expected_q.size()));
    repeat (4) @(negedge clk);
  endtask

  //--------------------------------------------------------------------------
  // Cases and tables
  //--------------------------------------------------------------------------

  task automatic load_cases(string table_file, string packet_file);
    table_line_t line;
    for (int index = 0; index < TABLE_LINES; index++)
      table_lines[index] = {LINE_END, 152'd0};
    $readmemh(table_file, table_lines);
    table_entries = 0;
    step_count = 0;
    step_packets = 1;
    for (int index = 0; index < TABLE_LINES; index++) begin
      line = table_lines[index];
      if (line[159:152] == LINE_END)
        break;
      case (line[159:152])
        LINE_ENTRY_COUNT: table_entries = int'(line[127:96]);
        LINE_START: begin
          program_start_state = line[103:96];
          program_start_offset = line[68:64];
        end
        LINE_STRESS_START: begin
          stress_start_state = line[103:96];
          stress_start_offset = line[68:64];
        end
        LINE_ENTRY: begin
          for (int word = 0; word < 4; word++)
            table_words[line[151:144]][line[143:136]][word] = line[127 - 32 * word -: 32];
          table_valid[line[151:144]][line[143:136]] = line[128];
        end
        LINE_COMMIT: begin
          step_tile[step_count] = int'(line[151:144]);
          step_entry[step_count] = int'(line[143:136]);
          step_valid[step_count] = line[128];
          for (int word = 0; word < 4; word++)
            step_words[step_count][word] = line[127 - 32 * word -: 32];
          step_count++;
        end
        LINE_STEP_PACKETS: step_packets = int'(line[127:96]);
        default: fail($sformatf("unknown table line %h", line));
      endcase
    end
    if (table_entries == 0)
      fail($sformatf("%s holds no entry count", table_file));

    for (int index = 0; index < MAX_RECORDS; index++)
      records[index] = {CONTROL_END, 1360'd0};
    $readmemh(packet_file, records);
    record_count = 0;
    while (record_count < MAX_RECORDS && record_control(records[record_count]) != CONTROL_END)
      record_count++;
    if (record_count == 0)
      fail($sformatf("%s holds no packet", packet_file));
    first_step_record = -1;
    for (int index = record_count - 1; index >= 0; index--)
      if (record_control(records[index]) == CONTROL_STEP)
        first_step_record = index;
    if (first_step_record >= 0 && record_count - first_step_record != step_count * step_packets)
      fail($sformatf("%s holds %0d commit-step packets for %0d steps of %0d", packet_file,
                     record_count - first_step_record, step_count, step_packets));
  endtask

  // Entry count of the tiles: an entry read at or above it is a bad address
  task automatic probe_entries();
    int low;
    int high;
    int middle;
    int status;
    logic [31:0] value;
    low = 1;
    high = MAX_ENTRIES;
    while (low < high) begin
      middle = (low + high) / 2;
      transact(OP_READ, 1, ADDR_ENTRY + 4 * middle, 0, EXPECT_ANY, status, value);
      if (status == STATUS_BAD)
        high = middle;
      else
        low = middle + 1;
    end
    dut_entries = low;
    if (dut_entries != table_entries)
      fail($sformatf("the tiles have %0d entries and the cases were made for %0d", dut_entries, table_entries));
  endtask

  // Programs the tables through the ring, interleaving the eight tiles so
  // that the ring carries a word every cycle. Quick programming leaves out
  // the invalid entries, which a ring reset has cleared already.
  task automatic program_tables(bit full);
    int entry [STAGES];
    int word [STAGES];
    int tile;
    int pending;
    int tag;
    bit placed;

    @(negedge ring_clk);
    for (int stage = 0; stage < STAGES; stage++) begin
      entry[stage] = 0;
      word[stage] = 0;
      while (entry[stage] < table_entries && !full && !table_valid[stage][entry[stage]])
        entry[stage]++;
    end
    tile = 0;
    tag = -1;
    forever begin
      pending = 0;
      for (int stage = 0; stage < STAGES; stage++)
        if (entry[stage] < table_entries)
          pending++;
      if (pending == 0)
        break;
      placed = 0;
      for (int step = 0; step < STAGES && !placed; step++) begin
        tile = (tile + 1) % STAGES;
        if (entry[tile] >= table_entries || node_ready_slot[tile + 1] > next_slot())
          continue;
        if (word[tile] < 4)
          tag = push_command(OP_WRITE, tile + 1, ADDR_STAGING + word[tile], table_words[tile][entry[tile]][word[tile]],
                             STATUS_DONE, 0);
        else
          tag = push_command(OP_WRITE, tile + 1, ADDR_COMMIT,
                             {23'd0, table_valid[tile][entry[tile]], 2'd0, 6'(entry[tile])}, STATUS_DONE, 0);
        placed = 1;
        if (word[tile] == 4) begin
          for (int index = 0; index < 4; index++)
            shadow_words[tile][entry[tile]][index] = table_words[tile][entry[tile]][index];
          shadow_valid[tile][entry[tile]] = table_valid[tile][entry[tile]];
          shadow_known[tile][entry[tile]] = 1;
          word[tile] = 0;
          entry[tile]++;
          while (entry[tile] < table_entries && !full && !table_valid[tile][entry[tile]])
            entry[tile]++;
        end else begin
          word[tile]++;
        end
      end
      if (!placed)
        push_idle(1);
    end
    if (tag >= 0)
      wait_command(tag);
    wait_ring_idle();
  endtask

  task automatic write_start(logic [7:0] state, logic [4:0] offset);
    write_register(0, ADDR_START_STATE, {24'd0, state});
    write_register(0, ADDR_START_OFFSET, {27'd0, offset});
    // the posted write completes within SAFE_SPACING ring cycles of its header
    ring_idle(SAFE_SPACING);
  endtask

  // Reads back entries of every tile, the READs of all tiles interleaved
  task automatic readback_entries(int per_tile);
    int chosen [STAGES][];
    int tag;
    int entry;
    @(negedge ring_clk);
    for (int tile = 0; tile < STAGES; tile++) begin
      chosen[tile] = new[per_tile];
      for (int index = 0; index < per_tile; index++) begin
        if (index == 0)
          entry = 0;
        else if (index == 1)
          entry = table_entries - 1;
        else
          entry = random_range(0, table_entries - 1);
        chosen[tile][index] = entry;
      end
    end
    for (int index = 0; index < per_tile; index++)
      for (int word = 0; word < 4; word++) begin
        for (int tile = 0; tile < STAGES; tile++)
          void'(push_command(OP_READ, tile + 1, ADDR_ENTRY + 4 * chosen[tile][index] + word, 0, STATUS_DONE, 1));
        for (int tile = 0; tile < STAGES; tile++) begin
          entry = chosen[tile][index];
          if (shadow_known[tile][entry])
            tag = push_command(OP_FETCH, tile + 1, 0, 0, STATUS_DONE, 1, 1,
                               readback_word(shadow_words[tile][entry], shadow_valid[tile][entry], word));
          else
            tag = push_command(OP_FETCH, tile + 1, 0, 0, STATUS_DONE, 1);
        end
      end
    wait_command(tag);
    wait_ring_idle();
  endtask

  //--------------------------------------------------------------------------
  // Counters
  //--------------------------------------------------------------------------

  // Low word, then high word from the snapshot. The value must lie between
  // the packets counted before the READ and those counted by its FETCH.
  task automatic check_counter(int index);
    longint lower;
    longint upper;
    logic [31:0] low_word;
    logic [31:0] high_word;
    logic [47:0] value;
    longint counted;
    int status;
    logic [31:0] response;
    lower = count_low[index];
    transact(OP_READ, 0, ADDR_COUNTER + 2 * index, 0, STATUS_DONE, status, response);
    transact(OP_FETCH, 0, 0, 0, STATUS_DONE, status, low_word);
    upper = count_high[index];
    read_register(0, ADDR_COUNTER + 2 * index + 1, high_word);
    value = {high_word[15:0], low_word};
    if (high_word[31:16] !== 16'd0)
      fail($sformatf("counter %0d high word %h has bits above 47", index, high_word));
    // the bounds run on past 2^48 where the counter wraps
    counted = longint'(value);
    if (counted < lower && upper >= COUNTER_WRAP)
      counted += COUNTER_WRAP;
    if ($isunknown(value) || counted < lower || counted > upper)
      fail($sformatf("counter %0d reads %h, expected %h to %h", index, value, lower, upper));
  endtask

  // Presets a counter with no traffic running
  task automatic write_counter(int index, logic [47:0] value);
    write_register(0, ADDR_COUNTER + 2 * index, value[31:0]);
    write_register(0, ADDR_COUNTER + 2 * index + 1, {16'd0, value[47:32]});
    ring_idle(SAFE_SPACING);
    @(negedge clk);
    count_low[index] = longint'(value);
    count_high[index] = longint'(value);
  endtask

  // Writes a counter's low word while packets are counted. A packet counted
  // at the edge of the write is lost, so the value lies between the written
  // one plus the packets after the write's completion and the written one
  // plus those after its header.
  task automatic write_counter_in_traffic(int index, logic [31:0] value);
    longint counted_before;
    counted_before = count_high[index];
    write_register(0, ADDR_COUNTER + 2 * index, value);
    ring_idle(SAFE_SPACING);
    @(negedge clk);
    count_high[index] = longint'(value) + count_high[index] - counted_before;
    count_low[index] = longint'(value);
  endtask

  task automatic check_all_counters();
    for (int index = 0; index < CLASSES; index++)
      check_counter(index);
  endtask

  //--------------------------------------------------------------------------
  // Start of every run
  //--------------------------------------------------------------------------

  // Both resets from time zero at the minimum length, with random words and
  // packets at the inputs while they are low
  task automatic startup();
    @(negedge ring_clk);
    for (int index = 0; index < 6; index++)
      push_word(2'(random32()), random32(), -1);
    // In test mode the input stage's hold-off starts from the pin, so no
    // packet is driven near the release
    if (!test_mode)
      push_packets(random_range(0, record_count - 1), 40, 20);
    fall_time = 0.0;
    if (random32() & 1) begin
      raise_resets(1, 0);
      #(random_range(0, 4000) * 0.001);
      raise_resets(0, 1);
    end else begin
      raise_resets(0, 1);
      #(random_range(0, 4000) * 0.001);
      raise_resets(1, 0);
    end
    wait_ready();
    probe_entries();
  endtask

  //--------------------------------------------------------------------------
  // Tests
  //--------------------------------------------------------------------------

  // Full tables through the ring into all eight tiles, then realistic traffic
  // checked against the model, with deep tunnels followed by short packets
  task automatic test_traffic();
    startup();
    program_tables(1);
    write_start(program_start_state, program_start_offset);
    set_modes(START_PROGRAMMED, TABLES_PROGRAMMED);
    push_packets(0, record_count, 30);
    push_packets(random_range(0, record_count - 1), 400, 0);
    readback_entries(4);
    read_expect(0, ADDR_START_STATE, {24'd0, program_start_state}, "START_STATE");
    read_expect(0, ADDR_START_OFFSET, {27'd0, program_start_offset}, "START_OFFSET");
    wait_traffic_drained();
    check_all_counters();
  endtask

  // Power virus: back-to-back minimum frames, every stage on its last entry
  // with a 63-byte strip
  task automatic test_workload();
    real rate;
    startup();
    program_tables(0);
    write_start(stress_start_state, stress_start_offset);
    set_modes(START_PROGRAMMED, TABLES_PROGRAMMED);
    repeat (8) @(negedge clk);
    window_accepted = 0;
    window_results = 0;
    window_open = 1;
    push_packets(0, WORKLOAD_PACKETS, 0);
    wait_traffic_drained();
    window_open = 0;
    if (window_results != WORKLOAD_PACKETS)
      fail($sformatf("%0d results for %0d packets", window_results, WORKLOAD_PACKETS));
    rate = window_results / real'(window_last - window_first + 1);
    $display("FIGURE packets_per_cycle %0.4f", rate);
    $display("FIGURE cycles %0d", window_last - window_first + 1 + LATENCY);
    $display("FIGURE workload_start_ns %0.3f", window_start_ns);
    $display("FIGURE workload_end_ns %0.3f", window_end_ns);
    check_all_counters();

    // without its last entry, stage 7 misses every packet of the stress chain
    step("last stage without its stress entry");
    write_register(STAGES, ADDR_COMMIT, 32'(table_entries - 1));
    ring_idle(SAFE_SPACING);
    @(negedge clk);
    cut_stage = STAGES - 1;
    push_packets(0, 300, 10);
    wait_traffic_drained();
    check_all_counters();
  endtask

  // Each counter class, reads while every cycle counts, the snapshot, and a
  // core reset with no traffic
  task automatic test_counters();
    logic [31:0] value;
    int class_index;
    startup();
    program_tables(0);
    write_start(program_start_state, program_start_offset);
    set_modes(START_PROGRAMMED, TABLES_PROGRAMMED);

    push_packets(0, record_count, 40);
    wait_traffic_drained();
    check_all_counters();

    // reads in cycles that count packets, and a write among them
    step("counter reads while every cycle counts");
    push_packets(random_range(0, record_count - 1), 1200, 0);
    repeat (3)
      check_counter(random_range(0, CLASSES - 1));
    write_counter_in_traffic(0, random32() >> 4);
    write_counter_in_traffic(random_range(1, CLASSES - 1), random32() >> 4);
    repeat (3)
      check_counter(random_range(0, CLASSES - 1));
    wait_traffic_drained();
    check_all_counters();

    // preset just below 2^32, the low word then the high word read across the carry
    step("counters preset below 2^32, read across the carry");
    class_index = random_range(3, 4);
    write_counter(0, 48'h0000_FFFF_FF00);
    write_counter(class_index, {16'(random32()), 32'hFFFF_FFFC});
    for (int index = 1; index < CLASSES; index++)
      if (index != class_index)
        write_counter(index, {16'(random32()), 32'hFFFF_FFFF});
    push_packets(random_range(0, record_count - 1), 1500, 0);
    repeat (4) begin
      check_counter(0);
      check_counter(class_index);
    end
    wait_traffic_drained();
    check_all_counters();

    // wrap at 2^48
    step("counter wrap at 2^48");
    write_counter(0, 48'hFFFF_FFFF_FFC0);
    write_counter(random_range(1, CLASSES - 1), 48'hFFFF_FFFF_FFFF);
    push_packets(random_range(0, record_count - 1), 200, 10);
    wait_traffic_drained();
    check_all_counters();

    // an idle core reset clears counters, snapshots and start registers
    step("idle core reset");
    pulse_resets(1, 0);
    wait_ready();
    for (int index = 0; index < CLASSES; index++)
      read_expect(0, ADDR_COUNTER + 2 * index + 1, 0, $sformatf("counter %0d high word after rst_n", index));
    for (int index = 0; index < CLASSES; index++)
      read_expect(0, ADDR_COUNTER + 2 * index, 0, $sformatf("counter %0d after rst_n", index));
    read_expect(0, ADDR_START_STATE, 0, "START_STATE after rst_n");
    read_expect(0, ADDR_START_OFFSET, 0, "START_OFFSET after rst_n");

    // counting again from zero, with START_STATE cleared
    push_packets(random_range(0, record_count - 1), 300, 20);
    wait_traffic_drained();
    check_all_counters();

    // a ring reset keeps the counters, and the packets after it miss
    step("ring reset keeps the counters");
    pulse_resets(0, 1);
    wait_ready();
    check_all_counters();
    push_packets(random_range(0, record_count - 1), 200, 20);
    wait_traffic_drained();
    check_all_counters();
    read_register(0, ADDR_START_STATE, value);
  endtask

  // Register map, hop counts, status codes, busy spacing and the restart rule
  task automatic test_ring();
    logic [31:0] value;
    logic [31:0] words [4];
    int status;
    int entry;
    int tag;
    startup();

    // top node
    repeat (2) begin
      value = random32();
      write_register(0, ADDR_START_STATE, value);
      read_expect(0, ADDR_START_STATE, value & 32'hFF, "START_STATE");
      value = random32();
      write_register(0, ADDR_START_OFFSET, value);
      read_expect(0, ADDR_START_OFFSET, value & 32'h1F, "START_OFFSET");
    end
    expect_status(OP_READ, 0, 'h0002, 0, STATUS_BAD);
    expect_status(OP_WRITE, 0, ADDR_COUNTER + 2 * CLASSES, random32(), STATUS_BAD);
    expect_status(OP_READ, 0, ADDR_COUNTER + 2 * CLASSES, 0, STATUS_BAD);
    expect_status(OP_READ, 0, 'hFFFF, 0, STATUS_BAD);
    expect_status(OP_WRITE, 0, 'h0100, random32(), STATUS_BAD);
    expect_status(4, 0, ADDR_START_STATE, 0, STATUS_BAD);
    expect_status(15, 0, ADDR_START_STATE, 0, STATUS_BAD);

    // operation 0 and a WRITE header without its data word change nothing
    value = random32();
    write_register(0, ADDR_START_STATE, value);
    expect_status(OP_NONE, 0, ADDR_START_STATE, ~value, STATUS_DONE);
    @(negedge ring_clk);
    tag = push_command(OP_WRITE, 0, ADDR_START_STATE, 0, STATUS_DONE, 1, 0, 0, 0);
    wait_command(tag);
    ring_idle(SAFE_SPACING);
    read_expect(0, ADDR_START_STATE, value & 32'hFF, "START_STATE after operation 0 and a WRITE without data");

    // every tile by its hop count
    for (int tile = 0; tile < STAGES; tile++) begin
      for (int word = 0; word < 4; word++) begin
        words[word] = random_entry_word(word);
        write_register(tile + 1, ADDR_STAGING + word, words[word]);
      end
      for (int word = 0; word < 4; word++)
        read_expect(tile + 1, ADDR_STAGING + word, words[word], $sformatf("tile %0d staging word %0d", tile, word));
      entry = random_range(0, dut_entries - 1);
      write_register(tile + 1, ADDR_COMMIT, 32'h100 | 32'(entry));
      for (int word = 0; word < 4; word++)
        read_expect(tile + 1, ADDR_ENTRY + 4 * entry + word, readback_word(words, 1, word),
                    $sformatf("tile %0d entry %0d word %0d", tile, entry, word));
      write_register(tile + 1, ADDR_COMMIT, 32'(entry));
      read_expect(tile + 1, ADDR_ENTRY + 4 * entry + 2, words[2], $sformatf("tile %0d entry %0d after invalid commit",
                                                                           tile, entry));
      // an index at or above ENTRIES is found only in the data word: status 1, nothing written
      expect_status(OP_WRITE, tile + 1, ADDR_COMMIT, 32'h100 | 32'(dut_entries), STATUS_DONE);
      expect_status(OP_WRITE, tile + 1, ADDR_COMMIT, 32'h13F, STATUS_DONE);
      expect_status(OP_NONE, tile + 1, ADDR_COMMIT, 32'h100 | 32'(entry), STATUS_DONE);
      @(negedge ring_clk);
      tag = push_command(OP_WRITE, tile + 1, ADDR_STAGING + 2, 0, STATUS_DONE, 1, 0, 0, 0);
      wait_command(tag);
      read_expect(tile + 1, ADDR_STAGING + 2, words[2], $sformatf("tile %0d staging word 2 after a WRITE without data",
                                                                 tile));
      for (int index = 0; index < dut_entries; index++)
        if (tile == 0 || tile == STAGES - 1 || index == entry || index == dut_entries % 32 || index == 31) begin
          read_register(tile + 1, ADDR_ENTRY + 4 * index + 2, value);
          if (value[0] !== 1'b0)
            fail($sformatf("tile %0d entry %0d valid after COMMITs past the last entry", tile, index));
        end
      expect_status(OP_WRITE, tile + 1, ADDR_ENTRY, random32(), STATUS_BAD);
      expect_status(OP_READ, tile + 1, ADDR_COMMIT, 0, STATUS_BAD);
      expect_status(OP_READ, tile + 1, 'h0005, 0, STATUS_BAD);
      expect_status(OP_READ, tile + 1, ADDR_ENTRY + 4 * dut_entries, 0, STATUS_BAD);
      expect_status(4, tile + 1, ADDR_STAGING, 0, STATUS_BAD);
      // a refused COMMIT leaves the entry as it was
      read_expect(tile + 1, ADDR_ENTRY + 4 * entry, words[0], $sformatf("tile %0d entry %0d after bad commits", tile,
                                                                       entry));
    end

    // no node for hop counts past the ring
    for (int hop = NODES; hop < 16; hop++)
      expect_status(OP_READ, hop, ADDR_START_STATE, 0, STATUS_NONE);

    // reserved control words pass unchanged, alone and between commands
    @(negedge ring_clk);
    for (int index = 0; index < 4; index++) begin
      tag = push_reserved(random32());
      if (index == 1)
        tag = push_command(OP_READ, random_range(0, NODES - 1), ADDR_STAGING, 0, EXPECT_ANY, 0);
    end
    wait_command(tag);
    wait_ring_idle();

    step("commands closer than the safe spacing");
    busy_tests();
  endtask

  // Two commands to one node closer than the safe spacing: the second may
  // find the first outstanding, and must then change nothing
  task automatic busy_tests();
    for (int spacing = 2; spacing <= 6; spacing++) begin
      busy_top_reads(spacing);
      busy_top_writes(spacing);
      busy_read_fetch(0, spacing);
      busy_write_fetch(spacing);
      busy_tile_reads(random_range(0, STAGES - 1), spacing);
      busy_tile_writes(random_range(0, STAGES - 1), spacing, 0);
      busy_tile_writes(random_range(0, STAGES - 1), spacing, 1);
    end
  endtask

  // Pushes the second command "spacing" cycles after the first, after a
  // random number of idle cycles
  task automatic push_pair(int op_a, int hop_a, int address_a, logic [31:0] data_a, int op_b, int hop_b, int address_b,
                           logic [31:0] data_b, int spacing, output int tag_a, output int tag_b, input bit never_busy = 0);
    @(negedge ring_clk);
    while (next_slot() < node_ready_slot[hop_a])
      push_idle(1);
    push_idle(random_range(0, 3));
    tag_a = push_command(op_a, hop_a, address_a, data_a, STATUS_DONE, 0);
    push_idle(spacing - 2);
    tag_b = push_command(op_b, hop_b, address_b, data_b, never_busy ? STATUS_DONE : spacing == 2 ? STATUS_BUSY : EXPECT_ANY,
                         0);
    wait_command(tag_b);
    if (commands[tag_b].status != STATUS_DONE && commands[tag_b].status != STATUS_BUSY)
      fail($sformatf("%s %0d cycles after %s: status %0d", op_name(op_b), spacing, op_name(op_a),
                     commands[tag_b].status));
  endtask

  task automatic busy_top_reads(int spacing);
    logic [7:0] state;
    logic [4:0] offset;
    int tag_a;
    int tag_b;
    int status;
    logic [31:0] value;
    state = 8'(random32());
    offset = 5'(random32());
    write_register(0, ADDR_START_STATE, {24'd0, state});
    write_register(0, ADDR_START_OFFSET, {27'd0, offset});
    push_pair(OP_READ, 0, ADDR_START_STATE, 0, OP_READ, 0, ADDR_START_OFFSET, 0, spacing, tag_a, tag_b);
    if (commands[tag_b].status == STATUS_BUSY) begin
      transact(OP_FETCH, 0, 0, 0, STATUS_DONE, status, value);
      if (value !== {24'd0, state})
        fail($sformatf("a busy READ changed the read data: %h, expected %h", value, state));
      read_expect(0, ADDR_START_OFFSET, {27'd0, offset}, "START_OFFSET on the repeated READ");
    end else begin
      transact(OP_FETCH, 0, 0, 0, STATUS_DONE, status, value);
      if (value !== {27'd0, offset})
        fail($sformatf("second READ accepted %0d cycles after the first returned %h, expected %h", spacing, value,
                       offset));
    end
  endtask

  task automatic busy_top_writes(int spacing);
    logic [7:0] first;
    logic [7:0] second;
    int tag_a;
    int tag_b;
    first = 8'(random32());
    second = ~first;
    push_pair(OP_WRITE, 0, ADDR_START_STATE, {24'd0, first}, OP_WRITE, 0, ADDR_START_STATE, {24'd0, second}, spacing,
              tag_a, tag_b);
    if (commands[tag_b].status == STATUS_BUSY) begin
      read_expect(0, ADDR_START_STATE, {24'd0, first}, "START_STATE after a busy WRITE");
      write_register(0, ADDR_START_STATE, {24'd0, second});
    end
    read_expect(0, ADDR_START_STATE, {24'd0, second}, "START_STATE after the second WRITE");
  endtask

  task automatic busy_read_fetch(int hop, int spacing);
    logic [7:0] state;
    int tag_a;
    int tag_b;
    int status;
    logic [31:0] value;
    state = 8'(random32());
    write_register(0, ADDR_START_STATE, {24'd0, state});
    push_pair(OP_READ, 0, ADDR_START_STATE, 0, OP_FETCH, 0, 0, 0, spacing, tag_a, tag_b);
    if (commands[tag_b].status == STATUS_DONE && commands[tag_b].response !== {24'd0, state})
      fail($sformatf("FETCH %0d cycles after its READ returned %h, expected %h", spacing,
                     commands[tag_b].response, state));
    transact(OP_FETCH, 0, 0, 0, STATUS_DONE, status, value);
    if (value !== {24'd0, state})
      fail($sformatf("FETCH after a busy FETCH returned %h, expected %h", value, state));
  endtask

  // A FETCH is busy only while a READ is outstanding, not a WRITE
  task automatic busy_write_fetch(int spacing);
    logic [4:0] offset;
    int tag_a;
    int tag_b;
    offset = 5'(random32());
    write_register(0, ADDR_START_OFFSET, {27'd0, offset});
    read_expect(0, ADDR_START_OFFSET, {27'd0, offset}, "START_OFFSET");
    push_pair(OP_WRITE, 0, ADDR_START_STATE, random32(), OP_FETCH, 0, 0, 0, spacing, tag_a, tag_b, 1);
    if (commands[tag_b].response !== {27'd0, offset})
      fail($sformatf("FETCH during a WRITE returned %h, expected the last READ's %h", commands[tag_b].response, offset));
  endtask

  task automatic load_entry(int tile, int entry, logic [31:0] words [4]);
    for (int word = 0; word < 4; word++)
      write_register(tile + 1, ADDR_STAGING + word, words[word]);
    write_register(tile + 1, ADDR_COMMIT, 32'h100 | 32'(entry));
  endtask

  task automatic busy_tile_reads(int tile, int spacing);
    logic [31:0] words [4];
    int entry;
    int tag_a;
    int tag_b;
    int status;
    logic [31:0] value;
    entry = random_range(0, dut_entries - 1);
    for (int word = 0; word < 4; word++)
      words[word] = random_entry_word(word);
    load_entry(tile, entry, words);
    push_pair(OP_READ, tile + 1, ADDR_ENTRY + 4 * entry, 0, OP_READ, tile + 1, ADDR_ENTRY + 4 * entry + 3, 0, spacing,
              tag_a, tag_b);
    transact(OP_FETCH, tile + 1, 0, 0, STATUS_DONE, status, value);
    if (commands[tag_b].status == STATUS_BUSY) begin
      if (value !== words[0])
        fail($sformatf("tile %0d: a busy READ changed the read data: %h, expected %h", tile, value, words[0]));
      read_expect(tile + 1, ADDR_ENTRY + 4 * entry + 3, words[3], "entry word 3 on the repeated READ");
    end else if (value !== words[3]) begin
      fail($sformatf("tile %0d: second READ %0d cycles after the first returned %h, expected %h", tile, spacing, value,
                     words[3]));
    end
  endtask

  // A COMMIT followed by a staging write (second_commit 0) or by another
  // COMMIT: a busy answer locks staging writes and COMMIT until W0 is written
  task automatic busy_tile_writes(int tile, int spacing, bit second_commit);
    logic [31:0] words [4];
    logic [31:0] other [4];
    logic [31:0] read_words [4];
    int entry;
    int next_entry;
    int tag_a;
    int tag_b;
    entry = random_range(0, dut_entries - 1);
    next_entry = (entry + 1) % dut_entries;
    for (int word = 0; word < 4; word++) begin
      words[word] = random_entry_word(word);
      other[word] = random_entry_word(word);
      write_register(tile + 1, ADDR_STAGING + word, words[word]);
    end
    if (second_commit)
      push_pair(OP_WRITE, tile + 1, ADDR_COMMIT, 32'h100 | 32'(entry), OP_WRITE, tile + 1, ADDR_COMMIT,
                32'h100 | 32'(next_entry), spacing, tag_a, tag_b);
    else
      push_pair(OP_WRITE, tile + 1, ADDR_COMMIT, 32'h100 | 32'(entry), OP_WRITE, tile + 1, ADDR_STAGING + 1, other[1],
                spacing, tag_a, tag_b);

    if (commands[tag_b].status == STATUS_BUSY) begin
      read_expect(tile + 1, ADDR_STAGING + 1, words[1], "staging word 1 after a busy command");
      expect_status(OP_WRITE, tile + 1, ADDR_STAGING + 2, other[2], STATUS_RESTART);
      expect_status(OP_WRITE, tile + 1, ADDR_COMMIT, 32'h100 | 32'(next_entry), STATUS_RESTART);
      // a bad address comes first among the statuses that apply
      expect_status(OP_WRITE, tile + 1, ADDR_ENTRY + 1, other[1], STATUS_BAD);
      read_expect(tile + 1, ADDR_STAGING + 2, words[2], "staging word 2 after a refused write");
      load_entry(tile, next_entry, other);
      read_entry(tile, next_entry, read_words);
      for (int word = 0; word < 4; word++)
        if (read_words[word] !== readback_word(other, 1, word))
          fail($sformatf("tile %0d entry %0d word %0d reads %h after a restart, expected %h", tile, next_entry, word,
                         read_words[word], readback_word(other, 1, word)));
    end else if (!second_commit) begin
      read_expect(tile + 1, ADDR_STAGING + 1, other[1], "staging word 1 written after the COMMIT completed");
    end
    read_entry(tile, entry, read_words);
    for (int word = 0; word < 4; word++)
      if (read_words[word] !== readback_word(words, 1, word))
        fail($sformatf("tile %0d entry %0d word %0d reads %h, expected %h", tile, entry, word, read_words[word],
                       readback_word(words, 1, word)));
  endtask

  // rst_n, ring_rst_n or both falling in each ring cycle around a COMMIT:
  // the entry is new, or the next FETCH reports the abandoned transfer
  task automatic test_commit_reset();
    int entry_of [STAGES];
    logic [31:0] words [4];
    logic [31:0] read_words [4];
    logic [31:0] value;
    int tile;
    int tag;
    int reach;
    int fetch_status;
    int commit_status;
    bit core;
    bit ring;
    bit same_old;
    bit same_new;
    bit data_old;
    bit data_new;
    bit match_kept;
    bit taken_in_fall;
    startup();

    for (int stage = 0; stage < STAGES; stage++) begin
      entry_of[stage] = random_range(0, dut_entries - 1);
      for (int word = 0; word < 4; word++)
        shadow_words[stage][entry_of[stage]][word] = random_entry_word(word);
      load_entry(stage, entry_of[stage], shadow_words[stage][entry_of[stage]]);
      shadow_valid[stage][entry_of[stage]] = 1;
    end

    for (int kind = 0; kind < 3; kind++)
      for (int offset = -3; offset <= 10; offset++) begin
        core = kind != 1;
        ring = kind != 0;
        if (offset == -3)
          step($sformatf("%s around a COMMIT", core && ring ? "both resets" : core ? "rst_n" : "ring_rst_n"));
        tile = random_range(0, STAGES - 1);
        for (int word = 0; word < 4; word++) begin
          words[word] = random_entry_word(word);
          write_register(tile + 1, ADDR_STAGING + word, words[word]);
        end

        @(negedge ring_clk);
        while (next_slot() < node_ready_slot[tile + 1])
          push_idle(1);
        push_idle(6);
        reach = next_slot() + 1 + tile + 1;
        tag = push_command(OP_WRITE, tile + 1, ADDR_COMMIT, 32'h100 | 32'(entry_of[tile]), ring ? EXPECT_ANY : EXPECT_CORE,
                           0);
        at_ring_cycle(reach + offset, 0.3 + random_range(0, 3000) * 0.001);
        drop_resets(core, ring);
        raise_resets(core, ring);
        wait_ready();
        wait_command(tag);
        commit_status = commands[tag].status;
        fetch(tile + 1, fetch_status, value);
        if (fetch_status == STATUS_RESET && value !== 32'd0)
          fail($sformatf("FETCH reporting an abandoned transfer returned data %h", value));
        read_entry(tile, entry_of[tile], read_words);

        same_old = 1;
        same_new = 1;
        data_old = 1;
        data_new = 1;
        for (int word = 0; word < 4; word++) begin
          if (read_words[word] !== readback_word(shadow_words[tile][entry_of[tile]], shadow_valid[tile][entry_of[tile]], word))
            same_old = 0;
          if (read_words[word] !== readback_word(words, 1, word))
            same_new = 0;
        end
        // After a ring reset only the valid bit is specified. The match fields
        // (W0, W1, W2 bits 31 to 16) may read as kept or as zero, and the
        // result fields must be those of one version.
        data_old = {read_words[2][15:1], read_words[3]} === {shadow_words[tile][entry_of[tile]][2][15:1],
                                                            shadow_words[tile][entry_of[tile]][3]};
        data_new = {read_words[2][15:1], read_words[3]} === {words[2][15:1], words[3]};
        match_kept = {read_words[0], read_words[1], read_words[2][31:16]} === {shadow_words[tile][entry_of[tile]][0],
            shadow_words[tile][entry_of[tile]][1], shadow_words[tile][entry_of[tile]][2][31:16]}
            || {read_words[0], read_words[1], read_words[2][31:16]} === {words[0], words[1], words[2][31:16]}
            || {read_words[0], read_words[1], read_words[2][31:16]} === 80'd0;

        taken_in_fall = rst_low_at.exists(reach) && rst_low_at[reach] > 0;
        if (!ring) begin
          if (commands[tag].state != COMMAND_ANSWERED)
            fail("COMMIT lost by a core reset");
          else if (taken_in_fall && commit_status == STATUS_DONE && (!same_old || fetch_status != STATUS_RESET))
            fail($sformatf("COMMIT taken %0d ring edges after rst_n fell: entry %s, FETCH status %0d, expected the old entry and status 3",
                           rst_low_at[reach], same_old ? "old" : same_new ? "new" : "torn", fetch_status));
          else if (commit_status == STATUS_RESET && (!same_old || fetch_status != STATUS_DONE))
            fail($sformatf("COMMIT refused in reset changed the entry or set an error (offset %0d)", offset));
          else if (commit_status == STATUS_DONE && !same_new && !(same_old && fetch_status == STATUS_RESET))
            fail($sformatf("COMMIT before rst_n (offset %0d) lost without an error: entry %s, FETCH status %0d",
                           offset, same_old ? "old" : "torn", fetch_status));
        end else begin
          if (read_words[2][0] !== 1'b0)
            fail($sformatf("entry valid after a ring reset (offset %0d)", offset));
          if ((!data_old && !data_new) || !match_kept)
            fail($sformatf("tile %0d entry %0d reads %h %h %h %h after a ring reset at COMMIT offset %0d, neither the old %h %h %h %h nor the new %h %h %h %h",
                           tile, entry_of[tile], read_words[0], read_words[1], read_words[2], read_words[3], offset,
                           shadow_words[tile][entry_of[tile]][0], shadow_words[tile][entry_of[tile]][1],
                           shadow_words[tile][entry_of[tile]][2], shadow_words[tile][entry_of[tile]][3],
                           words[0], words[1], words[2], words[3]));
          if (!core && fetch_status != STATUS_DONE)
            fail($sformatf("FETCH after a ring reset returned status %0d", fetch_status));
          if (value !== 32'd0)
            fail($sformatf("FETCH after a ring reset returned data %h, expected the cleared 0", value));
          // no held COMMIT is executed after the reset
          ring_idle(12);
          read_expect(tile + 1, ADDR_ENTRY + 4 * entry_of[tile] + 2, read_words[2], "entry word 2 later on");
        end
        if (core && fetch_status != STATUS_DONE && fetch_status != STATUS_RESET)
          fail($sformatf("FETCH after rst_n returned status %0d", fetch_status));
        for (int word = 0; word < 4; word++)
          shadow_words[tile][entry_of[tile]][word] = read_words[word] & ~32'(word == 2);
        shadow_valid[tile][entry_of[tile]] = read_words[2][0];
      end

    // rst_n around a READ of the top node: a completed READ leaves its data for
    // the FETCH, an abandoned one reports the error and leaves the data before it
    step("rst_n around a READ");
    for (int offset = -3; offset <= 10; offset++)
      reset_around_read(offset);

    core_reset_every_tile();
  endtask

  // rst_n after one completed COMMIT in every tile, with other staging words
  // written since, must not make any node execute its last command again.
  // Then rst_n falls just before a COMMIT reaches each tile in turn, which
  // abandons the transfer and leaves the entry as it was.
  task automatic core_reset_every_tile();
    int entry_of [STAGES];
    logic [31:0] words [STAGES][4];
    logic [31:0] staged [STAGES][4];
    logic [31:0] read_words [4];
    logic [31:0] value;
    int status;
    int tag;
    int reach;

    step("rst_n after a COMMIT in every tile");
    pulse_resets(1, 0);
    wait_ready();
    for (int tile = 0; tile < STAGES; tile++) begin
      entry_of[tile] = random_range(0, dut_entries - 1);
      for (int word = 0; word < 4; word++)
        words[tile][word] = random_entry_word(word);
      load_entry(tile, entry_of[tile], words[tile]);
    end
    for (int tile = 0; tile < STAGES; tile++)
      for (int word = 0; word < 4; word++) begin
        staged[tile][word] = random_entry_word(word);
        write_register(tile + 1, ADDR_STAGING + word, staged[tile][word]);
      end
    pulse_resets(1, 0);
    wait_ready();
    for (int tile = 0; tile < STAGES; tile++) begin
      fetch(tile + 1, status, value);
      if (status != STATUS_DONE)
        fail($sformatf("tile %0d FETCH status %0d after rst_n with no transfer outstanding", tile, status));
      read_entry(tile, entry_of[tile], read_words);
      for (int word = 0; word < 4; word++)
        if (read_words[word] !== readback_word(words[tile], 1, word))
          fail($sformatf("tile %0d entry %0d word %0d reads %h after rst_n, expected %h (staging word %h)", tile,
                         entry_of[tile], word, read_words[word], readback_word(words[tile], 1, word),
                         staged[tile][word]));
      for (int word = 0; word < 4; word++)
        read_expect(tile + 1, ADDR_STAGING + word, staged[tile][word],
                    $sformatf("tile %0d staging word %0d after rst_n", tile, word));
    end

    for (int tile = 0; tile < STAGES; tile++) begin
      if (tile == 0)
        step("rst_n as a COMMIT reaches each tile");
      @(negedge ring_clk);
      while (next_slot() < node_ready_slot[tile + 1])
        push_idle(1);
      push_idle(6);
      reach = next_slot() + 1 + tile + 1;
      tag = push_command(OP_WRITE, tile + 1, ADDR_COMMIT, 32'h100 | 32'(entry_of[tile]), EXPECT_CORE, 0);
      // taken at ring edge 1 after the fall in even tiles, edge 2 in odd ones
      at_ring_cycle(reach - 1 - tile % 2, 0.3 + random_range(0, 3000) * 0.001);
      drop_resets(1, 0);
      raise_resets(1, 0);
      wait_ready();
      wait_command(tag);
      if (!rst_low_at.exists(reach) || rst_low_at[reach] != 1 + tile % 2)
        fail($sformatf("COMMIT to tile %0d was not taken at ring edge %0d after rst_n fell", tile, 1 + tile % 2));
      fetch(tile + 1, status, value);
      if (status != STATUS_RESET)
        fail($sformatf("tile %0d FETCH status %0d after rst_n abandoned a COMMIT, expected 3", tile, status));
      read_entry(tile, entry_of[tile], read_words);
      for (int word = 0; word < 4; word++)
        if (read_words[word] !== readback_word(words[tile], 1, word))
          fail($sformatf("tile %0d entry %0d word %0d reads %h after rst_n abandoned a COMMIT, expected %h", tile,
                         entry_of[tile], word, read_words[word], readback_word(words[tile], 1, word)));
    end
  endtask

  task automatic reset_around_read(int offset);
    logic [7:0] state;
    logic [4:0] offset_value;
    logic [31:0] value;
    logic [31:0] second;
    int status;
    int second_status;
    int tag;
    int reach;
    state = 8'(random32()) | 8'h20;
    offset_value = 5'(random32()) & 5'h1F;
    write_register(0, ADDR_START_STATE, {24'd0, state});
    write_register(0, ADDR_START_OFFSET, {27'd0, offset_value});
    read_expect(0, ADDR_START_OFFSET, {27'd0, offset_value}, "START_OFFSET");

    @(negedge ring_clk);
    while (next_slot() < node_ready_slot[0])
      push_idle(1);
    push_idle(6);
    reach = next_slot() + 1;
    tag = push_command(OP_READ, 0, ADDR_START_STATE, 0, EXPECT_CORE, 0);
    at_ring_cycle(reach + offset, 0.3 + random_range(0, 3000) * 0.001);
    drop_resets(1, 0);
    raise_resets(1, 0);
    wait_ready();
    wait_command(tag);
    fetch(0, status, value);
    fetch(0, second_status, second);
    if (commands[tag].status == STATUS_RESET) begin
      if (status != STATUS_DONE || value !== {27'd0, offset_value})
        fail($sformatf("READ refused in reset (offset %0d): FETCH status %0d data %h, expected 1 and %h", offset, status,
                       value, offset_value));
    end else if (status == STATUS_RESET) begin
      if (second_status != STATUS_DONE || second !== {27'd0, offset_value})
        fail($sformatf("READ abandoned by rst_n (offset %0d): next FETCH status %0d data %h, expected 1 and %h", offset,
                       second_status, second, offset_value));
    end else if (status != STATUS_DONE || value !== {24'd0, state} || rst_low_at[reach] > 0) begin
      fail($sformatf("READ before rst_n (offset %0d, taken %0d edges after the fall): FETCH status %0d data %h, expected %s",
                     offset, rst_low_at[reach], status, value,
                     rst_low_at[reach] > 0 ? "status 3" : $sformatf("1 and %h", state)));
    end
  endtask

  // Each reset alone in mid-traffic and both together, at the minimum length,
  // from a random start, with the first packet and ring word after each
  task automatic test_resets();
    logic [31:0] value;
    logic [31:0] words [4];
    int tag_early;
    int tag_first;
    int tag_late;
    int tile;
    int entry;
    int status;

    // random start: no reset yet, random words and packets at the inputs
    @(negedge ring_clk);
    for (int index = 0; index < 60; index++)
      push_word(2'(random32()), random32() & 32'h3FFF_FFFF | (32'(random_range(0, 3)) << 28), -1);
    push_packets(random_range(0, record_count - 1), 300, 10);
    while (ring_queue.size() > 0)
      @(negedge ring_clk);

    // both resets together, traffic going on across the release
    step("both resets from a random state");
    push_packets(random_range(0, record_count - 1), 200, 0);
    at_ring_cycle(ring_cycle + 2, random_range(300, 1500) * 0.001);
    drop_resets(1, 1);
    reset_release_with_access(1, 1, tag_early, tag_first, tag_late);
    wait_ready();
    for (int stage = 0; stage < STAGES; stage++)
      for (int index = 0; index < MAX_ENTRIES; index++)
        shadow_known[stage][index] = 0;
    tile = random_range(0, STAGES - 1);
    entry = random_range(0, table_entries - 1);
    read_register(tile + 1, ADDR_ENTRY + 4 * entry + 2, value);
    if (value[0] !== 1'b0)
      fail("entry valid after both resets");
    wait_traffic_drained();
    check_all_counters();
    probe_entries();

    // rst_n alone in mid-traffic, first core command at ring edge 3 after it
    program_tables(0);
    write_start(program_start_state, program_start_offset);
    set_modes(START_PROGRAMMED, TABLES_PROGRAMMED);
    core_reset_in_traffic(3);
    core_reset_in_traffic(2);

    // ring_rst_n alone in mid-traffic
    step("ring_rst_n alone in mid-traffic");
    push_packets(random_range(0, record_count - 1), 600, 5);
    repeat (100) @(negedge clk);
    @(negedge ring_clk);
    void'(push_command(OP_READ, 8, ADDR_ENTRY, 0, EXPECT_ANY, 1));
    at_ring_cycle(ring_cycle + 4, random_range(300, 3500) * 0.001);
    drop_resets(0, 1);
    reset_release_with_access(0, 1, tag_early, tag_first, tag_late);
    wait_ready();
    read_expect(0, ADDR_START_STATE, {24'd0, program_start_state}, "START_STATE after ring_rst_n");
    tile = random_range(0, STAGES - 1);
    transact(OP_FETCH, tile + 1, 0, random32(), STATUS_DONE, status, value);
    if (value !== 32'd0)
      fail($sformatf("tile %0d FETCH data %h after ring_rst_n, expected the cleared 0", tile, value));
    for (int word = 0; word < 4; word++)
      read_expect(tile + 1, ADDR_STAGING + word, 0, $sformatf("tile %0d staging word %0d after ring_rst_n", tile, word));
    for (int stage = 0; stage < STAGES; stage++) begin
      entry = random_range(0, table_entries - 1);
      read_register(stage + 1, ADDR_ENTRY + 4 * entry + 2, value);
      if (value[0] !== 1'b0)
        fail($sformatf("tile %0d entry %0d valid after ring_rst_n", stage, entry));
    end
    wait_traffic_drained();
    check_all_counters();

    // both together in mid-traffic
    step("both resets in mid-traffic");
    program_tables(0);
    set_modes(START_PROGRAMMED, TABLES_PROGRAMMED);
    push_packets(random_range(0, record_count - 1), 600, 5);
    repeat (200) @(negedge clk);
    at_ring_cycle(ring_cycle + 2, random_range(300, 3500) * 0.001);
    drop_resets(1, 1);
    reset_release_with_access(1, 1, tag_early, tag_first, tag_late);
    wait_ready();
    read_expect(0, ADDR_START_STATE, 0, "START_STATE after both resets");
    wait_traffic_drained();
    check_all_counters();
  endtask

  // Core reset in mid-traffic. The first READ of the top node reaches it at
  // ring edge "first_edge" after rst_n rises.
  task automatic core_reset_in_traffic(int first_edge);
    logic [31:0] words [4];
    int tile;
    int tag;
    push_packets(random_range(0, record_count - 1), 700, 5);
    repeat (150) @(negedge clk);
    at_ring_cycle(ring_cycle + 2, random_range(300, 3500) * 0.001);
    step($sformatf("rst_n alone in mid-traffic, first READ at ring edge %0d after it", first_edge));
    drop_resets(1, 0);
    // Core commands while the core domain is in reset, out of the ring before
    // it ends. The COMMIT goes to a tile near enough to reach it in the reset.
    ring_idle(3);
    tile = random_range(0, 5);
    tag = push_command(OP_WRITE, tile + 1, ADDR_COMMIT, 32'h100, EXPECT_CORE, 0);
    if (first_edge >= RING_HOLD_OFF)
      void'(push_command(OP_WRITE, 0, ADDR_START_STATE, random32(), EXPECT_CORE, 0));
    else
      void'(push_command(OP_READ, 0, 'h0002, 0, STATUS_BAD, 0));
    reset_release_core_access(first_edge);
    wait_ready();
    read_expect(0, ADDR_START_STATE, 0, "START_STATE after rst_n");
    // a COMMIT refused in reset must never be executed
    if (commands[tag].status != STATUS_RESET)
      fail($sformatf("COMMIT in the core reset returned status %0d", commands[tag].status));
    read_entry(tile, 0, words);
    for (int word = 0; word < 4; word++)
      if (words[word] !== readback_word(shadow_words[tile][0], shadow_valid[tile][0], word))
        fail($sformatf("tile %0d entry 0 word %0d reads %h after a COMMIT refused in reset, expected %h", tile, word,
                       words[word], readback_word(shadow_words[tile][0], shadow_valid[tile][0], word)));
    wait_traffic_drained();
    check_all_counters();
    write_start(program_start_state, program_start_offset);
    set_modes(START_PROGRAMMED, TABLES_PROGRAMMED);
    push_packets(random_range(0, record_count - 1), 200, 30);
    wait_traffic_drained();
    check_all_counters();
  endtask

  // Releases rst_n so that a READ of START_STATE reaches the top node at
  // ring edge first_edge after the rise. At edge 2 the READ is refused, and a
  // second READ at edge 4 must then be executed.
  task automatic reset_release_core_access(int first_edge);
    int tag_first;
    int tag_late;
    logic [31:0] value;
    int status;
    before_release();
    push_idle(first_edge - 1);
    tag_first = push_command(OP_READ, 0, ADDR_START_STATE, 0, EXPECT_CORE, 0);
    // a READ refused at once leaves nothing outstanding, a served one is posted
    tag_late = push_command(OP_READ, 0, ADDR_START_STATE, 0, first_edge < RING_HOLD_OFF ? EXPECT_CORE : STATUS_BUSY, 0);
    raise_resets(1, 0);
    wait_command(tag_late);
    if (commands[tag_first].status != (first_edge >= RING_HOLD_OFF ? STATUS_DONE : STATUS_RESET))
      fail($sformatf("READ at ring edge %0d after rst_n rose returned status %0d", first_edge,
                     commands[tag_first].status));
    transact(OP_FETCH, 0, 0, 0, STATUS_DONE, status, value);
    if (value !== 32'd0)
      fail($sformatf("START_STATE read just after rst_n returned %h", value));
  endtask

  // Releases the resets given with ring words around the end of the ring
  // reset: a command at ring edges 1 and 2 is dropped, one at 3 and 4 is
  // served. Without a ring reset the commands simply go through.
  task automatic reset_release_with_access(bit core, bit ring, output int tag_early, output int tag_first,
                                           output int tag_late);
    before_release();
    tag_early = push_command(OP_READ, 0, ADDR_START_STATE, 0, EXPECT_CORE, 0);
    tag_first = push_command(OP_READ, 0, ADDR_START_STATE, 0, EXPECT_CORE, 0);
    tag_late = push_command(OP_FETCH, 0, 0, 0, EXPECT_ANY, 0);
    raise_resets(core, ring);
    wait_command(tag_late);
    wait_command(tag_first);
    if (ring && commands[tag_early].state != COMMAND_DROPPED)
      fail("a command at ring edges 1 and 2 after ring_rst_n was not dropped");
    if (commands[tag_first].state != COMMAND_ANSWERED)
      fail("the command at ring edge 3 after the reset was not served");
    if (commands[tag_late].state != COMMAND_ANSWERED)
      fail("the FETCH at ring edge 5 after the reset was not served");
    ring_idle(SAFE_SPACING);
  endtask


  //--------------------------------------------------------------------------
  // Random tables
  //--------------------------------------------------------------------------

  function automatic void push_range(int first, int count, int gap_percent);
    for (int index = first; index < first + count; index++) begin
      while (gap_percent > 0 && random_range(0, 99) < gap_percent)
        packet_queue.push_back(-1);
      packet_queue.push_back(index);
    end
  endfunction

  // The words chosen of every entry in every tile, the READs of all tiles
  // interleaved. A FETCH carries the entry's address, which the node ignores,
  // so that a mismatch names it.
  task automatic readback_all(logic [3:0] words);
    int tag;
    int address;
    @(negedge ring_clk);
    for (int entry = 0; entry < table_entries; entry++)
      for (int word = 0; word < 4; word++) begin
        if (!words[word])
          continue;
        address = ADDR_ENTRY + 4 * entry + word;
        for (int tile = 0; tile < STAGES; tile++)
          void'(push_command(OP_READ, tile + 1, address, random32(), STATUS_DONE, 1));
        for (int tile = 0; tile < STAGES; tile++)
          tag = push_command(OP_FETCH, tile + 1, address, random32(), STATUS_DONE, 1, 1,
                             readback_word(shadow_words[tile][entry], shadow_valid[tile][entry], word));
      end
    wait_command(tag);
    wait_ring_idle();
  endtask

  // Traffic phases, each after its own START_STATE and START_OFFSET, checked
  // against table A or table B
  task automatic run_phases(bit second);
    logic [31:0] start;
    int index;
    int first;
    int phase;
    wait_traffic_drained();
    second_table = second;
    index = 0;
    phase = 0;
    while (index < record_count && record_control(records[index]) != CONTROL_STEP) begin
      if (record_control(records[index]) == CONTROL_START) begin
        wait_traffic_drained();
        start = records[index][31:0];
        write_start(second ? start[31:24] : start[15:8], second ? start[20:16] : start[4:0]);
        set_modes(START_PROGRAMMED, TABLES_PROGRAMMED);
        index++;
        phase++;
        continue;
      end
      first = index;
      while (index < record_count && record_control(records[index]) == CONTROL_PACKET)
        index++;
      push_range(first, index - first, phase % 4 == 1 ? 30 : 0);
    end
    wait_traffic_drained();
  endtask

  // Every entry of every tile committed from table A to table B, one at a
  // time, under back-to-back packets aimed at that entry from before its
  // first staging write until the transfer must have completed
  task automatic commit_sweep();
    int tile;
    int group;
    int slots;
    int count;
    wait_traffic_drained();
    second_table = 0;
    write_start(program_start_state, program_start_offset);
    set_modes(START_PROGRAMMED, TABLES_PROGRAMMED);
    for (int number = 0; number < step_count; number++) begin
      tile = step_tile[number];
      group = first_step_record + number * step_packets;
      step_new_seen[number] = 0;
      @(negedge ring_clk);
      while (next_slot() < node_ready_slot[tile + 1])
        push_idle(1);
      slots = next_slot() - ring_cycle + 10 + tile + 2 + SAFE_SPACING + 2;
      count = int'($ceil(slots * RING_PERIOD / (2.0 * clk_half)));
      for (int index = 0; index < count; index++)
        packet_queue.push_back(group + index % step_packets);
      for (int word = 0; word < 4; word++)
        void'(push_command(OP_WRITE, tile + 1, ADDR_STAGING + word, step_words[number][word], STATUS_DONE, 0));
      step_tag[number] = push_command(OP_WRITE, tile + 1, ADDR_COMMIT,
                                      {23'd0, step_valid[number], 2'd0, 6'(step_entry[number])}, STATUS_DONE, 0);
      for (int word = 0; word < 4; word++)
        shadow_words[tile][step_entry[number]][word] = step_words[number][word];
      shadow_valid[tile][step_entry[number]] = step_valid[number];
      while (packet_queue.size() > 0)
        @(negedge clk);
    end
    wait_traffic_drained();
    wait_ring_idle();
  endtask

  // Random tables A and B, made so that their packets reach every entry of
  // every tile. A is programmed and read back and its traffic checked, every
  // entry is committed to B under traffic, then B is read back and its
  // traffic checked. A ring reset ends the run.
  task automatic test_tables();
    startup();
    step("table A through the ring, read back");
    program_tables(1);
    readback_all(4'b1111);
    step("traffic aimed at table A");
    run_phases(0);
    check_all_counters();

    step("every entry committed to table B under traffic");
    commit_sweep();
    check_all_counters();
    step("table B read back");
    readback_all(4'b1111);
    step("traffic aimed at table B");
    run_phases(1);
    check_all_counters();

    // The ring reset clears the valid bits and reloads the match fields from
    // the cleared staging words; the result fields stay
    step("ring reset, every entry read back");
    pulse_resets(0, 1);
    wait_ready();
    for (int tile = 0; tile < STAGES; tile++)
      for (int entry = 0; entry < table_entries; entry++) begin
        shadow_words[tile][entry][0] = 32'd0;
        shadow_words[tile][entry][1] = 32'd0;
        shadow_words[tile][entry][2] = shadow_words[tile][entry][2] & 32'h0000_FFF8;
        shadow_valid[tile][entry] = 0;
      end
    readback_all(4'b0110);
    push_range(1, 100, 0);
    wait_traffic_drained();
    check_all_counters();
  endtask

  //--------------------------------------------------------------------------
  // Test mode
  //--------------------------------------------------------------------------

  // A READ of a core register at every node, the tiles' of a random entry
  // that the bench has written
  function automatic void node_reads(output int tags [NODES], output int entries [NODES]);
    for (int node = 0; node < NODES; node++) begin
      entries[node] = 0;
      if (node > 0)
        do
          entries[node] = random_range(0, table_entries - 1);
        while (!shadow_known[node - 1][entries[node]]);
      tags[node] = push_command(OP_READ, node, node == 0 ? ADDR_START_STATE : ADDR_ENTRY + 4 * entries[node] + 2,
                                random32(), EXPECT_CORE, 0);
    end
  endfunction

  // With test_mode at 1 each reset acts straight from its pin: a node refuses
  // core commands from the first ring edge that sees rst_n low and serves
  // them from the first that sees it high again, and the ring takes words
  // from the first edge after ring_rst_n rises
  task automatic test_test_mode();
    int low_tags [NODES];
    int tags [NODES];
    int entries [NODES];
    int release_cycle;
    int tag;
    startup();
    program_tables(0);
    write_start(program_start_state, program_start_offset);
    set_modes(START_PROGRAMMED, TABLES_PROGRAMMED);
    push_packets(0, 400, 20);
    readback_entries(2);
    wait_traffic_drained();
    check_all_counters();

    step("rst_n in test mode, a READ at every node while it is low and just after it rises");
    push_packets(random_range(0, record_count - 1), 100, 0);
    repeat (40) @(negedge clk);
    at_ring_cycle(ring_cycle + 2, random_range(300, 3500) * 0.001);
    drop_resets(1, 0);
    @(negedge ring_clk);
    node_reads(low_tags, entries);
    release_cycle = next_slot() + NODES + 2;
    // rst_n rises between edges release_cycle - 1 and release_cycle, so that
    // the top node takes the first READ below at edge 1 after the rise
    while (ring_cycle < release_cycle - 2)
      @(negedge ring_clk);
    node_reads(tags, entries);
    @(negedge ring_clk);
    if (packet_queue.size() > 0)
      fail("packets still queued as rst_n rises in test mode");
    raise_resets(1, 0);
    for (int node = 0; node < NODES; node++) begin
      wait_command(low_tags[node]);
      wait_command(tags[node]);
    end
    wait_ready();
    @(negedge ring_clk);
    for (int node = 0; node < NODES; node++)
      tag = push_command(OP_FETCH, node, 0, 0, STATUS_DONE, 1, 1,
                         node == 0 ? 32'd0 : readback_word(shadow_words[node - 1][entries[node]],
                                                          shadow_valid[node - 1][entries[node]], 2));
    wait_command(tag);
    wait_ring_idle();
    write_start(program_start_state, program_start_offset);
    set_modes(START_PROGRAMMED, TABLES_PROGRAMMED);
    push_packets(random_range(0, record_count - 1), 200, 10);
    wait_traffic_drained();
    check_all_counters();

    step("ring_rst_n in test mode, a READ at ring edge 1 after it rises");
    at_ring_cycle(ring_cycle + 2, random_range(300, 3500) * 0.001);
    drop_resets(0, 1);
    before_release();
    tag = push_command(OP_READ, 0, ADDR_START_OFFSET, 0, EXPECT_CORE, 0);
    raise_resets(0, 1);
    wait_command(tag);
    if (commands[tag].state != COMMAND_ANSWERED)
      fail("the READ at ring edge 1 after ring_rst_n rose in test mode was not served");
    wait_ready();
    read_expect(0, ADDR_START_OFFSET, {27'd0, program_start_offset}, "START_OFFSET after ring_rst_n");
    for (int tile = 0; tile < STAGES; tile++)
      read_expect(tile + 1, ADDR_ENTRY + 4 * random_range(0, table_entries - 1) + 2, 32'd0,
                  $sformatf("tile %0d entry word 2 after ring_rst_n", tile), 32'h0000_0001);
    push_packets(random_range(0, record_count - 1), 100, 10);
    wait_traffic_drained();
    program_tables(0);
    set_modes(START_PROGRAMMED, TABLES_PROGRAMMED);
    push_packets(random_range(0, record_count - 1), 300, 10);
    wait_traffic_drained();
    check_all_counters();
  endtask

  //--------------------------------------------------------------------------
  // Run
  //--------------------------------------------------------------------------

  initial begin
    longint seed_value;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "traffic";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 0.678;
    // half periods in whole picoseconds, so that edges fall on known times
    clk_half = $floor(clk_period * 500.0 + 0.5) / 1000.0;
    seed_value = longint'(seed);
    test_random = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed_value) * 64'h0000_0001_0000_01B3);
    idle_random = 64'hD1B5_4A32_D192_ED03 ^ 64'(seed_value);
    repeat (4)
      void'(random32());
    // the ring clock starts at a random phase that is no multiple of the core period
    ring_phase = 0.1 + random_range(0, 3700) * 0.001;
    while (edge_distance(ring_phase, 0.0, clk_half) < EDGE_MARGIN)
      ring_phase = ring_phase + 0.037;

    errors = 0;
    cycle = 0;
    ring_cycle = 0;
    core_high_edges = 0;
    core_low_edges = 0;
    ring_low_core_edges = 0;
    ring_high_edges = 0;
    ring_low_edges = 0;
    rst_high_ring = 0;
    rst_low_ring = 0;
    core_checking = 0;
    ring_checking = 0;
    table_mode = TABLES_CLEARED;
    start_mode = START_CLEARED;
    cut_stage = -1;
    second_table = 0;
    first_step_record = -1;
    accepted_total = 0;
    results_total = 0;
    latency_min = 1 << 30;
    latency_max = 0;
    window_open = 0;
    window_results = 0;
    meta_sequence = 0;
    drive_record = -1;
    ring_in_tag = -1;
    for (int node = 0; node < NODES; node++)
      node_ready_slot[node] = 0;
    for (int stage = 0; stage < STAGES; stage++)
      for (int index = 0; index < MAX_ENTRIES; index++) begin
        shadow_known[stage][index] = 0;
        shadow_valid[stage][index] = 0;
        table_valid[stage][index] = 0;
      end
    clear_core_expectations();

    clk = 1'b0;
    ring_clk = 1'b0;
    // the reset test starts from whatever state the design powers up in
    rst_n = test_name == "resets";
    ring_rst_n = test_name == "resets";
    scan_en = 1'b0;
    test_mode = test_name == "test_mode";
    scan_in = '0;
    win_valid = 1'b0;
    win_data = '0;
    win_meta = '0;
    ring_in_ctl = CTL_IDLE;
    ring_in_data = '0;

    if (test_name == "tables")
      load_cases("tests/cases/top_random_tables.hex", "tests/cases/top_random_traffic.hex");
    else
      load_cases("tests/cases/top_tables.hex",
                 test_name == "workload" ? "tests/cases/top_workload.hex" : "tests/cases/top_traffic.hex");
    $display("test %s seed %0d: clk %0.3f ns, ring_clk %0.1f ns from %0.3f ns, %0d packets in the cases",
             test_name, seed, 2.0 * clk_half, RING_PERIOD, ring_phase, record_count);

    fork
      forever #(clk_half) clk = ~clk;
      begin
        #(ring_phase);
        forever begin
          ring_clk = ~ring_clk;
          #(RING_PERIOD / 2.0);
        end
      end
      begin
        // watchdog
        #(400000.0);
        fail("watchdog: the run did not finish");
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    case (test_name)
      "traffic": test_traffic();
      "workload": test_workload();
      "counters": test_counters();
      "ring": test_ring();
      "commit_reset": test_commit_reset();
      "resets": test_resets();
      "tables": test_tables();
      "test_mode": test_test_mode();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_traffic_drained();
    wait_ring_idle();
    if (results_total > 0)
      $display("FIGURE latency_cycles %0d", latency_max);
    $display("%0d packets accepted, %0d results, %0d ring commands, %0d core cycles", accepted_total, results_total,
             commands.size(), cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
