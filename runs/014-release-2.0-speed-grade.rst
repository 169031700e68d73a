Release 2.0: the 1.55 GHz speed grade
=====================================

Release 2.0 is the header parser at 1.55 GHz: the core clock at 645 ps at SS
(0.63 V, 100 C), with release 1.3's function, ports, pins, pin order, outline
and latency, and every other target of the requirements as before. Both levels
are laid out anew from release 1.3's sources: the copy of the sources with
every patch of ``eco/`` applied (``build/g155/src``), synthesized against the
speed grade's constraints (``constraints/LEVEL_g155_func.sdc``), floorplan to
GDS, then release 1.2's spare-cell stages. Tile run 24 and top run 33 are the
release. The plan, section Speed grade, gives the gap of release 1.3 at 645 ps,
the gain that each class needed and the lever for it; this record gives the
runs, what each changed and gained, and the results.

The speed grade's limits are the specification's
(``signoff/parse_stage_g155.limits.toml`` and ``signoff/parser_g155.limits.toml``,
copied unchanged), and the configurations ``signoff/parse_stage_g155.toml`` and
``signoff/parser_g155.toml`` include them. Their design files are written by
``scripts/speed_grade_design.py`` from the committed ones: every source and
bench file from the patched copy, every bench run of ``eco/benches-1.2.json``
and ``eco/benches-1.3.json``, the core clock's period and target at 0.645 ns,
the flow's configuration and constraints of the speed grade, and the top's
claimed throughput at 1.5503 Gpps. The benches, cases, bench patches and bench
lists are release 1.3's; none changed.

Release 1.3 at 645 ps
---------------------

Release 1.3's routed layouts, rebuilt by ``make layout``, were timed with the
speed grade's configurations before any new layout: sign-off's ``slack`` and
``clocks`` checks on each level (``signoff run signoff/LEVEL_g155.toml --only
slack,clocks -D flow=RELEASE_1.3_RESULTS``), and the flat check and the clock
figures on their parasitics with the speed grade's constraints
(``make check-flat-timing check-level-figures SDC_FUNC_SUFFIX=_g155`` with the
results, parasitics and check folders named on the command line). The plan,
section Speed grade, tabulates every class. Sign-off's own verdicts::

    parse_stage_g155 (tile run 22):  PASS  slack  30 of 30 items passed
      figures: period_ns=0.645 setup_slack_ns=0.022057 hold_slack_ns=0.008786
    parser_g155 (top run 21):        FAIL  slack
      fail setup/func/SS: -0.021249 ns (at least 0), u_counters.g_counter[4].count[0]$_SDFFE_PP0P_/QN
        to u_counters.g_counter[4].count[39]$_SDFFE_PP0P_/D; 137 of 18352 endpoints miss, by 0.5563 ns in all
      figures: period_ns=0.645 setup_slack_ns=-0.021249 hold_slack_ns=0.004142

The flat check failed four groups at SS (``win_data`` -4.3 ps, result outputs
-10.0 ps by the specification's definition, tile cycle 3 -5.8 ps, the counters
-21.5 ps) and passed every hold. The same check at 678 ps on the same
parasitics gives release 1.3's recorded figures (register to register +11.5
ps, result outputs +1.2 ps, ``win_data`` +6.9 ps), so the comparison below
reads both grades with one method.

Runs
----

