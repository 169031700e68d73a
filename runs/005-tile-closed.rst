Tile timing closed
==================

Runs 12 to 17 took the tile at 36 entries (32,991 cells synthesized) with the
new stage budgets to a routed layout that sign-off's layout checks pass.

Run 12 kept the old flow and missed by 6.8 ps from R4 to ``out_window[102]``.
The placer puts the window registers and the rotator at y = 98 to 198 um and
the table below them, while the low bytes' output pins sat as far south as
y = 17 um, so the rotator drove about 100 um of wire (two INVx5, about 98 ps).
Run 13 packs the 1,112 stage pins from the north corner on every second M4
track (fields at y = 94.8 to 103.2 um, the window from byte 0 at 103.3 um to
201.5 um), each ``out_*`` pin still at its ``in_*`` pin's height and layer.
Worst setup went to +35.6 ps and wire length fell from 471 to 397 mm.

Sign-off on run 13 then failed only on shift-mode hold at FF, -11.2 ps from
``rst_n`` to the first stage of the core reset synchronizer: the flow timed
only the functional mode, where the reset's hold is waived. Run 14 repairs that
hold check in the flow, builds the tree from SLVT buffers (mean arrival 226 to
202 ps at SS; ``-max_skew 15`` was tried and cost 42 ps of latency for 5 ps of
port-register spread, so it was dropped), and lowers the setup aim from 40 to
20 ps so that hold repair meets its margin at the stage inputs. Runs 15 to 17
repeated run 14 exactly.

Sign-off, ``--only slack,clocks,electrical,placement,grid,routing`` on run 17::

    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        30 of 30 items passed
    PASS  clocks       16 of 16 items passed
    figures: setup_slack_ns=0.021992 hold_slack_ns=0.006424 ... utilisation_pct 69.4

.. list-table:: Worst slack per cycle, sign-off extraction
   :header-rows: 1

   * - cycle
     - setup at SS (ps)
     - hold at FF (ps)
   * - in to R0
     - +22.0
     - +6.4
   * - R0 to R1
     - +114.9
     - +10.8
   * - R1 to R2, match
     - +83.9
     - +8.6
   * - table to R2
     - +113.4
     - +15.5
   * - R2 to R3
     - +66.4
     - +8.8
   * - table to R3
     - +47.5
     - +16.6
   * - R3 to R4
     - +49.1
     - +10.1
   * - R4 to out
     - +50.7
     - +16.4
   * - R4 to result
     - +116.1
     - +69.9

The table logic (entry flops, match, field select, read mux and the R1 key
copies: 15,173 cells, 2,964 um2, 42.9% of the cell area) fills the south of
the tile, y = 3 to 89 um, across its width; the window datapath (42.0%) sits at
y = 98 to 198 um. Over the rotator (x = 15 to 48.5 um, y = 123 to 177 um) the
global-route demand averages 85% of capacity, with 1,840 of 5,546 gcells over
90% and none over 100%; the tile averages 71%, and detailed routing ends with
no violation.

Utilization is 61.9% at the floorplan (6,218.9 um2 with scan flops, core
50.1 x 200.3 um), 65.4% after placement and 69.4% at the end; 39,081 cells,
20.1% SLVT. The clock arrives at 202, 157 and 133 ps at SS, TT and FF, with
18.1 ps of skew and 6.8 ps at the port registers; the ring clock at 73 ps.
Chains: four of 1,358 and four of 1,357 flops on ``clk``, one of 220 on
``ring_clk``, with 1,979 hold buffers.
