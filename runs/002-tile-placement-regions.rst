Tile placement: table column and rotator band against free placement
=====================================================================

The plan put the table, match and field-select logic in a column beside the
datapath along the tile's height, with the window ordered by byte along the
height so that the rotator's wires run north and south. The first tile runs
(36 to 40 entries, 62% utilization, 4 threads) tried that arrangement as
placement regions and compared it with a free placement.

.. list-table::
   :header-rows: 1

   * - run
     - placement
     - worst slack at placement
     - total negative slack
     - trial-route overflow
     - wire length
   * - 1
     - free, stock settings
     - -59 ps
     - -6,253 ps
     -
     -
   * - 2
     - table column, centred
     - -144 ps
     - -51,413 ps
     -
     -
   * - 4
     - input strip, table column and rotator band
     - -108 ps
     - -25,332 ps
     - 36,931
     - 712 mm
   * - 5
     - free, flops kept LVT
     - -27 ps
     - -996 ps
     - 116
     - 471 mm

With the regions, the rotator's levels were stretched over the whole height
and their north-south wires overloaded M3 and M5. Left free, the placer
stacks the window pipeline and the rotator as a compact block in the north of
the tile and the table below it, which roughly halves the rotator's vertical
wiring, and the 40-bit key reaches the table from the R1 copies without
missing cycle 2. The regions were dropped. The cost is longer wires between
the compact block and the pins in the south part of the west and east edges,
which shows up on the port paths (next records).

In the same runs, chains stitched by location crossed clock leaves about 5,700
times and took 6,853 hold buffers. Reordering each chain by clock leaf after
the tree, with its flops and ports kept, cut that to about 1,060 crossings and
1,900 buffers. One run also showed repair turning 6,584 flops to RVT before
the don't-use list was set; the floorplan step now sets it first.

Pictures of runs 1 to 5 were compared by eye (placement groups, congestion and
global-route maps); they are not kept in the repository.