Each run is the whole flow of its level from the speed grade's netlist, about
one and a half minutes for a tile and one for a top on four threads, and each
was judged by sign-off's ``slack`` check, and from top run 25 on also by the
flat check. Tile run 23 and top runs 22 to 29 ran in folders of their own
from the committed configuration with the named setting changed on the make
command line; tile run 24 and top runs 30 to 33 are the committed
configuration of their commit. Slack in ps, setup at SS and hold at FF, the
worst of both modes.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - sign-off setup, hold
     - what it showed
   * - tile 23
     - release 1.3's tile flow on the speed grade's netlist and constraints, in release 1.3's outline (62.1% at the floorplan)
     - +22.1, +8.8
     - The flow read +24 ps; the flat check read tile cycle 3 (R2 to R3) at +0.1 ps, 24 ps below the flow.
   * - top 22
     - release 1.3's top flow on the speed grade's netlist and constraints, round tile run 23
     - +2.2, -3.0 (37 splitter inputs)
     - The splitter inputs bind: three hold cells a path (about 80 ps at SS) and the 5% derates on an insertion delay of about 460 ps at SS.
   * - top 23
     - one register tree delay buffer in place of two
     - +5.4, -0.3
     - Setup and hold both gained: the derate on the tree costs both.
   * - top 24
     - splitter inputs padded to 8 ps in place of 4
     - -3.2, +1.3
     - Hold bought with setup at about two to one.
   * - top 25
     - no register tree delay buffer
     - +5.9, +5.6
     - Both gained again. Flat: result outputs -1.9 ps by the specification's definition, the scan outputs' hold -3.6 ps at SS in ``shift``, tile cycle 3 +0.1 ps.
   * - top 26
     - one delay buffer, inputs padded to 6 ps
     - -0.1, +0.4
     - Worse than top run 25 on both.
   * - top 27
     - no delay buffer, inputs padded to 6 ps
     - +4.0, +6.6
     - No better than top run 25.
   * - top 28
     - no delay buffer, result outputs timed in the flow as the specification defines their budget, scan ports repaired to 20 ps
     - +12.1, +2.9
     - Flat: result outputs +21.0 ps, ``win_data`` +12.0 and +2.9 ps, scan outputs' hold +5.2 ps at FF, every group passing.
   * - top 29
     - as top run 28 with the scan ports at 10 ps
     - +7.4, +4.7
     - Flat: scan outputs' hold +0.9 ps at FF and +2.9 ps at SS; the wider scan margin kept.
   * - tile 24
     - the tile's repairs aim 35 ps past zero in place of 20
     - +31.1, +7.6
     - Flat: tile cycle 3 +6.6 ps with top run 28.
   * - top 30
     - top run 28's settings round tile run 24
     - +17.4, +0.7 (``win_meta``)
     - Sign-off read the inputs 3.3 ps below the flow's 4 ps margin.
   * - top 31
     - splitter inputs padded to 7 ps
     - +14.4, +1.3 (``rst_n`` into tile 3 in ``shift``)
     - Inputs +4.5 ps of hold. ``frozen`` failed: 245 result and south-edge pins moved, because release 1.3's pin script leaves them to the I/O placer, which follows the netlist.
   * - top 32
     - every signal pin placed from a table of top run 21's pins (``flow/parser_g155/pins.tsv``, written by ``scripts/pin_table.py``)
     - +12.0, +4.1
     - ``frozen``: 10 pins left, the top's own scan ports, which the scan stitching moves to the chain ends.
   * - top 33
     - the top's scan ports put back to the table after stitching
     - +10.3, +5.5
     - ``frozen`` passes; the release.

Every run went through routing, since the whole flow of a level took about a
minute and sign-off's slack check two: the ideas were judged by sign-off after
routing, not at placement or global route. The release layouts' placed timing
in the flow's reading was -17.7 ps at SS for the tile (2.7% of 645 ps) and
-51.2 ps for the top (7.9%, the result outputs before the repairs after the
tree, which the flow then times as the specification defines them), beyond
the guide of about 5% that the top should have met before routing; global
route left 162 tracks over the adjusted capacity in the tile and 7 at the top,
every one with free tracks. The top's last violations are fixed by the
flow's scripted repair on the routed database (``flow/parser/post_route.tcl``:
the extracted parasitics, the routed repairs at the flow's margins, then the
scan ports at theirs); the tile had none after routing, and neither level had
a violation left at sign-off for a further ECO stage.

Top runs 23 to 29 are the ideas tried at routing on the first tile: three
about the register tree's delay and the splitter inputs' hold margin, read
from top run 22's paths, and two about the result outputs and scan ports,
read from top run 25's flat check. Each run needed the whole flow, since
the delay buffers and margins act at the tree and at the routed repairs.

The release layouts
-------------------

