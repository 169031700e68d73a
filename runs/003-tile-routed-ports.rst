Routed tile: the stage input budget
===================================

The first routed tile at 36 entries (run 11: 32,991 cells synthesized, 39,977
placed with taps, 0 router DRC violations, 2 min 40 s at 4 threads) met every
register-to-register path within 1 ps but missed the ports.

.. list-table::
   :header-rows: 1

   * - group
     - setup at SS
     - hold at FF
   * - register to register
     - -0.8 ps
     - met
   * - in_* to R0
     - -23.8 ps
     - -28.6 ps
   * - R4 to out_window
     - -28.9 ps
     - met

Sign-off's slack check on the run before it (run 9) failed only on the 1,112
``in_*`` endpoints, by -35 ps of setup at SS and -32 ps of hold at every
corner, in both modes; clocks (16 of 16) and electrical (13 of 13) passed.

The cause is in the budget, not the layout. With 85% of the period outside,
the input paths had 82 ps, less the 5% derates that charge the tile's 220 to
240 ps clock latency late on the mean arrival and early at R0, about 24 ps.
Hold with a minimum delay of 0 needed about 32 ps of delay at FF, which is
about 60 ps at SS. No placement meets both. A shorter tree did not come: it
stays at 220 to 260 ps to balance the 72 clock-gate branches.

The fix is in the constraints: the stage inputs now have 75% of the period
outside, and a minimum input delay of 30 ps, credited from the sending tile,
which holds its outputs 70 ps past its mean clock (less 30 ps of neighbour
skew and 10 ps of hold uncertainty). Flat timing across both levels remains
the check of the whole window path. The output paths are left to the layout
(next run).
