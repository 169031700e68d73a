Both levels through sign-off
============================

Tile run 21 and top run 7 are the layouts of commit ``a949434``, rebuilt from
a clean build folder by ``make layout`` at the flow's four threads (an eight
thread run of the tile gave the same netlist, byte for byte).

Tile: half-pitch straps everywhere
----------------------------------

Run 20 missed the tile's IR limit at three clock leaf buffers side by side in
the table region, which had kept the uniform grid. Run 21 runs the half-pitch
M5 straps, with their copied via stacks, over the whole core instead of the
datapath alone. The clock buffers still move onto the strap columns, one a
column in three rows, and the denser columns leave each buffer a free one
nearby. Global routing ends with 372 tracks over the adjusted capacity on 355
gcell edges, all with free tracks, against 304 in run 20.

The whole sign-off of the tile passes::

    PASS  slack        30 of 30 items passed
    PASS  ir           2 of 2 items passed
            drop/VDD: 0.321 % (at most 0.4), 2.25 mV at clkbuf_leaf_22_clk (45.846, 97.47)
            drop/VSS: 0.32114 % (at most 0.4), 2.25 mV at clkbuf_leaf_22_clk (45.846, 97.2)
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS parse_stage: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - run
     - VDD drop
     - VSS drop
     - setup at SS / hold at FF
     - power
     - placed cells
   * - 20
     - 0.468%
     - 0.318%
     - +21.4 / +8.0 ps
     - 28.1 mW
     - 39,599
   * - 21
     - 0.321%
     - 0.321%
     - +28.3 / +8.8 ps
     - 27.7 mW
     - 38,760

The map (``doc/figures/tile_ir_final_VDD.png`` and ``_VSS.png``, drawn by
``scripts/ir_map.py`` from sign-off's voltage files) peaks at a leaf buffer on
the edge between the table and the window registers.

Top: hold at the clocked inputs
-------------------------------

Top run 3, on the views of tile run 20, closed timing in the flow (setup
+13.3 ps, hold +4.3 ps) and was the first top to go through the whole of
sign-off. It passed 26 checks and failed three. The crossings check found both
raw resets at the tiles' reset pins, which it cannot see into; the
configuration now names that entry, and each tile's own crossings check
judges the synchronizers. DRC found 55,774 ``V6.S.1-2-3`` faults in the
strips' rail stacks, whose V6 arrays stood 34 nm apart; the stacks now take
the 78 nm cut pitch of the tiles' connections, which gives 46 nm. The levels
check failed because the tile's own run had judged an older GDS.

On the views of tile run 21 the top (run 4) met setup at sign-off but missed
hold at FF by 4.6 ps on 76 splitter inputs, which the flow had repaired to
+3.7 ps. Sign-off times each corner alone and takes the register nearest that
corner's mean arrival as the inputs' reference, while the flow's two-corner
session picks a register that stands a few picoseconds later at FF. Run 5
pads the splitter inputs for 10 ps more hold in the flow, and sign-off then
missed by 1.2 ps on two scan inputs, which had the same offset. Run 6 pads
the core scan inputs too, and run 7 adds the V6 cut pitch.

.. list-table:: Top runs, sign-off slack (ps)
   :header-rows: 1

   * - run
     - tile views
     - change
     - setup at SS
     - hold at FF
   * - 3
     - run 20
     - closed in the flow
     - passes
     - passes
   * - 4
     - run 21
     - none
     - +13.8
     - -4.6 (76 splitter inputs)
   * - 5
     - run 21
     - splitter inputs padded
     - +12.6
     - -1.2 (2 scan inputs)
   * - 6
     - run 21
     - core scan inputs padded
     - +11.8
     - +3.5
   * - 7
     - run 21
     - V6 cut pitch in the strips
     - +11.3
     - +2.1

Top: the whole sign-off
-----------------------

Top run 7 passes the whole sign-off, with the levels check finding tile run
21's passing run on the same GDS::

    PASS  crossings    7 of 7 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
            drop/VDD: 0.85671 % (at most 2), 6 mV at clkbuf_leaf_22_clk (7.344, 175.77)
            drop/VSS: 0.71543 % (at most 2), 5.01 mV at g_stage[4].u_stage (279.72, 140.373)
    PASS  mutants      2 of 2 items passed
            all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    SIGNOFF PASS parser: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top draws 240.9 mW at the power-virus workload, 225.6 mW of it in the
eight tiles at 28.2 mW each (the tile's workload power in the flow, above the
27.7 mW of its own sign-off run). Its maps (``doc/figures/parser_ir_VDD.png``
and ``_VSS.png``) peak in the west strip, at a leaf buffer of the splitter
input register, and at the tiles' supply pins; each tile stands as one point,
since its own drop is judged in its own run.

Two more runs tried wider hold padding of the splitter inputs (14 and 20 ps
instead of 10) to clear the flat-timing check's reading on them. The first
moved it from -3.8 to -0.5 ps, and the second to -2.9 ps while sign-off hold
fell to -3.3 ps, so neither was kept.

Design review figures
---------------------

``make review-tile`` on run 21 gives the worst setup path of each cycle at SS,
with the tile's SPEF::

    cycle 1, R0 to R1       1433 endpoints  slack    93.0
    cycle 2, R1 to R2       1238 endpoints  slack    68.3
    cycle 3, R2 to R3       1214 endpoints  slack    56.8
    cycle 4, R3 to R4       1321 endpoints  slack    60.6
    cycle 5, R4 to out_*    1112 endpoints  slack    44.8
    cycle 5, in_* to R0     1112 endpoints  slack    28.2

The transition table's registers and gates lie in x = 1.2 to 49.7 um and
y = 2.2 to 87.5 um (41% of the core), and the rotator's cells in y = 117 to
181 um (26%). Over the rotator the global-route congestion map reads 83.0% on
average against 71.2% over the rest of the core, and 239 of the 300 bins at
100% lie there. The map stops at 100%, so it cannot show by how much a bin is
over; the router's own report gives the 372 tracks above.

Open after these runs
---------------------

- Neighbouring tiles are clocked up to 40.4 ps apart at SS (27.5 ps at FF),
  against the 30 ps that the tile's hold budget credits. Flat hold between
  tiles passes with 26.7 ps at FF.
- The project's flat-timing check reads -3.8 ps of hold at FF on the splitter
  inputs (``win_data[544]``) against the top's own mean arrival, where
  sign-off reads +5.9 ps on the same endpoint. The check moves the flat
  reading by the difference of the two means rather than to sign-off's
  reference register, and the readings are not yet reconciled.
- The top's hold margin at sign-off is 2.1 ps, on a scan shift path in the
  aligner.
- The top's power counts each tile at 28.2 mW, the flow's figure, rather than
  the 27.7 mW of the tile's sign-off run.
