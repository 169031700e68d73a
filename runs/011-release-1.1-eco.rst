Release 1.1: saturating counters as an ECO
==========================================

Release 1.1 changes one thing in the function: the six exception counters
saturate at 2\ :sup:`48` - 1 instead of wrapping (interface specification,
section Exception counters). Release 1.0 was signed off and handed over, so
the change was made as an ECO on its routed top, top run 17, and the result is
top run 19. The tile does not change. Its views of tile run 21 stand, and the
top's ``levels`` check passes on them.

Specification, model and bench
------------------------------

The specification came first, then the model and the top bench, written
from it without the RTL. The model's counters stop at 2\ :sup:`48` - 1, and
twelve new model tests cover each counter and class past the limit, two
counters saturating at one edge, presets of one or both words after
saturation, a read at the saturating edge and a reset of saturated counters.
The model also had to accept counter writes, which it had answered as a bad
address although the specification lets the host write them.

The top bench's ``counters`` test keeps every earlier check and holds the
counters to 2\ :sup:`48` - 1. Its new steps preset the counters to
2\ :sup:`48` - 3 through the low and high words, run packets of every counted
kind past the limit and check the held value through both words and the
snapshot. They preset one or both words after saturation and check that the
counter counts again, saturate two counters at one edge, and read a counter
one edge before, at and after the edge at which it saturates. The bench also
had a race in its drain wait, in which a packet pushed alone could be counted
after the wait had returned. It now waits while ``win_valid`` is high too.

On the 1.0 RTL the new steps fail (seed 3, every error printed)::

    16737.136 ns: counter saturation at 2^48 - 1
    ERROR at 17429.136 ns: counter 0 reads 00000000008b, expected 0000ffffffffffff to 0000ffffffffffff
    27545.136 ns: two counters saturate at the same edge
    ERROR at 28683.136 ns: FETCH hop 0 (address field 00000010) returned 0000001e, expected ffffffff
    29813.136 ns: reads at the saturating edge, counter 0
    ERROR at 32013.136 ns: counter 0 read 000000000002 some edges after it saturated
    BENCH FAIL

134 errors in all, and every new step fails. On the 1.1 RTL all ten top runs
print BENCH PASS, and ``counters`` passes for seeds 1 to 30 and clock periods
of 0.5 to 2.0 ns. The read at the saturating edge returns 2\ :sup:`48` - 2 and
the next read 2\ :sup:`48` - 1, as the specification says.

.. list-table::
   :header-rows: 1

   * - function check
     - 1.0 RTL, 1.0 bench
     - 1.1 RTL, 1.1 bench
   * - line and branch coverage
     - 100% (416 of 416), 100% (151 of 151)
     - 100% (416 of 416), 100% (151 of 151)
   * - mutants, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - mutants drawn with seed 1
     - 23 of 30, fails
     - 23 of 30, fails, the same 7 survivors
   * - lost-reset mutants of the clock gates
     - 3 of 3
     - 3 of 3
   * - four-state check of the top
     - 3 passed
     - 3 passed

The three mutants of the new logic that sign-off drew (the saturation
detection of counter 5, stuck at 0, and the enable inverted) were caught by
``counters`` and ``traffic``. The survivor of the default draw is in a
tile's ``end_gaps`` and was there at 1.0. The seven survivors of the seed 1
draw are in tile and ring node logic, the same on both releases, and are
listed as a weakness in the README. The four-state check's bench never reads
or writes a counter, so it says nothing about saturation.

RTL and patch
-------------

In the RTL a counter's clock gate no longer opens on an increment once every
bit is set, so the counter holds, while a write, a load and the core reset
still open it. The change is a patch under ``eco/``, with the model and bench
changes, that make applies to a copy of the RTL. Synthesis of the patched RTL
gave 10,510 cells against 10,564 for release 1.0's, and the checker proves it
equal to the patched RTL.

Synthesis also restructured cones whose function did not change: of the
registers, clock gates, tile pins and outputs, 418 had a different cone
structure, mostly the counters' incrementers and the ring node's read data.
Only the six count gates' enables changed in function, so ``scripts/eco_patch.py``
copies only their fan-in cones into the routed netlist of top run 17. Gates
of a new cone that exist in the routed netlist with the same cone are reused
(13), the rest are copied with the prefix ``eco_`` (170), and the old enable
gates, which then drive nothing, are removed (6). Equivalence of the whole
patched netlist with the resynthesized one covers the other 412 endpoints.

.. list-table::
   :header-rows: 1

   * - cells of the patch
     - count
   * - added, ``eco_*``: 53 OR2, 44 OR4, 18 OR3, 12 OR5, 13 inverters, 15 AND, 9 AO, 6 NAND and NOR
     - 170 (103 LVT, 67 SLVT)
   * - removed, the six ``u_count_gate._02_`` enable gates
     - 6
   * - reused from the routed top
     - 13
   * - resized by the repair, ``count[2]`` of counters 4 and 5, RVT to LVT
     - 2

