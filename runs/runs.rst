Runs
====

One row for each run that decided something. Slack is at SS for setup and FF
for hold, from the flow's own timing unless the row says sign-off. Records
of the decisive runs are beside this table.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - router DRC
     - area or cells
     - record
   * - synthesis, 8/36/40/48 entries
     - both
     - synthesis
     - estimates only
     -
     -
     -
     -
     - tile 21,961/33,103/34,660/37,324 cells; top 10,584
     - 001-trial-synthesis
   * - tile 1
     - tile
     - placement
     - -59
     - -6,253
     -
     -
     -
     - 40,789 cells, 65.5%
     - 002-tile-placement-regions
   * - tile 2
     - tile
     - placement
     - -144
     - -51,413
     -
     -
     -
     - 41,288 cells, 65.8%
     - 002-tile-placement-regions
   * - tile 4
     - tile
     - placement
     - -108
     - -25,332
     -
     - 36,931 (trial route)
     -
     - 66.4%
     - 002-tile-placement-regions
   * - tile 5
     - tile
     - placement
     - -27
     - -996
     -
     - 116 (trial route)
     -
     - 65.4%
     - 002-tile-placement-regions
   * - tile 9
     - tile
     - final
     - -43 (sign-off: -35 on in_* only)
     - -36,672
     - -29
     - none real
     - 0
     - 42,479 cells, 72%
     - 003-tile-routed-ports
   * - tile 11
     - tile
     - final
     - -28.9
     - -10,185
     - -28.6
     - none real
     - 0
     - 7,024 um2, 39,977 cells
     - 003-tile-routed-ports
   * - top 1
     - top
     - detailed route
     - -309.7 (-20.2 without rst_n)
     - -8,430
     - +2.3
     - 1 edge at global route
     - 0
     - 20,665 cells of its own
     - 004-top-first-route
   * - tile 12
     - tile
     - final
     - -6.8
     - -20.8
     - +0.2
     - 147 edges over adjusted capacity, free tracks
     - 0
     - 7,023 um2, 39,310 cells
     - 005-tile-closed
   * - tile 13
     - tile
     - final
     - +35.6
     - 0
     - +4.4 (sign-off shift hold -11.2)
     - 53 edges, free tracks
     - 0
     - 7,053 um2, 39,677 cells
     - 005-tile-closed
   * - tile 17
     - tile
     - final, sign-off layout checks
     - +22.0 (sign-off)
     - 0
     - +6.4 (sign-off)
     - 58 edges, free tracks
     - 0
     - 6,967 um2, 39,081 cells
     - 005-tile-closed
   * - tile 19
     - tile
     - final, sign-off power and ir
     - +21.3 (flow)
     - 0
     - +7.7 (flow)
     - 251 tracks, free
     - 0
     - 41,835 cells (flow count); IR 0.298% / 0.445%
     - 006-tile-ir-hot-spots
   * - tile 20
     - tile
     - final, sign-off layout checks
     - +21.4 (sign-off)
     - 0
     - +8.0 (sign-off)
     - 304 tracks, free
     - 0
     - 39,599 cells; IR 0.468% / 0.318%
     - 006-tile-ir-hot-spots
   * - tile 21
     - tile
     - final, whole sign-off (PASS)
     - +28.3 (sign-off)
     - 0
     - +8.8 (sign-off)
     - 372 tracks, free
     - 0
     - 38,760 cells; IR 0.321% / 0.321%
     - 007-both-levels-sign-off
   * - top 3
     - top
     - final, whole sign-off
     - passes (sign-off)
     - 0
     - passes (sign-off)
     -
     - V6 spacing, 55,774
     - tile 20 views
     - 007-both-levels-sign-off
   * - top 4 to 6
     - top
     - final, sign-off slack
     - +13.8, +12.6, +11.8 (sign-off)
     -
     - -4.6, -1.2, +3.5 (sign-off)
     -
     -
     - tile 21 views
     - 007-both-levels-sign-off
   * - top 7
     - top
     - final, whole sign-off
     - +11.3 (sign-off)
     - 0
     - +2.1 (sign-off)
     -
     -
     - tile 21 views
     - 007-both-levels-sign-off
   * - tile 17, rebuilt
     - tile
     - final, sign-off slack, routing, drc, power and ir
     - +22.0 (sign-off)
     - 0
     - +6.4 (sign-off)
     - 147 tracks, free (58 after repair)
     - 0
     - 39,081 cells; IR 0.547% / 0.611%
     - 008-tile-ir-hand-over
   * - top 8 to 16, 18
     - top
     - final, sign-off slack
     - +4.3 to +17.1 (sign-off)
     - 0
     - -1.5 to +4.5 (sign-off)
     -
     -
     - tile 21 views
     - 009-closure
   * - top 17
     - top
     - final, whole sign-off from a clean checkout of 14833d6
     - +6.9 (sign-off)
     - 0
     - +4.0 (sign-off)
     -
     - 0
     - 16,857 cells, 326,937 with eight tiles; IR 0.849% / 0.703%
     - 009-closure
   * - release 1.0
     - both
     - whole sign-off with --release, clean checkout
     - tile +28.3, top +6.9 (sign-off)
     - 0
     - tile +8.8, top +4.0 (sign-off)
     -
     - 0
     - tile 21 and top 17
     - 010-release-1.0
   * - top 19
     - top
     - ECO of release 1.1 on top run 17: 170 cells added, 6 removed, 2 swapped, 468 nets routed again; whole sign-off from a clean checkout of 8c0bff7
     - +6.9 (sign-off)
     - 0
     - +4.0 (sign-off)
     -
     - 0
     - 17,021 cells, 327,101 with eight tiles; IR 0.849% / 0.703%
     - 011-release-1.1-eco
   * - release 1.1
     - both
     - whole sign-off with --release, clean checkout of 2a34006
     - tile +28.3, top +6.9 (sign-off)
     - 0
     - tile +8.8, top +4.0 (sign-off)
     -
     - 0
     - tile 21 and top 19
     - 011-release-1.1-eco
   * - tile 22
     - tile
     - spare cells on tile run 21: 360 spares and 32 ties added, 0 removed, resized or moved, 118 nets routed again; whole sign-off from a clean checkout of 06d8420
     - +30.3 (sign-off)
     - 0
     - +8.8 (sign-off)
     - none over capacity in the congestion map
     - 0
     - 39,152 cells; IR 0.321% / 0.321%
     - 012-release-1.2-spares
   * - top 20
     - top
     - spare cells on top run 19: 156 spares and 12 ties added, 0 removed, resized or moved, 35 nets routed again; whole sign-off from a clean checkout of 06d8420
     - +6.9 (sign-off)
     - 0
     - +4.1 (sign-off)
     - none over capacity in the congestion map
     - 0
     - 17,189 cells, 330,405 with eight tiles; IR 0.849% / 0.703%
     - 012-release-1.2-spares
   * - release 1.2
     - both
     - whole sign-off with --release, clean checkout of e4dcb9e
     - tile +30.3, top +6.9 (sign-off)
     - 0
     - tile +8.8, top +4.1 (sign-off)
     -
     - 0
     - tile 22 and top 20
     - 012-release-1.2-spares
   * - top 21
     - top
     - metal-only fix of counter 4 on top run 20: 8 spares wired, 20 ties cut, 0 cells added, removed, resized or moved, 30 nets routed again, M7 to M9 held; whole sign-off from a clean checkout of 512d6c4
     - +6.9 (sign-off)
     - 0
     - +4.1 (sign-off)
     - the 30 nets routed alone; global route reported no overflow
     - 0
     - 17,189 cells, 330,405 with eight tiles; IR 0.849% / 0.703%
     - 013-release-1.3-metal-fix
   * - release 1.3
     - both
     - whole sign-off with --release, clean checkout of b2addb2
     - tile +30.3, top +6.9 (sign-off)
     - 0
     - tile +8.8, top +4.1 (sign-off)
     -
     - 0
     - tile 22 and top 21
     - 013-release-1.3-metal-fix
   * - release 1.3 at 645 ps
     - both
     - tile run 22 and top run 21 timed with the speed grade's constraints (sign-off slack and clocks, flat check, clock figures)
     - tile +22.1, top -21.2 (sign-off; counters); flat -21.5
     -
     - tile +8.8, top +4.1 (sign-off)
     -
     -
     - tile 22 and top 21
     - 014-release-2.0-speed-grade
   * - tile 23
     - tile
     - 1.55 GHz grade: release 1.3's tile flow on the speed grade's netlist and constraints in release 1.3's outline
     - +22.1 (sign-off); flat cycle 3 +0.1
     -
     - +8.8 (sign-off)
     -
     - 0
     - 62.1% at the floorplan
     - 014-release-2.0-speed-grade
   * - top 22
     - top
     - 1.55 GHz grade: release 1.3's top flow round tile run 23
     - +2.2 (sign-off)
     -
     - -3.0 (sign-off, 37 splitter inputs)
     -
     - 0
     -
     - 014-release-2.0-speed-grade
   * - top 23 to 29
     - top
     - register tree delay buffers (2, 1, 0), splitter input hold margin (4, 6, 8 ps), result outputs timed in the flow by the specification, scan port margin (10, 20 ps); the record lists each
     - -3.2 to +12.1 (sign-off)
     -
     - -0.3 to +6.6 (sign-off)
     -
     - 0
     - top run 28: every flat group passing
     - 014-release-2.0-speed-grade
   * - tile 24
     - tile
     - repairs aimed 35 ps past zero
     - +31.1 (sign-off); flat cycle 3 +6.3
     - 0
     - +7.6 (sign-off)
     - 150 edges over adjusted capacity by 162 tracks, all with free tracks
     - 0
     - 39,753 cells, 7,003 um2 of cells; IR 0.291% / 0.274%
     - 014-release-2.0-speed-grade
   * - top 30 to 32
     - top
     - top run 28's settings round tile run 24; splitter inputs padded to 7 ps; every pin from release 1.3's pin table
     - +12.0 to +17.4 (sign-off)
     -
     - +0.7 to +4.1 (sign-off)
     -
     - 0
     - frozen failed on 245, then 10 pins
     - 014-release-2.0-speed-grade
   * - top 33
     - top
     - the top's scan ports put back after stitching: the release layout of the 1.55 GHz grade
     - +10.3 (sign-off)
     - 0
     - +5.5 (sign-off)
     - 6 edges over adjusted capacity by 7 tracks at global route, all with free tracks
     - 0
     - 16,573 cells, 334,597 with eight tiles; IR 0.907% / 0.753%
     - 014-release-2.0-speed-grade
   * - release 2.0
     - both
     - whole sign-off with --release, clean checkout of e193529 brought forward to 702a017; the top's first run, started beside the tile's, failed on levels and record and was run again alone
     - tile +31.1, top +10.3 (sign-off)
     - 0
     - tile +7.6, top +5.5 (sign-off)
     -
     - 0
     - tile 24 and top 33
     - 014-release-2.0-speed-grade
   * - trials from tile run 24's placement
     - tile
     - the tree's leaf slew (33, 45, 60 ps), clusters, LVT buffers, the recovery, the flow's own recovery before routing, no upsized flops, no port buffers; compared by the power estimate
     - 
     - 
     - 
     - 
     - 0
     - 30.29 to 28.70 mW estimated; the plan's table of levers
     - 015-release-2.1-power-recovery
   * - tiles 25, 26
     - tile
     - LVT tree with leaves at 45 ps, repairs aimed 10 ps, recovery at 5 ps; tile 26 with an SLVT root and the output cones kept
     - 
     - 
     - 
     - 
     - 0
     - 28.089 and 28.555 / 28.675 mW (sign-off power)
     - 015-release-2.1-power-recovery
   * - tops 34 to 38
     - top
     - round tiles 25 and 26: register tree delay (0, 1, 2 buffers), SLVT tile spine
     - -63.9 to -4.8 (flow); -8.8 (sign-off, top 38)
     - 
     - -2.8 (sign-off, top 38)
     - 
     - 0
     - top 38: 16.454 mW, 9,114 hold cells
     - 015-release-2.1-power-recovery
   * - tile 27, top 39
     - both
     - stage and scan outputs 45 ps earlier in the tile's flow constraints, no upsized flops, LVT logic to RVT
     - tile +6.2 (sign-off); top -78.9 (flow, a scan output)
     - 
     - tile +9.2 (sign-off)
     - 
     - 0
     - tile 28.467 mW
     - 015-release-2.1-power-recovery
   * - tiles 28 to 30
     - tile
     - SLVT tree with leaves at 45 ps; core scan outputs bounded from the clock pin (300, then 335 ps); tile 29 bounded the stage outputs too; tile 30 keeps their cells instead
     - +6.5 (sign-off, tile 30)
     - 0
     - +9.1 (sign-off, tile 30)
     - 
     - 0
     - tile 30: 40,360 cells, 28.035 mW (sign-off power)
     - 015-release-2.1-power-recovery
   * - tops 40 to 46
     - top
     - round tile 30: recovery floor 8 then 15 ps, step cell SLVT BUFx4f, LVT BUFx5, LVT BUFx3, scan port margins 26 to 38 ps, a cell ahead of tile 0's leaf; the record lists each
     - +1.9 to +10.7, -0.5 in tops 42 to 44 (sign-off)
     - 
     - +3.6 to +5.8 (sign-off)
     - 
     - 0
     - top 40: 15.162 mW, top 41: 15.332 mW
     - 015-release-2.1-power-recovery
   * - top 47
     - top
     - scan ports repaired to 38 ps
     - +10.2 (sign-off)
     - 0
     - +8.6 (sign-off)
     - 
     - 0
     - 17,039 cells, 339,919 with eight tiles; 15.410 mW own, block 239.69 mW with tile 30
     - 015-release-2.1-power-recovery
   * - tiles 31 to 33
     - tile
     - tile 30 recovered again with the scan enable's and test mode's trees kept (31), their LVT cells to SLVT (32, with the output cones by mistake; 33, the trees alone): the release tile
     - +6.5 (sign-off, tile 33)
     - 0
     - +9.1 (sign-off, tile 33)
     - 
     - 0
     - tile 31: 41 SE pins at 322 ps of slew at sign-off (limit 320); tile 33: electrical passes, 28.053 mW
     - 015-release-2.1-power-recovery
   * - top 48
     - top
     - top run 47's settings round tile 33, the registers on the leaves of the port budgets' reference registers kept: the release top
     - +0.9 (sign-off)
     - 0
     - +6.3 (sign-off)
     - 
     - 0
     - 17,160 cells, 340,040 with eight tiles; 15.586 mW own, block 240.01 mW; flat: core scan outputs -1.5 ps of hold in shift mode
     - 015-release-2.1-power-recovery
   * - tile 34, top 49
     - both
     - release 2.1's flows with the reset bound, round the mended top
     - tile +2.9, top -11.0 (sign-off)
     - top: 111 endpoints
     - top: -9.3 in shift mode (sign-off)
     - 
     - 0
     - tile 28.03 mW; tile 7's out_valid into the aligner and the core reset synchronizer's hold missed
     - 016-counter-snapshot-and-reset-bound
   * - tile 35, top 50
     - both
     - the tile's outputs to the aligner loaded with 22 fF, input paths held to 10 ps; two delay cells per reset synchronizer
     - tile +6.7, top +1.0 (``--only``)
     - 0
     - tile -0.1, top -1.2 (``--only``)
     - 
     - 0
     - tile 27.81 mW; out_valid +16 ps at the top
     - 016-counter-snapshot-and-reset-bound
   * - tile 36, tops 51 and 52
     - both
     - the 22 fF for setup alone; result outputs' hold 5 ps more
     - tile +6.9 (``--only``)
     - 
     - tile +9.0
     - 
     - 0
     - tile 28.87 mW with 1,800 more hold cells, not taken; top 51's recovery stopped (FLW-0973), top 52 stopped
     - 016-counter-snapshot-and-reset-bound
   * - tile 37, top 53
     - both
     - tile 35's flow with the recovery's hold at 4 fF; four delay cells per reset synchronizer, scan ports 38 ps, scan outputs' hold 8 ps more
     - tile +7.3, top -4.7 (``--only``)
     - top: 1 endpoint
     - tile +5.1, top +8.1
     - 
     - 0
     - tile 27.819 mW; tile 7's scan_in[3] missed setup
     - 016-counter-snapshot-and-reset-bound
   * - top 54
     - top
     - top 53 with the recovery's setup step on the tiles' scan inputs: release 2.1's top
     - +1.7 (sign-off)
     - 0
     - +8.1 (sign-off)
     - 
     - 0
     - own 17.466 mW, block 240.02 mW; flat passes; margins miss on win_data, win_meta and the top's setup
     - 016-counter-snapshot-and-reset-bound
   * - tops 55 and 56
     - top
     - release 1.4: the snapshot's mend as an ECO on release 1.3's top, then a buffer for the patch's loads on the ring reset's select gate
     - +7.0 (sign-off, top 56)
     - 0
     - +4.1 (sign-off, top 56)
     - 
     - 0
     - 136 cells added, 93 removed; top 55 failed slew (347 ps), top 56 signs off at 236.79 mW
     - 016-counter-snapshot-and-reset-bound
