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

The picture is the routed top of release 1.3 (top run 21: top run 20 of
release 1.2 with counter 4's fix in the metal layers) on the views of tile run
22, drawn by `make pictures` in the checkout of commit `512d6c4` that ran
`make signoff` for release 1.3, with the spare picture's repair of commit
`bcf5029`. `doc/figures/parser_fix_region.png` shows
the fix's region with its spares and the 30 nets that it changed,
`doc/figures/parse_stage_layout.png` the routed tile of run 22,
`doc/figures/parse_stage_spares.png` and `doc/figures/parser_spares.png` where
the spare clusters went at each level, and `doc/figures/parser_eco_region.png`
release 1.1's ECO among the counters (run records Release 1.3: counter 4 as a
metal-only fix, Release 1.2: spare cells on both levels, and Release 1.1:
saturating counters as an ECO, in `runs/`). The floorplan picture of the first
routed top is `doc/figures/parser_floorplan.png` (run record First routed
top).

## Status

Release 1.3 is the layout of commit `512d6c4`: tile run 22 of release 1.2
and top run 21. It changes exception counter 4, which now counts a packet only
where some stage's header ends beyond the 128-byte window but within the
packet, result bits 2 set and 1 clear in the same stage (interface
specification, section Exception counters). Releases 1.0 to 1.2 count a
header beyond the window in any stage, which also counts truncated packets and
the flags of stages that parse wrapped bytes. The change is one line of the
result aligner, made on release 1.2's routed top in the metal layers alone:
eight spare gates of the cluster nearest counter 4's old OR are wired into it,
20 of their tie connections are cut and 30 nets change pins; no cell, filler
included, is added, removed, resized or moved, and the old AND4 of stages 4 to
7 is left on its inputs without a load (the plan, section Spare cells). The
new wiring runs on M1 to M6, and M7 to M9 with their vias stay as release 1.2
signed them off. The tile is release 1.2's.

`make signoff` from a clean checkout of `512d6c4` rebuilt release 1.0 from
its frozen files, release 1.1's ECO, release 1.2's spares on both levels and
release 1.3's fix, and gave SIGNOFF PASS for the tile (`parse_stage_spares`,
28 checks) and the top (`parser_metal`, 30 checks), `frozen`
(ports, pins, outline, clock tree, placement, base layers and M7 to M9) and
`equiv` against the synthesized 1.3 RTL included. Every one of the project's
own checks passed: floorplan and scan targets, scan shift through all 77
chains, the four-state check, flat timing of both levels together with the
fix's own terms, the clock and SLVT figures at SS, TT and FF, the margins
against release 1.2's at full precision, the spare-cell check per pin with
the fix's eight spares, and the hand-off comparisons; the planted faults of
the margin, spare-cell, start-guard and hand-off checks failed as they should. `runs/signoff.csv` was recorded from that run, and `signoff/pending`
is empty. `signoff run signoff/NAME.toml --release` then gave SIGNOFF PASS at
both levels (`parse_stage_spares` 29 checks, `parser_metal` 31) in a clean
checkout of `b2addb2`, which holds the recorded figures and whose layouts,
rebuilt there by CI, are those of `512d6c4`; its record check against the
recorded figures passed at both levels.

Release 1.2 is built and signed off from its own commit, `06d8420`, release 1.1
from `2a34006` and release 1.0 from `14833d6` (`git checkout COMMIT && make
signoff`). For release 1.3, `make layout` in a fresh clone of each of the
three rebuilt its layouts equal, byte for byte, to the checksums in `eco/`
that the later releases start from; their sign-off was not run again. The
repository carries no tags. RTL freeze is declared at commit
`5d22deb`; the changes of releases 1.1 and 1.3 after it are the
specification's, and release 1.2 changes no RTL (the plan, section RTL
freeze).

