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

The picture is the routed top of release 1.1 (top run 19, the ECO on top run
17) on the views of tile run 21, drawn by `make pictures` from the clean checkout of commit `8c0bff7` that
ran `make signoff` for release 1.1;
`doc/figures/parse_stage_layout.png` shows the routed tile of run 21 and
`doc/figures/parser_eco_region.png` the ECO's 170 cells among the counters
(record `runs/011-release-1.1-eco.rst`). The floorplan picture of the first
routed top is `doc/figures/parser_floorplan.png` (record
`runs/004-top-first-route.rst`).

## Status

Release 1.1 is the layout of commit `8c0bff7`: tile run 21, unchanged from
release 1.0, and top run 19, an ECO on release 1.0's routed top run 17 that
makes the six exception counters saturate at 2^48 - 1 instead of wrapping
(interface specification, section Exception counters; record
`runs/011-release-1.1-eco.rst`). `make signoff` from a clean checkout of
`8c0bff7` rebuilt release 1.0 from its frozen files, applied the ECO and gave
SIGNOFF PASS for the tile (27 checks) and the ECO top (30 checks, `frozen`
and `equiv` against the resynthesized RTL included), and every one of the
project's own checks passed: floorplan and scan targets, scan shift through
all 77 chains, the four-state check, flat timing of both levels together, and
the clock and SLVT figures at SS, TT and FF. `runs/signoff.csv` was recorded
from that run in commit `2a34006`, and `signoff/pending` is empty.
`signoff run signoff/NAME.toml --release` then gave SIGNOFF PASS for the
tile (28 checks) and the ECO top (31 checks, the record included) in a clean checkout of
`2a34006`, with nothing open, so release 1.1 is signed off.

The ECO added 170 cells, removed 6, swapped 2 count flops from RVT to LVT,
moved no start cell and routed 468 nets again; no floorplan, placement, clock
tree or full routing stage ran again. Release 1.0 (commit `14833d6`, tag
`v1.0`, record `runs/010-release-1.0.rst`) stays buildable from its own
commit. RTL freeze is declared at commit `5d22deb`, and release 1.1's change
after it is the specification's (the plan, section RTL freeze).

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS, tile | 678 ps, 5% OCV, 20 ps setup uncertainty | setup +28.3 ps at SS, hold +8.8 ps at FF, both modes | sign-off, tile 21 |
| core clock at SS, top | as above | setup +6.9 ps at SS, hold +4.0 ps at FF (4.005, 0.004 ps below 1.0), both modes, on the tile's views | sign-off, top 19 |
| flat timing, both levels | as above | register to register +11.5 ps setup at SS and +2.6 ps hold at FF | flat-timing check, top 19 |
| splitter input and output delay | 441 ps outside, from the top register nearest the mean clock arrival at each corner | inputs +6.9 ps setup at SS and +5.9 ps hold at FF; outputs +1.2 ps setup at SS counted from the reference's early arrival as the specification defines it, +55.5 ps as sign-off counts it | flat-timing check and sign-off, top 19 |
| clock step between neighbouring tiles | at most 30 ps, the tile's hold budget | 26.3 ps at SS, 22.2 ps at TT, 20.0 ps at FF (clock tree of release 1.0, unchanged) | figures check, top 17 |
| latency, tile input register to next | at most 5 cycles | 5 | sign-off bench, tile |
| latency, splitter input to result register | at most 45 cycles | 43 | sign-off bench, top |
| throughput | 1.474 Gpps | 1.0 packet a cycle in the power-virus run, 1.475 Gpps | sign-off bench, top |
| outline | 2:1 | die 486.864 x 243.432 um (118,518 um2), tile 52.272 x 202.5 um | sign-off goals, top 19 and tile 21 |
| channels between tiles | at most 12 um, plain | 6.05 um, no cell in them | floorplan check |
| tile starting utilization | 62% | 61.9% at the floorplan, scan flops counted; 69.1% routed | sign-off placement, tile 21 |
| SLVT share | at most 32% of cells | tile 18.2%, top 2.2%, whole block 17.3% | figures check, top 19 |
| table entries | 8 to 48, nearest 300,000 placed cells | 36 entries; 327,101 placed cells (8 x 38,760 in the tiles and 17,021 at the top, fill and tap cells left out) | level figures, tile 21 and top 19 |
| static IR drop | 3% per rail at 1.25 times power-virus power; split as 0.4% tile and 2.0% top at virus power | tile 0.321% on each rail at 27.7 mW; top 0.849% VDD and 0.703% VSS at 236.9 mW; both levels at 1.25 times 1.46% VDD and 1.28% VSS | sign-off, tile 21 and top 19 |
| ECO size | its own targets | 170 added, 6 removed, 2 resized, 0 moved, 511 nets rerouted | sign-off frozen and goals, top 19 |
| bench mutants | 85% of all, 70% of control | tile 30 of 30 and 20 of 20, top 29 of 30 and 20 of 20 | sign-off mutants |
| bench coverage | 90% lines and branches | 100% and 100% at both levels | sign-off coverage |
| scan | balanced chains per level and domain | tile 4 x 1,358 + 4 x 1,357 core, 220 ring; top 1,099 + 3 x 1,098 core, 152 ring; all 77 chains shift in release 1.0's order | scan shift check, top 19 |

