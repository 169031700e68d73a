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

The picture is the routed top of top run 17 on the views of tile run 21,
drawn by `make pictures` from a clean checkout of commit `14833d6` (record
`runs/009-closure.rst`); `doc/figures/parse_stage_layout.png` shows the
routed tile of run 21. The floorplan picture of the first routed top is
`doc/figures/parser_floorplan.png` (record `runs/004-top-first-route.rst`).

## Status

Release 1.0 is the layout of commit `14833d6`: tile run 21 and top run 17.
`signoff run signoff/NAME.toml --release` gives SIGNOFF PASS at both levels
in a clean checkout of commit `8b396ce`, whose design and layout scripts are
those of `14833d6`, with nothing open (record `runs/010-release-1.0.rst`).
RTL freeze is declared at commit `5d22deb` (the plan, section RTL freeze).
Later RTL changes need a reason from a report, a review or a failing test.

Both levels are signed off. `make signoff` in a clean checkout of commit
`14833d6` rebuilt both levels and gave SIGNOFF PASS for the tile (27 checks)
and for the top (29 checks, both modes `func` and `shift`, with DRC, LVS, IR
and the check that the tile's own run passed on the same GDS). Every one of
the project's own checks passed in the same run: floorplan and scan targets,
scan shift through all chains, the four-state check, flat timing of both
levels together, and the clock and SLVT figures at SS, TT and FF.
`signoff/pending` is empty. The sign-off command times the top on the
tile's Liberty views, and the flat-timing check times both levels together.

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS, tile | 678 ps, 5% OCV, 20 ps setup uncertainty | setup +28.3 ps at SS, hold +8.8 ps at FF, both modes | sign-off, tile 21 |
| core clock at SS, top | as above | setup +6.9 ps at SS, hold +4.0 ps at FF, both modes, on the tile's views | sign-off, top 17 |
| flat timing, both levels | as above | register to register +14.5 ps setup at SS and +2.6 ps hold at FF; tile to tile at least +161.4 ps setup at SS and +31.8 ps hold at FF | flat-timing check, top 17 |
| splitter input and output delay | 441 ps outside, from the top register nearest the mean clock arrival at each corner | inputs +6.9 ps setup at SS and +5.8 ps hold at FF; outputs +54.0 ps setup at SS; the flat check reads the inputs within 0.1 ps | sign-off and flat-timing check, top 17 |
| clock step between neighbouring tiles | at most 30 ps, the tile's hold budget | 26.3 ps at SS, 22.2 ps at TT, 20.0 ps at FF | figures check, top 17 |
| latency, tile input register to next | at most 5 cycles | 5 | sign-off bench, tile |
| latency, splitter input to result register | at most 45 cycles | 43 | sign-off bench, top |
| throughput | 1.474 Gpps | 1.0 packet a cycle in the power-virus run, 1.475 Gpps | sign-off bench, top |
| outline | 2:1 | die 486.864 x 243.432 um (118,518 um2), tile 52.272 x 202.5 um | sign-off goals, top 17 and tile 21 |
| channels between tiles | at most 12 um, plain | 6.05 um, no cell in them | floorplan check, top 17 |
| tile starting utilization | 62% | 61.9% at the floorplan, scan flops counted; 69.1% routed | sign-off placement, tile 21 |
| SLVT share | at most 32% of cells | tile 18.2%, top 1.9%, whole block 17.3% | figures check, top 17 |
| table entries | 8 to 48, nearest 300,000 placed cells | 36 entries; 326,937 placed cells (8 x 38,760 in the tiles and 16,857 at the top, fill and tap cells left out) | routed DEFs, tile 21 and top 17 |
| static IR drop | 3% per rail at 1.25 times power-virus power; split as 0.4% tile and 2.0% top at virus power | tile 0.321% on each rail at 27.7 mW; top 0.849% VDD and 0.703% VSS at 236.9 mW; both levels at 1.25 times 1.46% VDD and 1.28% VSS | sign-off, tile 21 and top 17 |
| bench mutants | 85% of all, 70% of control | tile 30 of 30 and 20 of 20, top 29 of 30 and 20 of 20 | sign-off mutants |
| bench coverage | 90% lines and branches | 100% and 100% at both levels | sign-off coverage |
| scan | balanced chains per level and domain | tile 4 x 1,358 + 4 x 1,357 core, 220 ring; top 1,099 + 3 x 1,098 core, 152 ring; all 77 chains shift | scan shift check, top 17 |

Figures come from tile run 21 and top run 17, both rebuilt and signed off by
`make signoff` from a clean checkout of commit `14833d6` (records
`runs/009-closure.rst`, and `runs/008-tile-ir-hand-over.rst` for the IR
maps). The IR maps of both levels are in `doc/figures`
(`tile_ir_handover_*.png`, `parser_ir_*.png`), drawn from those sign-off runs'
voltage files by `scripts/ir_map.py`.

Weaknesses that stay, each in its record: the top's hold margin is 4.0 ps at
sign-off and 2.6 ps in flat timing (tile 0's results into the aligner); the
splitter inputs have 6.9 ps of setup at SS; the flat check reads the result
outputs about 30 ps below sign-off for a reason not found; the 8 ps hold
margin of the top's register paths is measured, not derived; and the
design review's congestion map comes from OpenROAD's global route, not the
router's own, which ends with 154 tracks over capacity.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `tile/` the parse stage, `top/` the top, `common/` the reset block, ring node, clock-gate and synchronizer wrappers |
| `tb/` | the self-checking tile and top benches, and the scan and four-state benches |
| `model/` | the Python reference model, the protocol program and the case generators |
| `tests/cases/` | cases the model writes for the benches |
| `constraints/` | SDC for each level and mode (`func`, `shift`) |
| `flow/` | floorplan, pins, power grid, scan, clock tree and routing scripts of each level |
| `scripts/` | the project's own checks (floorplan and scan targets, flat timing, clock and SLVT figures), the design review figures, layout pictures and IR maps |
| `signoff/` | sign-off configuration and locked limits of each level, and `pending` |
| `doc/` | the plan, the interface specification, integration notes and the design review |
| `runs/` | the table of runs and a record of each decisive run |
| `tools/` | everything that names the team's synthesis, place-and-route, simulation and equivalence tools; see `tools/README.rst` |

## Building

The project needs the OpenROAD flow scripts with the ASAP7 platform
(`$FLOW_HOME`), OpenROAD, Verilator, Python 3 with pytest, the team's tools
listed in `tools/README.rst`, and the machine's `signoff` command, which is
the project's sign-off.

```
make synth       # both levels
make layout      # tile, then top, to GDS and the tile's views
make handoff     # the views and IR reports of both levels in build/handoff
make signoff     # every check of both levels, then the hand-off
make review-tile # per-cycle slack, table and rotator extent, congestion of the tile
make pictures    # layout pictures of both routed levels
make test        # the CI test command
```

`make handoff` puts the views of each level (`parse_stage` and `parser`) in
`build/handoff/LEVEL/`. The IR reports are those of the level's last sign-off
run in `build/signoff/LEVEL/`, so the hand-off fails when that run is missing
or judged another GDS, and `make signoff` writes the hand-off as its last
step. `build/handoff/MANIFEST.tsv` gives the size and SHA-256 of every file,
the commit of the checkout, and the run that made the file: the layout with
the commit it started from, or the sign-off run with its verdict.

| file | contents |
|---|---|
| `LEVEL.gds`, `LEVEL.odb` | the layout and the routed database |
| `LEVEL.lef` | the abstract |
| `LEVEL_slow.lib`, `LEVEL_typ.lib`, `LEVEL_fast.lib` | timing models at SS, TT and FF |
| `LEVEL.v`, `LEVEL.spef` | the routed netlist with scan, and its parasitics |
| `LEVEL_func.sdc`, `LEVEL_shift.sdc` | the constraints of each mode |
| `signoff/report.json` | the sign-off report, with the static drop of each rail |
| `signoff/ir/VDD.voltage.csv`, `VSS.voltage.csv` | the voltage at every cell pin of each rail |

`build/` may be a link to a cache folder. A stage reruns when the content of
its inputs changes.

`make test` runs the model tests and both levels' function checks beside
synthesis, equivalence and both layouts, then the early and layout checks of
sign-off, routed equivalence and the floorplan check. From a clean clone of
commit `cc87148` with an empty HOME, `.ci/run` passed in 33 minutes while the
top's release sign-off ran on the same machine.
