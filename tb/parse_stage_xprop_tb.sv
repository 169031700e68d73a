// Four-state check of the parse stage tile: no unknown control output after reset
`timescale 1ns / 1ps

module parse_stage_xprop_tb;

  localparam realtime CORE_PERIOD = 0.678;
  localparam realtime RING_PERIOD = 4.0;
  localparam int RESET_RING_CYCLES = 8;
  localparam int TRAFFIC_CYCLES = 300;
  localparam int OUTPUTS = 6;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [8:0] scan_in = 'x;
  logic [8:0] scan_out;

  logic          in_valid = 1'b0;
  logic [1023:0] in_window = 'x;
  logic [63:0]   in_meta = 'x;
  logic [7:0]    in_state = 'x;
  logic [4:0]    in_offset = 'x;
  logic [8:0]    in_pos = 'x;
  logic          in_done = 1'b0;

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

  logic [1:0]  ring_in_ctl = 2'd0;
  logic [31:0] ring_in_data = 'x;
  logic [1:0]  ring_out_ctl;
  logic [31:0] ring_out_data;

  parse_stage dut (
    .clk,
    .ring_clk,
    .rst_n,
    .ring_rst_n,
    .scan_en,
    .test_mode,
    .scan_in,
    .scan_out,
    .in_valid,
    .in_window,
    .in_meta,
    .in_state,
    .in_offset,
    .in_pos,
    .in_done,
    .out_valid,
    .out_window,
    .out_meta,
    .out_state,
    .out_offset,
    .out_pos,
    .out_done,
    .result_valid,
    .result,
    .result_miss,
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
  string names [OUTPUTS] = '{"out_valid", "out_done", "result_valid", "result", "result_miss", "ring_out_ctl"};
  bit    checking = 1'b0;
  int    checked = 0;
  int    unknown [OUTPUTS] = '{default: 0};
  real   first_unknown_ns [OUTPUTS] = '{default: -1.0};

  always @(negedge clk) begin
    if (checking) begin
      logic unknown_now [OUTPUTS];
      unknown_now = '{$isunknown(out_valid), $isunknown(out_done), $isunknown(result_valid), $isunknown(result),
                      $isunknown(result_miss), $isunknown(ring_out_ctl)};
      checked++;
      for (int index = 0; index < OUTPUTS; index++) begin
        if (unknown_now[index]) begin
          if (unknown[index] == 0) first_unknown_ns[index] = $realtime;
          unknown[index]++;
        end
      end
    end
  end

  // Stage input: a packet with known fields, or idle with every field but
  // in_done unknown, since the fields are don't-care while in_valid is low.
  task automatic drive_stage(bit valid);
    in_valid = valid;
    if (valid) begin
      for (int word = 0; word < 32; word++) in_window[32*word +: 32] = $urandom;
      in_meta = {$urandom, 16'($urandom), 16'd128};
      in_state = 8'($urandom);
      in_offset = 5'($urandom_range(0, 28));
      in_pos = '0;
    end else begin
      in_window = 'x;
      in_meta = 'x;
      in_state = 'x;
      in_offset = 'x;
      in_pos = 'x;
    end
  endtask

  task automatic traffic(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      drive_stage($urandom_range(0, 1) == 1);
    end
    @(negedge clk);
    drive_stage(1'b0);
  endtask

  // Ring: a FETCH to this node, header then data word
  task automatic ring_fetch();
    @(negedge ring_clk);
    ring_in_ctl = 2'd1;
    ring_in_data = {4'd3, 4'd0, 4'd0, 4'd0, 16'h0000};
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
    ring_fetch();
    repeat (20) @(negedge clk);

    // Each reset alone, in mid-traffic
    fork
      traffic(TRAFFIC_CYCLES);
      pulse_reset(1'b1, 1'b0);
    join
    ring_fetch();
    fork
      traffic(TRAFFIC_CYCLES);
      pulse_reset(1'b0, 1'b1);
    join
    ring_fetch();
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
