Release 1.2: spare cells on both levels
=======================================

Release 1.2 adds spare cells to both routed levels, so that a late functional
fix can be made in the metal layers alone (the plan, section Spare cells).
They go in as an ECO that moves, removes and resizes nothing: tile run 22 is
tile run 21 of release 1.0 with its spares, and top run 20 is top run 19 of
release 1.1 with its own spares, on the views of tile run 22. The same release
holds the hand-off to the interface specification and closes two weaknesses
of the benches. No RTL changes.

Starts
------

The tile's stages start from tile run 21, rebuilt from the frozen files and
held to the checksums of release 1.0's runs (``eco/release-1.0.sha256``). The
top's start is top run 19. Two clean rebuilds of release 1.1, one
incremental in the working tree and one in a fresh clone of commit
``e07cf6f`` (7.5 minutes for both levels and the ECO), gave the same top
DEF, database and patched synthesized netlist byte for byte, and their
checksums are ``eco/release-1.1.sha256``. The top's stages check them first,
and ``make check-spares-fault`` shows the guard refusing a start DEF with one
coordinate changed::

    build/checks/spares_fault/start.def: FAILED
    pass  the start guard refused the changed start

Layout stages
-------------

Each stage saves its database under the flow's variant ``spares``.

- Place: the fillers come out (36,240 in the tile, 74,197 at the top). The
  sites are chosen from the logic cells (38,760 and 17,011), first by the
  farthest cell, which left every logic cell within 21.2 um of a site in the
  tile and 61.9 um at the top, then by centring, which brought that to 17.5 um
  after six rounds and 48.6 um after two. The spares start at their sites and
  are legalized with every start cell locked: 555 um of displacement in all
  in the tile, 10.0 um at most (a scan flop of cluster 20, whose
  neighbourhood was full), and 158 um and 5.7 um at the top.
- Ties: one ``TIELOx1`` in each cluster drives every spare input, 33 in a full
  cluster and 17 in a small one.
- Route: incremental global route and detailed route of the 32 and 12 tie
  nets. The router started with 147 violations in the tile and 51 at the top,
  where it had moved neighbouring wires, and ended with 0 after four passes,
  in about two seconds at each level.
- Fill: 35,741 and 74,030 fillers went back in their old places, 499 and 167
  under spares were dropped, and 236 and 185 new fillers filled the gaps.
- Final: the flow's report, extraction and GDS merge, the router's global
  route of the routed level for the congestion map, and the views, one corner
  a session. The tile's LEF is byte for byte that of tile run 21, which make
  checks, so no wire at the top moves.

The check of the plan's figures (``make check-spares``) reads::

    spares  360 cells in 32 clusters (24 full, 8 small), 32 ties, 392 cells in all
    mix     32 AO22x1, 32 AOI22x1, 24 BUFx4, 56 INVx2, 56 NAND2x1, 56 NOR2x1, 24 OAI22x1, 56 SDFHx1, 24 XOR2x1
    reach   38760 logic cells, the farthest 19.1 um from cluster 20 (hold7675), the plan allows 20.0 um
    pass  spare cells as planned
    spares  156 cells in 12 clusters (12 full), 12 ties, 168 cells in all
    mix     12 AO22x1, 12 AOI22x1, 12 BUFx4, 24 INVx2, 24 NAND2x1, 24 NOR2x1, 12 OAI22x1, 24 SDFHx1, 12 XOR2x1
    reach   17011 logic cells, the farthest 48.6 um from cluster 06 (input38), the plan allows 52.0 um
    pass  spare cells as planned

It fails on a spare NAND2 swapped for a larger one (``make check-spares-fault``).
The tile's farthest cell is 0.9 um inside the plan's bound, because cluster
20's scan flop landed 10 um from its site and pulled the cluster's centre
with it.

.. image:: ../doc/figures/parse_stage_spares.png
   :alt: The tile with its 32 spare clusters, 24 full ones in green and 8 small ones in blue in the rotator band, tie cells in red, logic in grey

.. image:: ../doc/figures/parser_spares.png
   :alt: The top with its 12 spare clusters in green along the south strip and the input stage's column, tiles in blue

The pictures, drawn by ``make pictures`` from the final DEFs, show the tile's
eight small clusters in the rotator band (y = 117 to 181 um) and the top's
clusters along the south strip and the west column, among the input stage,
the counters, the ring and the aligner.

