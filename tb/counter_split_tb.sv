// Counter read split by a core reset, at the 1.55 GHz grade's clock
`timescale 1ns/1ps

module counter_split_tb;

  localparam realtime CORE_HIGH = 0.323;
  localparam realtime CORE_LOW = 0.322;
  localparam realtime RING_HALF = 2.0;
  localparam int RESET_RING_CYCLES = 10;
  localparam int SETTLE_RING_CYCLES = 20;
  localparam realtime RESET_PULSE = 36.0;
  localparam realtime RESET_OFFSET = 1.3;
  localparam int RETURN_LIMIT = 20;
  localparam realtime TIMEOUT = 5000.0;

  localparam logic [1:0] WORD_IDLE = 2'd0;
  localparam logic [1:0] WORD_HEADER = 2'd1;
  localparam logic [1:0] WORD_DATA = 2'd2;

  localparam logic [3:0] OPERATION_WRITE = 4'd1;
  localparam logic [3:0] OPERATION_READ = 4'd2;
  localparam logic [3:0] OPERATION_FETCH = 4'd3;
  localparam logic [3:0] STATUS_DONE = 4'd1;

  localparam logic [15:0] COUNTER_LOW = 16'h0010;
  localparam logic [15:0] COUNTER_HIGH = 16'h0011;
  localparam logic [47:0] COUNTER_VALUE = 48'h07B6_13EB_298B;

  // Ports
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [76:0] scan_in = '0;
  logic [76:0] scan_out;
  logic win_valid = 1'b0;
  logic [1023:0] win_data = '0;
  logic [63:0] win_meta = '0;
  logic res_valid;
  logic [127:0] res_vector;
  logic [63:0] res_meta;
  logic [1:0] ring_in_ctl = WORD_IDLE;
  logic [31:0] ring_in_data = '0;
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

  // Clocks
  always begin
    #CORE_LOW clk = 1'b1;
    #CORE_HIGH clk = 1'b0;
  end

  always #RING_HALF ring_clk = ~ring_clk;

  // Checks
  int failures = 0;

  task automatic compare(string what, logic [31:0] actual, logic [31:0] expected);
    if (actual === expected) begin
      $display("pass  %s: %h", what, actual);
    end else begin
      $display("FAIL  %s: %h, expected %h", what, actual, expected);
      failures++;
    end
  endtask

  // One command to the top's node
  // The ring inputs change at the falling edge, half a cycle from the edge
  // that samples them. The status comes back in the header after a full turn
  // of the ring, and a FETCH's data in the word behind it.
  task automatic ring_command(input logic [3:0] operation, input logic [15:0] address, input logic [31:0] data,
                              output logic [3:0] status, output logic [31:0] returned);
    int cycles;

    @(negedge ring_clk);
    ring_in_ctl = WORD_HEADER;
    ring_in_data = {operation, 4'd0, 4'd0, 4'd0, address};
    @(negedge ring_clk);
    ring_in_ctl = WORD_DATA;
    ring_in_data = data;
    @(negedge ring_clk);
    ring_in_ctl = WORD_IDLE;
    ring_in_data = '0;

    status = 'x;
    returned = 'x;
    cycles = 0;
    while (ring_out_ctl !== WORD_HEADER && cycles < RETURN_LIMIT) begin
      @(negedge ring_clk);
      cycles++;
    end
    if (ring_out_ctl !== WORD_HEADER) begin
      $display("FAIL  header %h never came back", {operation, 12'd0, address});
      failures++;
      return;
    end

    status = ring_out_data[23:20];
    @(negedge ring_clk);
    if (ring_out_ctl === WORD_DATA) begin
      returned = ring_out_data;
    end
  endtask

  task automatic write_expect(string what, logic [15:0] address, logic [31:0] data);
    logic [3:0] status;
    logic [31:0] returned;

    ring_command(OPERATION_WRITE, address, data, status, returned);
    compare({what, " write status"}, 32'(status), 32'(STATUS_DONE));
  endtask

  // READ, then FETCH of its data
  task automatic read_expect(string what, logic [15:0] address, logic [31:0] expected, output logic [31:0] data);
    logic [3:0] status;
    logic [31:0] returned;

    ring_command(OPERATION_READ, address, '0, status, returned);
    compare({what, " read status"}, 32'(status), 32'(STATUS_DONE));

    ring_command(OPERATION_FETCH, 16'h0000, '0, status, data);
    compare({what, " fetch status"}, 32'(status), 32'(STATUS_DONE));
    compare(what, data, expected);
  endtask

  // Run
  initial begin
    logic [31:0] low_word;
    logic [31:0] high_word;
    logic [31:0] cleared_word;

    // Bring-up
    repeat (RESET_RING_CYCLES) @(posedge ring_clk);
    #RESET_OFFSET;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (SETTLE_RING_CYCLES) @(posedge ring_clk);

    // Preset counter 0
    write_expect("counter 0 low word", COUNTER_LOW, COUNTER_VALUE[31:0]);
    write_expect("counter 0 high word", COUNTER_HIGH, {16'd0, COUNTER_VALUE[47:32]});

    // Low word, which takes the snapshot
    read_expect("counter 0 low word", COUNTER_LOW, COUNTER_VALUE[31:0], low_word);

    // Core reset with nothing outstanding
    @(posedge ring_clk);
    #RESET_OFFSET;
    rst_n = 1'b0;
    #RESET_PULSE;
    rst_n = 1'b1;
    repeat (SETTLE_RING_CYCLES) @(posedge ring_clk);

    // High word of the same value
    read_expect("counter 0 high word after rst_n", COUNTER_HIGH, {16'd0, COUNTER_VALUE[47:32]}, high_word);
    $display("      value read across rst_n %h", {high_word[15:0], low_word});

    // The counter itself was cleared
    read_expect("counter 0 low word after rst_n", COUNTER_LOW, 32'd0, cleared_word);

    // Snapshot loaded again
    write_expect("counter 0 high word again", COUNTER_HIGH, {16'd0, COUNTER_VALUE[47:32]});
    read_expect("counter 0 low word before ring_rst_n", COUNTER_LOW, 32'd0, cleared_word);
    read_expect("counter 0 high word before ring_rst_n", COUNTER_HIGH, {16'd0, COUNTER_VALUE[47:32]}, high_word);

    // Ring reset clears the snapshot
    @(posedge ring_clk);
    #RESET_OFFSET;
    ring_rst_n = 1'b0;
    #RESET_PULSE;
    ring_rst_n = 1'b1;
    repeat (SETTLE_RING_CYCLES) @(posedge ring_clk);

    read_expect("counter 0 high word after ring_rst_n", COUNTER_HIGH, 32'd0, high_word);

    if (failures == 0) begin
      $display("BENCH PASS");
      $finish;
    end
    $display("BENCH FAIL");
    $fatal(1, "%0d checks failed", failures);
  end

  // Timeout
  initial begin
    #TIMEOUT;
    $display("FAIL  no verdict within %0.0f ns", TIMEOUT);
    $display("BENCH FAIL");
    $fatal(1, "timeout");
  end

endmodule
