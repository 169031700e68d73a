Tile IR drop: hand-over
=======================

The tile's grid has M1 and M2 rails under every row, M5 straps in VSS and VDD
pairs, and M6 straps that are its supply pins. The tile's share of the static
drop is 0.4% (2.8 mV) at the power-virus workload's power (the plan, section
IR budget). On the uniform grid of run 17 the drop was 0.547% on VDD and
0.611% on VSS. Run 21, the tile as signed off, reads 0.321% on each rail. This
record keeps the maps of both runs and every change between them, with the
figures of both layouts rebuilt and signed off again.

Before and after
----------------

Run 17's voltage files were gone, so we rebuilt it from commit ``dcdb019``,
the last commit before the hot-spot work. Its netlist, constraints, layout
scripts and place-and-route settings are those that made run 17, and its
bench and sign-off configuration are those of run 17's sign-off. The
rebuild ran in a separate worktree with its own build folder, at the flow's
four threads. That commit's layout target does not make the netlist first, so
``make synth-parse_stage`` ran before ``make layout-tile``. Sign-off then ran
``--only slack,routing,drc,power,ir`` and, for the cell count,
``--only placement``::

    PASS  slack        30 of 30 items passed, 285 s
    PASS  routing      6 of 6 items passed, 458 s
    PASS  power        4 of 4 items passed, 634 s
    FAIL  ir           0 of 2 items passed, 710 s
            fail drop/VDD: 0.54671 % (at most 0.4), 3.83 mV at clkbuf_leaf_110_clk (31.374, 102.87)
            fail drop/VSS: 0.61057 % (at most 0.4), 4.27 mV at clkbuf_leaf_121_clk (14.202, 106.92)
    PASS  drc          3 of 3 items passed, 710 s
    figures: wire_length_um=3.1412e+05 power_mw=27.842 period_ns=0.678 setup_slack_ns=0.021992 hold_slack_ns=0.006424

The rebuild reproduces run 17 exactly. The drop on each rail and its
instance, the power (27.84 mW, recorded as 27.8 mW), setup and hold slack, the
wire length (314,117 um) and the placed cells (39,081) are the recorded
figures.

Run 21 is the layout in the main build folder, made by ``make layout-tile``
from the head of the branch, whose tile flow is unchanged since commit
``a949434``. Its whole sign-off passes again with the figures of the run
record Both levels through sign-off. Its report gives the verdict PASS, with
28 checks passed and frozen, macros, antenna, rebuilt, levels and faults not
applicable, and these items of the ir check::

    drop/VDD: 0.321 % (at most 0.4), 2.25 mV at clkbuf_leaf_22_clk (45.846, 97.47)
    drop/VSS: 0.32114 % (at most 0.4), 2.25 mV at clkbuf_leaf_22_clk (45.846, 97.2)

Between the two commits the tile flow gained the half-pitch straps
(``flow/parse_stage/pdn_half_pitch.tcl``, run after the grid) and the
clock-buffer moves at the end of ``flow/parse_stage/post_cts.tcl``. Nothing
else in the tile's RTL, constraints, settings or netlist changed.

Cause
-----