Congestion
----------

The router's global route of the routed tile, before and after the spares,
drawn as demand over capacity by ``scripts/tile_regions.py``:

.. list-table::
   :header-rows: 1

   * - region
     - tile run 21
     - tile run 22
   * - over the rotator, 8,064 bins
     - mean 81.7%, 519 at capacity, 0 over
     - mean 81.7%, 523 at capacity, 0 over
   * - rest of the core, 22,824 bins
     - mean 72.5%, 50 at capacity, 0 over
     - mean 72.6%, 52 at capacity, 0 over

The "before" map is the same script run on tile run 21's final DEF, so both
columns come from one method. They differ from the design review's 83.0% over
the rotator, which was drawn from the global-route stage's DEF before
detailed routing.

Both tile maps come from the router's global route of the final DEF, drawn by
the final stage. The same script on the top's final DEF, with the eight
tiles' outlines left out, reads the same on top run 19 and top run 20: mean
44.6% over 104,443 bins, 2,136 of them at capacity and none over.

The route stage's incremental global route, which only routed the tie nets,
reported 145 edges at or over capacity in the tile, 143 of them in the
rotator band (y = 117 to 181 um) and 9 of those 2 tracks over, and 4 edges at capacity and none over at the top
(``7_3_congestion.rpt``). The detailed router ended with 0 violations at both
levels. The incremental route's reports of tile run 21 and top run 19 are not
comparable, since their full global routes routed every net.

Sign-off
--------

``make signoff`` ran from a clean checkout of ``06d8420`` with ten cores for
sign-off (94 minutes for the whole target, layouts included). It rebuilt
release 1.0, release 1.1's ECO and release 1.2's spares, and signed off::

    SIGNOFF PASS parse_stage_spares: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS parser_spares: 30 passed; not applicable: antenna, rebuilt, faults, record

``frozen`` found 0 changes at both levels in ports, pins, pin order, outline,
clock tree, netlist and placement, and ``equiv`` proved the routed netlists
equal to the synthesized ones that release 1.0 and 1.1 proved against
(11,080 registers and 1,164 outputs in the tile; 4,545 registers, 227 outputs
and 9,288 tile inputs at the top). ``structure`` needed no entry for the
spares' open outputs. The goals, from the sign-off report::

    tile  cells_added 392   cells_removed 0  cells_resized 0  cells_moved 0  nets_rerouted 118
    top   cells_added 168   cells_removed 0  cells_resized 0  cells_moved 0  nets_rerouted 35

Every own check of ``make signoff`` passed. The margin check against release
1.1 (``eco/release-1.1-margins.tsv``) read, among its 23 figures::

    pass  register to register         func  slow    setup     11.5, at least 11.4 (11.498 exact)
    pass  result output                func  slow    setup      1.2, at least 1.1 (1.219 exact)
    pass  register to register         func  fast    hold       2.7, at least 2.5 (2.746 exact)
    pass  register to register         shift slow    setup   8863.7, at least 8863.7 (8863.658 exact)
    pass  tile clock step              func  slow    step      26.3, within 0.1 of 26.3

The shift-mode register figure stands exactly at its bar: it lost 0.2 ps
(8,863.838 to 8,863.658 ps), which is 0.1 ps at the check's printed
precision. Its planted fault, the register figure at SS lowered to 11.300 ps,
failed as it should.

The hand-off comparisons ran on the views that the same run handed off::

    pass  parse_stage func slow: 2334 ports and every group equal within 0.001 ps
    pass  parser func slow: 227 ports and every group equal within 0.001 ps, win_* res_* clk left out
    pass  parser func slow: 4 splitter port groups equal to the flat check within 0.000 ps after the reference offset
    pass  parser func fast: 4 splitter port groups equal to the flat check within 0.001 ps after the reference offset

with the same result in ``shift`` and at FF, and every planted fault failing
(a sourced procedure, a changed budget in each comparison, a broken scan
chain, a moved feed point and a missing view). The manifest names the
checkout as ``06d8420-dirty``, because the sign-off runs had by then written
their figures into ``runs/signoff.csv``, as ``make signoff`` records them.

Before and after
----------------

