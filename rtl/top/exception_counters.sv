// Exception counters, 48 bits each, read and written through the ring
// controller. Every counter and every snapshot sits behind its own clock gate,
// which opens on an increment, a write or a load and also while the core reset
// is asserted, so that the synchronous clear always sees a clock edge. A read
// of a counter's low word copies its high word into the snapshot at the same
// edge. A write wins over an increment at the same edge.
module exception_counters (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        scan_en,
  input  logic [5:0]  count_increment,
  input  logic        counter_read,
  input  logic        counter_write,
  input  logic [3:0]  counter_select,
  input  logic [31:0] counter_write_data,
  output logic [31:0] counter_data
);

  localparam int COUNTERS = 6;

  logic [31:0] low_word  [COUNTERS];
  logic [15:0] high_word [COUNTERS];

  for (genvar counter = 0; counter < COUNTERS; counter++) begin : g_counter
    logic [47:0] count;
    logic [15:0] snapshot;
    logic        count_clk;
    logic        snapshot_clk;
    logic        snapshot_load;
    logic        low_write;
    logic        high_write;

    assign snapshot_load = counter_read && counter_select == 4'(2 * counter);
    assign low_write     = counter_write && counter_select == 4'(2 * counter);
    assign high_write    = counter_write && counter_select == 4'(2 * counter + 1);

    // Counter
    clock_gate u_count_gate (
      .clk        (clk),
      .enable     (count_increment[counter] || low_write || high_write || core_rst),
      .test_enable(scan_en),
      .gated_clk  (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (core_rst) begin
        count <= 48'd0;
      end else if (low_write) begin
        count[31:0] <= counter_write_data;
      end else if (high_write) begin
        count[47:32] <= counter_write_data[15:0];
      end else begin
        count <= count + 48'd1;
      end
    end

    // Snapshot
    clock_gate u_snapshot_gate (
      .clk        (clk),
      .enable     (snapshot_load || core_rst),
      .test_enable(scan_en),
      .gated_clk  (snapshot_clk)
    );

    always_ff @(posedge snapshot_clk) begin
      if (core_rst) begin
        snapshot <= 16'd0;
      end else begin
        snapshot <= count[47:32];
      end
    end

    assign low_word[counter]  = count[31:0];
    assign high_word[counter] = snapshot;
  end

  // Read mux, the low word from the counter and the high word from the snapshot
  always_comb begin
    counter_data = 32'd0;
    for (int counter = 0; counter < COUNTERS; counter++) begin
      if (counter_select[3:1] == 3'(counter)) begin
        counter_data = counter_select[0] ? {16'd0, high_word[counter]} : low_word[counter];
      end
    end
  end

endmodule
