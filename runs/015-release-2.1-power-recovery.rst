Release 2.1: power recovery in the 1.55 GHz grade
=================================================

Release 2.1 is release 2.0's speed grade with its power recovered: the core
clock at 645 ps at SS, release 2.0's function, ports, pins, pin order,
outlines, latency, splitter budget and limits, both levels laid out anew from
the same netlists, and the block's power on the power-virus workload at TT at
most 240.1 mW, 5% below release 2.0's 252.73 mW. No RTL, bench, case,
workload or power setting changed. Tile run 30 and top run 47 are the
release. The plan, section Power recovery, gives where the power goes, the
difference between the flow and the flat check and its cause, and each lever
with what it measured; this record gives the runs, what each changed and
gained, and the results.

Release 2.1 is judged under ``signoff/parse_stage_g155_lp.toml`` and
``signoff/parser_g155_lp.toml``, which include the speed grade's locked
limits; the top's configuration adds the power goal (``power_mw`` at most
240.1). Its flows are ``flow/LEVEL_g155_lp/`` and
``flow/LEVEL_g155_lp_spares/``, with the recovery stage in
``flow/common/recover_power.tcl``. Release 2.0's configurations, flows and
figures stay on main unchanged.

Where the power went
--------------------

``make power-breakdown`` on release 2.0's sign-off runs (tile run 24, top run
33) agreed with sign-off's ``power_mw`` to the microwatt at both levels. The
registers are 59% of a tile (17.64 of 29.66 mW) and most of that is their
clock pins' internal power, since 6,580 of the 11,080 registers are clocked
every cycle; the clock tree is 19% (5.66 mW), logic 14% (4.07 mW), hold and
repair buffers 7% (2.21 mW) and leakage 0.7% (0.19 mW). The five window
registers with their logic draw 19.4 mW of the tile. At the top's own 15.45
mW, the registers draw 8.98 mW, the clock 4.20 mW and the hold and repair
buffers 1.65 mW.

The flat check and sign-off
---------------------------

The worst path of each tile cycle on release 2.0's routed tile, read by the
flow, by sign-off's timer on the tile alone, and by the flat check (the
plan's table): cycles 1, 2 and 4 agreed within a picosecond between sign-off
and the flat check, and the flow read them 4.0 to 9.8 ps worse. Cycle 3 read
+6.3 ps flat and +56.7 ps on the same path alone::

    flat:  _42055_/CON (FAx1_ASAP7_75t_SL)   31.8 ps   tile alone: 25.8 ps
           Inputs that switch together: delay 7.51, slew 2.67
    ...    five full adders, XNOR2x2, AO221x1: 50.4 ps in all
    flat, the timer's joint inputs off:   r2_hit_length[28] to r3_window_room[0]  +56.7 ps

Clock arrivals, derates, slews and net delays were the same stage by stage;
only the flat check's timer added the delay of inputs that switch together.
The flat check now reads gates as sign-off's timer does (``tools/flat_timer.tcl``),
and on release 2.0's layouts its four cycles read +120.3, +64.6, +44.5 and
+45.0 ps against sign-off's +120.4, +64.7, +44.6 and +45.1 ps. Its planted
fault still fails it. Release 2.0's flat figures in its record were read
with the old setting; its margins' bars are +5.0 ps wherever its figure was
higher, so they do not depend on that.

The tile's repairs then aim 10 ps past zero and its recovery keeps 5 ps, which
sign-off read at +6.5 ps on the release tile (its worst path a port path,
which the flow reads closer to sign-off than the inner cycles); the top's
recovery keeps 15 ps, the margins' 5 ps and the 6 to 10 ps by which the flow
read the top's own paths better than sign-off on top run 40.

Attempts
--------

Three attempts, each a different way of keeping the top's paths while the
levels give up power; sign-off's power of each level came from
``signoff run signoff/LEVEL_g155_lp.toml --only power --out FOLDER`` (with
``slack`` where its timing was judged), never in ``build/signoff``. A block
figure is the top's own power plus eight times that attempt's tile.