The router's own netlist update was tried first. Given the routed netlist
with the copied cones, it changed only those cones (28 cells added, 6
removed), but it found a saturated counter through the increment's carry
chain, and the count gates' enables then missed setup by 103.6 ps at SS.
Given the resynthesized netlist alone, it turned every scan flop back into a
plain flop. The patch is therefore made by our own database edits, which keep
the cones as synthesis built them, as OR trees over the count bits.

Layout stages
-------------

Each stage saves its database under the flow's variant ``eco``. No floorplan,
placement, clock tree or full routing stage ran again.

- Patch: the start is release 1.0's routed top, rebuilt from the frozen files
  and held to the checksums of release 1.0's runs; the fillers are taken out
  and the edits applied.
- Place: the 170 new cells start at the mean of their pins and are legalized
  with every other cell locked (66 um of displacement in all, 0.4 um a cell on
  average and 2.1 um at most).
  They stand in four clusters among the counters, within 26.9 x 30.8 um at
  x = 82.4 um, y = 3.0 um.
- Route: incremental global route, then detailed route of the 468 nets that
  gained or lost a pin, whole. The router ended with 0 violations.
- Repair: the patch's paths, timed on the stage's own extraction, had 7.6 ps
  of setup at SS against 10 ps aimed at and 14.9 ps of hold at FF. The
  counters' incrementers lost the slack, because the new cones load every
  count bit. Only the new cells and the drivers of the patch's nets could
  change, by size or threshold voltage, and two count flops went from RVT to
  LVT (the repair also swapped one new cell), which brought the patch's
  setup to 10.0 ps. Their nets were routed again, with 0 violations.
- Fill: 73,814 of the 74,027 fillers went back in their old places, 213 under
  new cells were dropped, and 383 new fillers filled the gaps.
- Final: the flow's report, extraction and GDS merge, and the top's views.

.. image:: ../doc/figures/parser_eco_region.png
   :alt: The 170 cells of the patch highlighted among the counters' cells, wires and fill hidden

The picture shows the patch's cells in green among the counters' cells, drawn
by ``make pictures`` from the DEF of top run 19.

Sign-off
--------

``make signoff`` from a clean checkout of ``8c0bff7`` rebuilt release 1.0's
tile and top from the frozen files, found them equal to the checksums of
release 1.0's runs, applied the ECO, and ran the whole sign-off of the tile
and of the ECO top with ``--record``, then the project's own checks and the
hand-off (82 minutes)::

    SIGNOFF PASS parse_stage: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    PASS  frozen       8 of 8 items passed, 63 s
    PASS  equiv        6 of 6 items passed, 68 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS parser_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    flat timing: 0 of 4 runs failed
    build/handoff/MANIFEST.tsv: 45 files of parse_stage, parser at 8c0bff7-dirty

