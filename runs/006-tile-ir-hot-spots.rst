Tile IR drop: hot-spot work
===========================

The first whole sign-off of the routed tile (run 17) passed every check but
the static drop, at the power-virus workload's 27.8 mW: 0.547% on VDD (3.83 mV
at ``clkbuf_leaf_110_clk``, 31.4/102.9 um) and 0.611% on VSS (4.27 mV at
``clkbuf_leaf_121_clk``, 14.2/106.9 um), against the tile's 0.4%. The maps
(``doc/figures/tile_ir_before_VDD.png`` and ``_VSS.png``, drawn by
``scripts/ir_map.py`` from sign-off's voltage files) put every peak at a clock
leaf buffer in the window datapath. At the worst point the 3.83 mV splits
into about 1.5 mV along the M1/M2 rails, 1.3 mV in the M2 to M5 via stack
(about 20 ohm carrying 60 to 70 uA), 0.7 mV in the M5 strap and 0.3 mV in the
M5 to M6 vias: the buffers sat halfway between stacks 5.4 um apart.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - VDD drop
     - VSS drop
     - setup / hold
     - router DRC
     - cells
   * - 17
     - uniform grid
     - 0.547%
     - 0.611%
     - +22.0 / +6.4 ps
     - 0
     - 39,081
   * - 18
     - half-pitch M5 straps above y = 94 um, clock buffers moved onto straps
     - not signed off
     - not signed off
     -
     - 7,218 (M3 patches missing at the copied via stacks)
     -
   * - 19
     - run 18 with the via stacks' M3 patches
     - 0.298%
     - 0.445%
     - +21.3 / +7.7 ps (flow)
     - 0
     - 41,835 (flow count)
   * - 20
     - run 19 with at most one moved buffer a column in three rows
     - 0.468%
     - 0.318%
     - +21.4 / +8.0 ps
     - 0
     - 39,599

The half-pitch straps cleared the datapath: everything above y = 94 um is now
under about 2.3 mV. In run 19 the moves piled three buffers onto one stack;
run 20 spreads them. The new worst spot (``doc/figures/tile_ir_after_VDD.png``)
is three leaf buffers that the tree builder places side by side at y = 71.55 um
in the table region, which keeps the uniform grid: about 110 uA comes off one
rail section there. Global routing now runs 304 tracks over the adjusted
capacity instead of 58, all with free tracks, and detailed routing stays
clean; M5 lost 5% of its routing resources and M3 2%.

Left open: the tile misses its IR limit by 0.068 points on VDD. The next
steps are placement padding between clock leaf buffers, so that they cannot
abut, and letting a buffer with no free column take the next one. Sign-off's
clocks check on run 20 stopped early once while another run loaded the
machine, and was not repeated.