``make signoff`` ran twice on these layouts: in the working checkout of
commit ``0fced99``, and from a clean checkout of commit ``e193529`` (113
minutes, with CI beside it for part of the time), which rebuilt releases 1.0
to 1.3, laid out release 2.0 again with routed DEFs equal byte for byte to the
first run's, and gave the same figures::

    SIGNOFF PASS parse_stage_g155: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    figures: synth_cells=33209 die_area_um2=10585 core_area_um2=10039 cell_area_um2=7002.8 wire_length_um=3.2093e+05
      power_mw=29.661 period_ns=0.645 setup_slack_ns=0.031088 hold_slack_ns=0.00757
    SIGNOFF PASS parser_g155: 30 passed; not applicable: antenna, rebuilt, faults, record
    figures: bench_latency_cycles=43 bench_packets_per_cycle=1 synth_cells=10514 die_area_um2=1.1852e+05
      cell_area_um2=2577.9 wire_length_um=2.4546e+05 power_mw=252.73 period_ns=0.645 setup_slack_ns=0.010285
      hold_slack_ns=0.005499 throughput_gpps=1.5504 die_aspect=2

    frozen (both levels)  PASS 4 of 4: ports, pins, pin order and outline as release 1.3's DEFs
    drop/VDD  0.29071 % (at most 0.4), 2.04 mV at clkbuf_4_12__f_clk (6.372, 106.65)      tile
    drop/VSS  0.27414 % (at most 0.4), 1.92 mV at clkbuf_4_12__f_clk (6.372, 106.38)      tile
    drop/VDD  0.907 % (at most 2), 6.35 mV at clkbuf_0_clk (1.134, 81.81)                  top
    drop/VSS  0.75271 % (at most 2), 5.27 mV at g_stage[5].u_stage (338.04, 140.373)       top
    port_skew/func/SS/clk  0.019843 ns (at most 0.03225), u_input.packet_window[199]$_DFF_P_/CLK at 0.358, mean 0.3778

