Design review
=============

The plan was reviewed against the block's requirements before design work began.
The review worked concrete cases through it (area and pins against the floorplan,
timing budgets across the level boundaries and corners, the clock and power
plans, and the design's own hazards), recomputed its budgets, and kept only the
faults that it could show with a failing case. Each fault below was fixed in the
plan, apart from row 14, which gives the reason for keeping the design as it
was. Rows 15 to 17 come from the same review of later changes to the ring
protocol, the splitter port budgets and the tile's outputs.

None of the tests and runs in the last column has been run yet. They are the
planned coverage of each row.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - 
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - Cycle 3 held the hit select, the length-field select and the length arithmetic, about 1,100 to 1,300 ps at the slow corner against about 590 ps available, while cycle 5 carried only a channel wire.
     - serious
     - The pipeline was cut again. Cycle 3 selects the fields and the length byte, using a one-hot byte position held in each entry, cycle 4 does the arithmetic, and cycle 5 runs the rotator through ``out_*`` into the next R0. The tile's port budgets split cycle 5.
     - Trial synthesis and placed slow-corner timing of the tile, worst path per cycle, and the tile bench's stage latency of 5.
   * - 2
     - GRE's length is 4 x (1 + C + K + S), a count of flag bits that the shift-and-mask form cannot express. As fixed entries GRE needs six per payload type, which pushes a stage past 48 entries.
     - serious
     - A second length form, ``base + (popcount(field & field_mask) << scale)``.
     - Tile bench, all eight C, K and S patterns for three payload types in three entries. The model checks that the full protocol program fits in ``ENTRIES``.
   * - 3
     - With one clock gate per entry, value, mask and result fields change on one edge, so a packet that matched the old entry read the new result fields (IPv4 parsed as IPv6). A core reset between the two writes could also tear an entry.
     - serious
     - Two gates per entry. The result gate's enable is the match gate's delayed by a flop that the core reset does not clear, and the staging words stay stable until the acknowledge.
     - Tile bench, commit swept across every cycle offset around a hitting packet and with ``rst_n`` in each commit cycle. Clock gate count of 2 x ``ENTRIES`` in the tile's netlist.
   * - 4
     - A reset of one domain alone left the other side's toggle flops set. The core domain saw a toggle and replayed the last held write, so an entry cleared by the ring reset came back valid.
     - serious
     - While a domain sees the other domain's reset, it clears its own side of every handshake.
     - Both benches. An entry is written, each reset is pulsed alone at the minimum length, and no core write may follow, so the entry misses.
   * - 5
     - Synchronous resets behind closed clock gates never act. An idle core reset left the counters as they were, and a ring reset left entries valid.
     - serious
     - Each gate is enabled while the reset that clears its registers is asserted. The core reset never opens an entry's gates.
     - Top bench, counters read 0 after an idle core reset. Tile bench, the entry misses after a ring reset. Gate-level runs from random and all-ones starts, and lost-reset mutants.
   * - 6
     - The IR limit was split as 1.0% in the tile and 1.4% at the top. At about 20 mA per VDD bump the top alone needs about 2% even with a strong mesh, while a tile's own drop is a few tenths of a percent.
     - serious
     - Split as 0.4% in the tile and 2.0% at the top, 2.4% in all at workload power, which is 3% at 1.25 times. The top grid is sized for the bump current from the start, and the limits were changed to match.
     - First IR runs of both levels on the first grid, against 0.4% and 2.0%.
   * - 7
     - The table and match logic, about 40% of the tile, cannot sit beside bytes 0 to 31. Spread over the tile, the cycle 2 broadcast of the lookahead fails with LVT cells.
     - moderate
     - The table is a column beside the datapath, and R1's lookahead is replicated along it.
     - Placed tile. The table's extent in the floorplan check, R1 to R2 slack at the slow corner, and the SLVT share.
   * - 8
     - The 128-bit vector has no room for stage valid bits, so a short packet after a long tunnel showed stale headers in its empty slots.
     - moderate
     - Header type 0 means no header, and a stage's result is all zeros when it found none.
     - Top bench, a seven-header tunnel followed by Ethernet, IPv4, TCP, with slots 3 to 7 empty. The four-state run shows no unknown bit in ``res_vector`` after reset.
   * - 9
     - 32-bit counters wrap every 2.9 s at 1.475 Gpps.
     - moderate
     - 48-bit counters, read through a snapshot taken with the low word.
     - Top bench, a read in the cycle of an increment. A directed simulation with a counter preloaded below 2\ :sup:`32`, both words read across the carry.
   * - 10
     - A second command to a node with a transfer outstanding had no outcome, and the obvious design returned another register's data.
     - moderate
     - Busy status, with the command not executed and the held state unchanged. The interface specification gives the spacing at which busy cannot occur.
     - Top bench, two reads and two writes to one node at 1 to 4 ring cycles' spacing and random phase.
   * - 11
     - A write posted just after ``rst_n`` falls was accepted, then abandoned when the node saw the reset, with no status.
     - moderate
     - A sticky error on abandon, which the next FETCH reports.
     - Top bench, ``rst_n`` falling in each ring cycle around a COMMIT, with the entry new or the error reported.
   * - 12
     - Stitching by placement can end a chain on a synchronizer's first stage, which fails the sign-off crossings check.
     - moderate
     - Synchronizer stages are stitched in order, and no chain ends on any stage but the last.
     - The crossings check on both routed levels, and the floorplan and scan check, which lists each chain's last flop.
   * - 13
     - The length written as ``base + ((field >> shift) & mask) << scale`` reads two ways under SystemVerilog precedence. Geneve with option length 0 gave 32 bytes instead of 8.
     - minor
     - Written with full brackets.
     - Tile bench length cases for IPv4, IPv6 extension, Geneve and TCP against the model.
   * - 14
     - A true rotator needs twice the vertical wiring of a zero-fill shifter, and nothing reads the wrapped bytes.
     - moderate
     - Not taken. The specification asks for a rotator, and with zero fill the power virus would leave later stages with an all-zero window, so the sign-off workload would no longer be the worst case. The wiring stays the known risk that 62% utilization allows for.
     - Global-route congestion map of the placed tile over the rotator.
   * - 15
     - A staging write refused with busy, followed by an accepted COMMIT, installed an entry that mixed new and old staging words.
     - serious
     - The restart rule. After a refused staging write or COMMIT the node answers further staging writes and COMMITs with status 4 until W0 is written again.
     - Tile bench, refused staging write followed by the remaining words and a COMMIT.
   * - 16
     - The splitter port budgets left out the clock insertion delay, so the 237 ps inside the block would also have had to hold the clock tree.
     - serious
     - The budgets count from the mean arrival of the ``clk`` pin's clock at the port registers (``at_mean_arrival`` in the constraints).
     - Sign-off timing of the top, and the flat timing run.
   * - 17
     - A lookup miss could not be counted, because the stage result is zero for a miss just as for a stage with no header.
     - moderate
     - The tile's ``result_miss`` output, and a miss counter at the top.
     - Tile bench and top bench, miss cases.
