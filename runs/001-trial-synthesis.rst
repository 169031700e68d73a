Trial synthesis and the table size
==================================

The first synthesis of both levels at full size, at SS with LVT and SLVT
cells, registers kept and of the same polarity, and scan twins only. The tile
was synthesized at three table sizes by overriding ``ENTRIES`` in synthesis
alone. The top was synthesized with the tile as a black box, so its count is
its own logic.

.. list-table::
   :header-rows: 1

   * - level
     - ENTRIES
     - cells
     - SLVT share
     - synthesis estimate of worst slack
   * - tile
     - 8
     - 21,961
     - 3.7%
     - -109 ps
   * - tile
     - 36
     - 33,103
     - 6.4%
     - -111 ps
   * - tile
     - 40
     - 34,660
     - 9.3%
     - -56 ps
   * - tile
     - 48
     - 37,324
     - 2.3%
     - -138 ps
   * - top, own logic
     - 36
     - 10,584
     - 2.9%
     - +1 ps

A tile grows by about 394 cells an entry on a base of about 18,800. The
first placement of the tile at 40 entries held 38,413 cells without taps
against 34,558 synthesized, so placement adds about 11% (port buffers,
repair and the swap to scan flops does not change the count).

The rule is to bring eight tiles and the top nearest to 300,000 placed cells,
within 8 to 48 entries. With 11% added at placement, 40 entries give about
8 x 38,400 + 11,700 = 319,000 placed cells and 36 entries about
8 x 36,800 + 11,700 = 306,000. Below 36 the protocol program of the reference
model no longer fits its fullest stage (stage 3 needs 36 entries), so 34 or
35 entries, which would land nearer 300,000, would drop protocols that the
requirements name. ``ENTRIES`` is therefore 36.

The synthesis estimates of slack are dominated by wire guesses on the
32-pin shift-amount nets (cycle 4 into R4) and by the window path to
``out_window``; placement, not synthesis, judges them (see the placement
records).

Not run here: placement at 36 entries, which the next tile run gives.
