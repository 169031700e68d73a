// Scan shift through every chain of a routed netlist
`timescale 1ns / 1ps

`ifndef SCAN_DUT
`define SCAN_DUT parse_stage
`endif

module scan_shift_tb;

  parameter int CHAINS = 9;
  parameter int PATTERN_BITS = 64;
  localparam realtime HALF_PERIOD = 5.0;

  logic              clk = 1'b0;
  logic              ring_clk = 1'b0;
  logic              rst_n = 1'b1;
  logic              ring_rst_n = 1'b1;
  logic              scan_en = 1'b1;
  logic              test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Functional inputs stay open: with scan_en high every flop takes its scan input.
  `SCAN_DUT dut (
    .clk,
    .ring_clk,
    .rst_n,
    .ring_rst_n,
    .scan_en,
    .test_mode,
    .scan_in,
    .scan_out
  );

  // Both clocks in shift, in phase
  always #(HALF_PERIOD) clk = ~clk;
  always #(HALF_PERIOD) ring_clk = ~ring_clk;

  int                      lengths [CHAINS];
  logic [PATTERN_BITS-1:0] patterns [CHAINS];
  int                      mismatches [CHAINS];
  int                      first_mismatch [CHAINS];

  // Chain lengths, one decimal number a line, chain 0 first
  task automatic read_lengths();
    string path;
    int    file;
    int    value;
    int    count;
    if (!$value$plusargs("lengths=%s", path)) $fatal(1, "no +lengths=FILE given");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    count = 0;
    while ($fscanf(file, "%d", value) == 1) begin
      if (count < CHAINS) lengths[count] = value;
      count++;
    end
    $fclose(file);
    if (count != CHAINS) $fatal(1, "%s gives %0d chain lengths, the netlist has %0d chains", path, count, CHAINS);
  endtask

  initial begin
    int seed;
    int longest;
    int passed;
    int failed;
    int position;
    logic expected;

    read_lengths();
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    // Each pattern opens with 0011, so every flop shifts both values and
    // both transitions, and differs per chain so that swapped chains show.
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++) patterns[chain][bit_index] = $urandom_range(0, 1);
      patterns[chain][3:0] = 4'b1100;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
      if (lengths[chain] > longest) longest = lengths[chain];
    end

    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = patterns[chain][0];

    // Edge n shifts in pattern bit n-1; the bit reaches scan_out after as
    // many edges as the chain has flops, inverted once per flop.
    for (int edge_count = 1; edge_count <= longest + PATTERN_BITS; edge_count++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        position = edge_count - lengths[chain];
        if (position >= 0 && position < PATTERN_BITS) begin
          expected = patterns[chain][position] ^ lengths[chain][0];
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] == 0) first_mismatch[chain] = position;
            mismatches[chain]++;
          end
        end
        scan_in[chain] = edge_count < PATTERN_BITS ? patterns[chain][edge_count] : 1'b0;
      end
    end

    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (lengths[chain] > 0 && mismatches[chain] == 0) begin
        passed++;
        $display("pass  chain %0d: %0d flops, %0d bits shifted through", chain, lengths[chain], PATTERN_BITS);
      end else begin
        failed++;
        $display("FAIL  chain %0d: %0d flops, %0d of %0d bits wrong, first at bit %0d", chain, lengths[chain],
                 mismatches[chain], PATTERN_BITS, first_mismatch[chain]);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $error("scan shift failed on %0d chains", failed);
    $finish;
  end

endmodule
