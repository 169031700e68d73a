# sanidine-prs: header parser

The header parser of one 800GbE port of a packet-broker ASIC, in ASAP7, in two
speed grades: 1.55 GHz (release 2.0, core clock 645 ps at SS; release 2.1, its
power recovery with the mends below, passes sign-off and is not signed off)
and 1.475 GHz (release 1.3, 678 ps; release 1.4, with the mends, passes
sign-off). It takes each packet's first 128 bytes as a 1,024-bit window with 64 bits of metadata, one packet per core cycle without
back-pressure, runs it through eight identical parse stages, and returns a
128-bit vector of header types and positions 43 cycles later. Each stage
matches a 32-bit lookahead and the parse state in a 36-entry ternary
transition table of flops, computes the header's length (fixed, from a length
field, or from a count of flag bits) and strips the header with a six-level
byte rotator. A host programs the tables and reads 48-bit exception counters
over a 32-bit register ring on its own 250 MHz clock. The block is hardened in
two levels: the tile `parse_stage`, placed eight times in a row, and the top
`parser`.

![Routed top of release 2.0: eight tiles in a row west to east, the west input strip and the south strip, supply straps hidden](doc/figures/parser_g155_layout.png)

The picture is the routed top of release 2.0 (top run 33) on the views of
tile run 24, drawn by `make pictures` after the `make signoff` run named
below. `doc/figures/parse_stage_g155_layout.png` shows the routed tile,
`doc/figures/parse_stage_g155_spares.png` and `doc/figures/parser_g155_spares.png`
where the spare clusters went, and `doc/figures/*_g155_ir_*.png` the static
drop of each rail at sign-off (run record Release 2.0: the 1.55 GHz speed
grade). The pictures of release 1.3 and earlier (`doc/figures/parser_layout.png`,
`parse_stage_layout.png`, `parser_fix_region.png`, `parser_eco_region.png`,
the spares and the IR maps of release 1.0) stay, each named in its run record.

## Status

Two faults of the delivered design are mended in both speed grades. A
48-bit counter read as a low word, a core reset with nothing outstanding and
a high word returned a value that the counter never held, because `rst_n`
cleared the snapshot that the low-word read had taken; a core reset now
keeps the snapshots and only the ring reset clears them
(`eco/counter-snapshot.patch`). And the functional constraints bounded
`rst_n` to three core periods from its pin, which let a rise just after
edge 0 reach a synchronizer after edge 2 and take the first packet two edges
late; each level's functional constraints now bound it to two periods with
the capturing clock's latency ignored (plan, section Resets), and the flat
check times that path across both levels. Release 1.4 carries both mends in
the 1.475 GHz grade and release 2.1 in the 1.55 GHz grade. Releases 1.0 to
1.3 and 2.0 keep both faults: their snapshots clear with `rst_n`, and the
constraints handed over with them bound `rst_n` to three periods. Their
layouts meet the two-period bound (release 1.3's +205.6 ps at SS in the flat
check on release 1.4, whose ECO left that wiring as it was, release 2.0's
+153.0 ps on its rebuild from `029676d`). The
run record Counter snapshot and reset bound gives the runs.

Release 1.4 is release 1.3 with the snapshot's mend made as an ECO on its
routed top (`make layout-snapshot`): 136 cells added, 71 reused and 93
removed in the counters, nothing else moved, 255 nets routed again, the
tile release 1.2's. `make signoff-1.4` in the working checkout, with the
release 1.4 files of commits `e6c8a79` and `28d4a23`, gave SIGNOFF PASS for the
tile (`parse_stage_spares`, 28 checks, against the mended constraints) and
the top (`parser_snapshot`, 30 checks, `frozen` against release 1.3's DEF
included): setup +6.96 ps and hold +4.11 ps at the top, 236.79 mW, drop
0.321% in the tile and 0.849% at the top. Its own checks passed: flat
timing in both modes, scan shift through all 77 chains, the counter split
check with its fault on release 1.3's RTL, release 1.3's unloaded-output and
spare checks, and the routed equivalence. It was not run from a clean
checkout. Its hand-off views were written by the hand-off's targets with
release 1.4's results, stamps and sign-off runs named on the command line
(into `build/handoff-1.4`, manifest included); the hand-off's comparisons
(`make check-handoff`) were not run on them.

