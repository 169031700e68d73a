First routed top
================

The top was routed on the views of an earlier tile run (run 8, 53.46 x 207.36 um),
before the routed tile of run 11 (die 497.232 x 248.616 um,
2:1; tiles 53.46 x 207.36 um in one row in R0; channels 6.156 um; west strip
20.3 um; south strip 41.0 um, grown to reach the ratio).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS
     - without rst_n
     - hold WNS
     - overflow
     - DRC
     - cells
   * - placement
     - -47.1 / -1,619 ps
     - same
     - +5.3 ps
     -
     -
     - 12,876
   * - clock tree
     - -387.2 / -11,613 ps
     - -38.2 / -7,899 ps
     - +0.5 ps
     -
     -
     - 17,632
   * - global route
     - -408.5 / -21,664 ps
     - -31.6 / -17,479 ps
     - +0.8 ps
     - 1 edge
     -
     - 20,665
   * - detailed route
     - -309.7 / -8,430 ps
     - -20.2 / -5,258 ps
     - +2.3 ps
     -
     - 0
     - 20,665

Two causes. First, after the tree the core reset's input delay counts from
the mean register arrival, about 507 ps at SS, and the one-period bound on
the reset left the eight tile reset pins 310 ps short. The reset is
asynchronous and reaches only synchronizers, so the bound is now three
periods (the hold-off of eight edges covers synchronizers that release up to
three edges apart).

Second, the splitter inputs missed by 20 ps. The 5% derates charge the
507 ps latency of the port registers on both the reference arrival and the
capture clock with no common-path credit, about 50 ps of the 237 ps, and at
FF the same effect forces hold delay onto inputs whose minimum delay is 0,
which costs setup at SS: 7,358 of the 20,665 top cells were hold buffers.
``win_valid`` also passed an AND gate before its flop. The RTL now captures
``win_valid`` raw, as the data, and applies the hold-off after the register.
The remaining lever is the port registers' latency, which the next top run
takes up.

Repair had also buffered the tile-to-tile nets, and with the channels free of
cells these buffers landed far outside them, costing 30 to 45 ps on the
window paths; the 8,022 nets that run straight from tile to tile are now
don't-touch. Hold repair is kept off RVT buffers, which slow down most from FF
to SS.