Every peak of run 17 stood at a clock leaf buffer in the window datapath.
Each buffer draws up to 70 uA into one spot of the 18 nm M1 and M2 rails, and
the worst ones sat about halfway between strap pairs 5.4 um apart
(``clkbuf_leaf_110_clk`` about 2.5 um from the nearest pair's stacks).
About 1.5 mV of the 3.83 mV fell along the rails and 1.3 mV in the M2 to M5
stack (run record Tile IR drop: hot-spot work). The fix shortens the rail to
the nearest stack and takes the largest loads straight into a stack.

Half-pitch M5 straps
--------------------

The uniform grid has ten M5 pairs at 5.4 um pitch, 0.12 um wide with 0.072 um
between VSS and VDD (VSS at x = 1.38 + 5.4k um, VDD at 1.572 + 5.4k um). The
hot-spot work adds a second pair halfway between each two, of the same width
and spacing, over the whole core height. The new VSS straps stand at
x = 4.08 + 5.4k um and the VDD straps at 4.272 + 5.4k um, for k = 0 to 8, so
each rail now has an M5 strap every 2.7 um. The tenth grid
pair, at 49.98 um, gets no partner because 2.7 um further lies outside the
core. Runs 18 to 20 had these straps above y = 94 um only. Run 21 runs them
over the whole core, because run 20's worst spot was three leaf buffers side
by side in the table region on the uniform grid.

Via stacks
----------

Each new strap gets a copy of the stacks that the grid put under its
neighbour, shifted by 2.7 um. A stack stands at every M2 rail of the strap's
own net, 0.54 um apart, so VSS and VDD stacks alternate every 0.27 um along a
pair. The M5 to M6 vias stand at every M6 strap of the same net, 5.4 um apart.

.. list-table:: Via arrays of one strap
   :header-rows: 1

   * - via
     - cuts
     - cut size (nm)
     - cut pitch (nm)
     - spacing along the strap
   * - M2 to M3
     - 1 x 3
     - 18 x 18
     - 36
     - 0.54 um
   * - M3 to M4
     - 1 x 2
     - 18 x 24
     - 52
     - 0.54 um
   * - M4 to M5
     - 1 x 2
     - 24 x 24
     - 58
     - 0.54 um
   * - M5 to M6
     - 1 x 2
     - 24 x 288
     - 58
     - 5.4 um

Each stack's M3 landing is a 90 x 34 nm rectangle, made up of the two vias'
pads and the patch that the grid adds to keep it rectangular. Run 18 copied
the stacks without those patches and ended with 7,218 router violations. The
grid's 7,430 M2 to M5 stacks and 750 M5 to M6 arrays became 14,117 and 1,425.

Clock-buffer moves
------------------

After the clock tree is built and repaired, every buffer that drives a clock
net (``BUFx12_ASAP7_75t_SL`` and ``BUFx16f_ASAP7_75t_SL``) is moved sideways
in its row to the site that puts its centre nearest the middle of a VSS and
VDD strap pair. These columns now stand every 2.7 um (x = 1.476 + 2.7k um,
k = 0 to 18). A column takes one buffer in three rows, because in run 19 three
buffers pulled onto one stack drew 180 uA from it, and a buffer with no free
column within 3 um stays put. Detailed placement then legalizes the moves.

The flow's clock-tree log of run 21 counts the moves::

    Clock buffers moved onto strap columns: 530

To see where they went, we ran the clock-tree stage of run 21 again in a
scratch folder from its placed database, listing the clock buffers before and
after the moves. It wrote the same database as the flow, byte for byte.

.. list-table:: Clock buffers of run 21
   :header-rows: 1

   * - buffers
     - count
   * - in the tree (490 BUFx12, 74 BUFx16f)
     - 564
   * - moved onto a column
     - 530
   * - of these in the table region (y below 94 um)
     - 416
   * - already on their column
     - 10
   * - no free column within 3 um (21 of them at y = 65 to 73 um)
     - 24
   * - moved buffers kept exactly at their target by legalization
     - 233
   * - moved buffers shifted up to 0.3 um, 0.3 to 1 um, and more (up to 6.1 um)
     - 208, 85, 4
   * - moved buffers put in another row by legalization
     - 50
   * - centres within 0.108 um of a column, whole tree, before and after
     - 43, 335

The moves are 0.83 um on average, at most 2.86 um. Five buffers were shifted
again by the legalization in the global-route stage. One of them is
``clkbuf_leaf_22_clk``, run 21's worst point on both rails. The tree put it
at x = 46.656 um, the move aimed it at the column at 47.376 um, legalization
left it at 46.062 um, and global routing at 45.414 um, so that its centre
ends 1.17 um from the nearest column.

Tracks taken from the rotator
-----------------------------

``scripts/tile_regions.py`` on run 21's final DEF puts the rotator's cells in
x = 9.67 to 50.81 um and y = 117.45 to 181.44 um. Seven of the new pairs and
the VDD strap at 9.672 um cross that box, with 1,785 of the new stacks.

A 0.12 um strap keeps a minimum-width M5 wire 0.072 um away (the wide-metal
spacing of the technology LEF), so a pair takes 10 M5 tracks at the 48 nm
pitch. A stack's 90 nm M3 landing, with 18 nm spacing, takes 4 M3 tracks at
the 36 nm pitch. Those M3 tracks are cut every 0.54 um, so they carry no long
vertical wire along the strap.

.. list-table:: Vertical tracks across the rotator's width
   :header-rows: 1

   * - layer
     - tracks
     - taken by the uniform grid
     - taken by the half-pitch straps
     - share of the tracks the grid left
   * - M5
     - 857
     - 76
     - 73
     - 9.3%
   * - M3
     - 1,143
     - 64
     - 58
     - 5.4%

Over the whole tile the global router's resources fell from 493,024 to
476,260 on M3 (3.4%), from 366,625 to 352,301 on M4 (3.9%, the stacks' M4
pads) and from 352,066 to 320,386 on M5 (9.0%).

Maps
----

Each map is drawn by ``scripts/ir_map.py`` from sign-off's
``ir/VDD.voltage.csv`` or ``ir/VSS.voltage.csv``. Every map runs from 0 to
4.3 mV (``--top-mv 4.3``), so colours compare across runs and rails. The
circle marks the worst pin.

.. list-table::
   :header-rows: 1

   * - figure
     - run
     - worst drop
     - at
   * - ``doc/figures/tile_ir_handover_before_VDD.png``
     - sign-off of run 17, rebuilt
     - 3.83 mV, 0.547%
     - ``clkbuf_leaf_110_clk`` (31.374, 102.87)
   * - ``doc/figures/tile_ir_handover_before_VSS.png``
     - sign-off of run 17, rebuilt
     - 4.27 mV, 0.611%
     - ``clkbuf_leaf_121_clk`` (14.202, 106.92)
   * - ``doc/figures/tile_ir_handover_after_VDD.png``
     - sign-off of run 21
     - 2.25 mV, 0.321%
     - ``clkbuf_leaf_22_clk`` (45.846, 97.47)
   * - ``doc/figures/tile_ir_handover_after_VSS.png``
     - sign-off of run 21
     - 2.25 mV, 0.321%
     - ``clkbuf_leaf_22_clk`` (45.846, 97.2)

Before, 334 VDD pins and 265 VSS pins lie above 2.8 mV, all in the window
datapath and most of them at y = 90 to 130 um, around the clock leaf buffers
of the window registers. After, none does, and the mean drop over the
window datapath (y above 94 um) falls from 0.94 to 0.44 mV on VDD and from
0.90 to 0.42 mV on VSS. The worst point after sits on the edge
between the table and the window registers, at the buffer that the global
router's legalization moved off its column.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 17 (before)
     - run 21 (after)
     - from
   * - setup at SS, ``func``
     - +22.0 ps
     - +28.3 ps
     - sign-off
   * - setup at SS, ``shift``
     - +4,588 ps
     - +4,573 ps
     - sign-off
   * - hold at FF, ``func``
     - +6.4 ps
     - +8.8 ps
     - sign-off
   * - hold at FF, ``shift``
     - +6.4 ps
     - +8.8 ps
     - sign-off
   * - router DRC
     - 0
     - 0
     - sign-off, and the flow
   * - DRC deck
     - 0
     - 0
     - sign-off
   * - global-route overflow, first route
     - 147 tracks on 143 edges
     - 372 tracks on 355 edges
     - flow
   * - global-route overflow, after repair
     - 58 tracks on 58 edges
     - 154 tracks on 152 edges
     - flow
   * - placed cells
     - 39,081
     - 38,760
     - sign-off
   * - wire length
     - 314,117 um
     - 315,810 um
     - sign-off
   * - power at the power-virus workload
     - 27.84 mW
     - 27.72 mW
     - sign-off
   * - VDD drop
     - 0.547% (3.83 mV)
     - 0.321% (2.25 mV)
     - sign-off
   * - VSS drop
     - 0.611% (4.27 mV)
     - 0.321% (2.25 mV)
     - sign-off

Every gcell edge over the adjusted capacity still has free tracks in both
runs, and the tightest spot of the global route lies over the rotator at 109%
of what detailed routing can fill in both. The share of the die above 100%
grows from 4.0% to 4.7%. Note that the runs table gives run 17's overflow as
58 edges, the router's report after repair, but run 21 its first report.
On like terms the overflow grew from 147 to 372 tracks at the first route and
from 58 to 154 after repair.

The DRC deck's markers in the classes that stock blocks also break, which are
not judged, grew from 19,754 to 26,955 in the windows sampled. Nearly all of
the growth is in the via enclosure rules ``V2.M3.AUX.2``, ``V4.M5.AUX.2`` and
``V5.M6.AUX.2``, which follow the number of stacks.

The top
-------

The top was judged at its own power and on its own grid, with each tile
drawing its sign-off power (27.72 mW) at its supply pins. Top run 17, the
released layout (run record Closure of both levels), was signed off in full
from a clean checkout of commit ``14833d6``. It draws 236.9 mW at the
power-virus workload, 221.7 mW of it in the eight tiles. Its ir items read::

    drop/VDD: 0.84886 % (at most 2), 5.94 mV at clkbuf_leaf_22_clk (7.344, 175.77)
    drop/VSS: 0.70329 % (at most 2), 4.92 mV at g_stage[4].u_stage (279.72, 140.373)

The maps (``doc/figures/parser_ir_VDD.png`` and ``_VSS.png``, 0 to 6 mV,
drawn by ``scripts/ir_map.py`` from that run's voltage files) show each tile as
one point, since its own drop is judged in its own run. The VDD peak is the
leaf buffer ``clkbuf_leaf_22_clk`` in the west strip, which clocks 40 flops
of the splitter input register (``u_input.packet_window``). The strip holds
the 1,089 flops of that register and their clock leaves far from the tiles'
M9 feed, so it is the top's densest load. The VSS peak is the supply pins of
tile 4, in the middle of the row.

The specification's target is 3% per rail at 1.25 times the power-virus
power. The drops of the two levels add at a tile's pins, and static drop
scales with current:

.. list-table::
   :header-rows: 1

   * - rail
     - tile (run 21)
     - top (run 17)
     - together
     - at 1.25 times
     - target
   * - VDD
     - 0.321%
     - 0.849%
     - 1.170%
     - 1.46%
     - 3%
   * - VSS
     - 0.321%
     - 0.703%
     - 1.024%
     - 1.28%
     - 3%

The sum overstates the drop, because the top's peak on VDD is in the west
strip, not at a tile's pins.

What was run
------------

- Run 17 rebuilt from commit ``dcdb019`` (synthesis and ``make layout-tile``,
  four threads), and sign-off's slack, routing, drc, power and ir checks on it
  at ``-j 4``, then its placement check. The ir check fails as it did in run
  17. The DRC deck took 12 minutes.
- The whole sign-off of run 21 in the main build folder, which passed. It was
  started separately, and this record only reads its report and voltage
  files.
- The clock-tree stage of run 21 again in a scratch folder, to list the
  buffer moves, and ``scripts/tile_regions.py`` on run 21's DEF. The design
  review target, ``make review-tile``, was not run.
- The four maps, drawn by ``scripts/ir_map.py``.
- The whole sign-off of top run 17 by ``make signoff`` in a clean checkout,
  and the top's two maps from its voltage files.

Not run: the other checks of sign-off on the rebuilt run 17 (clocks,
electrical, grid, LVS and the function checks among them), and runs 18 to 20,
whose figures stand only in the run record Tile IR drop: hot-spot work. The
DRC deck ran on 36 of the die's 126 windows in each run, as sign-off draws
them, so the rest of each GDS was not checked by it. The M3 and M5 track
counts are computed from the DEF and the technology LEF's spacing rules, not
read from the router.