``frozen`` compares the ECO top with release 1.0's routed top (the DEF of top
run 17). Ports, pin shapes, pin order, outline and clock tree are unchanged,
and the netlist and placement differ only where ``except`` names the patch:
the ``eco*`` cells and fillers, the six count gates whose enable moved to the
new cones, the six enable gates removed, and the two count flops swapped to
LVT. Its figures are cells_added 170, cells_removed 6, cells_resized 2,
cells_moved 0 and nets_rerouted 511 (the 468 of the patch and the resized
flops' nets, with the nets that the router moved to make way). ``equiv``
proves the ECO's routed netlist equal to the resynthesized netlist of the
patched RTL, and the checker proves it equal to the patched RTL as well
(``make eqcheck-routed-eco``). The own checks were the floorplan and scan
targets (9 and 7 items, the top's on release 1.0's placement, which
``frozen`` shows unchanged outside the patch), scan shift through all 77
chains of the ECO netlist in their old order, the four-state check on the
patched RTL, flat timing in both modes at SS and FF, and the clock and SLVT
figures at SS, TT and FF. The manifest names the checkout as dirty because
``--record`` had just rewritten ``runs/signoff.csv``.

Before and after
----------------

Sign-off figures are those of the tile and top sign-off runs, flat-timing
figures those of the project's check on sign-off's parasitics. Release 1.0's
are from its release run, 1.1's from the ``make signoff`` run above.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (top run 17)
     - release 1.1 (top run 19)
   * - setup at SS, ``func`` and ``shift``, sign-off
     - +6.885 ps, +4,402.2 ps
     - +6.892 ps, +4,402.2 ps
   * - hold at FF, both modes, sign-off
     - +4.009 ps
     - +4.005 ps
   * - worst setup path at SS, sign-off
     - ``win_data[494]`` into the splitter input register
     - the same
   * - result outputs, sign-off: setup at SS, hold at FF
     - +55.5 ps, +36.3 ps
     - +55.5 ps, +36.3 ps
   * - flat, register to register: setup at SS, hold at FF
     - +14.5 ps, +2.6 ps
     - +11.5 ps, +2.6 ps
   * - flat, splitter inputs ``win_data``: setup at SS, hold at FF
     - +6.9 ps, +5.9 ps
     - +6.9 ps, +5.9 ps
   * - flat, result outputs: setup at SS, hold at FF
     - +1.3 ps, +7.7 ps
     - +1.2 ps, +7.7 ps
   * - flat, shift mode: hold at FF, core scan inputs and outputs
     - +4.8 ps, +4.4 ps
     - +4.8 ps, +4.4 ps
   * - router DRC violations
     - 0
     - 0 after the patch's route and after the repair's
   * - global-route overflow
     - 5 tracks on 5 edges at the end of the full global route
     - no overflow reported by the incremental route
   * - placed cells of the top, of the whole block
     - 16,857, 326,937
     - 17,021, 327,101
   * - SLVT share of the top, of the whole block
     - 1.9%, 17.3%
     - 2.2%, 17.3%
   * - power at the power-virus workload (tiles)
     - 236.90 mW (221.74)
     - 236.91 mW (221.74)
   * - drop on VDD, on VSS
     - 0.849%, 0.703%
     - 0.849%, 0.703%

The flat check's result-output figures count from the reference's early
arrival with no pessimism removal, as the interface specification defines
the budget (see below), and both columns were timed that way.

Two margins are thinner than release 1.0's. The top's hold at FF lost
0.004 ps (+4.009 to +4.005 ps, tile 0's result into the aligner's delay line,
far from the patch): the router moved neighbouring wires while it routed the
patch's 468 nets, and the extraction changed by that much. The flat result
outputs lost 0.1 ps at SS for the same reason. The flat register paths lost
3.0 ps of setup at SS, on the counters' incrementers whose count bits now
also drive the new cones (``count[2]`` to ``count[31]`` of counter 5, +14.5 to
+11.5 ps), and that path is not the top's worst. Flat hold stays at +2.6 ps.

Flat timing and sign-off
------------------------

Run record Closure of both levels left open why the flat check read the
result outputs about 30 ps below sign-off at SS. The two path reports of
``res_meta[9]`` agree within 0.05 ps on the launch clock, the data path
(181.4 ps), the 6.03 fF load, the derates and the parasitics. They differ
only in how the output delay counts from the reference register. Sign-off's
timer takes the reference's clock on the data's side, so output setup counts
from its late arrival (434.2 ps at SS) and output hold from its early one,
without pessimism removal. The flat check's timer took the early arrival for
setup, as the interface specification defines the budget, but then removed
23.3 ps of pessimism for the trunk that the reference shares with the result
register. The gap was 54.3 - 23.3 = 30.9 ps on all 193 result outputs. The
splitter inputs agree because both timers put the reference on the launch
side.

The pessimism removal was wrong: the splitter's registers do not share the
block's trunk. The flat check now times the port groups without it and keeps
it on register paths. The result outputs then read +1.3 ps of setup at SS on
release 1.0 (+1.2 ps on 1.1), against sign-off's +55.5 ps, and the remaining
54.3 ps is exactly the late-against-early arrival of the reference. The
integration notes say that the splitter must not count on sign-off's figure.

Hand-off
--------

The hand-off now holds, at each level, plain SDC of both modes at SS, TT and
FF with the reference register of each clock and its arrivals from
sign-off's parasitics written in, read back cleanly in a timer without the
sign-off procedure; the scan chain tables, the cells of every chain in order
and a scan DEF, traced through the routed netlists (9 chains at the tile, 77
at the top); and the top's map of 50 bumps and 572 feed points. On release 1.0's views,
every port's setup and hold slack with the plain constraints agreed with that
under the committed ones within 0.001 ps at SS and FF in both modes, at both
levels (``make check-handoff-sdc``). That comparison was not repeated on
release 1.1's views.

Release runs
------------

``signoff run signoff/NAME.toml --release`` ran for each level, tile first,
in a clean checkout of ``2a34006``, whose layouts are those of ``8c0bff7``,
with five cores each::

    SIGNOFF PASS parse_stage: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS parser_eco: 31 passed; not applicable: antenna, rebuilt, faults

The record check passed at both levels, so the release runs' figures lie
within 2% of those that ``make signoff`` recorded. CI, ``.ci/run`` from a
clean clone of ``2a34006`` with an empty HOME, passed in 34 minutes beside
the top's release run.

Not run, and why
----------------

- ``make check-handoff-sdc`` and ``make check-handoff-fault`` are not part of
  ``make signoff`` and ran only on release 1.0's views.
- No tool that generates test patterns read the scan tables or the scan DEF.
- The four-state check's bench does not touch the counters.
- The lost-reset mutants are not part of ``make signoff``; they ran once on
  the patched RTL (3 of 3 caught).
- The global-route overflow of the ECO is the incremental route's, which
  reports none, and no congestion map was drawn for it.
