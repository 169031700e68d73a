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

Not signed off. The RTL, both benches, the constraints and both layouts through
detailed routing exist at full size; timing is not closed at either level, and
no complete sign-off run has been made yet. `signoff/pending` and
`tb/pending` list every known miss with its figure.

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock at SS | 678 ps | tile run 11: reg-to-reg -0.8 ps, ports -29 ps; top run 1: -20 ps on the splitter inputs | `runs/003`, `runs/004`; `5f8d082` |
| setup / hold uncertainty | 20 / 10 ps | in the constraints | `constraints/` |
| splitter input and output delay | 441 ps outside | constrained from the mean clock arrival at the port registers; -20 ps at the inputs in top run 1 | `runs/004` |
| latency, tile input register to next | at most 5 cycles | 5 (tile bench, measured) | tile bench, `7dabafc` |
| latency, splitter input to result register | at most 45 cycles | 43 (top bench, measured) | top bench, `7dabafc` |
| throughput | 1 packet a cycle, 1.474 Gpps | 1.0 packet a cycle in the power-virus run, so 1.475 Gpps | top bench, `7dabafc` |
| outline | 2:1 | 497.232 x 248.616 um (2.000) | `runs/004` |
| channels between tiles | at most 12 um, plain | 6.156 um, free of cells | `runs/004` |
| tile starting utilization | 62% | 62%, scan flops counted | `runs/003` |
| SLVT share | at most 32% of cells | tile 20%, top 24% of its own cells (flow counts) | `runs/003`, `runs/004` |
| table entries | 8 to 48, nearest 300,000 placed cells | 36 entries, about 306,000 placed cells estimated | `runs/001` |
| static IR drop at 1.25 x power-virus power | 3% a rail, split 0.4% tile and 2.0% top | not measured by sign-off yet; the flow's own estimate at the top 0.88% / 0.92% with tile power assumed | `runs/004` |
| bench mutants, tile | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 | sign-off `--only mutants` |
| bench coverage, tile | 90% lines and branches | 100% / 100% | sign-off `--only coverage` |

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