Figures come from tile run 21 and top run 19 in the `make signoff` run from
the clean checkout of `8c0bff7`, but the tile step, which comes from release
1.0's unchanged clock tree (record `runs/009-closure.rst`). The IR maps in
`doc/figures` (`tile_ir_handover_*.png`, `parser_ir_*.png`) are release 1.0's;
release 1.1's drop is the same to 0.001% on both rails.

Weaknesses that stay, each in its record: the result outputs keep only
+1.2 ps of setup at SS as the interface specification defines their budget,
where sign-off, which counts from the reference's late arrival, shows
+55.5 ps; the top's hold margin is 4.0 ps at sign-off and 2.6 ps in flat
timing (tile 0's results into the aligner); the splitter inputs have 6.9 ps
of setup at SS; the 8 ps hold margin of the top's register paths is
measured, not derived; the sign-off command's mutants drawn with another seed
(`--seed 1`) leave 7 survivors in tile and ring-node logic at both releases,
and only the default draw is judged; the four-state check does not touch the
counters; the plain hand-off SDCs were compared port by port with the
committed ones on release 1.0's views only, and no pattern generator has read
the scan tables; and the design review's congestion map comes from OpenROAD's
global route, not the router's own.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `tile/` the parse stage, `top/` the top, `common/` the reset block, ring node, clock-gate and synchronizer wrappers |
| `tb/` | the self-checking tile and top benches, and the scan and four-state benches |
| `model/` | the Python reference model, the protocol program and the case generators |
| `tests/cases/` | cases the model writes for the benches |
| `constraints/` | SDC for each level and mode (`func`, `shift`) |
| `flow/` | floorplan, pins, power grid, scan, clock tree and routing scripts of each level, and in `parser_eco/` the ECO's stages on the routed top |
| `eco/` | the ECO of release 1.1: the patch of the RTL, model and top bench, and the checksums of release 1.0's databases that it starts from |
| `scripts/` | the project's own checks (floorplan and scan targets, flat timing, clock and SLVT figures), the design review figures, layout pictures and IR maps |
| `signoff/` | sign-off configuration and locked limits of each level (`parser.toml` for release 1.0's top, `parser_eco.toml` for release 1.1's), and `pending` |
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
make layout        # tile and top of release 1.0 to GDS, then the ECO of release 1.1 on the routed top
make handoff       # the views and IR reports of the tile and the 1.1 top in build/handoff
make signoff       # every check of the tile and the 1.1 top, then the hand-off
make review-tile   # per-cycle slack, table and rotator extent, congestion of the tile
make pictures      # layout pictures of both routed levels and of the ECO's region
make test          # the CI test command
```

The RTL, benches, model and layout scripts of release 1.0 are frozen, so
`make layout-top` rebuilds release 1.0's routed top exactly. The ECO
(`make layout-eco`, part of `make layout`) applies the patches under `eco/` to
a copy of the RTL, benches and model in `build/eco/src`, synthesizes it, checks
that the start is release 1.0's own databases by their checksums
(`eco/release-1.0.sha256`), and runs the stages of `flow/parser_eco/` on that
routed top. Release 1.0 alone is built and signed off from its own commit:
`git checkout v1.0 && make signoff` (commit `14833d6`, sign-off configuration
`signoff/parser.toml`).

`make handoff` puts the views of each level (`parse_stage` and `parser`) in
`build/handoff/LEVEL/`. The IR reports are those of the level's last sign-off
run in `build/signoff/` (`parse_stage`, and `parser_eco` for the top), so the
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
| `LEVEL_MODE_CORNER.sdc` | the same as plain commands at each corner, with the reference register named and its arrivals written in |
| `scan/` | the scan chain table, the cells of every chain in order, and a scan DEF |
| `parser_bumps.csv` | every bump and supply feed point of the top |
| `signoff/report.json`, `signoff/ir/` | the sign-off report and the voltage at every cell pin of each rail |

`make check-handoff-sdc` times every port of both levels with the committed
and the plain constraints and compares them, and `make check-handoff-fault`
shows each hand-off check failing on a planted fault. Neither is part of
`make signoff`.

`build/` may be a link to a cache folder. A stage reruns when the content of
its inputs changes.

`make test` runs both models' tests and both levels' function checks (the
top's on the patched RTL and bench) beside synthesis, equivalence, both
layouts and the ECO, then the early and layout checks of sign-off with the
frozen check, routed equivalence and the floorplan check. From a clean clone of
commit `2a34006` with an empty HOME, `.ci/run` passed in 34 minutes while the
top's release sign-off ran on five cores of the same machine; it was not
timed on an idle machine.
