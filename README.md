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

![Top level floorplan: eight tiles in a row west to east, the west input strip and the south strip](doc/figures/parser_floorplan.png)

The picture is the top's floorplan from the first routed top run (record
`runs/004-top-first-route.rst`), at commit `5f8d082` of the layout scripts.

## Status

Not signed off. The RTL, both benches, the constraints and both levels through
detailed routing, GDS and the tile's views exist at full size. The tile passes
every sign-off check but the static IR drop on VDD; the top is routed, but no
complete sign-off run of the top has been made yet. `signoff/pending` lists
every known miss with its figure. RTL freeze has not been declared.

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock at SS, tile | 678 ps, 5% OCV, 20 ps setup uncertainty | setup +21.4 ps at SS, hold +8.0 ps at FF (sign-off, both modes) | `runs/006-tile-ir-hot-spots.rst`, tile 20 |
| core clock at SS, top | as above | routed from a clean checkout: setup -33.0 ps at SS (16 scan-input endpoints), hold -27.5 ps at SS and -16.2 ps at FF into the aligner (sign-off); flat timing of the earlier routed pair passes in both modes | sign-off `--only slack` on commit `0fa8053`; flat-timing check |
| splitter input and output delay | 441 ps outside | constrained from the mean clock arrival at the port registers; flat: +17.8 ps in, +16.9 ps out | flat-timing check |
| latency, tile input register to next | at most 5 cycles | 5 (tile bench) | sign-off bench, tile |
| latency, splitter input to result register | at most 45 cycles | 43 (top bench) | sign-off bench, top |
| throughput | 1.474 Gpps | 1.0 packet a cycle in the power-virus run, 1.475 Gpps | sign-off bench, top |
| outline | 2:1 | 486.864 x 243.432 um (2.000) | floorplan check on the placed top |
| channels between tiles | at most 12 um, plain | 6.05 um, no cell in them | floorplan check |
| tile starting utilization | 62% | 61.9% at the floorplan, scan flops counted | `runs/005-tile-closed.rst` |
| SLVT share | at most 32% of cells | tile 20.1%, whole block 19.2% | figures check |
| table entries | 8 to 48, nearest 300,000 placed cells | 36 entries, about 306,000 placed cells | `runs/001-trial-synthesis.rst` |
| static IR drop | 3% a rail at 1.25 x virus power: 0.4% tile, 2.0% top at virus power | tile 0.468% VDD (miss), 0.318% VSS at 28.1 mW; top not yet measured by sign-off | `runs/006-tile-ir-hot-spots.rst` |
| bench mutants | 26 of 30, 14 of 20 control | tile 30 / 20, top 29 / 20 | sign-off mutants |
| bench coverage | 90% lines and branches | 100% / 100% at both levels | sign-off coverage |
| scan | balanced chains per level and domain | tile 4 x 1,358 + 4 x 1,357 core, 220 ring; all 77 top chains shift | scan shift check |

Tile figures come from sign-off runs on the tile at commit `759356e`
(record 006); the top's from its first routed run (record 004) and the
project's flat-timing check, run on tile 17 with the top routed on its views, and the floorplan check on the latest placed top.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `tile/` the parse stage, `top/` the top, `common/` the reset block, ring node, clock-gate and synchronizer wrappers |
| `tb/` | the self-checking tile and top benches, and the scan and four-state benches |
| `model/` | the Python reference model, the protocol program and the case generators |
| `tests/cases/` | cases the model writes for the benches |
| `constraints/` | SDC for each level and mode (`func`, `shift`) |
| `flow/` | floorplan, pins, power grid, scan, clock tree and routing scripts of each level |
| `scripts/` | the project's own checks (floorplan and scan targets, flat timing) |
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
make handoff     # GDS, LEF, Liberty, netlists, SPEF and SDC in build/handoff
make signoff     # every check of both levels
make test        # the CI test command
```

`build/` may be a link to a cache folder. A stage reruns when the content of
its inputs changes.
