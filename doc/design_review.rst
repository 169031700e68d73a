Design review
=============

The plan was reviewed against the block's requirements before design work began.
The review worked concrete cases through it (area and pins against the floorplan,
timing budgets across the level boundaries and corners, the clock and power
plans, and the design's own hazards), recomputed its budgets, and kept only the
faults that it could show with a failing case. Each fault below was fixed in the
plan, apart from row 14, which gives the reason for keeping the design as it
was, and row 7, whose table column was tried and dropped. Rows 15 to 17 come from the
same review of later changes to the ring protocol, the splitter port budgets
and the tile's outputs. Rows 18 to 21 come from the review of the plan for
release 1.2, the spare cells and the hand-off's port budgets. The same review
found that the plan's first target for that release, a cut in power by cell
swaps, could not be met, because leakage at the typical corner is about 0.35%
of the tile's power, so that job was dropped for the spare cells. Rows 26 to
31 come from the review of the plan for release 2.0, the 1.55 GHz speed
grade. Rows 32 to 40 come from the review of the plan for release 2.1, the
speed grade with its power recovered, and row 41 from that release's layouts,
where the fault first showed.

The last column names the bench runs, the model tests and the layout runs that
cover each row. A bench run is named by its test (seeds in brackets), and a
layout run by its run record.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - 
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - Cycle 3 held the hit select, the length-field select and the length arithmetic, about 1,100 to 1,300 ps at the slow corner against about 590 ps available, while cycle 5 carried only a channel wire.
     - serious
     - The pipeline was cut again. Cycle 3 selects the fields and the length byte, using a one-hot byte position held in each entry, cycle 4 does the arithmetic, and cycle 5 runs the rotator through ``out_*`` into the next R0. The tile's port budgets split cycle 5.
     - Tile bench, stage latency 5 in every run. Routed tile of run 11, register to register within 1 ps at the slow corner (run record Routed tile: the stage input budget). Worst path per cycle of the routed tile of run 21 at SS, every cycle met, the least +28.2 ps from ``in_*`` to R0 and +56.8 ps in cycle 3 (run record Both levels through sign-off).
   * - 2
     - GRE's length is 4 x (1 + C + K + S), a count of flag bits that the shift-and-mask form cannot express. As fixed entries GRE needs six per payload type, which pushes a stage past 48 entries.
     - serious
     - A second length form, ``base + (popcount(field & field_mask) << scale)``.
     - Tile bench ``gre``, all eight C, K and S patterns for three payload types in three entries. Tile bench ``program``, the protocol program in 36 entries, and the model test that refuses a tile too small for it.
   * - 3
     - With one clock gate per entry, value, mask and result fields change on one edge, so a packet that matched the old entry read the new result fields (IPv4 parsed as IPv6). A core reset between the two writes could also tear an entry.
     - serious
     - Two gates per entry. The result gate's enable is the match gate's delayed by a flop that the core reset does not clear, and the staging words stay stable until the acknowledge.
     - Tile bench ``commit`` and ``commit_reset``. The routed tile's tree has 72 clock-gate branches, 2 x 36 (run record Routed tile: the stage input budget).
   * - 4
     - A reset of one domain alone left the other side's toggle flops set. The core domain saw a toggle and replayed the last held write, so an entry cleared by the ring reset came back valid.
     - serious
     - While a domain sees the other domain's reset, it clears its own side of every handshake.
     - Tile bench ``resets``. Top bench ``commit_reset`` and ``resets`` (6, 7).
   * - 5
     - Synchronous resets behind closed clock gates never act. An idle core reset left the counters as they were, and a ring reset left entries valid.
     - serious
     - Each gate is enabled while the reset that clears its registers is asserted. The core reset never opens an entry's gates or a counter snapshot's: a snapshot keeps through ``rst_n`` the high word that the last low-word read took, so that a read split by a core reset returns one value, and only the ring reset as the core domain sees it clears it.
     - Top bench ``counters``, counters read 0 and snapshots keep their high words after an idle core reset. The counter split check (``make check-counter-split``), a low-word read, an idle ``rst_n`` pulse and a high-word read, which fails on release 1.3's RTL. Tile bench ``entries`` and ``resets``, entries miss after a ring reset. Sign-off's gate-level runs from random and all-ones starts at both levels. The three lost-reset mutants of ``make check-reset-mutants`` are all caught, after the same benches pass on the unmodified RTL. Without the ring reset in the match gates' enable, tile benches ``entries`` and ``resets`` fail, without the core reset in the counter gates' enable, top bench ``counters`` (3) fails, and without the ring reset in the snapshot gates' enable only the counter split check's bench fails, since the top bench reads a low word ahead of every high word. The mutants run on the RTL with every patch of ``eco/``. No reset clears the registers behind the result gates, so they have no mutant.
   * - 6
     - The IR limit was split as 1.0% in the tile and 1.4% at the top. At about 20 mA per VDD bump the top alone needs about 2% even with a strong mesh, while a tile's own drop is a few tenths of a percent.
     - serious
     - Split as 0.4% in the tile and 2.0% at the top, 2.4% in all at workload power, which is 3% at 1.25 times. The top grid is sized for the bump current from the start, and the limits were changed to match.
     - Sign-off IR of tile run 21, 0.321% on each rail against 0.4%, and of top run 17, 0.849% on VDD and 0.703% on VSS against 2.0%, 1.46% and 1.28% for both levels at 1.25 times the power (run record Tile IR drop: hand-over).
   * - 7
     - The table and match logic, about 40% of the tile, cannot sit beside bytes 0 to 31. Spread over the tile, the cycle 2 broadcast of the lookahead fails with LVT cells.
     - moderate
     - R1's copies of the lookahead are kept. The table column was not taken. Fenced as a placement region, it stretched the rotator over the tile's height and overloaded M3 and M5, so it was dropped for free placement (run record Tile placement: table column and rotator band against free placement).
     - R1 to R2 slack of the routed tile of run 21, +68.3 ps at SS, with the table's registers in the south 41% of the core and the rotator's cells at y = 117 to 181 um (run record Both levels through sign-off).
   * - 8
     - The 128-bit vector has no room for stage valid bits, so a short packet after a long tunnel showed stale headers in its empty slots.
     - moderate
     - Header type 0 means no header, and a stage's result is all zeros when it found none.
     - Top bench ``traffic`` (1, 2), deep tunnels each followed by a short packet. Tile bench ``lengths``, header type 0. The four-state check of the routed top, with no unknown bit in ``res_valid``, ``res_vector`` or ``ring_out_ctl`` after reset.
   * - 9
     - 32-bit counters wrap every 2.9 s at 1.475 Gpps.
     - moderate
     - 48-bit counters, read through a snapshot taken with the low word. The counters are writable, so a test can preset them. From release 1.1 a counter saturates at 2\ :sup:`48` - 1 instead of wrapping, so a read never shows a small count after a flood.
     - Top bench ``counters``, reads in cycles that count, a counter preset just below 2\ :sup:`32` with both words read across the carry, and, for release 1.1, counters preset near the top and held at 2\ :sup:`48` - 1 by every counted kind of packet (run record Release 1.1: saturating counters as an ECO).
   * - 10
     - A second command to a node with a transfer outstanding had no outcome, and the obvious design returned another register's data.
     - moderate
     - Busy status, with the command not executed and the held state unchanged. The interface specification gives the spacing at which busy cannot occur.
     - Top bench ``ring``, two commands to one node closer than the safe spacing, at random phase. Tile bench ``ring``.
   * - 11
     - A write posted just after ``rst_n`` falls was accepted, then abandoned when the node saw the reset, with no status.
     - moderate
     - A sticky error on abandon, which the next FETCH reports.
     - Top bench ``commit_reset``, each reset falling in each ring cycle around a COMMIT. Tile bench ``commit_reset`` and ``ring``.
   * - 12
     - Stitching by placement can end a chain on a synchronizer's first stage, which fails the sign-off crossings check.
     - moderate
     - Synchronizer stages are stitched in order, and no chain ends on any stage but the last.
     - Crossings check of tile run 21 and top runs 7 and 17, and the floorplan and scan check, which finds no chain ending on a synchronizer's first stage (run record Both levels through sign-off).
   * - 13
     - The length written as ``base + ((field >> shift) & mask) << scale`` reads two ways under SystemVerilog precedence. Geneve with option length 0 gave 32 bytes instead of 8.
     - minor
     - Written with full brackets.
     - Tile bench ``lengths``, ``random`` (1, 2), IPv4, IPv6 extension, Geneve and TCP lengths against the model.
   * - 14
     - A true rotator needs twice the vertical wiring of a zero-fill shifter, and nothing reads the wrapped bytes.
     - moderate
     - Not taken. The specification asks for a rotator, and with zero fill the power virus would leave later stages with an all-zero window, so the sign-off workload would no longer be the worst case. The wiring stays the known risk that 62% utilization allows for.
     - Routed tile of run 11 with 0 router DRC violations (run record Routed tile: the stage input budget). Global-route congestion map of tile run 21, drawn by ``make review-tile`` as demand over capacity: 83.0% on average over the rotator against 71.2% elsewhere, 239 bins at capacity over the rotator and none over it, 0 router DRC violations (run record Both levels through sign-off). The map comes from OpenROAD's global route of the routed DEF. The router's own global route of the same run ends with 154 tracks over capacity on 152 edges, which the map does not show (run record Tile IR drop: hand-over).
   * - 15
     - A staging write refused with busy, followed by an accepted COMMIT, installed an entry that mixed new and old staging words.
     - serious
     - The restart rule. After a refused staging write or COMMIT the node answers further staging writes and COMMITs with status 4 until W0 is written again.
     - Tile bench ``ring``, a refused staging write followed by the remaining words and a COMMIT. Top bench ``ring``.
   * - 16
     - The splitter port budgets left out the clock insertion delay, so the 237 ps inside the block would also have had to hold the clock tree.
     - serious
     - The budgets count from the mean arrival of ``clk`` at the port registers (the interface specification, section Splitter interface timing). The 5% derates still charge about 10% of that latency at each end, so the top keeps it short, and ``win_valid`` is captured raw (run record First routed top).
     - Sign-off timing of top run 17, the splitter inputs met with +6.9 ps of setup at SS and +5.8 ps of hold at FF, and the flat-timing check, which counts from the same reference register and reads them within 0.1 ps of sign-off (run record Closure of both levels). The first routed top missed the splitter inputs by 20 ps (run record First routed top).
   * - 17
     - A lookup miss could not be counted, because the stage result is zero for a miss just as for a stage with no header.
     - moderate
     - The tile's ``result_miss`` output, and a miss counter at the top.
     - Tile bench ``lengths`` and ``entries``. Top bench ``counters``, each counter class.
   * - 18
     - Writing the top's splitter outputs in the plain constraints by the specification's definition, while the hand-off comparison still holds them to the committed constraints, fails that comparison on every output (54.3 ps of setup at SS), so ``make signoff`` could never pass.
     - serious
     - The splitter port groups of the plain constraints are compared with the flat check's port-group figures. Every other port and the tile keep the comparison with the committed constraints, and the planted fault fits both comparisons.
     - The hand-off comparisons of ``make signoff`` on the views of release 1.2 (run record Release 1.2: spare cells on both levels).
   * - 19
     - Margin bars set at release 1.1's rounded figures fail on the unchanged layout (tile setup 28.3 against 28.296 ps, top hold 4.0 against 4.005 ps), and release 1.1's ECO already moved top hold by 0.004 ps through rerouted neighbours.
     - serious
     - Bars at the full precision of the sign-off record less 0.1 ps for rerouted neighbours, and the splitter port groups held by the specification's definition.
     - Goals of both levels' release 1.2 sign-off configurations, and the margin check of ``make signoff`` (run record Release 1.2: spare cells on both levels).
   * - 20
     - A frozen check that keeps only the logic and the placement lets an added buffer through, and no goal counts added cells.
     - moderate
     - The frozen check keeps the netlist, and its exceptions name only the spares and their tie cells. Goals bound the cells added, removed, resized and moved.
     - ``frozen`` and the goals of both levels' release 1.2 sign-off runs.
   * - 21
     - Release 1.2's top would start from an unguarded rebuild of release 1.1, and a changed rebuild still passes the frozen check against itself.
     - moderate
     - Checksums of release 1.1's routed top and patched netlist from two clean rebuilds that agree, checked before the top's stages run. The new make rules stand in an include of their own.
     - The start guard, which ``make check-spares-fault`` shows refusing a changed start, and the record of the two rebuilds (run record Release 1.2: spare cells on both levels).
   * - 22
     - Counter 4 counted a header beyond the window in any stage. In a packet of up to 128 bytes such a header also ends beyond the packet, and once a header has left the window the later stages parse wrapped bytes, so the flags of different stages cannot be combined.
     - moderate
     - From release 1.3 counter 4 counts a stage whose result has bit 2 set and bit 1 clear, the two flags paired within one stage (interface specification, section Exception counters), as a metal-only fix with the top's spares.
     - Top bench ``window_counter`` (short packets with a header past byte 128, long packets parsed past the window within the packet, the 150-byte case with a later stage flagging wrapped bytes, several stages at once, saturation and reads), which fails on release 1.2's RTL; the model's tests of both definitions; ``equiv`` of the fixed top against the synthesized 1.3 RTL (run record Release 1.3: counter 4 as a metal-only fix).
   * - 23
     - The margin check compared figures at the 0.1 ps that the flat check prints, so a 5.851 ps hold passed against a 6.047 ps bar.
     - moderate
     - The flat check writes its slacks unrounded, release 1.2's bars hold them as written, and a figure fails when it is below its bar less 0.1 ps, without rounding.
     - ``make check-margins-fault``: a register figure 0.101 ps under its bar fails and one 0.099 ps under passes; ``make check-margins`` on release 1.3 (run record Release 1.3: counter 4 as a metal-only fix).
   * - 24
     - A spare-cell check of counts, mix and ties alone passes a fix that leaves a spare input floating, or a used spare whose inputs are all still tied, whose output is then a constant driving logic.
     - moderate
     - The check judges each spare pin: no input floats, a used spare's inputs are on logic or its own tie and never all tied, unused spares keep every input tied and their outputs open, and the level has exactly the fix's number of used spares.
     - ``make check-spares-fault`` with a floating input, a used spare with every input tied and a fix that lost a spare's output, and ``make check-spares-metal`` on release 1.3's top.
   * - 25
     - CI took 35.5 minutes at release 1.2 against the requirements' aim of 30, because the tile's layout checks waited for the function checks in a run of two lanes.
     - minor
     - Three lanes: the tile's checks start once the tile is laid out, beside the function checks and the top's layouts.
     - CI of release 1.3 from a clean clone with an empty HOME: 22.8 minutes, the function checks' lane the longest (run record Release 1.3: counter 4 as a metal-only fix).
   * - 26
     - The splitter's share kept as 441 ps at 645 ps would leave the block 204 ps inside, 21.75 ps less than the 65% split of the requirements gives it, and a chip told only the 1.475 GHz grade's figures would budget its splitter 21.75 ps too long.
     - major
     - The speed grade's limits and constraints set the splitter ports at 65% of the period (419.25 ps outside, 225.75 ps inside), and the interface specification and the integration notes state both grades' figures.
     - ``sdc`` and ``slack`` of the top's 2.0 sign-off, the flat check's splitter port groups at 645 ps, and the hand-off's plain constraints compared with the flat check (``make check-handoff``).
   * - 27
     - A new layout gives a new insertion delay, and a chip that matched release 1.3's (407 ps at SS) would clock its splitter registers tens of picoseconds away from the reference that the splitter budgets count from.
     - major
     - The integration notes give the speed grade's insertion delay at SS, TT and FF beside release 1.3's, and a check holds the notes to the layout's figures.
     - ``make check-insertion-delay`` on release 2.0's layouts, and ``make check-insertion-delay-fault``, where a figure 1 ps off fails.
   * - 28
     - An outline derived from the netlist's area at a 62% utilization moves with every resynthesis, and with it the pins and the top's tile row, which the chip has placed.
     - moderate
     - Both levels' outlines are set in their configurations as release 1.3's, the top's floorplan stops if its derived die differs, the tile's starting utilization is measured against 61% to 63%, and ``frozen`` holds ports, pins, pin order and outline to release 1.3's DEFs.
     - ``frozen`` and the die-area goals of both levels' 2.0 sign-off, ``make check-floorplan`` (starting utilization) and ``make check-floorplan-fault``, which fails on half the rows.
   * - 29
     - Design files taken from the committed sources would sign off release 1.0's RTL and benches, without the saturating counters, counter 4's definition and the later bench runs.
     - major
     - The speed grade's design files are written from a copy of the sources with every patch of ``eco/`` applied and every bench run of the bench lists, with only the clock's period, the flow's files and the claimed throughput changed.
     - The ``bench``, ``equiv`` and ``rtl`` checks of both levels' 2.0 sign-off on ``build/g155/src``, whose top bench includes ``window_counter``.
   * - 30
     - A timing fix that moves logic across registers would pass ``equiv`` against its own synthesized RTL while the ports' cycle-for-cycle behaviour is no longer release 1.3's.
     - moderate
     - No class needed an RTL change (plan, section Speed grade), so release 2.0's RTL is release 1.3's; any later change must come as a patch with a sequential equivalence run against release 1.3's RTL.
     - ``equiv`` and ``rtl`` of both levels' 2.0 sign-off against release 1.3's sources, and the locked benches unchanged.
   * - 31
     - The tile's configuration held its 678 ps port budgets (508.5 and 203.4 ps), so a tile constrained at 645 ps could have kept 1.475 GHz figures in its SDC and still passed the port check.
     - moderate
     - The tile's budgets are derived again for 645 ps (plan, section Speed grade): 483.75 ps outside ``in_*`` and 193.5 ps outside ``out_*``, with the same minimums, and the 2.0 configuration states them.
     - ``sdc`` of the tile's 2.0 sign-off, and the flat check's tile-to-tile groups at 645 ps.
   * - 32
     - The power target could be missed after the release's layouts are made, and a failed goal must not cost the speed grade its signed-off release.
     - major
     - Release 2.1 has its own configurations, flows and results beside release 2.0's, which stay on main and keep passing. If three attempts leave the goal short, it stays open as the pending row ``parser_g155_lp:goals:power_mw`` with its best figure, no release run is made, and release 2.0 stays the grade's release in the README, the integration notes and ``runs/signoff.csv``.
     - The ``power_mw`` goal of ``signoff/parser_g155_lp.toml`` (240.1 mW), ``signoff lock``, and ``signoff run`` of both 2.0 configurations on their layouts (run record Release 2.1: power recovery).
   * - 33
     - A new layout moves the insertion delay, which the chip must match at the splitter.
     - major
     - The interface specification and the integration notes state release 2.1's insertion delay at SS, TT and FF beside release 2.0's, and the insertion delay check holds the notes to the layout.
     - ``make check-insertion-delay`` on release 2.1's layouts and ``make check-insertion-delay-fault``.
   * - 34
     - An attempt measured in a release's sign-off folder would overwrite the release's figures, and a top run counts the tiles at whatever tile run its folder holds.
     - moderate
     - Each attempt is measured with ``signoff run --only power --out`` in a folder of its own or by the breakdown script, never in ``build/signoff``, and its block figure is the top's own power plus eight times that attempt's tile power.
     - The attempts' table in the run record Release 2.1: power recovery, each with its folder's figures.
   * - 35
     - A shorter or cheaper tile tree pays only if the top's tree is not padded to match it.
     - moderate
     - The two levels' trees were weighed together: the tile's LVT tree saved 0.45 mW a tile but put every tile output that the top depends on 20 ps later, and delaying the top's register tree to match took 5,900 more hold cells at the top. The tile keeps release 2.0's SLVT tree with leaves aiming at 45 ps, and the top's register tree keeps release 2.0's delay.
     - Tile runs 25 to 27 and top runs 34 to 38 against tile run 30 and top run 42 (run record Release 2.1: power recovery, section Attempts).
   * - 36
     - The two margins to be widened could be missed, and a check with release 2.0's bar would then hide the miss or fail the release on a target that three attempts could not reach.
     - moderate
     - The margins check holds the widened bars (scan outputs' hold +5.0 ps, tile clock step 27.0 ps), and only a miss after three attempts takes a row back to release 2.0's figure by name (``MARGINS_21_KEEP``), listed as a weakness.
     - ``make check-margins-21`` and ``make check-margins-21-fault``, where a step 0.1 ps over its widened bar fails and passes only with its widening kept back.
   * - 37
     - Release 2.0's tile aimed its repairs 35 ps past zero for a 24 ps difference between the flow and the flat check that nobody had traced.
     - major
     - Each tile cycle's worst path read three ways: the flat check's timer timed a gate's inputs as switching together inside the tiles, which sign-off's timer does not, 50.4 ps on cycle 3. The flat check now reads gates as sign-off does, and the repairs aim 10 ps from the flow's remaining 4.0 to 9.8 ps.
     - The plan, section Power recovery, with the table of the four cycles; ``make check-flat-timing-fault`` still fails on its planted parasitics.
   * - 38
     - A release judged only by its own sign-off could lose margin that release 2.0 had.
     - moderate
     - A margins check in ``make signoff`` holds every class of release 2.0's before-and-after table to +5.0 ps or release 2.0's figure where lower, the tile clock step to release 2.0's and the block's SLVT share to 23.6%, with bars written from release 2.0's figures.
     - ``make check-margins-21`` and its planted faults (``make check-margins-21-fault``).
   * - 39
     - A frozen check against release 2.1's own DEFs would pass any outline that the new layout took.
     - moderate
     - ``frozen`` of both release 2.1 configurations holds ports, pins, pin order and outline against release 1.3's rebuilt DEFs.
     - ``frozen`` of both levels' 2.1 sign-off.
   * - 40
     - An RTL change for power could move the tile out of the starting utilization that its fixed die and core were sized for.
     - minor
     - Release 2.1 has no RTL change: the breakdown shows no waste that one would recover. The floorplan check still holds the tile's starting utilization to 61% to 63%.
     - ``make check-floorplan`` on release 2.1's tile.
   * - 41
     - The tile's budgets for its outputs count from a register's clock, while the top's scan ports and the aligner count from the top's registers, so a tile that meets its budgets can still miss the top: recovered to its floor, the last tile's out_valid came 100 ps later and a scan output 95 ps later.
     - major
     - The tile's flow holds its core scan outputs from the clock pin within release 2.0's delay, and the recovery keeps the cells behind the last tile's stage outputs other than the window.
     - Sign-off's ``slack`` of the top and the flat check's tile 7 and scan groups on release 2.1 (run record Release 2.1: power recovery).