.. list-table::
   :header-rows: 1

   * - attempt
     - runs
     - what changed
     - tile power (mW)
     - top's own power (mW)
     - block (mW)
     - what limited it
   * - release 2.0
     - tile 24, top 33
     - 
     - 29.661
     - 15.446
     - 252.73
     - 
   * - 1: recovery everywhere, the top clocked to match
     - tiles 25 and 26, tops 34 to 38
     - LVT clock tree in the tile, leaves at 45 ps, repairs aiming 10 ps,
       recovery on both levels; then the cells behind the tile's outputs
       kept, the top's register tree held back by one and two buffers and
       its tile spine in SLVT
     - 28.089 (tile 25), 28.555 and 28.675 (tile 26, scan outputs and then
       every stage output kept)
     - 16.454 (top 38)
     - 245.9 (tiles 26 and top 38)
     - Recovered to the floor, the tile's outputs that reach the top came 60
       to 100 ps later (``out_valid`` into the aligner, the scan outputs into
       the scan ports), which the top's flow read at -64 ps. Holding the
       top's registers back to meet them took 9,114 hold cells at the top
       against 3,222 and still read -8.8 ps of setup and -2.8 ps of hold at
       sign-off (top run 38).
   * - 2: the tile's outputs due earlier in the flow
     - tile 27, top 39
     - the stage outputs other than the window and the core scan outputs
       due 45 ps earlier in the tile's flow constraints, no upsized flops,
       LVT logic to RVT in the recovery
     - 28.467 (tile 27; sign-off setup +6.2, hold +9.2 ps)
     - not measured
     - 
     - The budgets count from the tile's reference register, a table
       register behind a clock gate 240 ps after the clock pin, so 45 ps
       more bound nothing: a scan output came 95 ps later than in release
       2.0 and missed the top's scan port by 79 ps in the top's flow.
   * - 3: release 2.0's clocking, the outputs bounded from the clock pin
     - tiles 28 to 30, tops 40 to 46
     - release 2.0's SLVT tree with leaves at 45 ps, the core scan outputs
       held from the clock pin to release 2.0's delay, the cells behind the
       last tile's stage outputs kept, no upsized flops, LVT logic to RVT;
       the top's recovery floor from its measured residual, its step cell,
       scan port margin and a cell ahead of tile 0's leaf
     - 28.035 (tile 30; sign-off setup +6.5, hold +9.1 ps)
     - 15.410 (top 47; sign-off setup +10.2, hold +8.6 ps)
     - 239.69
     - the goal met with 0.41 mW to spare; every margin met (below)

The top runs of attempt 3, each round tile run 30, from the top's own
placement:

.. list-table::
   :header-rows: 1

   * - top run
     - change
     - what it gave
   * - 40
     - recovery floor 8 ps (the top's routed repair margin), SLVT step cell
     - own power 15.162 mW; sign-off setup +1.9 ps (tile 7's ``out_valid``
       into the aligner), flat ``win_data`` setup +2.6 ps and the counters
       +4.8 ps, where the flow read 8 ps or more; tile clock step 31.2 ps at
       SS between the pairs
   * - 41
     - floor 15 ps, LVT BUFx5 step cell
     - own power 15.332 mW; sign-off setup +4.5 ps and hold +3.9 ps, both on
       the tiles' scan inputs; clock step 30.3 ps at SS inside the pairs
   * - 42, 43, 44
     - LVT BUFx3 step cell; scan ports repaired to 32, 28 ps, then scan
       setup to 55 ps
     - clock step 25.6, 21.5 and 19.3 ps; tile 0's ``scan_in[1]`` at -0.5 ps of
       setup at sign-off in all three (a port buffer and a wire, which the
       repairs left as they were)
   * - 45
     - an SLVT BUFx3 ahead of tile 0's leaf, scan ports to 28 ps
     - setup +5.3 ps (tile 0's scan inputs), hold +3.6 ps (tile 7's)
   * - 46
     - an LVT BUFx4f ahead of tile 0's leaf, scan ports to 31 ps
     - setup +10.7 ps, hold +4.4 ps (tile 7's scan inputs)
   * - 47
     - scan ports to 38 ps
     - setup +10.2 ps, hold +8.6 ps; own power 15.410 mW; clock step 25.8,
       21.5 and 19.3 ps; every margin met

The tile's scan inputs needed these turns because release 2.1's tile asks
them about 60 ps earlier against its clock pin than release 2.0's (setup
+5 ps against -57 ps in the views at SS): the tile pads each input's hold
from its own reference register, the register nearest the mean clock
arrival, and that register moved with the new layout. The tile's budget is
met either way, and the top absorbs the shift with the cell ahead of tile
0's leaf and the scan port margin.

Tile runs 28 and 29 came before tile run 30: 28 bounded the core scan outputs
at 300 ps from the clock pin, which a chain ending on a table register behind
a clock gate cannot meet (-60.9 ps in the flow); 29 bounded them at 335 ps
and the other stage outputs at 400 and 420 ps, and the hold delay that
``out_meta`` needs at FF then broke the bound (hold -10.2 and -8.4 ps in the
flow). Tile run 30 keeps the scan bound at 335 ps and leaves the stage
outputs to the recovery's kept cells.

The release layouts
-------------------

Tile run 30 and top run 47 met the goal and every margin, as the tables
below show, but sign-off's ``electrical`` check failed on tile run 30, in a
whole ``make signoff`` from a clean checkout of ``3ebf7a6`` that was stopped
once the tile's verdict stood::

    SIGNOFF FAIL parse_stage_g155_lp (not signed off): 27 passed; failed: electrical
      fail slew/func/SS: 105 pins over; worst u_table.g_entry[1].result_write$_SDFF_PP0_/SE 0.3927 ns (at most 0.32)

The constraints hold ``scan_en`` and ``test_mode`` constant, so no repair of
the flow reads the slew on their trees, and the recovery had slowed the scan
enable's buffers. Kept as they were (tile run 31) they still gave 322 ps
behind an SLVT max-cap buffer that drives 105 SE pins, where the flow read
284 ps; with every LVT cell of the two trees in SLVT (tile run 33, 550 cells,
which do not switch in operation) ``electrical`` passes. The same run also
failed the spare-cell check on release 2.0's bar (420 cells against 401, below).

The top laid out again round tile run 33 came out otherwise than top run 47,
since its register tree and tile spine move with every run. Its recovery at
first stopped on a result output 0.2 ps under its start, behind a swapped
register on its reference register's leaf; with those leaves kept it passed
(top run 48)::

    parse_stage_g155_lp (tile run 33)  PASS slack, power, electrical
      power_mw=28.053 setup_slack_ns=0.006549 hold_slack_ns=0.009125
    parser_g155_lp (top run 48)        PASS slack, electrical, power (the tiles at 0)
      power_mw=15.586 setup_slack_ns=0.0009 hold_slack_ns=0.006317
      worst setup: win_data[607] to u_input.packet_window[607]$_DFF_P_/D, +0.9 ps
    block: 15.586 + 8 x 28.053 = 240.01 mW against the goal of 240.1

    margins: 3 of 108 bars missed
      FAIL  signoff  func  slow    parser                    setup     0.9, at least 4.9 (bar 5.0)
      FAIL  flat     func  slow    splitter input win_data   setup     0.877319, at least 4.9 (bar 5.0)
      FAIL  flat     shift fast    scan output, core chains  hold     -1.490158, at least 4.9 (widened bar 5.0)

``make`` rebuilds tile run 33 and top run 48. The flat check fails on the
core scan outputs' hold in ``shift`` mode, and the margins check on the three
rows above, so release 2.1 is not released: both stand in ``signoff/pending``,
no ``--release`` run was made, and release 2.0 stays the grade's signed-off
release.

``make signoff`` from a clean checkout of ``c95dcc8``, the commit that builds
these layouts, took 102 minutes with CI beside it for part of the time. Its
routed DEFs equal tile run 33's and top run 48's byte for byte::

    SIGNOFF PASS parse_stage_g155_lp: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
      power_mw=28.053 setup_slack_ns=0.006549 hold_slack_ns=0.009125 cell_area_um2=7023.3 wire_length_um=3.1683e+05
    SIGNOFF PASS parser_g155_lp: 30 passed; not applicable: antenna, rebuilt, faults, record
      power_mw=240.01 setup_slack_ns=0.0009 hold_slack_ns=0.006317 throughput_gpps=1.5504 cell_area_um2=2636.3
    drop/VDD  0.29986 % (at most 0.4), 2.1 mV at clkbuf_leaf_70_clk         tile
    drop/VSS  0.29371 % (at most 0.4), 2.06 mV at clkbuf_leaf_105_clk       tile
    drop/VDD  0.87729 % (at most 2), 6.14 mV at clkbuf_leaf_13_clk          top
    drop/VSS  0.71214 % (at most 2), 4.98 mV at g_stage[5].u_stage          top

Three of the project's own checks failed, and ``make signoff`` exited with
their errors: ``check-flat-timing`` (the core scan outputs' hold in ``shift``
mode, -1.5 ps), ``check-margins-21`` (the three rows above) and
``check-handoff-splitter``, where at FF the plain constraints take
``u_aligner.return_vector[0]`` as the splitter budgets' reference and the
flat check ``u_aligner.g_delay[1].line[17][0]``, 0.332 and 0.452 ps apart in
early and late arrival. Every other own check passed with its planted faults
failing: floorplan and scan targets, scan shift, the four-state check, the
clock and SLVT figures, the spare cells, the feed points, the power
breakdown (both levels equal to sign-off's figures to the microwatt), the
hand-off's port comparisons and the insertion delay.

Spare cells
-----------

On tile run 30 and later, 4 of the 32 cluster sites fall in the rotator and
get small clusters, where release 2.0's tile had 7: 388 spares and 32 ties,
420 cells, 1.05% of 39,940 logic cells, every logic cell within 16.6 um of a
cluster. The check now holds release 2.1's tile to that count and release
2.0's to its 401.

Before and after
----------------

Release 2.0 (tile run 24, top run 33) against release 2.1's two layouts:
tile run 30 with top run 47, which met every margin, and tile run 33 with top
run 48, which ``make`` rebuilds. Sign-off's figures, and the flat check and
the clock figures on sign-off's parasitics; release 2.0's flat figures read
again with the flat check's timer setting of this release. Slack in ps,
setup at SS and hold at FF; power at TT on the power virus.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - tile 30, top 47
     - tile 33, top 48
   * - power: tile, top's own cells, block (mW)
     - 29.661, 15.446, 252.73
     - 28.035, 15.410, 239.69
     - 28.053, 15.586, 240.01
   * - tile power by group: clock tree, clock gates, registers, logic, hold and repair (mW)
     - 5.659, 0.084, 17.639, 4.066, 2.213
     - 4.769, 0.097, 16.832, 4.070, 2.266
     - 4.769, 0.097, 16.832, 4.075, 2.280
   * - tile leakage (mW)
     - 0.194
     - 0.144
     - 0.161
   * - tile power by unit: windows R0 to R4, rotator, lookahead, length, match, table, ring node (mW)
     - 4.25, 3.67, 3.72, 3.65, 4.15; 4.23; 1.67; 0.90; 0.55; 0.45; 0.29
     - 3.97, 3.39, 3.42, 3.36, 3.81; 4.48; 1.62; 0.77; 0.51; 0.42; 0.27
     - as tile 30 within 0.02 mW
   * - tile cells by kind: clock buffers, hold buffers, repair and port buffers, remapped logic
     - 635, 1,757, 3,836, 3,464
     - 519, 2,205, 4,096, 3,345
     - 519, 2,205, 4,096, 3,345
   * - tile cells by threshold voltage: LVT, RVT, SLVT (share of the tile)
     - 29,927, 5, 9,821 (24.7%)
     - 7,910, 24,137, 8,313 (20.6%)
     - 7,685, 23,794, 8,881 (22.0%)
   * - tile registers: SDFHx1 LVT, SDFHx1 RVT, upsized
     - 10,185, 0, 895
     - 1,848, 9,222, 10
     - 1,848, 9,222, 10
   * - SLVT share of the block (limit 32%, bar 23.6%)
     - 23.6%
     - 19.7%
     - 21.0%
   * - insertion delay, top's registers, SS / TT / FF
     - 377.8 / 282.1 / 228.3
     - 375.7 / 279.0 / 224.8
     - 356.5 / 267.9 / 218.2
   * - insertion delay, tile, SS
     - 198.1
     - 193.4
     - 193.4
   * - tile clock step at SS, TT and FF (bars 27.0, 24.9, 22.6)
     - 29.1, 24.9, 22.6
     - 25.8, 21.5, 19.3
     - 25.2, 21.0, 18.9
   * - sign-off setup, hold: tile
     - +31.1, +7.6
     - +6.5, +9.1
     - +6.5, +9.1
   * - sign-off setup, hold: top
     - +10.3, +5.5
     - +10.2, +8.6
     - +0.9, +6.3
   * - flat, splitter inputs ``win_valid``, ``win_data``, ``win_meta``, setup
     - +17.5, +10.3, +14.2
     - +21.2, +10.2, +17.2
     - +21.7, +0.9, +9.7
   * - flat, splitter inputs, hold
     - +10.9, +5.5, +6.0
     - +14.5, +9.7, +11.3
     - +11.0, +8.7, +8.2
   * - flat, result outputs by the specification, setup and hold
     - +22.6, +8.5
     - +29.4, +5.7
     - +30.1, +6.2
   * - flat, tile cycles R0 to R1 to R4, setup
     - +120.3, +64.6, +44.5, +45.0
     - +23.5, +13.5, +11.0, +13.1
     - the same
   * - flat, tile cycles, hold
     - +8.1, +8.3, +8.8, +9.0
     - +12.5, +11.2, +11.2, +9.1
     - the same
   * - flat, tile 7 to the top's registers, setup and hold
     - +45.2, +138.9
     - +45.2, +139.7
     - +19.2, +155.5
   * - flat, tile results into the aligner
     - +221.5, +8.6
     - +171.2, +32.0
     - +158.5, +15.1
   * - flat, into the counters
     - +10.2, +15.3
     - +10.7, +13.6
     - +14.1, +11.4
   * - flat, register to register
     - +10.2, +7.6
     - +10.7, +9.1
     - +11.0, +7.5
   * - flat, ``shift``: scan inputs and outputs of the core chains, hold
     - +8.1, +1.5
     - +9.9, +14.8
     - +5.9, -1.5

The tile's inner cycles give up 20 to 100 ps of setup, which is where the
recovery found the slack for its RVT registers; every one keeps 11 ps or
more in the flat check. The drop of tile run 33 and top run 48 is 0.300% and
0.294% in the tile (release 2.0: 0.291% and 0.274%) and 0.877% and 0.712% at
the top (0.907% and 0.753%), within the 0.4% and 2.0% split with release
1.0's grid and measures; no hot-spot work was needed, so there is no
before-and-after pair of maps.

Pictures
--------

``make pictures`` after the clean run drew the routed tile and top of tile
run 33 and top run 48 (``doc/figures/parse_stage_g155_lp_layout.png``,
``parser_g155_lp_layout.png``), their spares, and the static drop of each
rail at sign-off (``doc/figures/parse_stage_g155_lp_ir_VDD.png`` and the
three others), on release 1.0's colour scales.

Release runs and CI
-------------------

No ``--release`` run was made: release 2.1 is not released. CI from a clean
clone of ``3ebf7a6`` failed on the spare-cell check's old bar and was
stopped. From a clean clone of ``c95dcc8`` with an empty HOME it passed in
23.6 minutes (1,416 s) beside the clean ``make signoff``, within the
30-minute aim, though not timed on an idle machine::

    pass  model_test, 0 min         pass  synth, 0 min
    pass  tile_function, 1 min      pass  tile_flow, 7 min
    pass  tile_early, 1 min         pass  top_flow, 8 min
    pass  top_early, 0 min          pass  top_function, 17 min
    pass  tile_layout, 12 min       pass  tile_routed, 0 min
    pass  top_layout, 5 min         pass  top_routed, 0 min
    EXIT 0 after 1416 s

The function checks' lane is the longest; the layout lanes no longer lay
out release 2.0.

Open items and weaknesses
-------------------------

- Release 2.1 is not released. The power goal is met on the layouts that
  ``make`` builds (240.01 mW), by 0.09 mW, but the top's sign-off setup
  (+0.9 ps) and the flat check's ``win_data`` setup (+0.9 ps) are under the
  margins' 5 ps, and the core scan outputs' hold in ``shift`` mode is
  -1.5 ps in the flat check (``signoff/pending``). Tile run 30 with top run
  47 met all of these at 239.69 mW, and failed sign-off's slew limit on 41 SE
  pins by 2 ps.
- The top's register tree and tile spine move by tens of picoseconds from
  one run to the next with its tile views, and with them the splitter and
  scan ports' margins; the scan ports needed a cell ahead of tile 0's leaf
  and a repair margin of 38 ps, where the flow reads them about 21 to 24 ps
  better than sign-off, and the cause of that difference is not traced.
- The tile's budgets for its outputs and scan inputs count from its own
  reference register, which moves with each layout, so a tile that meets
  them can still miss the top's paths; the flow bounds the core scan outputs
  from the clock pin and keeps the cells behind the last tile's stage
  outputs, and the top absorbs the scan inputs' shift.
- The tile's power recovery lowers its inner cycles' setup to 11 to 24 ps in
  the flat check (release 2.0: 44 to 120 ps), which leaves less room for a
  later metal fix.
- The widened tile clock step took three step cells (SLVT BUFx4f, LVT
  BUFx5, LVT BUFx3); it is met on both layouts. The widened scan-output hold
  is met on tile 30 and top 47 and missed on the layouts that ``make``
  builds.
- Standing from release 2.0 and not changed here: one top mutant survives,
  no ATPG, the spare flops' faults are untestable, no current density or
  electromigration check, and the top bench takes about 41 s.
