`timescale 1ns/1ps

// Self-checking testbench of the parse stage tile
module parse_stage_tb;

  localparam int MAX_ENTRIES = 64;
  localparam int SPEC_LATENCY = 5;
  localparam int RECORD_BITS = 2208;
  localparam int EXPECTED_BITS = 1088;
  localparam int MAX_RECORDS = 4096;
  localparam int HISTORY = 64;
  localparam int RING_LOG = 1 << 14;

  localparam logic [1:0] CTL_IDLE = 2'd0;
  localparam logic [1:0] CTL_HEADER = 2'd1;
  localparam logic [1:0] CTL_DATA = 2'd2;
  localparam logic [1:0] CTL_RESERVED = 2'd3;

  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_READ = 4'd2;
  localparam logic [3:0] OP_FETCH = 4'd3;

  localparam logic [3:0] STATUS_NONE = 4'd0;
  localparam logic [3:0] STATUS_DONE = 4'd1;
  localparam logic [3:0] STATUS_BUSY = 4'd2;
  localparam logic [3:0] STATUS_RESET = 4'd3;
  localparam logic [3:0] STATUS_RESTART = 4'd4;
  localparam logic [3:0] STATUS_BAD = 4'd5;

  localparam logic [15:0] ADDR_COMMIT = 16'h0004;
  localparam logic [15:0] ADDR_ENTRY = 16'h0100;

  // Clocks, resets, test pins

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  // Stage ports

  logic          in_valid;
  logic [1023:0] in_window;
  logic [63:0]   in_meta;
  logic [7:0]    in_state;
  logic [4:0]    in_offset;
  logic [8:0]    in_pos;
  logic          in_done;

  logic          out_valid;
  logic [1023:0] out_window;
  logic [63:0]   out_meta;
  logic [7:0]    out_state;
  logic [4:0]    out_offset;
  logic [8:0]    out_pos;
  logic          out_done;
  logic          result_valid;
  logic [15:0]   result;
  logic          result_miss;

  logic [1:0]    ring_in_ctl;
  logic [31:0]   ring_in_data;
  logic [1:0]    ring_out_ctl;
  logic [31:0]   ring_out_data;

  parse_stage dut (
    .clk          (clk),
    .ring_clk     (ring_clk),
    .rst_n        (rst_n),
    .ring_rst_n   (ring_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .in_valid     (in_valid),
    .in_window    (in_window),
    .in_meta      (in_meta),
    .in_state     (in_state),
    .in_offset    (in_offset),
    .in_pos       (in_pos),
    .in_done      (in_done),
    .out_valid    (out_valid),
    .out_window   (out_window),
    .out_meta     (out_meta),
    .out_state    (out_state),
    .out_offset   (out_offset),
    .out_pos      (out_pos),
    .out_done     (out_done),
    .result_valid (result_valid),
    .result       (result),
    .result_miss  (result_miss),
    .ring_in_ctl  (ring_in_ctl),
    .ring_in_data (ring_in_data),
    .ring_out_ctl (ring_out_ctl),
    .ring_out_data(ring_out_data)
  );

  // Run settings

  string test_name = "lengths";
  int    seed = 1;
  real   period_ns = 0.678;
  real   ring_period_ns = 4.0;
  int    entries;
  int    errors = 0;
  int    checked_packets = 0;
  int    latency = SPEC_LATENCY;

  logic [31:0] config_words [0:3];

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
  endtask

  // Clocks

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  real ring_phase_ns;
  initial begin
    void'($value$plusargs("seed=%d", seed));
    ring_phase_ns = real'($urandom(seed) % 4000) / 1000.0;
    #(ring_phase_ns);
    forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
  end

  // Stage bus items

  typedef struct {
    logic          valid;
    logic [1023:0] window;
    logic [63:0]   meta;
    logic [7:0]    state;
    logic [4:0]    offset;
    logic [8:0]    pos;
    logic          done;
    bit            has_expected;
    logic [EXPECTED_BITS-1:0] expected;
  } stage_input_t;

  typedef struct {
    logic          valid;
    logic [1023:0] window;
    logic [7:0]    state;
    logic [4:0]    offset;
    logic [8:0]    pos;
    logic          done;
    logic [15:0]   result;
    logic          miss;
  } stage_output_t;

  // Transition table as packets see it, in entry read form (W2 bit 0 valid)

  logic [31:0] table_now  [MAX_ENTRIES*4];
  logic [31:0] table_next [MAX_ENTRIES*4];
  bit change_pending = 0;
  bit change_new_seen = 0;
  int changes_seen_new = 0;
  int changes_seen_old = 0;

  function automatic stage_output_t reference(input stage_input_t stimulus, input bit next_table);
    stage_output_t answer;
    logic [39:0] key;
    logic [31:0] look;
    logic [31:0] words [4];
    logic [7:0] field_byte;
    int offset;
    int hit;
    int raw;
    int length;
    int count;
    answer.valid = stimulus.valid;
    answer.window = stimulus.window;
    answer.state = stimulus.state;
    answer.offset = stimulus.offset;
    answer.pos = stimulus.pos;
    answer.done = stimulus.done;
    answer.result = '0;
    answer.miss = 1'b0;
    if (!stimulus.valid || stimulus.done)
      return answer;

    offset = (stimulus.offset > 28) ? 28 : int'(stimulus.offset);
    look = {stimulus.window[8*offset +: 8], stimulus.window[8*(offset+1) +: 8],
            stimulus.window[8*(offset+2) +: 8], stimulus.window[8*(offset+3) +: 8]};
    key = {stimulus.state, look};
    hit = -1;
    for (int index = 0; index < entries; index++) begin
      for (int word = 0; word < 4; word++)
        words[word] = next_table ? table_next[4*index+word] : table_now[4*index+word];
      if (words[2][0] && ((key ^ {words[2][31:24], words[0]}) & {words[2][23:16], words[1]}) == '0) begin
        hit = index;
        break;
      end
    end
    if (hit < 0) begin
      answer.done = 1'b1;
      answer.miss = 1'b1;
      return answer;
    end

    field_byte = stimulus.window[8*int'(words[3][19:15]) +: 8];
    case (words[3][27:26])
      2'd1: raw = int'(words[3][25:20]) + (int'((field_byte >> words[3][14:12]) & words[3][11:4]) << words[3][3:2]);
      2'd2: begin
        count = $countones(field_byte & words[3][11:4]);
        raw = int'(words[3][25:20]) + (count << words[3][3:2]);
      end
      default: raw = int'(words[3][25:20]);
    endcase
    length = (raw > 63) ? 63 : raw;
    if (length != 0)
      answer.window = (stimulus.window >> (8*length)) | (stimulus.window << (1024 - 8*length));
    answer.state = words[2][15:8];
    answer.offset = words[2][7:3];
    answer.pos = 9'((int'(stimulus.pos) + length) % 512);
    answer.done = (words[2][15:8] == 8'hFF);
    if (words[3][31:28] != 4'd0)
      answer.result = {words[3][31:28], stimulus.pos,
                       (int'(stimulus.pos) + length > 128),
                       (int'(stimulus.pos) + length > int'(stimulus.meta[15:0])),
                       (raw > 63)};
    return answer;
  endfunction

  function automatic stage_output_t unpack_expected(input logic [EXPECTED_BITS-1:0] bits);
    stage_output_t answer;
    answer.window = bits[1087:64];
    answer.valid = bits[63];
    answer.done = bits[62];
    answer.state = bits[55:48];
    answer.offset = bits[45:41];
    answer.pos = bits[40:32];
    answer.miss = bits[16];
    answer.result = bits[15:0];
    return answer;
  endfunction

  function automatic stage_input_t unpack_stimulus(input logic [RECORD_BITS-1:0] bits);
    stage_input_t item;
    logic [31:0] control;
    control = bits[EXPECTED_BITS +: 32];
    item.window = bits[RECORD_BITS-1 -: 1024];
    item.meta = bits[EXPECTED_BITS+32 +: 64];
    item.valid = control[31];
    item.done = control[30];
    item.state = control[23:16];
    item.offset = control[13:9];
    item.pos = control[8:0];
    item.has_expected = 1'b1;
    item.expected = bits[EXPECTED_BITS-1:0];
    return item;
  endfunction

  function automatic bit same_output(input stage_output_t a, input stage_output_t b);
    return a.window === b.window && a.state === b.state && a.offset === b.offset
        && a.pos === b.pos && a.done === b.done && a.result === b.result && a.miss === b.miss;
  endfunction

  function automatic string describe(input stage_output_t value);
    return $sformatf("state %02h offset %0d pos %0d done %0b result %04h miss %0b window[31:0] %08h",
                     value.state, value.offset, value.pos, value.done, value.result, value.miss,
                     value.window[31:0]);
  endfunction

  // Core side: driver, capture history and output checker

  stage_input_t stimulus_queue [$];
  stage_input_t driven;
  stage_input_t history [HISTORY];
  bit           history_filled [HISTORY];
  longint       core_edge = 0;
  bit           core_reset_sampled [HISTORY];
  real          last_clk_rise = 0.0;
  int           core_reset_edges = 0;
  bit           checks_on = 1'b0;
  bit           measuring = 1'b0;
  longint       marker_edge = -1;
  longint       marker_out_edge = -1;
  bit           outputs_settled = 1'b0;

  // Edges from a reset pin's sample to the edge at which the reset acts: two
  // synchronizer flops, or none in test mode
  int           core_reset_delay = 2;
  int           ring_reset_delay = 2;

  function automatic bit core_reset_acts(input longint edge_index);
    if (edge_index - core_reset_delay < 1)
      return 1'b0;
    return core_reset_sampled[(edge_index - core_reset_delay) % HISTORY];
  endfunction

  function automatic stage_input_t idle_item();
    stage_input_t item;
    item.valid = 1'b0;
    item.window = {32{$urandom()}};
    item.meta = {$urandom(), $urandom()};
    item.state = 8'($urandom());
    item.offset = 5'($urandom());
    item.pos = 9'($urandom());
    item.done = 1'($urandom());
    item.has_expected = 1'b0;
    item.expected = '0;
    return item;
  endfunction

  task automatic check_slot(input stage_input_t captured, input longint capture_edge);
    stage_output_t seen;
    stage_output_t expected;
    stage_output_t expected_next;
    stage_output_t from_file;
    bit dropped;
    bit ok_now;
    bit ok_next;
    // A reset that acts at any edge while the packet is in the stage drops it
    dropped = 1'b0;
    for (longint edge_index = capture_edge; edge_index < capture_edge + latency; edge_index++)
      if (core_reset_acts(edge_index))
        dropped = 1'b1;
    if (result_valid !== out_valid)
      fail($sformatf("result_valid %b with out_valid %b", result_valid, out_valid));
    if (out_valid !== 1'b1 && out_valid !== 1'b0) begin
      fail("out_valid unknown");
      return;
    end
    if (out_valid !== (captured.valid && !dropped)) begin
      fail($sformatf("out_valid %b for a packet captured with in_valid %b at edge %0d%s",
                     out_valid, captured.valid, capture_edge, dropped ? ", in reset" : ""));
      return;
    end
    if (dropped)
      return;
    if (out_meta !== captured.meta)
      fail($sformatf("out_meta %h, expected %h", out_meta, captured.meta));

    seen.valid = out_valid;
    seen.window = out_window;
    seen.state = out_state;
    seen.offset = out_offset;
    seen.pos = out_pos;
    seen.done = out_done;
    seen.result = result;
    seen.miss = result_miss;

    expected = reference(captured, 1'b0);
    if (captured.has_expected && !change_pending) begin
      from_file = unpack_expected(captured.expected);
      if (!same_output(from_file, expected))
        fail($sformatf("bench reference disagrees with the model case: %s against %s",
                       describe(expected), describe(from_file)));
    end
    if (captured.valid && !captured.done)
      checked_packets++;

    ok_now = same_output(seen, expected);
    if (!change_pending) begin
      if (!ok_now)
        fail($sformatf("stage output %s, expected %s (capture edge %0d)",
                       describe(seen), describe(expected), capture_edge));
      return;
    end

    expected_next = reference(captured, 1'b1);
    ok_next = same_output(seen, expected_next);
    if (ok_now && ok_next)
      return;
    if (ok_next) begin
      if (!change_new_seen)
        changes_seen_new++;
      change_new_seen = 1'b1;
      return;
    end
    if (ok_now) begin
      if (change_new_seen)
        fail($sformatf("packet used the old entry after a later packet used the new one: %s",
                       describe(seen)));
      else
        changes_seen_old++;
      return;
    end
    fail($sformatf("stage output %s matches neither the old table (%s) nor the new (%s)",
                   describe(seen), describe(expected), describe(expected_next)));
  endtask

  always @(posedge clk) begin
    stage_input_t item;
    core_edge = core_edge + 1;
    last_clk_rise = $realtime;
    core_reset_sampled[core_edge % HISTORY] = (rst_n !== 1'b1);
    if (rst_n !== 1'b1) begin
      core_reset_edges++;
    end else begin
      core_reset_edges = 0;
    end
    // No packet leaves while the stage is in reset
    if (checks_on && core_reset_edges >= 5 && (out_valid !== 1'b0 || result_valid !== 1'b0))
      fail($sformatf("out_valid %b result_valid %b during core reset", out_valid, result_valid));

    // No result without a packet, in every cycle once a reset has cleared the
    // stage. The one cycle after a reset first acts is left out, because the
    // packet then dropped may still show its result with result_valid low.
    if (core_edge > 4 && core_reset_acts(core_edge - 1) && core_reset_acts(core_edge - 2))
      outputs_settled = 1'b1;
    if (outputs_settled
        && !(core_reset_acts(core_edge - 1) && !core_reset_acts(core_edge - 2))) begin
      if ($isunknown({out_valid, result_valid, result, result_miss}))
        fail($sformatf("unknown output after reset: out_valid %b result_valid %b result %h miss %b",
                       out_valid, result_valid, result, result_miss));
      else if (result_valid === 1'b0 && (result !== 16'd0 || result_miss !== 1'b0))
        fail($sformatf("result %04h result_miss %b without a packet", result, result_miss));
    end

    // Output check against the packet captured one stage latency ago
    if (measuring && out_valid === 1'b1 && marker_out_edge < 0)
      marker_out_edge = core_edge;
    if (checks_on && history_filled[(core_edge - latency) % HISTORY])
      check_slot(history[(core_edge - latency) % HISTORY], core_edge - latency);

    // Capture
    history[core_edge % HISTORY] = driven;
    history_filled[core_edge % HISTORY] = 1'b1;
    if (measuring && driven.valid && marker_edge < 0)
      marker_edge = core_edge;

    // Drive the next item
    if (stimulus_queue.size() > 0)
      item = stimulus_queue.pop_front();
    else
      item = idle_item();
    driven <= item;
    in_valid <= item.valid;
    in_window <= item.window;
    in_meta <= item.meta;
    in_state <= item.state;
    in_offset <= item.offset;
    in_pos <= item.pos;
    in_done <= item.done;
  end

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic drain_core();
    while (stimulus_queue.size() != 0)
      @(posedge clk);
    wait_core(latency + 4);
  endtask

  // Resume just after a clock edge, once the driver has run for it
  task automatic after_core_edge(input int cycles);
    wait_core(cycles);
    #(period_ns / 10.0);
  endtask

  // Ring side: driver, logs and structural checks

  typedef struct {
    logic [1:0]  ctl;
    logic [31:0] data;
    int          id;
  } ring_item_t;

  ring_item_t  ring_queue [$];
  longint      ring_edge = 0;
  logic [1:0]  ring_in_log_ctl   [RING_LOG];
  logic [31:0] ring_in_log_data  [RING_LOG];
  logic [1:0]  ring_out_log_ctl  [RING_LOG];
  logic [31:0] ring_out_log_data [RING_LOG];
  longint      capture_edge_of [int];
  int          next_command_id = 0;
  bit          ring_reset_sampled [RING_LOG];
  real         last_ring_rise = 0.0;
  longint      ring_release_edge = -1000;
  bit          ring_checks_on = 1'b0;

  always @(posedge ring_clk) begin
    ring_item_t item;
    longint now;
    ring_edge = ring_edge + 1;
    now = ring_edge;
    last_ring_rise = $realtime;
    ring_reset_sampled[now % RING_LOG] = (ring_rst_n !== 1'b1);
    ring_in_log_ctl[now % RING_LOG] = ring_in_ctl;
    ring_in_log_data[now % RING_LOG] = ring_in_data;
    ring_out_log_ctl[now % RING_LOG] = ring_out_ctl;
    ring_out_log_data[now % RING_LOG] = ring_out_data;
    if (ring_checks_on)
      check_ring_word(now);

    if (ring_queue.size() > 0) begin
      item = ring_queue.pop_front();
      if (item.id >= 0)
        capture_edge_of[item.id] = now + 1;
    end else begin
      item.ctl = CTL_IDLE;
      item.data = $urandom();
    end
    ring_in_ctl <= item.ctl;
    ring_in_data <= item.data;
  end

  // Every word leaves one ring cycle after it enters. A header whose hop
  // count and status are 0 is executed here; any other header and its data
  // pass on with a non-zero hop count decremented.
  task automatic check_ring_word(input longint now);
    logic [1:0]  in_ctl;
    logic [31:0] in_data;
    logic [1:0]  previous_ctl;
    logic [31:0] previous_data;
    logic [31:0] expected_header;
    in_ctl = ring_in_log_ctl[(now - 1) % RING_LOG];
    in_data = ring_in_log_data[(now - 1) % RING_LOG];
    previous_ctl = ring_in_log_ctl[(now - 2) % RING_LOG];
    previous_data = ring_in_log_data[(now - 2) % RING_LOG];

    // A word captured while the ring reset acts is dropped, and the output
    // register is cleared
    if (ring_reset_sampled[(now - 1 - ring_reset_delay) % RING_LOG]) begin
      if (ring_out_ctl !== CTL_IDLE)
        fail($sformatf("ring_out_ctl %0d while the ring domain is in reset", ring_out_ctl));
      return;
    end

    if (ring_out_ctl !== in_ctl) begin
      fail($sformatf("ring_out_ctl %0d one cycle after ring_in_ctl %0d", ring_out_ctl, in_ctl));
      return;
    end
    if (in_ctl == CTL_HEADER) begin
      if (in_data[27:24] == 4'd0 && in_data[23:20] == STATUS_NONE) begin
        expected_header = in_data;
        if (ring_out_data[31:28] !== in_data[31:28] || ring_out_data[27:24] !== 4'd0
            || ring_out_data[19:0] !== in_data[19:0] || ring_out_data[23:20] == STATUS_NONE
            || ring_out_data[23:20] > STATUS_BAD)
          fail($sformatf("executed header %08h came out as %08h", in_data, ring_out_data));
      end else begin
        expected_header = in_data;
        if (in_data[27:24] != 4'd0)
          expected_header[27:24] = in_data[27:24] - 4'd1;
        if (ring_out_data !== expected_header)
          fail($sformatf("passed header %08h came out as %08h, expected %08h", in_data, ring_out_data, expected_header));
      end
    end else if (in_ctl == CTL_DATA) begin
      if (previous_ctl == CTL_HEADER && !(previous_data[27:24] == 4'd0 && previous_data[23:20] == STATUS_NONE)
          && ring_out_data !== in_data)
        fail($sformatf("passed data %08h came out as %08h", in_data, ring_out_data));
    end else if (in_ctl == CTL_RESERVED) begin
      if (ring_out_data !== in_data)
        fail($sformatf("reserved word %08h came out as %08h", in_data, ring_out_data));
    end
  endtask

  function automatic logic [31:0] ring_header(input logic [3:0] operation, input logic [3:0] hop,
                                              input logic [15:0] address);
    return {operation, hop, 4'd0, 4'd0, address};
  endfunction

  // Queue a command; returns its id
  task automatic queue_command(input logic [3:0] operation, input logic [3:0] hop,
                               input logic [15:0] address, input logic [31:0] data,
                               output int id);
    ring_item_t item;
    id = next_command_id++;
    item.ctl = CTL_HEADER;
    item.data = ring_header(operation, hop, address);
    item.id = id;
    ring_queue.push_back(item);
    item.ctl = CTL_DATA;
    item.data = data;
    item.id = -1;
    ring_queue.push_back(item);
  endtask

  task automatic queue_idle(input int cycles);
    ring_item_t item;
    item.ctl = CTL_IDLE;
    item.id = -1;
    repeat (cycles) begin
      item.data = $urandom();
      ring_queue.push_back(item);
    end
  endtask

  // Wait for the response of a queued command
  task automatic command_response(input int id, output logic [3:0] status, output logic [31:0] data);
    longint header_edge;
    while (!capture_edge_of.exists(id))
      @(posedge ring_clk);
    header_edge = capture_edge_of[id];
    while (ring_edge < header_edge + 2)
      @(posedge ring_clk);
    #0.01;
    status = ring_out_log_data[(header_edge + 1) % RING_LOG][23:20];
    data = ring_out_log_data[(header_edge + 2) % RING_LOG];
    if (ring_out_log_ctl[(header_edge + 1) % RING_LOG] != CTL_HEADER)
      status = 4'hF;
  endtask

  task automatic command(input logic [3:0] operation, input logic [15:0] address,
                         input logic [31:0] data, output logic [3:0] status,
                         output logic [31:0] data_out);
    int id;
    queue_command(operation, 4'd0, address, data, id);
    command_response(id, status, data_out);
  endtask

  task automatic expect_command(input logic [3:0] operation, input logic [15:0] address,
                                input logic [31:0] data, input logic [3:0] status_wanted,
                                input string what);
    logic [3:0] status;
    logic [31:0] data_out;
    command(operation, address, data, status, data_out);
    if (status !== status_wanted)
      fail($sformatf("%s: status %0d, expected %0d", what, status, status_wanted));
  endtask

  // Command spacing that never sees busy, counted header to header
  task automatic safe_gap();
    repeat (8) @(posedge ring_clk);
  endtask

  task automatic read_word(input logic [15:0] address, output logic [3:0] status,
                           output logic [31:0] value);
    logic [3:0] read_status;
    logic [31:0] unused;
    command(OP_READ, address, $urandom(), read_status, unused);
    safe_gap();
    command(OP_FETCH, 16'h0, $urandom(), status, value);
    if (read_status != STATUS_DONE)
      status = read_status;
  endtask

  task automatic read_entry(input int index, output logic [31:0] words [4], output bit ok);
    logic [3:0] status;
    ok = 1'b1;
    for (int word = 0; word < 4; word++) begin
      read_word(ADDR_ENTRY + 16'(4*index + word), status, words[word]);
      if (status != STATUS_DONE) begin
        fail($sformatf("entry %0d word %0d read status %0d", index, word, status));
        ok = 1'b0;
      end
    end
  endtask

  // Table changes: packets may see the old or the new table until the change settles

  task automatic begin_change();
    for (int index = 0; index < MAX_ENTRIES * 4; index++)
      table_next[index] = table_now[index];
    change_new_seen = 1'b0;
  endtask

  task automatic settle_change(input bit to_next);
    wait_core(latency + 2);
    if (to_next)
      for (int index = 0; index < MAX_ENTRIES * 4; index++)
        table_now[index] = table_next[index];
    change_pending = 1'b0;
    change_new_seen = 1'b0;
  endtask

  // Staging form: reserved bits written 0
  function automatic logic [31:0] staging_form(input int word, input logic [31:0] value);
    if (word == 2)
      return {value[31:3], 3'b000};
    if (word == 3)
      return {value[31:2], 2'b00};
    return value;
  endfunction

  task automatic write_staging(input logic [31:0] words [4]);
    for (int word = 0; word < 4; word++)
      expect_command(OP_WRITE, 16'(word), staging_form(word, words[word]), STATUS_DONE,
                     $sformatf("staging write W%0d", word));
  endtask

  // Write an entry through the staging words and commit it, in read form
  task automatic program_entry(input int index, input logic [31:0] words [4]);
    begin_change();
    for (int word = 0; word < 4; word++)
      table_next[4*index + word] = words[word];
    write_staging(words);
    change_pending = 1'b1;
    expect_command(OP_WRITE, ADDR_COMMIT, {23'd0, words[2][0], 2'b00, 6'(index)}, STATUS_DONE, "commit");
    repeat (10) @(posedge ring_clk);
    settle_change(1'b1);
  endtask

  logic [31:0] file_table [MAX_ENTRIES*4];

  task automatic load_table(input string name);
    logic [31:0] words [4];
    for (int index = 0; index < MAX_ENTRIES * 4; index++)
      file_table[index] = 32'h0;
    $readmemh({"tests/cases/tile_", name, "_table.hex"}, file_table, 0, entries * 4 - 1);
    for (int index = 0; index < entries; index++) begin
      for (int word = 0; word < 4; word++)
        words[word] = file_table[4*index + word];
      program_entry(index, words);
    end
  endtask

  logic [RECORD_BITS-1:0] records [MAX_RECORDS];

  task automatic load_vectors(input string name, output int count);
    for (int index = 0; index < MAX_RECORDS; index++)
      records[index] = '0;
    $readmemh({"tests/cases/tile_", name, "_vectors.hex"}, records);
    count = int'(records[0][31:0]);
    if (count <= 0 || count >= MAX_RECORDS)
      fail($sformatf("case %s has %0d vectors", name, count));
  endtask

  task automatic run_vectors(input string name, input int passes);
    int count;
    load_vectors(name, count);
    for (int pass = 0; pass < passes; pass++)
      for (int index = 1; index <= count; index++)
        stimulus_queue.push_back(unpack_stimulus(records[index]));
    drain_core();
  endtask

  // Resets, released between a clock edge and the next. A reset pin never
  // moves within 20 ps of an edge of its own clock, so that every sample of
  // it is clear.

  task automatic set_core_reset(input logic value);
    real since;
    since = $realtime - last_clk_rise;
    if (since < 0.02 || since > period_ns - 0.02)
      #(0.05);
    rst_n = value;
  endtask

  task automatic set_ring_reset(input logic value);
    real since;
    since = $realtime - last_ring_rise;
    if (since < 0.02 || since > ring_period_ns - 0.02)
      #(0.05);
    ring_rst_n = value;
  endtask

  task automatic release_ring_reset();
    @(posedge ring_clk);
    #(0.2 + real'($urandom() % 3000) / 1000.0);
    ring_release_edge = ring_edge;
    set_ring_reset(1'b1);
  endtask

  task automatic release_core_reset();
    @(posedge clk);
    #(period_ns * real'(1 + $urandom() % 8) / 10.0);
    set_core_reset(1'b1);
  endtask

  task automatic assert_ring_reset();
    set_ring_reset(1'b0);
  endtask

  task automatic clear_table_shadow();
    begin_change();
    for (int index = 0; index < MAX_ENTRIES; index++)
      table_next[4*index + 2][0] = 1'b0;
    change_pending = 1'b1;
  endtask

  // Minimum length: 8 ring_clk cycles
  task automatic pulse_ring_reset();
    clear_table_shadow();
    assert_ring_reset();
    #(8.0 * ring_period_ns);
    release_ring_reset();
    repeat (4) @(posedge ring_clk);
    settle_change(1'b1);
  endtask

  task automatic pulse_core_reset();
    set_core_reset(1'b0);
    #(8.0 * ring_period_ns);
    release_core_reset();
    wait_core(10);
  endtask

  task automatic pulse_both_resets();
    clear_table_shadow();
    set_core_reset(1'b0);
    #(real'($urandom() % 1000) / 1000.0);
    assert_ring_reset();
    #(8.0 * ring_period_ns);
    if ($urandom() % 2) begin
      release_core_reset();
      release_ring_reset();
    end else begin
      release_ring_reset();
      release_core_reset();
    end
    repeat (4) @(posedge ring_clk);
    wait_core(10);
    settle_change(1'b1);
  endtask

  // Packets built in the bench

  function automatic logic [31:0] entry_word3(input logic [3:0] header_type, input logic [1:0] mode,
                                              input logic [5:0] base, input logic [4:0] field_pos,
                                              input logic [2:0] shift, input logic [7:0] field_mask,
                                              input logic [1:0] scale);
    return {header_type, mode, base, field_pos, shift, field_mask, scale, 2'b00};
  endfunction

  function automatic stage_input_t packet(input logic [7:0] state, input logic [31:0] look,
                                          input logic [8:0] pos);
    stage_input_t item;
    item = idle_item();
    item.valid = 1'b1;
    item.done = 1'b0;
    item.state = state;
    item.offset = 5'd0;
    item.pos = pos;
    item.window[31:0] = {look[7:0], look[15:8], look[23:16], look[31:24]};
    item.meta[15:0] = 16'd1500;
    return item;
  endfunction

  // Two entries told apart by match and by every result field, and a
  // default behind them, so that any mix of versions shows
  localparam logic [7:0] SWEEP_STATE = 8'h5A;
  localparam logic [31:0] KEY_A = 32'hA1A2A3A4;
  localparam logic [31:0] KEY_B = 32'hB1B2B3B4;

  function automatic void sweep_entry(input bit version, output logic [31:0] words [4]);
    if (!version) begin
      words[0] = KEY_A;
      words[1] = 32'hFFFF_FFFF;
      words[2] = {SWEEP_STATE, 8'hFF, 8'h11, 5'd3, 3'b001};
      words[3] = entry_word3(4'd1, 2'd0, 6'd10, 5'd0, 3'd0, 8'h00, 2'd0);
    end else begin
      words[0] = KEY_B;
      words[1] = 32'hFFFF_FFFF;
      words[2] = {SWEEP_STATE, 8'hFF, 8'h22, 5'd7, 3'b001};
      words[3] = entry_word3(4'd2, 2'd1, 6'd20, 5'd4, 3'd1, 8'h0F, 2'd1);
    end
  endfunction

  function automatic void default_entry(output logic [31:0] words [4]);
    words[0] = 32'h0;
    words[1] = 32'h0;
    words[2] = {SWEEP_STATE, 8'hFF, 8'h33, 5'd1, 3'b001};
    words[3] = entry_word3(4'd3, 2'd0, 6'd5, 5'd0, 3'd0, 8'h00, 2'd0);
  endfunction

  function automatic stage_input_t sweep_packet(input bit key_b);
    stage_input_t item;
    item = packet(SWEEP_STATE, key_b ? KEY_B : KEY_A, 9'($urandom() % 64));
    item.window[39:32] = 8'($urandom());
    return item;
  endfunction

  int sweep_index = 5;
  int default_index = 6;

  task automatic setup_sweep();
    logic [31:0] words [4];
    default_entry(words);
    program_entry(default_index, words);
    sweep_entry(1'b0, words);
    program_entry(sweep_index, words);
  endtask

  task automatic stream_sweep_packets(input int cycles);
    for (int cycle = 0; cycle < cycles; cycle++)
      stimulus_queue.push_back(sweep_packet(cycle % 2 == 1));
  endtask

  // Commit one version of the sweep entry while packets arrive at a set
  // distance from its header; returns once the change has settled
  task automatic commit_with_packet(input bit version, input int distance);
    logic [31:0] words [4];
    int id;
    logic [3:0] status;
    logic [31:0] unused;
    sweep_entry(version, words);
    begin_change();
    for (int word = 0; word < 4; word++)
      table_next[4*sweep_index + word] = words[word];
    write_staging(words);
    change_pending = 1'b1;
    queue_command(OP_WRITE, 4'd0, ADDR_COMMIT, {23'd0, 1'b1, 2'b00, 6'(sweep_index)}, id);
    while (!capture_edge_of.exists(id))
      @(posedge ring_clk);
    @(posedge clk);
    wait_core(distance);
    stimulus_queue.push_back(sweep_packet(1'b0));
    stimulus_queue.push_back(sweep_packet(1'b1));
    command_response(id, status, unused);
    if (status != STATUS_DONE)
      fail($sformatf("sweep commit status %0d", status));
    repeat (10) @(posedge ring_clk);
    drain_core();
    settle_change(1'b1);
  endtask

  // Tests

  task automatic test_lengths();
    logic [31:0] words [4];
    bit ok;
    load_table("lengths");
    run_vectors("lengths", 2);
    // Entry read-back
    for (int index = 0; index < entries; index += (index < 3 || index > entries - 4) ? 1 : 7) begin
      read_entry(index, words, ok);
      for (int word = 0; word < 4; word++)
        if (ok && words[word] !== table_now[4*index + word])
          fail($sformatf("entry %0d word %0d reads %08h, written %08h", index, word,
                         words[word], table_now[4*index + word]));
    end
  endtask

  task automatic test_gre();
    load_table("gre");
    run_vectors("gre", 3);
  endtask

  task automatic test_program();
    for (int stage = 0; stage < 8; stage++) begin
      load_table($sformatf("stage%0d", stage));
      run_vectors($sformatf("stage%0d", stage), 1);
    end
  endtask

  task automatic test_random();
    load_table($sformatf("random%0d", (seed % 2) + 1));
    run_vectors($sformatf("random%0d", (seed % 2) + 1), 3);
  endtask

  // Steps of a case: each programs one entry and then runs its share of the
  // case's packets. A quick step stages only the words that differ from the
  // last ones staged; a full step stages all four, in either order, and reads
  // the entry back.
  localparam int MAX_STEPS = 2048;

  logic [191:0] case_steps [MAX_STEPS];
  logic [31:0]  staged [4];
  bit           staged_known = 1'b0;

  task automatic stage_and_commit(input int index, input logic [31:0] words [4], input bit full,
                                  input bit reverse);
    logic [3:0] status;
    logic [31:0] unused;
    longint header_edge;
    int id;
    begin_change();
    for (int word = 0; word < 4; word++)
      table_next[4*index + word] = words[word];
    change_pending = 1'b1;
    for (int step = 0; step < 4; step++) begin
      int word;
      word = reverse ? 3 - step : step;
      if (full || !staged_known || staged[word] !== staging_form(word, words[word]))
        expect_command(OP_WRITE, 16'(word), staging_form(word, words[word]), STATUS_DONE,
                       $sformatf("staging write W%0d", word));
      staged[word] = staging_form(word, words[word]);
    end
    staged_known = 1'b1;
    queue_command(OP_WRITE, 4'd0, ADDR_COMMIT, {23'd0, words[2][0], 2'b00, 6'(index)}, id);
    command_response(id, status, unused);
    if (status != STATUS_DONE)
      fail($sformatf("commit of entry %0d: status %0d", index, status));
    header_edge = capture_edge_of[id];
    while (ring_edge < header_edge + 8)
      @(posedge ring_clk);
    settle_change(1'b1);
  endtask

  task automatic run_steps(input string name, input bit full);
    logic [31:0] words [4];
    logic [31:0] read_words [4];
    int step_count;
    int count;
    int next_record;
    bit ok;
    for (int step = 0; step < MAX_STEPS; step++)
      case_steps[step] = '0;
    $readmemh({"tests/cases/tile_", name, "_steps.hex"}, case_steps);
    step_count = int'(case_steps[0]);
    if (step_count <= 0 || step_count >= MAX_STEPS)
      fail($sformatf("case %s has %0d steps", name, step_count));
    load_vectors(name, count);
    staged_known = 1'b0;
    next_record = 1;
    for (int step = 1; step <= step_count && step < MAX_STEPS; step++) begin
      int index;
      int vectors;
      index = int'(case_steps[step][191:160]);
      vectors = int'(case_steps[step][159:128]);
      for (int word = 0; word < 4; word++)
        words[word] = case_steps[step][32*(3-word) +: 32];
      if (index >= entries)
        fail($sformatf("case %s step %0d programs entry %0d", name, step, index));
      stage_and_commit(index, words, full, full && step % 2 == 0);
      if (full) begin
        read_entry(index, read_words, ok);
        for (int word = 0; word < 4; word++)
          if (ok && read_words[word] !== words[word])
            fail($sformatf("entry %0d word %0d reads %08h, written %08h", index, word,
                           read_words[word], words[word]));
      end
      for (int vector = 0; vector < vectors && next_record <= count; vector++)
        stimulus_queue.push_back(unpack_stimulus(records[next_record++]));
      if (vectors > 0)
        drain_core();
    end
    if (next_record != count + 1)
      fail($sformatf("case %s steps used %0d of %0d vectors", name, next_record - 1, count));
  endtask

  // Each entry reads every length-field byte in turn, with distinct bytes
  // across the table. Then each entry in turn gets random fields and their
  // complement, and is hit and missed by keys one compared bit away.
  task automatic test_entries();
    logic [31:0] kept [MAX_ENTRIES*4];
    logic [31:0] read_words [4];
    int count;
    bit ok;
    run_steps("positions", 1'b0);
    run_steps("every_entry", 1'b1);

    // A ring reset clears every valid bit and reloads every entry's match
    // from the cleared staging words, and keeps its result fields
    for (int index = 0; index < MAX_ENTRIES * 4; index++)
      kept[index] = table_now[index];
    pulse_ring_reset();
    for (int index = 0; index < entries; index++) begin
      table_now[4*index + 0] = 32'h0;
      table_now[4*index + 1] = 32'h0;
      table_now[4*index + 2] = {16'h0, kept[4*index + 2][15:3], 3'b000};
      read_entry(index, read_words, ok);
      for (int word = 0; word < 4; word++)
        if (ok && read_words[word] !== table_now[4*index + word])
          fail($sformatf("entry %0d word %0d reads %08h after a ring reset, expected %08h",
                         index, word, read_words[word], table_now[4*index + word]));
    end

    // Every packet that hit before now misses
    load_vectors("every_entry", count);
    for (int index = 1; index <= count; index++) begin
      stage_input_t item;
      item = unpack_stimulus(records[index]);
      item.has_expected = 1'b0;
      stimulus_queue.push_back(item);
    end
    drain_core();
  endtask

  task automatic test_workload();
    int count;
    int total;
    longint first_edge;
    load_table("stage0");
    load_vectors("virus", count);
    total = 0;
    wait_core(2);
    first_edge = core_edge;
    $display("FIGURE workload_start_ns %0d", longint'($realtime));
    while (total < 18000) begin
      for (int index = 1; index <= count && total < 18000; index++) begin
        stimulus_queue.push_back(unpack_stimulus(records[index]));
        total++;
      end
      while (stimulus_queue.size() >= 64)
        @(posedge clk);
    end
    drain_core();
    $display("FIGURE workload_end_ns %0d", longint'($realtime));
    $display("FIGURE workload_packets %0d", total);
    $display("FIGURE workload_cycles %0d", core_edge - first_edge);
  endtask

  // Commit swept across every cycle offset around a hitting packet
  task automatic test_commit();
    setup_sweep();
    for (int distance = 0; distance < 64; distance++)
      commit_with_packet(distance % 2 == 0, distance);
    // Packets every cycle across further commits at drifting phase
    for (int round = 0; round < 12; round++) begin
      stream_sweep_packets(200);
      commit_with_packet(round % 2 == 1, 0);
    end
    if (changes_seen_new == 0 || changes_seen_old == 0)
      fail($sformatf("sweep saw %0d changes first as new and %0d as old", changes_seen_new, changes_seen_old));
  endtask

  // Core reset at each cycle of a commit
  task automatic test_commit_reset();
    logic [31:0] old_words [4];
    logic [31:0] new_words [4];
    logic [31:0] read_words [4];
    logic [3:0] status;
    logic [3:0] fetch_status;
    logic [31:0] unused;
    bit ok;
    bit is_new;
    int id;
    int outcomes_new = 0;
    int outcomes_old = 0;
    setup_sweep();
    // The reset falls from about 40 clk cycles before the commit header
    // reaches the node to about 50 after it
    for (int distance = 0; distance < 90; distance++) begin
      bit version;
      version = (distance % 2 == 1);
      sweep_entry(!version, old_words);
      sweep_entry(version, new_words);
      begin_change();
      for (int word = 0; word < 4; word++)
        table_next[4*sweep_index + word] = new_words[word];
      write_staging(new_words);
      change_pending = 1'b1;
      stream_sweep_packets(distance + 8);
      queue_idle(6);
      queue_command(OP_WRITE, 4'd0, ADDR_COMMIT, {23'd0, 1'b1, 2'b00, 6'(sweep_index)}, id);
      @(posedge clk);
      wait_core(distance);
      set_core_reset(1'b0);
      command_response(id, status, unused);
      #(8.0 * ring_period_ns);
      release_core_reset();
      repeat (4) @(posedge ring_clk);
      command(OP_FETCH, 16'h0, 32'h0, fetch_status, unused);
      if (fetch_status == STATUS_RESET && unused !== 32'h0)
        fail($sformatf("fetch after an abandoned transfer returned data %08h", unused));
      expect_command(OP_FETCH, 16'h0, 32'h0, STATUS_DONE, "second fetch after the reset");
      read_entry(sweep_index, read_words, ok);
      is_new = (read_words[0] == new_words[0]);
      for (int word = 0; word < 4; word++)
        if (read_words[word] !== (is_new ? new_words[word] : old_words[word]))
          fail($sformatf("entry mixed after a core reset at commit distance %0d: word %0d %08h",
                         distance, word, read_words[word]));
      if (!is_new && status != STATUS_RESET && fetch_status != STATUS_RESET)
        fail($sformatf("commit at distance %0d lost without a reset status (%0d, %0d)",
                       distance, status, fetch_status));
      if (is_new) outcomes_new++; else outcomes_old++;
      // Packets now see one version in full, and later again
      stream_sweep_packets(40);
      drain_core();
      settle_change(is_new);
      wait_core(200);
      read_entry(sweep_index, read_words, ok);
      if (read_words[0] !== (is_new ? new_words[0] : old_words[0]))
        fail("entry changed after the reset without a command");
      stream_sweep_packets(20);
      drain_core();
    end
    $display("commit reset sweep: %0d new, %0d old", outcomes_new, outcomes_old);
    if (outcomes_new == 0 || outcomes_old == 0)
      fail("core reset sweep did not reach both outcomes");
  endtask

  // Resets alone and together, in traffic and around transfers
  task automatic test_resets();
    logic [31:0] words [4];
    logic [31:0] read_words [4];
    logic [3:0] status;
    logic [31:0] value;
    bit ok;
    int id;
    setup_sweep();

    // Core reset alone in traffic: the table is kept
    stream_sweep_packets(300);
    wait_core(100);
    pulse_core_reset();
    drain_core();
    stream_sweep_packets(50);
    drain_core();

    // Ring reset alone in traffic: packets flow on and then miss
    stream_sweep_packets(400);
    wait_core(50);
    pulse_ring_reset();
    drain_core();
    for (int index = 0; index < entries; index++)
      if (table_now[4*index + 2][0]) fail("shadow table still valid after ring reset");
    stream_sweep_packets(50);
    drain_core();

    // Both together in traffic, from a programmed table
    setup_sweep();
    stream_sweep_packets(400);
    wait_core(60);
    pulse_both_resets();
    drain_core();
    stream_sweep_packets(50);
    drain_core();

    // First ring word after ring reset: edge 2 dropped, edge 3 accepted
    for (int edge_index = 2; edge_index <= 3; edge_index++) begin
      logic [31:0] pattern;
      pattern = (edge_index == 2) ? 32'h2222_2222 : 32'h3333_3333;
      clear_table_shadow();
      assert_ring_reset();
      #(8.0 * ring_period_ns);
      release_ring_reset();
      queue_idle(edge_index - 2);
      queue_command(OP_WRITE, 4'd0, 16'h1, pattern, id);
      command_response(id, status, value);
      if (capture_edge_of[id] != ring_release_edge + edge_index)
        fail($sformatf("bench put the header at ring edge %0d", capture_edge_of[id] - ring_release_edge));
      safe_gap();
      read_word(16'h1, status, value);
      if (edge_index == 2 && value !== 32'h0)
        fail($sformatf("staging W1 reads %08h after a ring reset and a write at ring edge 2", value));
      if (edge_index == 3 && value !== pattern)
        fail($sformatf("a write captured at ring edge 3 after the ring reset left W1 at %08h", value));
      settle_change(1'b1);
    end

    // Entry written, then each reset alone: no core write follows
    setup_sweep();
    pulse_core_reset();
    wait_core(300);
    read_entry(sweep_index, read_words, ok);
    sweep_entry(1'b0, words);
    for (int word = 0; word < 4; word++)
      if (read_words[word] !== words[word])
        fail($sformatf("entry word %0d %08h after a core reset", word, read_words[word]));
    stream_sweep_packets(20);
    drain_core();
    pulse_ring_reset();
    wait_core(300);
    stream_sweep_packets(20);
    drain_core();
    read_entry(sweep_index, read_words, ok);
    if (read_words[2][0] !== 1'b0)
      fail("entry valid after a ring reset");

    // First core-domain command after the core reset: edge 2 refused, edge 3 executed
    for (int edge_index = 2; edge_index <= 3; edge_index++) begin
      set_core_reset(1'b0);
      #(8.0 * ring_period_ns);
      @(posedge ring_clk);
      #(0.3);
      set_core_reset(1'b1);
      queue_idle(edge_index - 2);
      queue_command(OP_READ, 4'd0, ADDR_ENTRY + 16'(4*sweep_index + 2), 32'h0, id);
      command_response(id, status, value);
      if (status != (edge_index == 3 ? STATUS_DONE : STATUS_RESET))
        fail($sformatf("core-domain read at ring edge %0d after core reset: status %0d", edge_index, status));
      safe_gap();
      command(OP_FETCH, 16'h0, 32'h0, status, value);
      wait_core(20);
    end

    // First packet after the core reset, at clk edge 9
    setup_sweep();
    set_core_reset(1'b0);
    #(8.0 * ring_period_ns);
    @(posedge clk);
    #(period_ns / 4.0);
    set_core_reset(1'b1);
    // Queued just after edge 7, driven at edge 8, captured at edge 9
    after_core_edge(7);
    stimulus_queue.push_back(sweep_packet(1'b0));
    stimulus_queue.push_back(sweep_packet(1'b1));
    drain_core();

    // Ring reset and core reset at each cycle of a ring-to-core transfer
    for (int round = 0; round < 96; round++) begin
      bit ring_side;
      int distance;
      ring_side = (round >= 48);
      distance = round % 48;
      setup_sweep();
      sweep_entry(1'b1, words);
      begin_change();
      for (int word = 0; word < 4; word++)
        table_next[4*sweep_index + word] = words[word];
      write_staging(words);
      change_pending = 1'b1;
      if (!ring_side)
        stream_sweep_packets(distance + 30);
      queue_command(OP_WRITE, 4'd0, ADDR_COMMIT, {23'd0, 1'b1, 2'b00, 6'(sweep_index)}, id);
      while (!capture_edge_of.exists(id))
        @(posedge ring_clk);
      @(posedge clk);
      wait_core(distance);
      if (ring_side) begin
        // The commit may land before the ring reset clears every valid bit
        for (int index = 0; index < MAX_ENTRIES; index++)
          table_next[4*index + 2][0] = 1'b0;
        assert_ring_reset();
        #(8.0 * ring_period_ns);
        release_ring_reset();
        repeat (4) @(posedge ring_clk);
        drain_core();
        settle_change(1'b1);
        wait_core(300);
        read_entry(sweep_index, read_words, ok);
        if (read_words[2][0] !== 1'b0)
          fail($sformatf("entry valid after ring reset at transfer distance %0d", distance));
        stream_sweep_packets(20);
        drain_core();
      end else begin
        set_core_reset(1'b0);
        #(8.0 * ring_period_ns);
        release_core_reset();
        repeat (4) @(posedge ring_clk);
        command(OP_FETCH, 16'h0, 32'h0, status, value);
        read_entry(sweep_index, read_words, ok);
        stream_sweep_packets(20);
        drain_core();
        settle_change(read_words[0] == KEY_B);
      end
    end

    test_mode_resets();
  endtask

  // Test mode: each reset acts straight from its pin. The pin changes while
  // both resets are high, so that no reset output moves with it.
  task automatic test_mode_resets();
    logic [31:0] read_words [4];
    logic [3:0] status;
    logic [31:0] value;
    logic [31:0] pattern;
    longint edge_before;
    bit ok;
    int id;
    drain_core();
    while (ring_queue.size() != 0)
      @(posedge ring_clk);
    safe_gap();
    test_mode = 1'b1;
    core_reset_delay = 0;
    ring_reset_delay = 0;
    setup_sweep();

    // Core reset in traffic: packets are dropped from the first clk edge that
    // samples rst_n low, and taken again from the first edge after it rises
    stream_sweep_packets(160);
    wait_core(30);
    set_core_reset(1'b0);
    #(8.0 * ring_period_ns);
    release_core_reset();
    drain_core();

    // Core-domain read registered at the first ring edge after rst_n falls,
    // then at the first ring edge after it rises
    for (int phase = 0; phase < 2; phase++) begin
      @(posedge ring_clk);
      #(0.3);
      queue_command(OP_READ, 4'd0, ADDR_ENTRY + 16'(4*sweep_index + 2), 32'h0, id);
      @(posedge ring_clk);
      #(0.3);
      edge_before = ring_edge;
      set_core_reset(phase == 1);
      command_response(id, status, value);
      if (capture_edge_of[id] != edge_before + 1)
        fail($sformatf("bench put the header at ring edge %0d", capture_edge_of[id] - edge_before));
      if (status != (phase == 0 ? STATUS_RESET : STATUS_DONE))
        fail($sformatf("test mode: core-domain read at ring edge 1 after rst_n %s: status %0d",
                       phase == 0 ? "falls" : "rises", status));
      if (phase == 0)
        #(8.0 * ring_period_ns);
    end
    safe_gap();
    command(OP_FETCH, 16'h0, 32'h0, status, value);
    if (status != STATUS_DONE || value !== table_now[4*sweep_index + 2])
      fail($sformatf("test mode: fetch after the read returned %08h, status %0d", value, status));

    // Ring reset with reserved words passing, and a staging write
    // registered at the first ring edge after ring_rst_n rises
    clear_table_shadow();
    stream_sweep_packets(120);
    pattern = $urandom();
    for (int cycle = 0; cycle < 12; cycle++) begin
      ring_item_t item;
      @(posedge ring_clk);
      #(0.3);
      if (cycle == 2)
        assert_ring_reset();
      if (cycle == 10) begin
        ring_release_edge = ring_edge;
        set_ring_reset(1'b1);
      end
      if (cycle < 9) begin
        item.ctl = CTL_RESERVED;
        item.data = $urandom();
        item.id = -1;
        ring_queue.push_back(item);
      end else if (cycle == 9) begin
        queue_command(OP_WRITE, 4'd0, 16'h1, pattern, id);
      end
    end
    command_response(id, status, value);
    if (capture_edge_of[id] != ring_release_edge + 1)
      fail($sformatf("bench put the header at ring edge %0d", capture_edge_of[id] - ring_release_edge));
    if (status != STATUS_DONE)
      fail($sformatf("test mode: staging write at ring edge 1 after the ring reset: status %0d", status));
    drain_core();
    settle_change(1'b1);
    safe_gap();
    read_word(16'h1, status, value);
    if (value !== pattern)
      fail($sformatf("test mode: staging W1 reads %08h, written %08h at ring edge 1", value, pattern));
    read_word(16'h0, status, value);
    if (value !== 32'h0)
      fail($sformatf("test mode: staging W0 reads %08h after the ring reset", value));
    read_entry(sweep_index, read_words, ok);
    if (read_words[2][0] !== 1'b0)
      fail("test mode: entry valid after the ring reset");
    stream_sweep_packets(20);
    drain_core();
  endtask

  // Busy, restart, sticky error, status codes and pass-through
  task automatic test_ring();
    logic [31:0] words [4];
    logic [31:0] other [4];
    logic [31:0] read_words [4];
    logic [3:0] first_status;
    logic [3:0] second_status;
    logic [3:0] status;
    logic [31:0] value;
    logic [31:0] unused;
    int first_id;
    int second_id;
    bit ok;
    int busy_seen = 0;
    setup_sweep();

    // Status codes. A commit above the last entry returns done, since its index
    // comes after the header, and must not land on any entry.
    words[0] = 32'hC1C2C3C4;
    words[1] = 32'hFFFF_FFFF;
    words[2] = {SWEEP_STATE, 8'hFF, 8'h44, 5'd2, 3'b001};
    words[3] = entry_word3(4'd4, 2'd0, 6'd30, 5'd0, 3'd0, 8'h00, 2'd0);
    write_staging(words);
    for (int attempt = 0; attempt < 2; attempt++) begin
      int index;
      index = (attempt == 0) ? entries : 63;
      expect_command(OP_WRITE, ADDR_COMMIT, {23'd0, 1'b1, 2'b00, 6'(index)}, STATUS_DONE,
                     $sformatf("commit to entry %0d", index));
      safe_gap();
    end
    stimulus_queue.push_back(packet(SWEEP_STATE, 32'hC1C2C3C4, 9'd0));
    stimulus_queue.push_back(packet(SWEEP_STATE, KEY_A, 9'd0));
    drain_core();
    expect_command(OP_READ, ADDR_COMMIT, 32'h0, STATUS_BAD, "read of COMMIT");
    expect_command(OP_READ, ADDR_ENTRY + 16'(4*entries), 32'h0, STATUS_BAD, "read above ENTRIES");
    expect_command(OP_WRITE, ADDR_ENTRY, 32'h0, STATUS_BAD, "write to an entry word");
    expect_command(OP_READ, 16'h0005, 32'h0, STATUS_BAD, "read of an unused address");
    expect_command(OP_WRITE, 16'h00FF, 32'h0, STATUS_BAD, "write to an unused address");
    expect_command(OP_READ, 16'h8000, 32'h0, STATUS_BAD, "read of a high address");
    expect_command(4'd7, 16'h0000, 32'h0, STATUS_BAD, "reserved operation");
    read_entry(entries - 1, read_words, ok);

    // Pass-through: hop counts above 0, a non-zero status, reserved words
    for (int hop = 1; hop < 16; hop++) begin
      queue_command(OP_WRITE, 4'(hop), 16'h0001, $urandom(), first_id);
      command_response(first_id, status, value);
    end
    begin
      ring_item_t item;
      item.ctl = CTL_HEADER;
      item.data = {OP_WRITE, 4'd0, STATUS_BUSY, 4'd0, 16'h0001};
      item.id = -1;
      ring_queue.push_back(item);
      item.ctl = CTL_DATA;
      item.data = 32'hDEAD_BEEF;
      ring_queue.push_back(item);
      item.ctl = CTL_RESERVED;
      item.data = 32'h1234_5678;
      ring_queue.push_back(item);
      queue_idle(4);
    end
    read_word(16'h0001, status, value);
    if (value === 32'hDEAD_BEEF)
      fail("a header with a non-zero status was executed");

    // Staging words read back
    for (int word = 0; word < 4; word++)
      words[word] = $urandom();
    words[2][2:0] = 3'b000;
    words[3][1:0] = 2'b00;
    write_staging(words);
    for (int word = 0; word < 4; word++) begin
      read_word(16'(word), status, value);
      if (value !== words[word])
        fail($sformatf("staging W%0d reads %08h, written %08h", word, value, words[word]));
    end

    // One staging word at a time: the other three keep their values
    for (int round = 0; round < 8; round++) begin
      int written;
      written = (3 * round + 1) % 4;
      words[written] = staging_form(written, $urandom());
      expect_command(OP_WRITE, 16'(written), words[written], STATUS_DONE,
                     $sformatf("staging write W%0d alone", written));
      for (int word = 0; word < 4; word++) begin
        read_word(16'(word), status, value);
        if (status != STATUS_DONE || value !== words[word])
          fail($sformatf("staging W%0d reads %08h (status %0d) after a write of W%0d, expected %08h",
                         word, value, status, written, words[word]));
      end
    end

    // Operation 0 and FETCH ignore their address, even an entry's
    read_word(16'h1, status, value);
    expect_command(4'd0, ADDR_ENTRY + 16'(4*sweep_index), $urandom(), STATUS_DONE,
                   "operation 0 to an entry address");
    safe_gap();
    for (int round = 0; round < 2; round++) begin
      command(OP_FETCH, ADDR_ENTRY + 16'(4*default_index + round), 32'h0, status, value);
      if (status != STATUS_DONE || value !== words[1])
        fail($sformatf("fetch with an entry address returned %08h (status %0d), expected staging W1 %08h",
                       value, status, words[1]));
      safe_gap();
    end

    // Two commands to one node at short spacing and random phase
    for (int round = 0; round < 24; round++) begin
      int gap;
      int kind;
      gap = 2 + round % 5;
      kind = (round / 5) % 3;
      repeat ($urandom() % 3) @(posedge clk);
      if (kind == 0) begin
        // Two reads: the fetch returns the second if it was accepted
        queue_command(OP_READ, 4'd0, ADDR_ENTRY + 16'(4*default_index + 0), 32'h0, first_id);
        queue_idle(gap - 2);
        queue_command(OP_READ, 4'd0, ADDR_ENTRY + 16'(4*sweep_index + 0), 32'h0, second_id);
        command_response(first_id, first_status, unused);
        command_response(second_id, second_status, unused);
        safe_gap();
        command(OP_FETCH, 16'h0, 32'h0, status, value);
        if (first_status != STATUS_DONE || !(second_status inside {STATUS_DONE, STATUS_BUSY}))
          fail($sformatf("two reads at spacing %0d: status %0d, %0d", gap, first_status, second_status));
        if (value !== table_now[4*(second_status == STATUS_DONE ? sweep_index : default_index)])
          fail($sformatf("two reads at spacing %0d (status %0d): fetch returned %08h", gap, second_status, value));
        if (second_status == STATUS_BUSY) busy_seen++;
      end else if (kind == 1) begin
        // Read then fetch: busy while the read is outstanding
        queue_command(OP_READ, 4'd0, ADDR_ENTRY + 16'(4*sweep_index + 2), 32'h0, first_id);
        queue_idle(gap - 2);
        queue_command(OP_FETCH, 4'd0, 16'h0, 32'h0, second_id);
        command_response(first_id, first_status, unused);
        command_response(second_id, second_status, value);
        if (second_status == STATUS_DONE && value !== table_now[4*sweep_index + 2])
          fail($sformatf("fetch %0d cycles after a read returned %08h", gap, value));
        if (!(second_status inside {STATUS_DONE, STATUS_BUSY}))
          fail($sformatf("fetch %0d cycles after a read: status %0d", gap, second_status));
        if (second_status == STATUS_BUSY) busy_seen++;
        safe_gap();
      end else begin
        // Two commits: a refused one leaves the node in restart
        bit second_done;
        sweep_entry(round % 2 == 0, words);
        write_staging(words);
        begin_change();
        for (int word = 0; word < 4; word++) begin
          table_next[4*sweep_index + word] = words[word];
          table_next[4*default_index + word] = words[word];
        end
        change_pending = 1'b1;
        queue_command(OP_WRITE, 4'd0, ADDR_COMMIT, {23'd0, 1'b1, 2'b00, 6'(sweep_index)}, first_id);
        queue_idle(gap - 2);
        queue_command(OP_WRITE, 4'd0, ADDR_COMMIT, {23'd0, 1'b1, 2'b00, 6'(default_index)}, second_id);
        command_response(first_id, first_status, unused);
        command_response(second_id, second_status, unused);
        safe_gap();
        second_done = (second_status == STATUS_DONE);
        if (first_status != STATUS_DONE || !(second_status inside {STATUS_DONE, STATUS_BUSY}))
          fail($sformatf("two commits at spacing %0d: status %0d, %0d", gap, first_status, second_status));
        if (!second_done) begin
          busy_seen++;
          for (int word = 0; word < 4; word++)
            table_next[4*default_index + word] = table_now[4*default_index + word];
          expect_command(OP_WRITE, 16'h1, words[1], STATUS_RESTART, "staging write after a refused commit");
          expect_command(OP_WRITE, ADDR_COMMIT, {23'd0, 1'b1, 2'b00, 6'(default_index)}, STATUS_RESTART,
                         "commit after a refused commit");
        end
        settle_change(1'b1);
        read_entry(default_index, read_words, ok);
        for (int word = 0; word < 4; word++)
          if (read_words[word] !== table_now[4*default_index + word])
            fail($sformatf("entry after two commits (second status %0d) word %0d %08h",
                           second_status, word, read_words[word]));
        // Start the entry again from W0, and put the default back
        default_entry(words);
        program_entry(default_index, words);
        sweep_entry(1'b0, words);
        program_entry(sweep_index, words);
      end
    end
    if (busy_seen == 0)
      fail("no busy status seen at short spacing");

    // Refused staging write, then commit: restart and no mixed entry
    sweep_entry(1'b1, words);
    write_staging(words);
    sweep_entry(1'b0, other);
    queue_command(OP_WRITE, 4'd0, ADDR_COMMIT, {23'd0, 1'b1, 2'b00, 6'(default_index)}, first_id);
    queue_command(OP_WRITE, 4'd0, 16'h2, other[2], second_id);
    begin_change();
    for (int word = 0; word < 4; word++)
      table_next[4*default_index + word] = words[word];
    change_pending = 1'b1;
    command_response(first_id, first_status, unused);
    command_response(second_id, second_status, unused);
    if (second_status != STATUS_BUSY)
      fail($sformatf("staging write right after a commit: status %0d", second_status));
    safe_gap();
    settle_change(1'b1);
    expect_command(OP_WRITE, 16'h3, other[3], STATUS_RESTART, "staging W3 after a refused write");
    expect_command(OP_WRITE, ADDR_COMMIT, {23'd0, 1'b1, 2'b00, 6'(sweep_index)}, STATUS_RESTART,
                   "commit after a refused write");
    safe_gap();
    read_entry(sweep_index, read_words, ok);
    for (int word = 0; word < 4; word++)
      if (read_words[word] !== table_now[4*sweep_index + word])
        fail($sformatf("entry changed by a refused commit: word %0d %08h", word, read_words[word]));
    read_word(16'h2, status, value);
    if (value !== staging_form(2, words[2]))
      fail($sformatf("refused write changed staging W2 to %08h", value));
    default_entry(words);
    program_entry(default_index, words);

    // Sticky error: core reset while a commit is outstanding
    sweep_entry(1'b1, words);
    write_staging(words);
    begin_change();
    for (int word = 0; word < 4; word++)
      table_next[4*sweep_index + word] = words[word];
    change_pending = 1'b1;
    set_core_reset(1'b0);
    queue_command(OP_WRITE, 4'd0, ADDR_COMMIT, {23'd0, 1'b1, 2'b00, 6'(sweep_index)}, first_id);
    command_response(first_id, first_status, unused);
    #(8.0 * ring_period_ns);
    expect_command(OP_READ, ADDR_ENTRY, 32'h0, STATUS_RESET, "core-domain read while the core is in reset");
    safe_gap();
    expect_command(OP_WRITE, ADDR_COMMIT, {23'd0, 1'b1, 2'b00, 6'(default_index)}, STATUS_RESET,
                   "commit while the core is in reset");
    release_core_reset();
    repeat (4) @(posedge ring_clk);
    command(OP_FETCH, 16'h0, 32'h0, status, value);
    if (first_status == STATUS_DONE && status != STATUS_RESET)
      fail($sformatf("fetch after an abandoned commit: status %0d", status));
    if (status == STATUS_RESET && value !== 32'h0)
      fail($sformatf("fetch with status 3 returned data %08h", value));
    expect_command(OP_FETCH, 16'h0, 32'h0, STATUS_DONE, "fetch after the error was reported");
    read_entry(sweep_index, read_words, ok);
    settle_change(read_words[0] == KEY_B);
    stream_sweep_packets(30);
    drain_core();
  endtask

  // Latency: a lone packet from the input register to the next stage's

  task automatic measure_latency();
    stage_input_t item;
    wait_core(12);
    measuring = 1'b1;
    marker_edge = -1;
    marker_out_edge = -1;
    item = packet(8'h00, 32'h0, 9'd0);
    stimulus_queue.push_back(item);
    wait_core(20);
    measuring = 1'b0;
    if (marker_edge < 0 || marker_out_edge < 0) begin
      fail("latency marker did not come out");
    end else begin
      latency = int'(marker_out_edge - marker_edge);
      $display("FIGURE stage_latency_cycles %0d", latency);
      if (latency != SPEC_LATENCY)
        fail($sformatf("stage latency %0d cycles, specified %0d", latency, SPEC_LATENCY));
    end
    if (latency < 1 || latency > HISTORY / 2)
      latency = SPEC_LATENCY;
  endtask

  // Watchdog

  initial begin
    real limit_us;
    limit_us = 250.0;
    void'($value$plusargs("timeout_us=%f", limit_us));
    #(limit_us * 1000.0);
    $display("ERROR watchdog expired after %0.1f us in test %s", limit_us, test_name);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $readmemh("tests/cases/tile_config.hex", config_words, 0, 0);
    entries = int'(config_words[0]);
    if (entries < 1 || entries > MAX_ENTRIES) begin
      $display("ERROR tests/cases/tile_config.hex gives %0d entries", entries);
      $display("BENCH FAIL");
      $finish;
    end
    for (int index = 0; index < MAX_ENTRIES * 4; index++) begin
      table_now[index] = 32'h0;
      table_next[index] = 32'h0;
    end
    for (int index = 0; index < HISTORY; index++)
      history_filled[index] = 1'b0;
    driven = idle_item();
    in_valid = 1'b0;
    ring_in_ctl = CTL_IDLE;
    ring_in_data = 32'h0;

    // Both resets from whatever state the flops start in
    set_core_reset(1'b0);
    assert_ring_reset();
    #(10.0 * ring_period_ns);
    if ($urandom() % 2) begin
      release_ring_reset();
      release_core_reset();
    end else begin
      release_core_reset();
      release_ring_reset();
    end
    repeat (4) @(posedge ring_clk);
    wait_core(12);
    checks_on = 1'b1;
    ring_checks_on = 1'b1;
    measure_latency();

    case (test_name)
      "lengths":      test_lengths();
      "gre":          test_gre();
      "program":      test_program();
      "random":       test_random();
      "entries":      test_entries();
      "workload":     test_workload();
      "commit":       test_commit();
      "commit_reset": test_commit_reset();
      "resets":       test_resets();
      "ring":         test_ring();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    drain_core();
    repeat (4) @(posedge ring_clk);
    $display("test %s: %0d packets checked, %0d errors", test_name, checked_packets, errors);
    if (errors == 0 && checked_packets > 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL");
      $error("test %s failed", test_name);
    end
    $finish;
  end

endmodule