Release 2.1, the 1.55 GHz grade with its power recovered, now carries both
mends, with both levels laid out again (tile run 37, top run 54; run record
Counter snapshot and reset bound). `make signoff` from a clean checkout of
commit `4fa6dc4` (147 minutes, CI and release 1.4's runs beside
it) rebuilt releases 1.0 to 1.3 (their checksums held) and gave SIGNOFF PASS
for the tile (`parse_stage_g155_lp`, 27 checks) and the top
(`parser_g155_lp`, 29 checks, the power goal included): the tile
draws 27.819 mW with setup +7.3 ps and hold +5.1 ps, the top's own cells
17.466 mW with setup +1.7 ps and hold +8.1 ps, and the block 240.02 mW
against the goal of 240.1 mW, 5.0% under release 2.0's 252.73 mW; drop
0.270% and 0.293% in the tile and 0.953% and 0.717% at the top. Of the
project's own checks, the margins against release 2.0 missed three of their
108 bars: the top's sign-off setup (+1.7 ps) and the flat check's
`win_data` and `win_meta` setup (+0.5 and +2.1 ps) are under 5 ps. Every other
own check passed, with its planted faults failing: floorplan and scan
targets, scan shift through all 77 chains, the four-state check, the flat
check in both modes at SS and FF (the core reset +142.4 ps from its bound),
the clock and SLVT figures (block SLVT 20.1%, tile clock step 26.5, 23.0 and
20.9 ps), the spare cells, the feed points, the power breakdown (equal to
sign-off's figures), the counter split check with its fault, and the
hand-off's comparison of every port under the plain and the committed
constraints. Two hand-off checks failed there. The splitter ports' comparison
with the flat check found the plain constraints and the flat check taking
two different reference registers at SS, whose mid arrivals are equal and
whose early and late arrivals lie 1.12 ps apart; the four port groups agree
within 0.002 ps once that offset is taken out (`signoff/pending`). And the
insertion delay check failed because the notes at that commit still gave top
run 48's figures; they now give top run 54's (347, 260 and 210 ps), which the
check passes on that run's figures. `lock` was not applicable there, nor in
CI, since those clones lay where no locked copy is; `signoff lock` passes in
the working checkout, as did `lock` in its sign-off runs of release 1.4.
Release 2.1 is therefore not signed off: the three margins stand in
`signoff/pending` with their figures, after the attempts of both run
records. Its hand-off is written from these layouts, and release 2.0, which
keeps both faults, stays the grade's signed-off release. The pictures of
release 2.1 are `doc/figures/*_g155_lp_*.png`, from `make pictures` after
that run.

CI from a clean clone of `4fa6dc4` with an empty HOME passed in 37.8 minutes,
over the 30-minute aim (section Building).

Release 2.0 is the 1.55 GHz speed grade: release 1.3's function, ports, pins,
pin order, outline and latency, with both levels laid out anew at 645 ps from
release 1.3's sources (the copy with every patch of `eco/` applied). Tile run
24 and top run 33 are its layouts; the plan, section Speed grade, gives where
release 1.3 stood at 645 ps and the lever for each class that fell short, and
the run record Release 2.0: the 1.55 GHz speed grade gives every run. No RTL
change was needed. The register tree lost release 1.3's two delay buffers,
the flow times the result outputs as the interface specification defines
their budget, the tile's repairs aim 35 ps past zero, the splitter inputs are
padded to a hold margin measured on this layout, synthesis maps for 645 ps,
and every pin of both levels is where release 1.3 has it.

`make signoff` from a clean checkout of commit `e193529` (113 minutes, CI
beside it for part of the time) rebuilt releases 1.0 to 1.3 and laid out
release 2.0, and gave SIGNOFF PASS for the tile
(`parse_stage_g155`, 28 checks) and the top (`parser_g155`, 30 checks),
`frozen` (ports, pins, pin order and outline against release 1.3's DEFs) and
`equiv` against release 1.3's RTL synthesized at 645 ps included. Every one
of the project's own checks passed on those layouts: floorplan and scan
targets with the tile's starting utilization, scan shift through all 77
chains, the four-state check, flat timing of both levels in both modes at SS
and FF with the splitter ports by the specification's definition, the clock
and SLVT figures at SS, TT and FF, the spare-cell check, the feed points, and
the hand-off comparisons with the insertion delay that the integration notes
state; their planted faults failed as they should. Its routed DEFs are
those of the working checkout's run of `0fced99`, byte for byte, and its
recorded figures are those that `runs/signoff.csv` holds; `signoff/pending`
is empty. Two checks came after that commit and ran on the same layouts in
the working checkout: the insertion delay in the interface specification
(`a81f4b3`), and the routed equivalence of both levels with synthesis's
stages as hints (`702a017`), which CI runs and which without them was
inconclusive on the tile. `signoff run signoff/parse_stage_g155.toml --release` gave SIGNOFF PASS (29
checks, its record check against `runs/signoff.csv` included) in that clean
checkout brought forward to `702a017`, on the layouts its `make signoff`
built. The top's `--release` run there gave SIGNOFF FAIL on `levels` and
`record` (29 checks passed), because it was started together with the tile's
run, which empties the tile's sign-off folder first: the top found no passing
tile run and counted no tile power (15.4 mW against the recorded 252.7 mW).
Started again alone after the tile's run had passed, it gave SIGNOFF PASS
(`parser_g155`, 31 checks, `levels` and its record check included; 34
minutes on twelve cores).

| target | limit | measured, release 2.0 | run |
|---|---|---|---|
| core clock at SS, tile | 645 ps, 5% OCV, 20 ps setup uncertainty | setup +31.1 ps at SS, hold +7.6 ps at FF, both modes | sign-off, tile 24 |
| core clock at SS, top | as above | setup +10.3 ps at SS, hold +5.5 ps at FF, both modes | sign-off, top 33 |
| flat timing, both levels | as above | register to register setup +6.3 ps at SS (tile cycle 3), hold +7.6 ps at FF, both modes; every tile cycle, the tiles' hops, the aligner and the counters pass | flat-timing check, top 33 |
| splitter input and output delay | 419.25 ps outside (65%), from the top register nearest the mean clock arrival at each corner | as the interface specification defines the budget: inputs setup +10.3 ps at SS (`win_data`), hold +5.5 ps at FF; result outputs setup +22.6 ps at SS, hold +8.5 ps at FF | flat-timing check and sign-off, top 33 |
| insertion delay stated to the chip | the layout's | 378, 282 and 228 ps at SS, TT and FF on the mean over the top's registers (release 1.3: 407, 304, 247), as the integration notes state | insertion delay check, top 33 |
| clock step between neighbouring tiles | at most 30 ps, the tile's hold budget | 29.1, 24.9 and 22.6 ps at SS, TT and FF | figures check, top 33 |
| latency, tile input register to next | at most 5 cycles | 5 | sign-off bench, tile 24 |
| latency, splitter input to result register | at most 45 cycles | 43 | sign-off bench, top 33 |
| throughput | 1.550 Gpps | 1.0 packet a cycle in the power-virus run, 1.5504 Gpps | sign-off bench, top 33 |
| outline and pins | release 1.3's | die 486.864 x 243.432 um (118,518 um2), tile 52.272 x 202.5 um; ports, pins, pin order and outline unchanged at both levels | sign-off frozen and goals, tile 24 and top 33 |
| channels between tiles | at most 12 um, plain | 6.05 um, no cell in them | floorplan check |
| tile starting utilization | 61% to 63% | 62.14% at the floorplan, scan flops counted | floorplan check, tile 24 |
| SLVT share | at most 32% of cells | 23.6% of the block (79,024 of 334,597 cells), 24.7% of the tile, 2.8% of the top | figures check, top 33 |
| static IR drop | 3% per rail at 1.25 times power-virus power; split as 0.4% tile and 2.0% top at virus power | tile 0.291% (VDD) and 0.274% (VSS) at 29.66 mW, top 0.907% and 0.753% at 252.7 mW; both levels 1.50% and 1.28% at 1.25 times | sign-off, tile 24 and top 33 |
| spare cells | about 1% of each level's logic; every logic cell within 20 um (tile) and 52 um (top) of a cluster | tile 399 cells (367 spares, 32 ties; 1.01% of its logic cells), farthest logic cell 18.5 um; top 168 (156, 12), 45.1 um | spare-cell check, tile 24 and top 33 |
| bench mutants | 85% of all, 70% of control | tile 30 of 30 and 20 of 20, top 29 of 30 and 20 of 20 (release 1.3's benches and draws, the same survivor) | sign-off mutants, tile 24 and top 33 |
| bench coverage | 90% lines and branches | 100% and 100% at both levels | sign-off coverage |
| scan | balanced chains per level and domain | tile 4 x 1,358 + 4 x 1,357 core, 220 ring; all 77 chains shift | floorplan check, scan shift check |

Figures of release 2.0 come from tile run 24 and top run 33 in the `make
signoff` run named above, whose flat, clock and spare figures are the project's
own checks of that run (run record Release 2.0: the 1.55 GHz speed grade,
which also gives release 1.3's figures at 678 ps and at 645 ps beside them).
The IR maps of release 2.0 are `doc/figures/parse_stage_g155_ir_*.png` and
`parser_g155_ir_*.png`.

At release 2.0's sign-off nothing was open on its pending list. Weaknesses
that stay, each in its record. Of release 2.0: the tile clock step is 29.1 ps
at SS against the tile's hold budget of 30 ps; the core scan outputs keep
+1.5 ps of hold at FF in the flat check's `shift` mode; the thinnest register
paths are the tile's cycle 3 at +6.3 ps and the counters at +9.5 ps of setup
in the flat check, and the top's sign-off setup is +10.3 ps; the flow's
extraction reads the tile's inner cycles about 24 ps better than sign-off's
parasitics in the flat check, a difference covered by the repairs' aim and not
traced; the tile carries 399 spare and tie cells, seven more than release
1.2's 392, because seven of its clusters fall in the rotator where release
1.2 had eight, and the spare check holds it to 1.02% of its logic cells; one
mutant of the top's default draw survives, as at release 1.3 (a constant of
tile 1's `end_gaps` that only matters where a header starts at byte 0 or 1),
reasoned and not proved, and the benches are locked for this release; every
run was judged by sign-off after routing, since a level's whole flow takes
about a minute, and the release top's placed timing in the flow's reading
(-51.2 ps) was beyond the guide of about 5% for routing; no IR hot-spot work
was needed, so there is no before-and-after pair of maps; and CI took 35.8
minutes beside the release runs, over the 30-minute aim, and was not timed on
an idle machine. Standing
from earlier releases: no pattern generator has read the scan tables, and the
spare flops' faults are untestable by design; no current density or
electromigration check ran; the top bench's twelve runs take about 41 s
against sign-off's 40 s guide; the bench's `stages` run covers each tile's
entries at a chosen spread of field positions, not every entry at every
position; and the congestion figures come from OpenROAD's global route. Of
release 1.3, in its own record: its fix changes the masks M1 to M6, its fix's
terms of stages 0 and 1 are unreachable by packets, its power virus leaves
counter 4 idle, and `structure` cannot list the AND4 that its fix leaves
without a load.


Release 1.3 (counter 4 redefined as a metal-only fix on release 1.2's top) is
the layout of commit `512d6c4`, signed off from a clean checkout of that
commit and with `--release` in a clean checkout of `b2addb2`; its last commit
is `fa165f4`, and `git checkout fa165f4 && make signoff` builds and signs it
off again (releases 1.0 to 1.3 rebuilt, then `parse_stage_spares` and
`parser_metal`, with release 1.3's own checks and hand-off). Release 1.2 is
built and signed off from `06d8420`, release 1.1 from `2a34006` and release
1.0 from `14833d6` in the same way. The repository carries no tags. Release
2.0's `make signoff` rebuilds releases 1.0 to 1.3 too, since both levels of
2.0 are held to release 1.3's outline and pins, but judges only release 2.0.
RTL freeze is declared at commit `5d22deb`; the changes of releases 1.1 and
1.3 after it are the specification's, and releases 1.2 and 2.0 change no RTL.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `tile/` the parse stage, `top/` the top, `common/` the reset block, ring node, clock-gate and synchronizer wrappers |
| `tb/` | the self-checking tile and top benches, and the scan and four-state benches |
| `model/` | the Python reference model, the protocol program and the case generators |
| `tests/cases/` | cases the model writes for the benches |
| `constraints/` | SDC for each level and mode (`func`, `shift`), and the functional constraints of the 1.55 GHz speed grade (`LEVEL_g155_func.sdc`) |
| `flow/` | floorplan, pins, power grid, scan, clock tree and routing scripts of each level, in `parser_eco/` release 1.1's ECO stages on the routed top, in `spares/` with `LEVEL_spares/` release 1.2's spare-cell stages, in `metal/` with `parser_metal/` release 1.3's metal-only fix, in `LEVEL_g155/` and `LEVEL_g155_spares/` the settings of release 2.0, with the top's pin table, and in `LEVEL_g155_lp/` and `LEVEL_g155_lp_spares/` those of release 2.1, with the power recovery stage in `common/recover_power.tcl` |
| `eco/` | release 1.1's patch of the RTL, model and top bench, release 1.3's patch of the result aligner and model (counter 4), the bench patches and extra bench runs of releases 1.2 and 1.3, the checksums of the release 1.0, 1.1 and 1.2 databases that the later releases start from, and the margins of releases 1.1, 1.2 and 2.0 that the next release is held to |
| `scripts/` | the project's own checks (floorplan and scan targets, flat timing, clock and SLVT figures, margins, spare cells, the insertion delay stated to the chip, the power breakdown), a layout power estimate, the speed grade's design files and pin table, the metal-only fix's netlist edits and route splice, the design review figures, layout pictures and IR maps |
| `signoff/` | sign-off configuration and locked limits of each level (`parse_stage.toml` and `parser.toml` for release 1.0, `parser_eco.toml` for release 1.1's top, `parse_stage_spares.toml` and `parser_spares.toml` for release 1.2, `parser_metal.toml` for release 1.3's top, `parse_stage_g155.toml` and `parser_g155.toml` for release 2.0 with their locked limits, `parse_stage_g155_lp.toml` and `parser_g155_lp.toml` for release 2.1 with the same limits and the power goal), and `pending` |
| `doc/` | the plan, the interface specification, integration notes and the design review |
| `runs/` | the table of runs and a record of each decisive run |
| `tools/` | everything that names the team's synthesis, place-and-route, simulation and equivalence tools; see `tools/README.rst` |

## Building

The project needs the OpenROAD flow scripts with the ASAP7 platform
(`$FLOW_HOME`), OpenROAD, Verilator, Python 3 with pytest, the team's tools
listed in `tools/README.rst`, and the machine's `signoff` command, which is
the project's sign-off.

```
make synth         # both levels of release 1.0, and the top's patched RTL of releases 1.1 and 1.3 (synthesis of build/eco and build/metal with make layout)
make synth-g155    # both levels of release 2.0 from release 1.3's patched sources in build/g155/src, against the speed grade's constraints
make layout        # releases 1.0 to 1.3: release 1.0 to GDS, release 1.1's ECO, release 1.2's spares, release 1.3's metal-only fix
make layout-g155   # release 2.0: the tile to GDS with its spares, then the top round it with its spares
make layout-lp     # release 2.1: each level to GDS, its power recovery, its spares
make layout-snapshot  # release 1.4: the counter snapshot's mend as an ECO on release 1.3's routed top
make signoff-1.4   # release 1.4's sign-off at both levels and its own checks, into build/checks-1.4
make check-counter-split  # a counter read split by a core reset, on the mended RTL; -fault on release 1.3's
make handoff       # the views and IR reports of release 2.1's tile and top in build/handoff
make signoff       # every check of release 2.1 at both levels, the project's own checks, the hand-off and its comparisons
make check-spares-g155  # both levels' spare cells of the checked release against the plan
make check-margins-21   # release 2.1's margins against release 2.0's figures
make power-breakdown    # each level's sign-off power by group, kind and unit, against sign-off's figure
make power-estimate     # a routed tile's power on the last sign-off run's activity, to compare layouts
make check-insertion-delay  # the insertion delay that the integration notes state against the layout's
make review-tile   # per-cycle slack, table and rotator extent, congestion of release 1.0's tile
make pictures      # layout pictures of the checked release's routed levels, their spares and IR maps; pictures-1.3 those of release 1.3
make test          # the CI test command
```

The RTL, benches, model and layout scripts of release 1.0 are frozen, so
`make layout-top` rebuilds release 1.0's routed top exactly. The ECO
(`make layout-eco`, part of `make layout`) applies the patches under `eco/` to
a copy of the RTL, benches and model in `build/eco/src`, synthesizes it, checks
that the start is release 1.0's own databases by their checksums
(`eco/release-1.0.sha256`), and runs the stages of `flow/parser_eco/` on that
routed top. Release 1.2's spares (`make layout-spares`, part of `make layout`)
start from release 1.0's routed tile and release 1.1's routed top, checked
against `eco/release-1.0.sha256` and `eco/release-1.1.sha256`, and run the
stages of `flow/spares/` at each level; its benches are release 1.1's copy
with `eco/benches-1.2.patch` in `build/spares/src`. Release 1.3's fix
(`make layout-metal`, part of `make layout`) applies release 1.1's patch, the
1.2 bench patch, `eco/window-counter.patch` and `eco/benches-1.3.patch` to a
copy in `build/metal/src` and synthesizes it, checks that the start is release
1.2's routed top by `eco/release-1.2.sha256`, works out the netlist edits from
that top's routed netlist (`scripts/metal_fix.py`), and runs the stages of
`flow/metal/`: reconnect the spares, route only the changed nets with every
other wire held, keep the fill, and write the report, GDS and views. An earlier release is built and signed off from its own commit, with no tags
needed: `git checkout 06d8420 && make signoff` for release 1.2,
`git checkout 2a34006 && make signoff` for release 1.1 and
`git checkout 14833d6 && make signoff` for release 1.0, and
`git checkout fa165f4 && make signoff` for release 1.3.

Release 2.1 (`make layout-lp`) lays out both levels from release 2.0's
netlists with the settings of `flow/LEVEL_g155_lp/`, runs the power recovery
on each routed level (`pnr-LEVEL-recover`, `flow/common/recover_power.tcl`)
and then release 1.2's spare-cell stages. The project's own checks judge
release 2.1; `RELEASE_TILE=parse_stage_g155 RELEASE_TOP=parser_g155
RELEASE_NAME=2.0` on the command line points them at release 2.0's layouts,
and `git checkout 029676d && make signoff` signs release 2.0 off as it was.

Release 2.0 (`make layout-g155`) copies the sources again into
`build/g155/src` with every patch of `eco/` applied and writes both levels'
design files there (`scripts/speed_grade_design.py`), synthesizes both levels
against the speed grade's functional constraints, lays out the tile
(`flow/parse_stage_g155/`) in release 1.3's outline and adds its spares, then
lays out the top round the tile's views in release 1.3's die with every pin
from `flow/parser_g155/pins.tsv`, written from release 1.3's top by
`scripts/pin_table.py`, and adds its spares.

`make handoff` puts the views of each level (`parse_stage` and `parser`) in
`build/handoff/LEVEL/`. The IR reports are those of the level's last sign-off
run in `build/signoff/` (`parse_stage_g155` and `parser_g155`), so the
hand-off fails when that run is missing or judged another GDS, and
`make signoff` writes the hand-off as its last step.
`build/handoff/MANIFEST.tsv` gives the size and SHA-256 of every file, the
commit of the checkout with every file that differs from it, and the run
that made the file. The integration notes,
section Hand-off, describe every file.

| file | contents |
|---|---|
| `LEVEL.gds`, `LEVEL.odb` | the layout and the routed database |
| `LEVEL.lef` | the abstract |
| `LEVEL_slow.lib`, `LEVEL_typ.lib`, `LEVEL_fast.lib` | timing models at SS, TT and FF |
| `LEVEL.v`, `LEVEL.spef` | the routed netlist with scan, and its parasitics |
| `LEVEL_func.sdc`, `LEVEL_shift.sdc` | the constraints of each mode, as sign-off reads them (the functional ones are the speed grade's, at 645 ps) |
| `LEVEL_MODE_CORNER.sdc` | the same as plain commands at each corner, with the reference register named and its arrivals written in; the top's result outputs count as the interface specification defines their budget |
| `scan/` | the scan chain table, the cells of every chain in order, and a scan DEF |
| `parser_bumps.csv` | every bump and supply feed point of the top |
| `signoff/report.json`, `signoff/ir/` | the sign-off report and the voltage at every cell pin of each rail |

`make check-handoff` compares every port of both levels under the plain and
the committed constraints, the top's splitter ports (whose plain budgets count
as the interface specification defines them) with the flat-timing check, and
shows each hand-off check failing on a planted fault, and holds the
insertion delay that the integration notes state to the layout's. `make
signoff` runs it on the views that it hands off, so it judged release 2.0's
views in the run above.

`build/` may be a link to a cache folder. A stage reruns when the content of
its inputs changes.

`make test` runs both models' tests, the counter split check with its fault
and both levels' function checks of release 2.1 (the mended RTL and release
1.3's benches with the speed grade's clock) in one lane; synthesis of
releases 1.0 to 2.0 with its equivalence checks, and the layouts of releases
1.0 to 1.3 and 2.1 with the top's early, layout and routed checks in a
second; and once the tiles are laid out, the tile's early, layout and routed
checks in a third. The layout checks include the frozen check against
release 1.3's outlines and pins, routed equivalence, the floorplan check with
its planted faults and the spare-cell checks, on release 2.1's layouts.
Release 1.4's ECO and sign-off are not in CI. From a clean clone of commit
`4fa6dc4` with an empty HOME, `.ci/run` passed in 37.8 minutes (2,267 s),
beside the whole `make signoff` from a clean checkout of the same commit and
release 1.4's sign-off, over the requirements' aim of 30 minutes; it was not
timed on an idle machine. The function checks' lane is the longest (23
minutes for the top's bench, coverage and mutants); the tile's lane lays out
the tiles of releases 1.2 and 2.1 (13 minutes) and then runs its checks (21
minutes), and the top's lane releases 1.0 to 1.3 and release 2.1's top (13
minutes). Release 2.1's earlier CI, from a clone of `c95dcc8`, passed in 23.6
minutes, and release 2.0's, from a clone of `702a017`, in 35.8 minutes, each
beside other runs.
