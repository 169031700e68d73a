// Ternary match of the key against every entry, first hit wins
//
// Entry n hits when it is valid and every key bit that its mask selects equals
// its value. The lowest hitting index is picked with a parallel prefix OR, so
// the priority depth grows with the logarithm of the table size. Each group of
// entries reads its own copy of the key to keep the key fanout low.
module match_priority
  import parse_stage_pkg::*;
#(
  parameter int ENTRIES = 40,
  parameter int KEY_COPIES = 4
) (
  input  logic [KEY_COPIES-1:0][KEY_BITS-1:0] key,
  input  logic [ENTRIES-1:0]                  entry_valid,
  input  logic [ENTRIES-1:0][KEY_BITS-1:0]    match_value,
  input  logic [ENTRIES-1:0][KEY_BITS-1:0]    match_mask,
  output logic [ENTRIES-1:0]                  first_hit,
  output logic                                any_hit
);

  localparam int LEVELS = $clog2(ENTRIES);

  logic [ENTRIES-1:0] hit;

  // ternary compare
  for (genvar n = 0; n < ENTRIES; n++) begin : g_compare
    localparam int COPY = (n * KEY_COPIES) / ENTRIES;

    assign hit[n] = entry_valid[n] && (((key[COPY] ^ match_value[n]) & match_mask[n]) == '0);
  end

  // prefix OR, hits at or below each index
  logic [LEVELS:0][ENTRIES-1:0] prefix;

  assign prefix[0] = hit;

  for (genvar level = 0; level < LEVELS; level++) begin : g_prefix
    for (genvar n = 0; n < ENTRIES; n++) begin : g_bit
      if (n >= (1 << level)) begin : g_merge
        assign prefix[level+1][n] = prefix[level][n] | prefix[level][n-(1<<level)];
      end else begin : g_pass
        assign prefix[level+1][n] = prefix[level][n];
      end
    end
  end

  // first hit
  assign first_hit[0] = hit[0];

  for (genvar n = 1; n < ENTRIES; n++) begin : g_first
    assign first_hit[n] = hit[n] && !prefix[LEVELS][n-1];
  end

  assign any_hit = prefix[LEVELS][ENTRIES-1];

endmodule
