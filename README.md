# sanidine-prs: header parser

The header parser of one 800GbE port of a packet-broker ASIC, in ASAP7 at
1.475 GHz. It takes each packet's first 128 bytes as a 1,024-bit window with
64 bits of metadata, one packet per core cycle without back-pressure, runs it
through eight identical parse stages, and returns a 128-bit vector of header
types and positions 43 cycles later. Each stage matches a 32-bit lookahead and
the parse state in a 36-entry ternary transition table of flops, computes the
header's length (fixed, from a length field, or from a count of flag bits) and
strips the header with a six-level byte rotator. A host programs the tables
and reads 48-bit exception counters over a 32-bit register ring on its own
250 MHz clock. The block is hardened in two levels: the tile `parse_stage`,
placed eight times in a row, and the top `parser`.

![Routed top: eight tiles in a row west to east, the west input strip and the south strip, supply straps hidden](doc/figures/parser_layout.png)

The picture is the routed top of release 1.2 (top run 20: top run 19 of
release 1.1 with its spare cells) on the views of tile run 22, drawn by
`make pictures` from the clean checkout of commit `06d8420` that ran
`make signoff` for release 1.2. `doc/figures/parse_stage_layout.png` shows the
routed tile of run 22, `doc/figures/parse_stage_spares.png` and
`doc/figures/parser_spares.png` where the spare clusters went at each level,
and `doc/figures/parser_eco_region.png` release 1.1's ECO among the counters
(run records Release 1.2: spare cells on both levels, and Release 1.1:
saturating counters as an ECO, in `runs/`).
The floorplan picture of the first routed top is
`doc/figures/parser_floorplan.png` (run record First routed top).

## Status

Release 1.2 is the layout of commit `06d8420`: tile run 22 and top
run 20. It adds spare cells to both routed levels for later metal-only fixes
(the plan, section Spare cells): 360 spares in 32 clusters with 32 tie cells
in the tile, on tile run 21 of release 1.0, and 156 spares in 12 clusters
with 12 tie cells at the top, on top run 19 of release 1.1. No start cell was
moved, removed or resized, and only the tie nets were routed. The spares
serve a fix that rewires gates already in the base layers. Every input is
tied low and every output open, the spare flops' clock is tied off rather
than hung on a clock leaf, and they are in no scan chain. The release also
writes the hand-off's splitter outputs by the interface specification's
definition and compares them with the flat check, and its benches catch all
but two survivors of the sign-off command's second draw of mutants (run
record Release 1.2: spare cells on both levels).

`make signoff` from a clean checkout of `06d8420` rebuilt release 1.0
from its frozen files, release 1.1's ECO on it and release 1.2's spares on
both, and gave SIGNOFF PASS for the tile (`parse_stage_spares`, 28 checks) and
the top (`parser_spares`, 30 checks), `frozen` and `equiv` included at
both levels. Every one of the project's own checks passed: floorplan and scan
targets, scan shift through all 77 chains, the four-state check (now with the
counters), flat timing of both levels together, the clock and SLVT figures at
SS, TT and FF, the margins against release 1.1, the spare-cell check, and the
hand-off comparisons with their planted faults. `runs/signoff.csv` was
recorded from that run in commit `e4dcb9e`, and `signoff/pending` is
empty. `signoff run signoff/NAME.toml
--release` then gave SIGNOFF PASS at both levels (`parse_stage_spares` 29
checks, `parser_spares` 31) in a clean checkout of `e4dcb9e`, whose layouts
are those of `06d8420`, and its record check found every figure within 2% of
the recorded ones.