The worst setup path of the top at SS is the counters' carry (``count[2]`` to
``count[47]`` of counter 5) and a splitter input, both +10.3 ps; the worst hold
at FF is a splitter input (``win_data[879]``, +5.5 ps). Every own check of
``make signoff`` passed on these layouts, with the planted faults failing as
they should:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan and scan targets (``make check-floorplan``)
     - tile: outline, starting utilization 62.14% (61% to 63%), pins, 9 chains traced, core chains 1,357 to 1,358 flops, each in one domain, every flop on a chain; top: aspect, 8 tiles in flow order, channels 6.05 um and free of cells, pins, chains
   * - planted floorplan faults (``make check-floorplan-fault``)
     - a moved ``out_valid`` pin and a floorplan with half its rows (124% utilization) each fail
   * - scan shift through every chain, four-state check
     - pass at both levels
   * - flat timing, both modes at SS and FF
     - 0 of 4 runs failed (table below)
   * - clock and SLVT figures at SS, TT and FF
     - SLVT 24.7% of the tile's cells, 2.8% of the top's, 23.6% of the block (limit 32%); tile clock step 29.1, 24.9 and 22.6 ps (limit 30)
   * - spare cells (``make check-spares-g155``), planted faults
     - tile 399 cells in 32 clusters (25 full, 7 small) with 32 ties, farthest logic cell 18.5 um (limit 20); top as planned; every planted fault fails
   * - feed points of the top's configuration
     - the block regenerated from top run 33's floorplan equals the committed one
   * - hand-off comparisons (``make check-handoff``)
     - every port of both levels, both modes, SS and FF, equal within 0.001 ps under the plain and the committed constraints (the top's splitter ports and ``clk`` left out); the splitter port groups under the plain constraints equal to the flat check within 0.001 ps; every planted fault failed
   * - insertion delay stated to the chip (``make check-insertion-delay``)
     - the integration notes' 378, 282 and 228 ps against 377.8, 282.1 and 228.3 ps; a figure 1 ps off fails. The same table in the interface specification (commit ``a81f4b3``) was checked in the working checkout on the same layouts
   * - routed equivalence with the RTL (``make equivalence-routed-g155-tile`` and ``-top``)
     - equivalent at both levels in seconds with synthesis's stages as hints (commit ``702a017``); without them the tile's proof was inconclusive after 7 minutes in the first CI run (the top's passed). A planted fault in the routed tile fails (inconclusive, exit 2, after 8.5 minutes); sign-off's ``rtl`` and ``equiv`` checks proved every output and register of both levels in every run

Release runs and CI
-------------------

``signoff run signoff/NAME.toml --release`` ran in the clean checkout of
``e193529`` brought forward to ``702a017`` (later commits change no input of
the layouts or of sign-off), on the layouts that its ``make signoff`` built,
both levels at once and beside CI, which was a mistake for the top::

    SIGNOFF PASS parse_stage_g155: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
      record  20 of 20 items passed (27 minutes on four cores, beside the top's run and CI)
    SIGNOFF FAIL parser_g155 (not signed off): 29 passed; failed: levels, record
      fail parse_stage: no run of its own has judged this GDS
      fail power_mw: 15.446, recorded as 252.73 (within 5.05)

The top's release run failed on two checks because it was started together
with the tile's, whose first step empties the tile's sign-off folder: the top
found no passing run of the tile (``levels``), and counted no tile power, so
its power read 15.4 mW, the top's own cells alone, against the recorded 252.7
mW (``record``). Every other check of the top passed (29), among them
``slack``, ``frozen``, ``drc``, ``ir`` and ``mutants``. The tile's release run
passed on its own. The top's release run was started again alone once the
tile's report stood, and passed::

    SIGNOFF PASS parser_g155: 31 passed; not applicable: antenna, rebuilt, faults
      levels  1 of 1 items passed; record  22 of 22 items passed (34 minutes on twelve cores, alone)

CI from a clean clone of ``702a017`` with an empty HOME passed in 35.8
minutes (2,148 s) beside both release runs, over the requirements' aim of 30
minutes, in whole minutes as ``make ci`` prints them::

    pass  model_test, 0 min         pass  synth, 1 min
    pass  tile_function, 2 min      pass  tile_flow, 11 min
    pass  tile_early, 2 min         pass  top_flow, 14 min
    pass  top_early, 0 min          pass  top_function, 27 min
    pass  tile_layout, 19 min       pass  tile_routed, 0 min
    pass  top_layout, 7 min         pass  top_routed, 0 min
    exit 0 after 2148 s

The two layout lanes are the longest and end within a minute of each other:
the tile's lane lays out the tiles of releases 1.2 and 2.0 (the first is
``frozen``'s start) and then spends 19 minutes in the tile's layout checks,
most of it in sign-off's ``constrained`` and ``sdc``; the top's lane lays out
releases 1.0 to 1.3 and release 2.0's top (14 minutes). The run of
``1d7e5cb`` before it failed after 44 minutes on the routed tile's
equivalence, which was inconclusive without synthesis's stages as hints
(commit ``702a017``). CI was not timed on an idle machine for this release.

Before and after
----------------

Release 1.3 at 678 ps (tile run 22, top run 21) against release 2.0 at 645
ps (tile run 24, top run 33). Both are read with one method: sign-off's
figures, and the flat check and the clock figures on sign-off's parasitics,
each grade with its own constraints (release 1.3's flat figures at 678 ps were
taken again on its rebuilt layouts and equal its record). Slack in ps.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 at 678 ps
     - release 2.0 at 645 ps
   * - cells of the tile, the top's own, the block
     - 39,152; 17,189; 330,405
     - 39,753; 16,573; 334,597
   * - cell area of the tile, of the top's own cells (um2)
     - 6,929.6; 2,659.0
     - 7,002.8; 2,577.9
   * - tile utilization at the floorplan
     - 61.9%
     - 62.1%
   * - SLVT share of the tile, the top, the block
     - 18.0%, 2.2%, 17.2%
     - 24.7%, 2.8%, 23.6%
   * - insertion delay, top's registers, SS / TT / FF
     - 406.6 / 304.3 / 246.5
     - 377.8 / 282.1 / 228.3
   * - insertion delay, tile, SS
     - 214.1
     - 198.1
   * - clock skew at sign-off, tile and top
     - 15.6, 34.8
     - 12.4, 36.3
   * - port registers about the mean at SS, top (limit 5%)
     - 18.5
     - 19.8
   * - wire length, tile and top (um)
     - 316,112; 248,100
     - 320,933; 245,460
   * - global-route congestion, tile: usage, edges over adjusted capacity (all with free tracks)
     - 44.4%, 372 tracks (release 1.0's tile run 21)
     - 45.2%, 162 tracks
   * - global-route congestion, top: usage, tracks over adjusted capacity (all with free tracks)
     - 7.15%, 5
     - 7.14%, 7
   * - power, tile and block (TT, power virus)
     - 27.72, 236.78 mW
     - 29.66, 252.73 mW
   * - drop, tile VDD and VSS
     - 0.321%, 0.321%
     - 0.291%, 0.274%
   * - drop, top VDD and VSS
     - 0.849%, 0.703%
     - 0.907%, 0.753%
   * - sign-off setup, hold: tile
     - +30.3, +8.8
     - +31.1, +7.6
   * - sign-off setup, hold: top
     - +6.9, +4.1
     - +10.3, +5.5
   * - flat, splitter inputs ``win_valid``, ``win_data``, ``win_meta``, setup at SS, each by its grade's budget (441 and 419.25 ps)
     - +28.1, +6.9, +18.5
     - +17.5, +10.3, +14.2
   * - flat, splitter inputs, hold at FF
     - +6.9, +5.9, +6.0
     - +10.9, +5.5, +6.0
   * - flat, result outputs by the specification, setup at SS and hold at FF
     - +1.2, +7.7
     - +22.6, +8.5
   * - flat, tile cycles R0 to R1, R1 to R2, R2 to R3, R3 to R4, setup at SS
     - +105.0, +79.6, +27.2, +66.5
     - +119.5, +64.0, +6.3, +44.9
   * - flat, tile cycles, hold at FF
     - +9.9, +9.8, +9.2, +10.3
     - +8.1, +8.3, +8.8, +9.0
   * - flat, tile to tile (cycle 5), setup at SS and hold at FF, worst
     - +142.5, +31.8
     - +151.1, +34.8
   * - flat, input stage to tile 0
     - +200.0, +37.0
     - +147.0, +29.8
   * - flat, tile 7 to the top's registers
     - +41.9, +126.4
     - +45.2, +138.9
   * - flat, tile results into the aligner
     - +227.8, +2.7
     - +221.5, +8.6
   * - flat, aligner and return registers
     - +40.0, +5.8
     - +85.3, +8.6
   * - flat, into the counters
     - +11.5, +12.0
     - +9.5, +15.3
   * - flat, register to register, setup at SS and hold at FF
     - +11.5, +2.7
     - +6.3, +7.6
   * - flat, ``shift``: scan inputs and outputs of the core chains, hold at FF
     - +4.8, +4.6
     - +8.1, +1.5
   * - tile clock step at SS, TT and FF (limit 30)
     - 27.0, 22.7, 20.5
     - 29.1, 24.9, 22.6

Hold does not depend on the period, so the 1.3 column's hold figures are the
same at 678 and 645 ps. The clock step and the insertion delays of release
1.3 in this table read sign-off's parasitics; its record gives 26.3, 22.2 and
20.0 ps and 407 ps from the flow's, and the integration notes' 407, 304 and
247 ps are sign-off's.

Pictures
--------

``make pictures`` draws the routed tile and top of this release
(``doc/figures/parse_stage_g155_layout.png``, ``parser_g155_layout.png``),
their spares, and the static drop of each rail at sign-off
(``doc/figures/parse_stage_g155_ir_VDD.png`` and the three others), on
release 1.0's colour scales: 0 to 4.3 mV in the tile and 0 to 6 mV at the
top, where the few points above 6 mV, beside the ``clk`` pin, take the top
colour. The worst tile
point is a clock buffer near the west edge (``clkbuf_4_12__f_clk``), the
worst top VDD point the register tree's root buffer beside the ``clk`` pin,
and the worst top VSS point the supply pin of ``g_stage[5].u_stage``. The
drop stays under its share at both levels with release 1.0's measures
(clock buffers on the strap columns, M5 straps at half pitch in the tile), so
the layout needed no new hot-spot work and there is no before-and-after pair
of maps for this release.

Open items and weaknesses
-------------------------

- The tile clock step is 29.1 ps at SS against the tile's hold budget of 30 ps
  (release 1.3: 27.0 ps). The flat check's tile-to-tile hold is +34.8 ps or
  more, so the budget is not what binds, but the figure has 0.9 ps left.
- The scan outputs of the core chains keep +1.5 ps of hold at FF in the flat
  check's ``shift`` mode, which counts from the top's own reference register;
  sign-off reads them with more.
- The top's sign-off setup is +10.3 ps and hold +5.5 ps; the flat check's
  tile cycle 3 (R2 to R3) +6.3 ps and the counters +9.5 ps are the thinnest
  register paths.
- The tile's spare count is 399 cells, seven over release 1.2's 392, because
  seven clusters fall in the rotator where release 1.2 had eight (plan,
  section Speed grade); the check holds it to 1.02% of the tile's logic cells.
- The flow's extraction reads the tile's inner cycles about 24 ps better
  than sign-off's parasitics do in the flat check, and the tile's repairs aim
  35 ps past zero to cover it; the cause of the difference was not traced.
- CI took 35.8 minutes beside both release runs, over the 30-minute aim; it
  was not timed on an idle machine. Its tile and top layout lanes are the
  longest.
- The runs were judged after routing, and the release top's placed timing
  in the flow's reading (-51.2 ps, 7.9% of the period) was beyond the guide
  of about 5% for routing; no scripted ECO stage beyond the flow's routed
  repair was needed, so none ran.
- Standing from release 1.3 and not changed here: no ATPG, the spare flops'
  faults are untestable by design, no current density or electromigration
  check, the mutant survivors are reasoned and not proved, and the top
  bench's twelve runs take about 41 s against sign-off's 40 s guide.