Release 1.1's sign-off figures are those of its ``make signoff`` run
(``runs/signoff.csv``, run record Release 1.1: saturating counters), except
the tile's per-mode figures, which ``signoff run signoff/parse_stage.toml
--only slack`` read again on the rebuilt tile run 21 (the same 28.296 and
8.788 ps). Release 1.2's are from the ``make signoff`` run above. Flat
figures are those of the project's flat check on sign-off's parasitics; the
splitter ports are counted as the interface specification defines their
budgets.

.. list-table:: Tile
   :header-rows: 1

   * - figure
     - release 1.1 (tile run 21)
     - release 1.2 (tile run 22)
   * - spare cells added
     - none
     - 360: 32 AO22x1, 32 AOI22x1, 24 BUFx4, 56 INVx2, 56 NAND2x1, 56 NOR2x1, 24 OAI22x1, 56 SDFHx1, 24 XOR2x1
   * - tie cells added
     - none
     - 32 TIELOx1
   * - farthest logic cell from a cluster
     - none
     - 19.1 um (the plan allows 20)
   * - setup at SS, ``func`` and ``shift``, sign-off
     - +28.296 ps, +4,572.5 ps
     - +30.307 ps, +4,574.3 ps
   * - hold at FF, both modes, sign-off
     - +8.788 ps
     - +8.786 ps
   * - clock step between neighbouring tiles at SS, TT, FF
     - 26.3, 22.2, 20.0 ps
     - 26.3, 22.2, 20.0 ps
   * - router DRC violations
     - 0
     - 0 (147 at the tie route's start, 0 after four passes)
   * - congestion map, over the rotator, rest of the core
     - 81.7% and 519 bins at capacity, 72.5% and 50
     - 81.7% and 523, 72.6% and 52; none over anywhere
   * - placed cells, cell area
     - 38,760, 6,875.7 um2
     - 39,152, 6,929.6 um2
   * - power at the power-virus workload
     - 27.72 mW
     - 27.72 mW
   * - drop on VDD, on VSS
     - 0.321%, 0.321%
     - 0.321%, 0.321%

.. list-table:: Top
   :header-rows: 1

   * - figure
     - release 1.1 (top run 19)
     - release 1.2 (top run 20)
   * - spare cells added
     - none
     - 156: 12 AO22x1, 12 AOI22x1, 12 BUFx4, 24 INVx2, 24 NAND2x1, 24 NOR2x1, 12 OAI22x1, 24 SDFHx1, 12 XOR2x1
   * - tie cells added
     - none
     - 12 TIELOx1
   * - farthest logic cell from a cluster
     - none
     - 48.6 um (the plan allows 52)
   * - setup at SS, ``func`` and ``shift``, sign-off
     - +6.892 ps, +4,402.2 ps
     - +6.900 ps, +4,402.5 ps
   * - hold at FF, both modes, sign-off
     - +4.005 ps
     - +4.142 ps
   * - flat, register to register: setup at SS, hold at FF
     - +11.5 ps, +2.6 ps
     - +11.5 ps, +2.7 ps
   * - flat, splitter inputs ``win_valid``, ``win_data``, ``win_meta``: setup at SS
     - +28.1, +6.9, +18.5 ps
     - +28.1, +6.9, +18.5 ps
   * - flat, splitter inputs: hold at FF
     - +6.9, +5.9, +6.1 ps
     - +6.9, +5.9, +6.0 ps
   * - flat, result outputs: setup at SS, hold at FF
     - +1.2 ps, +7.7 ps
     - +1.2 ps, +7.7 ps
   * - flat, shift mode: hold at FF, core scan inputs and outputs
     - +4.8 ps, +4.4 ps
     - +4.8 ps, +4.6 ps
   * - router DRC violations
     - 0
     - 0 (51 at the tie route's start, 0 after four passes)
   * - congestion map outside the tiles
     - 44.6%, 2,136 bins at capacity, none over
     - the same
   * - placed cells of the top, of the whole block
     - 17,021, 327,101
     - 17,189, 330,405
   * - SLVT share of the top, of the whole block
     - 2.2%, 17.3%
     - 2.2%, 17.2%
   * - power at the power-virus workload (tiles)
     - 236.91 mW (221.74)
     - 236.92 mW (221.76)
   * - drop on VDD, on VSS
     - 0.849%, 0.703%
     - 0.849%, 0.703%

No margin is thinner than release 1.1's by more than the 0.1 ps that the
plan allows for rerouted neighbours. The tile's hold lost 0.002 ps, the
top's splitter ``win_meta`` hold 0.1 ps at the check's precision
(6.1 to 6.0 ps; the margin check compares it at 6.047 against its bar of
6.0), and the shift register figure above 0.2 ps. The top's hold at FF rose
by 0.137 ps on the new tile views.

The tile's setup at SS reads 2.0 ps better than at release 1.1. That is not
a faster path. The worst path is the same (``in_window[933]`` into
``r0_window[933]``, through the same two buffers), but the constraints count
its input budget from another reference register. ``at_mean_arrival`` takes
the register whose clock arrives nearest the mean, and at release 1.2 it took
``r4_window[875]`` (late arrival 229.9 ps) in place of
``u_table.g_entry[10].result[20]`` (231.9 ps) at SS, and other registers at
TT and FF too. The procedure ranks every register that the clock reaches by
its largest distance, over the corners, between its arrival (midway between
early and late) and the mean, and takes the nearest. The spare flops, whose
clocks are tied off, are not among them. With eleven thousand registers the
nearest few lie within a small fraction of a picosecond of each other, so the
extraction changes of the rerouted neighbours can reorder them, and two
registers so close to the mean by that measure can still differ by 2 ps in
their late arrival at SS. The mean itself moved by 0.004 ps at SS (214.087
to 214.091 ps, from sign-off's ``clocks`` check of each tile run, that of tile
run 21 run again with ``--only clocks``). The ranking itself was not printed
for either run. The same move costs the input ports hold at FF, where
the new reference (``u_table.g_entry[0].mask[6]``, behind a clock gate)
arrives early at 130.9 ps: ``in_window[349]`` now has +9.0 ps, the worst
hold after the register path at +8.786 ps, where at release 1.1 no input
port was among the five worst paths of ``clk``, which end at +9.7 ps. The
tile's timing views model its ports from its clock pin, not from its port
budgets, so the top's figures do not hang on the register that the tile's
constraints take.

Benches
-------

Release 1.2's benches are release 1.1's copy with ``eco/benches-1.2.patch``,
and the top's bench gets the run ``+test=stages +seed=10``
(``eco/benches-1.2.json``); the design and the sign-off command's draw are
unchanged. ``signoff run NAME.toml --only mutants --seed 1`` ran on release
1.1's benches (``parse_stage``, ``parser_eco``) and on release 1.2's
(``parse_stage_spares``, ``parser_spares``), each with its own output folder,
on the same draw:

.. list-table::
   :header-rows: 1

   * - draw
     - release 1.1's benches
     - release 1.2's benches
   * - tile, ``--seed 1``
     - 30 of 30, 18 of 20 (one more proved equivalent)
     - 30 of 30, 19 of 20
   * - top, ``--seed 1``
     - 23 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - tile, default draw
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - top, default draw
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20

The survivors of the second draw, and the run that catches each on release
1.2's benches (the first failing run that sign-off names):

.. list-table::
   :header-rows: 1

   * - level, number
     - mutant
     - caught by
   * - top 10
     - ``length_unit.sv:40``, ``field_shift[r] & field_placed[j+r]`` stuck at 0 in tile 1
     - ``stages``
   * - top 12
     - ``ring_node.sv:298``, the top ring node's ``ack_pending`` inverted
     - survives, see below
   * - top 15
     - ``parse_stage.sv:253``, ``r2_meta[47]`` stuck at 0 in tile 1
     - ``traffic`` seed 1, whose packet numbers now toggle every metadata bit
   * - top 17
     - ``end_gaps.sv:20``, ``window_gap[1]`` stuck at 1 in the last tile
     - ``stages``
   * - top 21, 25, 26
     - ``field_select.sv:46``, the byte select of tiles 3 and 4 (the OR of the select stuck at 0, bit 0 of a position constant inverted, the AND term stuck at 0)
     - ``stages``
   * - tile 106
     - ``ring_node.sv:287``, ``ring_rst_core`` stuck at 0 in ``core_rst || ring_rst_core``
     - ``resets``, which now reads a committed entry back after a ring reset
   * - tile 110
     - ``ring_node.sv:316``, ``core_request && !held_write`` stuck at 1 as the condition of the read capture
     - survives, see below

Two survivors stay. Top 12 makes the top's ring node take an acknowledge one
edge early; what the host then sees is a transfer that the interface
specification leaves open, so no bench can call either outcome wrong. Tile
110 loads the read capture register on every core cycle rather than on a
request. In the tile the register that it captures is a table word, which
changes only by a ring command, and the ring carries one command at a time,
so the value that the ring reads is the same and no output that the
specification defines changes. Both
are reasoned, not proved: sign-off's proof left them as survivors. The
``stages`` run takes each tile's entries at a chosen spread of field
positions, which includes those of the former survivors 21, 25 and 26, and
not every entry at every position.

The four-state check's top bench now writes the exception counters, counts
into them and reads them back, and ``make signoff`` passed it::

    pass  ring words known and executed in all 96 commands
    pass  counter words known and as written or counted in all 42 reads

With the snapshot register's reset removed from a copy of the RTL, it failed
on counter 4's high word, read as ``0000xxxx``. That fault ran once and is
not among the planted faults of ``make check-xprop-fault``.

Hand-off
--------

The plain SDC views now write the top's splitter port groups by the interface
specification's definition (section Splitter interface timing): the result
outputs' ``-max`` delay counts from the reference register's early arrival
and their ``-min`` delay from its late one, and the inputs as sign-off
already reads them. In ``parser_func_slow.sdc`` that is ``-max 61.11``
(441 ps less the early arrival of 379.89 ps) and ``-min -434.157``. Timed
with the plain files on sign-off's parasitics, the result outputs read
+1.265 ps of setup at SS against the flat check's +1.219 ps; the 0.046 ps
between them is the difference of the two sessions' reference arrivals
(379.613 and 379.567 ps), which the comparison takes out before it judges
within 0.01 ps. Every other port of the top and every port of the tile still
follows sign-off's convention and is compared with the committed constraints
within 0.001 ps; at the top that comparison leaves out ``win_*``, ``res_*``
and ``clk`` (whose slack covers the result paths it launches). The
integration notes, section Hand-off, give sign-off's figure and the
specification's for each group and corner. The constraints that sign-off
reads are unchanged.

Release runs
------------

``signoff run signoff/NAME.toml --release`` ran for each level, tile first,
in a clean checkout of ``e4dcb9e``, which holds the recorded figures and
whose layouts, rebuilt there by ``make layout`` (9.5 minutes), are those of
``06d8420``. The tile's run took 24 minutes on five cores and the top's 67 on
six, most of it in the deck, which reads a larger sample of windows at a
release (245 of the top's 1,225)::

    SIGNOFF PASS parse_stage_spares: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS parser_spares: 31 passed; not applicable: antenna, rebuilt, faults

The record check passed at both levels, so the release runs' figures lie
within 2% of those that ``make signoff`` recorded. The top's default draw of
mutants left the one survivor it leaves at release 1.1 (number 17, a
constant of a tile's ``end_gaps``).

CI, ``.ci/run`` from a clean clone with an empty HOME, passed in 35.5
minutes on an otherwise idle machine (clone of ``b223fdc``), and in 38.5
minutes from a clone of ``e4dcb9e`` beside the tile's release run. Both are
over the requirements' aim of 30 minutes.

Not run, and why
----------------

- Release 1.1 and 1.0 were not signed off again from their own commits for
  this release. ``make signoff`` rebuilt both from the current commit's frozen
  files, and their routed databases matched the committed checksums at both
  start guards; release 1.1's checksums come from two rebuilds that agreed,
  one of them a fresh clone of ``e07cf6f``.
- The ``--seed 1`` mutant runs above are not part of ``make signoff`` or CI.
- No tool that generates test patterns read the scan tables or the scan DEF,
  and the spare flops, outside every chain with their clocks tied off, are
  untestable by design.
- The tile's constraints took other reference registers after the spares went
  in (see above); the mean moved by 0.004 ps, and the ranking of the
  registers that the procedure reorders was not printed.
- The congestion maps are drawn by the router's global route of the final
  DEFs; the design review's map of tile run 21 came from OpenROAD's global
  route of the global-route stage, and the two are not the same measure.
- No current density or electromigration check ran at either level, as at
  release 1.1.