Release 1.1 is built and signed off from its own commit, `2a34006`, and release
1.0 from `14833d6` (`git checkout COMMIT && make signoff`). The repository
carries no tags. RTL freeze is declared at commit `5d22deb`; release 1.1's
change after it is the specification's, and release 1.2 changes no RTL (the
plan, section RTL freeze).

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS, tile | 678 ps, 5% OCV, 20 ps setup uncertainty | setup +30.3 ps at SS, hold +8.8 ps at FF (8.786, 0.002 ps below 1.1), both modes | sign-off, tile 22 |
| core clock at SS, top | as above | setup +6.9 ps at SS, hold +4.1 ps at FF, both modes | sign-off, top 20 |
| flat timing, both levels | as above | register to register setup +11.5 ps at SS, hold +2.7 ps at FF, both modes | flat-timing check, top 20 |
| splitter input and output delay | 441 ps outside, from the top register nearest the mean clock arrival at each corner | as the interface specification defines the budget: inputs setup +6.9 ps at SS (`win_data`), hold +5.9 ps at FF; result outputs setup +1.2 ps at SS, hold +7.7 ps at FF (sign-off, counting from the other end of the reference's arrival, reads +55.5 and +40.0 ps) | flat-timing check and sign-off, top 20 |
| clock step between neighbouring tiles | at most 30 ps, the tile's hold budget | 26.3, 22.2 and 20.0 ps at SS, TT and FF | figures check, top 20 |
| latency, tile input register to next | at most 5 cycles | 5 | sign-off bench, tile |
| latency, splitter input to result register | at most 45 cycles | 43 | sign-off bench, top |
| throughput | 1.474 Gpps | 1.0 packet a cycle in the power-virus run, 1.475 Gpps | sign-off bench, top |
| outline | 2:1 | die 486.864 x 243.432 um (118,518 um2), tile 52.272 x 202.5 um | sign-off goals, top 20 and tile 22 |
| channels between tiles | at most 12 um, plain | 6.05 um, no cell in them | floorplan check |
| tile starting utilization | 62% | 61.9% at the floorplan, scan flops counted | sign-off placement, tile 22 |
| SLVT share | at most 32% of cells | 17.2% of the block (56,724 of 330,405 cells), 18.0% of the tile, 2.2% of the top | figures check, top 20 |
| table entries | 8 to 48, nearest 300,000 placed cells | 36 entries; 330,405 placed cells in all, eight tiles of 39,152 and the top's 17,189 | level figures, tile 22 and top 20 |
| static IR drop | 3% per rail at 1.25 times power-virus power; split as 0.4% tile and 2.0% top at virus power | tile 0.321% on each rail, top 0.849% on VDD and 0.703% on VSS; both levels 1.46% and 1.28% at 1.25 times | sign-off, tile 22 and top 20 |
| spare cells | about 1% of each level's logic; every logic cell within 20 um (tile) and 52 um (top) of a cluster | tile 392 cells (360 spares, 32 ties), farthest logic cell 19.1 um; top 168 (156, 12), 48.6 um | spare-cell check, tile 22 and top 20 |
| size of the spares' ECO | its own targets | tile 392 added, 0 removed, 0 resized, 0 moved, 118 nets rerouted; top 168 added, 0 removed, 0 resized, 0 moved, 35 nets rerouted | sign-off frozen and goals |
| bench mutants | 85% of all, 70% of control | tile 30 of 30 and 20 of 20, top 29 of 30 and 20 of 20; with `--seed 1` tile 30 of 30 and 19 of 20, top 29 of 30 and 20 of 20 | sign-off mutants |
| bench coverage | 90% lines and branches | 100% and 100% at both levels | sign-off coverage |
| scan | balanced chains per level and domain | tile 4 x 1,358 + 4 x 1,357 core, 220 ring; top 1,099 + 3 x 1,098 core, 152 ring; all 77 chains shift in release 1.0's order, tables equal to release 1.1's | scan shift and margin checks, top 20 |

Figures come from tile run 22 and top run 20 in the `make signoff` run from
the clean checkout of `06d8420`. The IR maps in `doc/figures`
(`tile_ir_handover_*.png`, `parser_ir_*.png`) are release 1.0's; the drop of
release 1.2 is the same to 0.001% on every rail.

Weaknesses that stay, each in its record: the result outputs keep only
+1.2 ps of setup at SS as the interface specification defines their budget,
which the plain hand-off constraints now say, while sign-off, which counts
from the reference's late arrival, shows +55.5 ps; the top's hold margin is
4.1 ps at sign-off and 2.7 ps in flat timing (tile 0's results into the
aligner); the splitter inputs have 6.9 ps of setup at SS; the 8 ps hold margin
of the top's register paths is measured, not derived; one mutant of the
second draw survives at the top (the top ring node's acknowledge one edge
earlier, whose only effect the specification leaves open), and one in the
tile (the read capture loaded on every cycle), which changes no output that
the specification defines, both reasoned and not proved; the bench's `stages` run covers each
tile's entries at a chosen spread of field positions, which includes those of
three former survivors, and not every entry at every position; the top's
bench runs take about 38 to 41 s together against sign-off's 40 s guide; no
pattern generator has read the scan tables, and the spare flops' faults are
untestable by design; the tile's farthest logic cell is 0.9 um inside the
plan's 20 um bound; the top's flat register-to-register setup in `shift`
stands exactly at release 1.1's margin less 0.1 ps; the tile's constraints
took other reference registers after the spares went in, which reads as
2.0 ps more setup at SS and costs the tile's input ports hold at FF (now
+9.0 ps), because many registers lie nearly equally close to the mean
arrival and the rerouted neighbours reordered them; the hand-off manifest names the
checkout as dirty, because the sign-off runs had written their figures by
then; and the design review's congestion map comes from OpenROAD's global
route, the spares' record from the router's.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `tile/` the parse stage, `top/` the top, `common/` the reset block, ring node, clock-gate and synchronizer wrappers |
| `tb/` | the self-checking tile and top benches, and the scan and four-state benches |
| `model/` | the Python reference model, the protocol program and the case generators |
| `tests/cases/` | cases the model writes for the benches |
| `constraints/` | SDC for each level and mode (`func`, `shift`) |
| `flow/` | floorplan, pins, power grid, scan, clock tree and routing scripts of each level, in `parser_eco/` release 1.1's ECO stages on the routed top, and in `spares/` with `LEVEL_spares/` release 1.2's spare-cell stages |
| `eco/` | release 1.1's patch of the RTL, model and top bench, release 1.2's bench patch and extra bench runs, the checksums of the release 1.0 and 1.1 databases that the ECOs start from, and release 1.1's margins that release 1.2 is held to |
| `scripts/` | the project's own checks (floorplan and scan targets, flat timing, clock and SLVT figures), the design review figures, layout pictures and IR maps |
| `signoff/` | sign-off configuration and locked limits of each level (`parse_stage.toml` and `parser.toml` for release 1.0, `parser_eco.toml` for release 1.1's top, `parse_stage_spares.toml` and `parser_spares.toml` for release 1.2), and `pending` |
| `doc/` | the plan, the interface specification, integration notes and the design review |
| `runs/` | the table of runs and a record of each decisive run |
| `tools/` | everything that names the team's synthesis, place-and-route, simulation and equivalence tools; see `tools/README.rst` |

## Building

The project needs the OpenROAD flow scripts with the ASAP7 platform
(`$FLOW_HOME`), OpenROAD, Verilator, Python 3 with pytest, the team's tools
listed in `tools/README.rst`, and the machine's `signoff` command, which is
the project's sign-off.

```
make synth         # both levels of release 1.0, and the top's patched RTL of release 1.1
make layout        # release 1.0 to GDS, release 1.1's ECO on its top, release 1.2's spares on both levels
make handoff       # the views and IR reports of release 1.2's tile and top in build/handoff
make signoff       # every check of release 1.2's tile and top, the hand-off and its comparisons
make check-spares  # both levels' spare cells against the plan
make review-tile   # per-cycle slack, table and rotator extent, congestion of the tile
make pictures      # layout pictures of both routed levels, their spares and release 1.1's ECO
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
with `eco/benches-1.2.patch` in `build/spares/src`. An earlier release is built
and signed off from its own commit, with no tags needed: `git checkout 2a34006
&& make signoff` for release 1.1, `git checkout 14833d6 && make signoff` for
release 1.0.

`make handoff` puts the views of each level (`parse_stage` and `parser`) in
`build/handoff/LEVEL/`. The IR reports are those of the level's last sign-off
run in `build/signoff/` (`parse_stage_spares` and `parser_spares`), so the
hand-off fails when that run is missing or judged another GDS, and
`make signoff` writes the hand-off as its last step.
`build/handoff/MANIFEST.tsv` gives the size and SHA-256 of every file, the
commit of the checkout, and the run that made the file. The integration notes,
section Hand-off, describe every file.

| file | contents |
|---|---|
| `LEVEL.gds`, `LEVEL.odb` | the layout and the routed database |
| `LEVEL.lef` | the abstract |
| `LEVEL_slow.lib`, `LEVEL_typ.lib`, `LEVEL_fast.lib` | timing models at SS, TT and FF |
| `LEVEL.v`, `LEVEL.spef` | the routed netlist with scan, and its parasitics |
| `LEVEL_func.sdc`, `LEVEL_shift.sdc` | the constraints of each mode, as sign-off reads them |
| `LEVEL_MODE_CORNER.sdc` | the same as plain commands at each corner, with the reference register named and its arrivals written in; the top's result outputs count as the interface specification defines their budget |
| `scan/` | the scan chain table, the cells of every chain in order, and a scan DEF |
| `parser_bumps.csv` | every bump and supply feed point of the top |
| `signoff/report.json`, `signoff/ir/` | the sign-off report and the voltage at every cell pin of each rail |

`make check-handoff` compares every port of both levels under the plain and
the committed constraints, the top's splitter ports (whose plain budgets count
as the interface specification defines them) with the flat-timing check, and
shows each hand-off check failing on a planted fault. `make signoff` runs it
on the views that it hands off, so it judged release 1.2's views in the run
above.

`build/` may be a link to a cache folder. A stage reruns when the content of
its inputs changes.

`make test` runs both models' tests and both levels' function checks (the
top's on the patched RTL and bench) beside synthesis, equivalence, both
layouts and the ECO, then the early and layout checks of sign-off with the
frozen check, routed equivalence and the floorplan check, on release 1.2's
layouts. From a clean clone of commit `b223fdc` with an empty HOME, `.ci/run`
passed in 35.5 minutes on an otherwise idle machine, against the
requirements' aim of 30; the longest lane is the tile's sign-off checks after
the function checks (15 minutes for the top's, 16 for the tile's layout
checks). From a clean clone of `e4dcb9e` it passed in 38.5 minutes beside the
tile's release run.