| target | limit | measured | run |
|---|---|---|---|
| counter 4 | the interface specification, section Exception counters | a header beyond the window and within the packet in the same stage; top bench run `window_counter` fails on release 1.2's RTL with 4 errors and passes on 1.3's, `equiv` proves the fixed top against the 1.3 RTL | sign-off bench and equiv, top 21 |
| size of the metal-only fix | no cell added, removed, resized or moved; the plan's 30 nets | 0, 0, 0, 0 cells; 30 nets rerouted; 8 spares of cluster 0 used, 20 tie connections cut | sign-off frozen and goals, spare-cell check, top 21 |
| held masks | base layers and every layer the fix does not need | 0 changes in ports, pins, outline, clock tree, placement, base layers, M7, M8, M9, V6, V7, V8 | sign-off frozen, top 21 against top 20 |
| margins against release 1.2 | no thinner than 1.2's less 0.1 ps, at full precision | every flat figure equal to or above its bar (register to register setup +11.497680 against 11.497558 ps); sign-off setup +6.900 ps, hold +4.142 ps as at 1.2; `shift` setup 4,402.449 against 4,402.462 ps | margin check and sign-off, top 21 |
| core clock at SS, tile | 678 ps, 5% OCV, 20 ps setup uncertainty | setup +30.3 ps at SS, hold +8.8 ps at FF (8.786), both modes | sign-off, tile 22 |
| core clock at SS, top | as above | setup +6.9 ps at SS, hold +4.1 ps at FF (4.142), both modes | sign-off, top 21 |
| flat timing, both levels | as above | register to register setup +11.5 ps at SS, hold +2.7 ps at FF, both modes; counter 4's fix +40.0 ps setup at SS, +181.4 ps hold at FF at least | flat-timing check, top 21 |
| splitter input and output delay | 441 ps outside, from the top register nearest the mean clock arrival at each corner | as the interface specification defines the budget: inputs setup +6.9 ps at SS (`win_data`), hold +5.9 ps at FF; result outputs setup +1.2 ps at SS, hold +7.7 ps at FF (sign-off, counting from the other end of the reference's arrival, reads +55.5 and +40.0 ps) | flat-timing check and sign-off, top 21 |
| clock step between neighbouring tiles | at most 30 ps, the tile's hold budget | 26.3, 22.2 and 20.0 ps at SS, TT and FF | figures check, top 21 |
| latency, tile input register to next | at most 5 cycles | 5 | sign-off bench, tile |
| latency, splitter input to result register | at most 45 cycles | 43 | sign-off bench, top |
| throughput | 1.474 Gpps | 1.0 packet a cycle in the power-virus run, 1.475 Gpps | sign-off bench, top |
| outline | 2:1 | die 486.864 x 243.432 um (118,518 um2), tile 52.272 x 202.5 um | sign-off goals, top 21 and tile 22 |
| channels between tiles | at most 12 um, plain | 6.05 um, no cell in them | floorplan check |
| tile starting utilization | 62% | 61.9% at the floorplan, scan flops counted | sign-off placement, tile 22 |
| SLVT share | at most 32% of cells | 17.2% of the block (56,724 of 330,405 cells), 18.0% of the tile, 2.2% of the top | figures check, top 21 |
| table entries | 8 to 48, nearest 300,000 placed cells | 36 entries; 330,405 placed cells in all, eight tiles of 39,152 and the top's 17,189 | level figures, tile 22 and top 21 |
| static IR drop | 3% per rail at 1.25 times power-virus power; split as 0.4% tile and 2.0% top at virus power | tile 0.321% on each rail, top 0.849% on VDD and 0.703% on VSS at 236.8 mW; both levels 1.46% and 1.28% at 1.25 times | sign-off, tile 22 and top 21 |
| spare cells | about 1% of each level's logic; every logic cell within 20 um (tile) and 52 um (top) of a cluster | tile 392 cells (360 spares, 32 ties), farthest logic cell 19.1 um; top 168 (156, 12), 48.6 um, of which 148 spares are left | spare-cell check, tile 22 and top 21 |
| bench mutants | 85% of all, 70% of control | tile 30 of 30 and 20 of 20, top 29 of 30 and 20 of 20; with `--seed 1` tile 30 of 30 and 19 of 20 (release 1.2's benches), top 29 of 30 and 20 of 20 | sign-off mutants |
| bench coverage | 90% lines and branches | 100% and 100% at both levels | sign-off coverage |
| scan | balanced chains per level and domain | tile 4 x 1,358 + 4 x 1,357 core, 220 ring; top 1,099 + 3 x 1,098 core, 152 ring; all 77 chains shift in release 1.0's order, tables equal to release 1.2's | scan shift and margin checks, top 21 |

Figures come from tile run 22 and top run 21 in the `make signoff` run from
the clean checkout of `512d6c4`, whose layouts, figures and pictures are those
of every later commit of release 1.3 (run record Release 1.3: counter 4 as a
metal-only fix). The IR maps in `doc/figures` (`tile_ir_handover_*.png`,
`parser_ir_*.png`) are release 1.0's; the drop of release 1.3 is the same to
0.001% on every rail.

Weaknesses that stay, each in its record. Of release 1.3: the fix changes the
masks M1 to M6 and V1 to V5 and holds M7 to M9 and V6 to V8, not M2 and M3
alone, because the flag nets that it branches from run from stacked vias at
their pins to M4 to M7 (two ways to keep their wiring below M4 were tried
and failed); no packet can reach the fix's terms of stages 0 and 1, since two
headers of at most 63 bytes end by byte 126, so only `equiv` covers them; no
bench case ends a header exactly on byte 128; the power-virus workload's
64-byte frames no longer make counter 4 count, so the sign-off power leaves
its counting out (about 0.14 mW, 236.78 against 1.2's 236.92 mW); `structure`
has no entry for the AND4 that the fix leaves without a load, so the top's
configuration names it in a comment and the project's unloaded-output check
(`make check-unloaded`) stands in; and the top bench's twelve runs take
about 41 s together against sign-off's 40 s guide. Standing from earlier
releases: the result outputs keep only +1.2 ps of setup at SS as the
interface specification defines their budget, while sign-off, which counts
from the reference's late arrival, shows +55.5 ps; the top's hold margin is
4.1 ps at sign-off and 2.7 ps in flat timing (tile 0's results into the
aligner); the splitter inputs have 6.9 ps of setup at SS; the 8 ps hold margin
of the top's register paths is measured, not derived; one mutant of each draw
survives at the top (default 17, a constant of tile 1's `end_gaps` that only
matters where a header starts at byte 0 or 1; `--seed 1` 12, the top ring
node's acknowledge one edge earlier, whose only effect the specification
leaves open), and one of the tile's second draw (the read capture loaded on
every cycle), all reasoned and not proved; the bench's `stages` run covers
each tile's entries at a chosen spread of field positions, not every entry at
every position; no pattern generator has read the scan tables, and the spare
flops' faults are untestable by design; the tile's farthest logic cell is 0.9
um inside the plan's 20 um bound; the tile's constraints took other reference
registers when the spares went in at release 1.2, which reads as 2.0 ps more
setup at SS and leaves the tile's input ports +9.0 ps of hold at FF; no
current density or electromigration check ran; and the design review's
congestion map comes from OpenROAD's global route, the spares' record from
the router's.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `tile/` the parse stage, `top/` the top, `common/` the reset block, ring node, clock-gate and synchronizer wrappers |
| `tb/` | the self-checking tile and top benches, and the scan and four-state benches |
| `model/` | the Python reference model, the protocol program and the case generators |
| `tests/cases/` | cases the model writes for the benches |
| `constraints/` | SDC for each level and mode (`func`, `shift`) |
| `flow/` | floorplan, pins, power grid, scan, clock tree and routing scripts of each level, in `parser_eco/` release 1.1's ECO stages on the routed top, in `spares/` with `LEVEL_spares/` release 1.2's spare-cell stages, and in `metal/` with `parser_metal/` release 1.3's metal-only fix |
| `eco/` | release 1.1's patch of the RTL, model and top bench, release 1.3's patch of the result aligner and model (counter 4), the bench patches and extra bench runs of releases 1.2 and 1.3, the checksums of the release 1.0, 1.1 and 1.2 databases that the later releases start from, and the margins of releases 1.1 and 1.2 that the next release is held to |
| `scripts/` | the project's own checks (floorplan and scan targets, flat timing, clock and SLVT figures, margins, spare cells), the metal-only fix's netlist edits and route splice, the design review figures, layout pictures and IR maps |
| `signoff/` | sign-off configuration and locked limits of each level (`parse_stage.toml` and `parser.toml` for release 1.0, `parser_eco.toml` for release 1.1's top, `parse_stage_spares.toml` and `parser_spares.toml` for release 1.2, `parser_metal.toml` for release 1.3's top), and `pending` |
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
make layout        # release 1.0 to GDS, release 1.1's ECO on its top, release 1.2's spares on both levels, release 1.3's metal-only fix on the top
make handoff       # the views and IR reports of release 1.2's tile and release 1.3's top in build/handoff
make signoff       # every check of the tile and the fixed top of release 1.3, the hand-off and its comparisons
make check-spares  # both levels' spare cells of release 1.2 against the plan; check-spares-metal the fixed top with its eight used spares
make check-unloaded  # the outputs that release 1.3's fix leaves without a load, against release 1.2's top
make review-tile   # per-cycle slack, table and rotator extent, congestion of the tile
make pictures      # layout pictures of both routed levels, their spares, release 1.1's ECO and release 1.3's fix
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
`git checkout 14833d6 && make signoff` for release 1.0.

`make handoff` puts the views of each level (`parse_stage` and `parser`) in
`build/handoff/LEVEL/`. The IR reports are those of the level's last sign-off
run in `build/signoff/` (`parse_stage_spares` and `parser_metal`), so the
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
| `LEVEL_func.sdc`, `LEVEL_shift.sdc` | the constraints of each mode, as sign-off reads them |
| `LEVEL_MODE_CORNER.sdc` | the same as plain commands at each corner, with the reference register named and its arrivals written in; the top's result outputs count as the interface specification defines their budget |
| `scan/` | the scan chain table, the cells of every chain in order, and a scan DEF |
| `parser_bumps.csv` | every bump and supply feed point of the top |
| `signoff/report.json`, `signoff/ir/` | the sign-off report and the voltage at every cell pin of each rail |

`make check-handoff` compares every port of both levels under the plain and
the committed constraints, the top's splitter ports (whose plain budgets count
as the interface specification defines them) with the flat-timing check, and
shows each hand-off check failing on a planted fault. `make signoff` runs it
on the views that it hands off, so it judged release 1.3's views in the run
above.

`build/` may be a link to a cache folder. A stage reruns when the content of
its inputs changes.

`make test` runs both models' tests and both levels' function checks (the
top's on release 1.3's RTL and benches) in one lane; synthesis, equivalence
and the layouts of releases 1.0 to 1.3 with the top's early, layout and
routed checks in a second; and once the tile is laid out, the tile's early,
layout and routed checks in a third. The layout checks include the frozen
check, routed equivalence, the floorplan check and the spare-cell checks, on
release 1.3's layouts. From a clean clone of commit `b2addb2` with an empty
HOME, `.ci/run` passed in 22.8 minutes on an otherwise idle machine, within
the requirements' aim of 30; the longest lane is the function checks' (21
minutes for the top's bench, coverage and mutants), the tile's ends after
about 19 and the top's layouts after about 14. From a clean clone of `798ca3a`,
with the unloaded-output check in the top's lane, it passed in 24.0 minutes on
an idle machine (22 minutes for the top's function checks).
