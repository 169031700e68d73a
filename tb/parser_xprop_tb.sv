// Four-state check of the header parser top: no unknown control output after reset
`timescale 1ns / 1ps

module parser_xprop_tb;

  localparam realtime CORE_PERIOD = 0.678;
  localparam realtime RING_PERIOD = 4.0;
  localparam int RESET_RING_CYCLES = 8;
  localparam int TRAFFIC_CYCLES = 300;
  localparam int OUTPUTS = 3;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [76:0] scan_in = 'x;
  logic [76:0] scan_out;

  logic          win_valid = 1'b0;
  logic [1023:0] win_data = 'x;
  logic [63:0]   win_meta = 'x;
  logic          res_valid;
  logic [127:0]  res_vector;
  logic [63:0]   res_meta;

  logic [1:0]  ring_in_ctl = 2'd0;
  logic [31:0] ring_in_data = 'x;
  logic [1:0]  ring_out_ctl;
  logic [31:0] ring_out_data;

  parser dut (
    .clk,
    .ring_clk,
    .rst_n,
    .ring_rst_n,
    .scan_en,
    .test_mode,
    .scan_in,
    .scan_out,
    .win_valid,
    .win_data,
    .win_meta,
    .res_valid,
    .res_vector,
    .res_meta,
    .ring_in_ctl,
    .ring_in_data,
    .ring_out_ctl,
    .ring_out_data
  );

  // Clocks, the ring clock at an odd phase to the core clock
  initial begin
    #0.25;
    forever #(CORE_PERIOD / 2) clk = ~clk;
  end

  initial begin
    #1.3;
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // Output monitor
  string names [OUTPUTS] = '{"res_valid", "res_vector", "ring_out_ctl"};
  bit    checking = 1'b0;
  int    checked = 0;
  int    unknown [OUTPUTS] = '{default: 0};
  real   first_unknown_ns [OUTPUTS] = '{default: -1.0};

  always @(negedge clk) begin
    if (checking) begin
      logic unknown_now [OUTPUTS];
      unknown_now = '{$isunknown(res_valid), $isunknown(res_vector), $isunknown(ring_out_ctl)};
      checked++;
      for (int index = 0; index < OUTPUTS; index++) begin
        if (unknown_now[index]) begin
          if (unknown[index] == 0) first_unknown_ns[index] = $realtime;
          unknown[index]++;
        end
      end
    end
  end

  // Splitter input: a packet with known data, or idle with data and metadata
  // unknown, since they are don't-care while win_valid is low.
  task automatic drive_window(bit valid);
    win_valid = valid;
    if (valid) begin
      for (int word = 0; word < 32; word++) win_data[32*word +: 32] = $urandom;
      win_meta = {$urandom, 16'($urandom), 16'd128};
    end else begin
      win_data = 'x;
      win_meta = 'x;
    end
  endtask

  task automatic traffic(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      drive_window($urandom_range(0, 1) == 1);
    end
    @(negedge clk);
    drive_window(1'b0);
  endtask

  // Ring: a FETCH to the node at a hop count, header then data word
  task automatic ring_fetch(logic [3:0] hop);
    @(negedge ring_clk);
    ring_in_ctl = 2'd1;
    ring_in_data = {4'd3, hop, 4'd0, 4'd0, 16'h0000};
    @(negedge ring_clk);
    ring_in_ctl = 2'd2;
    ring_in_data = 32'd0;
    @(negedge ring_clk);
    ring_in_ctl = 2'd0;
    ring_in_data = 'x;
  endtask

  task automatic pulse_reset(bit core, bit ring);
    @(negedge ring_clk);
    if (core) rst_n = 1'b0;
    if (ring) ring_rst_n = 1'b0;
    repeat (RESET_RING_CYCLES) @(negedge ring_clk);
    #0.1;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
  endtask

  initial begin
    int passed;
    int failed;

    // Both resets from power-up, the specification's minimum length
    #(RESET_RING_CYCLES * RING_PERIOD + 0.1);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    checking = 1'b1;

    traffic(TRAFFIC_CYCLES);
    ring_fetch(4'd0);
    ring_fetch(4'd4);
    repeat (20) @(negedge clk);

    // Each reset alone, in mid-traffic
    fork
      traffic(TRAFFIC_CYCLES);
      pulse_reset(1'b1, 1'b0);
    join
    ring_fetch(4'd0);
    fork
      traffic(TRAFFIC_CYCLES);
      pulse_reset(1'b0, 1'b1);
    join
    ring_fetch(4'd8);
    repeat (20) @(negedge clk);

    passed = 0;
    failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index] == 0) begin
        passed++;
        $display("pass  %s known in all %0d core cycles after reset", names[index], checked);
      end else begin
        failed++;
        $display("FAIL  %s unknown in %0d of %0d core cycles, first at %.3f ns", names[index], unknown[index], checked,
                 first_unknown_ns[index]);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $error("control outputs unknown after reset");
    $finish;
  end

endmodule
