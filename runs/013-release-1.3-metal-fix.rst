Release 1.3: counter 4 as a metal-only fix
==========================================

Release 1.3 changes the interface specification of exception counter 4, which
now counts a packet only where some stage's header ends beyond the window but
within the packet (result bits 2 set and 1 clear in the same stage). The
change is made on release 1.2's routed top with its spare cells, in the metal
layers alone: top run 21 is top run 20 with eight spares wired into counter
4's logic, and every cell, filler and other wire stands where it stood. The
tile stays as tile run 22, with its views and sign-off of release 1.2.

The change
----------

In RTL it is one line of the result aligner (``eco/window-counter.patch``)::

    beyond_window_any = beyond_window_any || (aligned_vector[16*stage+2] && !aligned_vector[16*stage+1]);

The model gives either definition (``Parser(..., release="1.2")``), and its
tests run both: 111 pass in the 1.3 copy, where the 1.2 copy had 84. The top
bench takes counter 4 of every committed case from the case's stage results,
since the cases carry release 1.2's counter 4, and the new run
``+test=window_counter +seed=11`` (``eco/benches-1.3.patch`` and
``eco/benches-1.3.json``) sends five groups of packets, each steered so that
all eight stages take set header lengths and checked to be the case it
claims, with every counter preset at random before a group and all six read
exactly after it:

.. list-table::
   :header-rows: 1

   * - group
     - packets
     - counted by
   * - 20 to 128 bytes, stages 2 to 7 in turn first past byte 128
     - 24
     - 3, not 4
   * - parse past the window, every header within the packet, some ending on its last byte
     - 24
     - 4, not 3
   * - 150 bytes, stage 4 ending at byte 136, stage 6 beyond the packet on wrapped bytes
     - 8
     - 3 and 4
   * - one stage beyond the window within the packet, the next beyond the packet
     - 24
     - 3 and 4
   * - three or more such stages at once, with clamped lengths
     - 24
     - 4, and 3 where a stage passes the packet's end

All groups then run again back to back, and counter 4 is taken through
saturation: preset to 2\ :sup:`48` - 7 through the ring with counter 3 at
2\ :sup:`48` - 9, counted up to saturation with low, high and repeated high
reads, a snapshot held across a preset, a low-word preset after saturation
that lets it count again, and reads at the saturating edge. The run takes
1.1 to 1.2 s in the sign-off command's simulator, and the top bench's twelve
runs 41 s together, over the 40 s that sign-off suggests (about 40 s at
release 1.2 already).

The 1.3 benches fail on release 1.2's RTL, and pass on release 1.3's:

.. list-table::
   :header-rows: 1

   * - run
     - errors on release 1.2's RTL
   * - ``window_counter`` seed 11 (and each of seeds 1 to 6)
     - 4
   * - ``counters`` seed 3
     - 7
   * - ``tables`` seed 8
     - 4
   * - ``test_mode`` seed 9
     - 3
   * - ``workload`` seed 1
     - 2
   * - ``resets`` seeds 6 and 7
     - 2 each
   * - ``traffic`` seeds 1 and 2, ``stages`` seed 10
     - 1 each
   * - ``ring`` seed 4, ``commit_reset`` seed 5
     - 0

The new run's four errors are counter 4's low word after the short group,
after the back-to-back groups, while counting up and after the low-word
preset. Two wrong versions of the RTL line, pairing the flags across stages
and requiring both bits set, failed the new run with 9 errors each. The
mutant draws of the sign-off command on the 1.3 benches (``--only
bench,coverage,mutants``, each into its own folder) are as strong as at
release 1.2:

.. list-table::
   :header-rows: 1

   * - draw
     - release 1.2
     - release 1.3
   * - default
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - ``--seed 1``
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20

The survivors are those of release 1.2: default number 17, a constant bit in
tile 1's ``end_gaps`` that changes the window gap only where a header starts
at byte 0 or 1 and so ends by byte 64, and ``--seed 1`` number 12, the top
ring node's acknowledge one edge early, whose timing the specification
leaves open. Both are reasoned, not proved. The new line's mutant in the
``--seed 1`` draw (stage 1's beyond-window flag stuck at 1) is caught, and
``window_counter`` is the first run to catch default mutant 28 (counter 3's
high-word write select stuck at 0) and ``--seed 1`` mutant 9.

Start
-----

Top run 20 and tile run 22 were rebuilt from committed files twice, in the
working tree and in a fresh clone of ``391587e``, and both rebuilds gave the
same top DEF, database and routed netlist, tile DEF, LEF and Liberty views and
the same synthesized top netlist, byte for byte. Their checksums are
``eco/release-1.2.sha256``; the GDS files are left out, because the GDS
writer stamps the time into them. The fix's stages check the start first, and
``make check-spares-fault`` shows the guard refusing a start DEF with one
coordinate changed::

    pass  the fix's start guard refused the changed start

The fix in the netlist
----------------------

Counter 4's old OR is an AND4 of the inverted beyond-window flags of stages 4
to 7 and an AND5 of stages 0 to 3 and the AND4, beside the return register at
x = 115 um. The flags come from the aligned register at x = 378 to 417 um
through chains of repeaters on M6 and M7. ``scripts/metal_fix.py`` finds the
tree, the return register's inverters and the repeater nets in the routed
netlist of top run 20, picks the spare cluster nearest the tree (cluster 0,
its tie cell 25 um away) and writes the edits (``build/metal/patch/``)::

    spare_00_nand2_3  NAND2x1  A=u_aligner._02921_ B=net1682                          counter4_term_0    u_aligner._08057_/E
    spare_00_nand2_4  NAND2x1  A=u_aligner._02937_ B=net1704                          counter4_term_1    u_aligner._08057_/B
    spare_00_aoi22_7  AOI22x1  A1=u_aligner._02953_ A2=net1729 B1=u_aligner._02969_ B2=net1752  counter4_term_2_3  u_aligner._08057_/C D
    spare_00_ao22_9   AO22x1   A1=u_aligner._02985_ A2=net1775 B1=u_aligner._03001_ B2=net1805  counter4_any_4_5   spare_00_nor2_5/A
    spare_00_inv_0    INVx2    A=net1836                                              counter4_packet_6  spare_00_oai22_8/A2
    spare_00_inv_1    INVx2    A=net2559                                              counter4_packet_7  spare_00_oai22_8/B2
    spare_00_oai22_8  OAI22x1  A1=net1839 B1=net1866                                  counter4_any_6_7   spare_00_nor2_5/B
    spare_00_nor2_5   NOR2x1                                                          counter4_term_4_7  u_aligner._08057_/A

The ``u_aligner._029xx_`` and ``_030xx_`` nets are the true beyond-window
flags out of the return register's inverters, ``net1682`` to ``net2559`` the
inverted beyond-packet flags and ``net1839`` and ``net1866`` the inverted
beyond-window flags of stages 6 and 7, each where its repeater chain ends.
The edits cut 20 spare inputs from ``spare_00_tie_low``, move the AND5's five
inputs, and leave the AND4 ``u_aligner._08056_`` without a load. 30 nets
change pins and nothing else changes.

A first plan used one gate a stage on the AND5's and AND4's old inputs, all
reading the return register's true flags. Routed, it left 41 to 60 ps of
setup at SS on stages 0 to 3, but stages 4 and 5 missed by 5.9 ps and 6 and 7
by 111.7 ps (flow parasitics), because their terms also went through the AND4
(61 ps), because a return-register inverter (INVx1) then drove a 25 um branch
(91 ps where it had driven one flop), and because the OAI22 of stages 6 and 7
read the true packet flags from inverters 53 um further west (151 ps). The
plan above takes stages 4 to 7 past the AND4 and gives stages 6 and 7 the
packet flag through the cluster's own inverters, which the repeaters drive.
Its terms then had, at SS with flow parasitics::

    counter4_term_0    42.8 ps
    counter4_term_1    57.2 ps
    counter4_term_2_3  45.3 ps
    counter4_term_4_7  34.7 ps (through counter4_any_4_5; 86.4 through counter4_any_6_7)

Layout stages
-------------

The flow variant ``metal`` saves a database after each stage:

- Reconnect (``flow/metal/reconnect.tcl``): the edits on top run 20's
  database, each pin's net checked before it moves. Every changed net keeps
  its wiring. ``7_1_reconnect.odb`` and its DEF.
- Route (``flow/metal/route.tcl``): a scratch session reads the patched DEF
  and turns the wiring of every other net (26,546 of them) into special
  wiring, which the router never moves; the hook ``tools/metal_route.tcl``
  keeps the changed nets' new wiring on M2 and M3, and the router routes the
  30 nets in 8 s (global route 0.5 s) with 0 violations. ``scripts/splice_routes.py``
  puts their wiring into the patched DEF, which is read back as
  ``7_2_route.odb``; a DRC run over the whole top reads 0 violations.
- Fill: the fillers of top run 20, unchanged. ``6_1_fill.odb``.
- Final: report, GDS, and the top's LEF and Liberty views, one corner a
  session.

The router took away and added wires and vias of the changed nets as
``splice_routes.py`` counts them (a statement split where a branch joins
counts as taken away, and its pieces as added)::

    M1 via      26 taken away    33 added
    M2          28 taken away    87 added
    M2 via      11 taken away   120 added
    M3          12 taken away    71 added
    M3 via       2 taken away    10 added
    M4           5 taken away    20 added
    M4 via       1 taken away     7 added
    M5           1 taken away    14 added
    M5 via       0 taken away     6 added
    M6           6 taken away    12 added

By length, the new wiring is all on M2 and M3. ``scripts/net_layer_lengths.py``
on the final DEFs of top runs 20 and 21, over the 30 changed nets (eight of
them new, one for each spare's output)::

    M2   before    61.785  after   184.041  change  +122.256
    M3   before    15.597  after   325.029  change  +309.432
    M4   before   333.381  after   333.102  change    -0.279
    M5   before    20.360  after    20.224  change    -0.136
    M6   before   996.000  after   996.000  change    +0.000
    M7   before    39.616  after    39.616  change    +0.000

The 431.7 um added is the whole of the top's growth in signal wire
(247,668 to 248,100 um at sign-off). On M4 to M6 the fix adds vias and splits
wires where branches join, and trims 0.4 um where nets lost a pin.

Keeping every old wire below M4 was tried as well. With the router's layer
range of the changed nets set to M2 to M3 for the whole route, it routed the
flag nets anew on M2 and M3 (1,619 um of M2) and left M4 to M7 changed. With
the upper wiring of the changed nets made special wiring of the same nets, the
router took it for no connection and joined their pins again on M2, with
1,329 violations. Branches that join the old wiring on M4 to M6 are therefore
part of the fix; the flag nets have almost no wire below M4 (stacked vias at
their pins).

The fix's region (``doc/figures/parser_fix_region.png``, from ``make
pictures`` of the run below): cluster 0's spares in green, the AND5 and AND4
in yellow and the 30 changed nets, old and new wiring, in cyan.

Sign-off
--------

``make signoff`` ran from a clean checkout of ``512d6c4`` with ten cores for
sign-off (88 minutes for the whole target, layouts included; the layouts
of all four releases took 11 of them). It rebuilt release 1.0, release 1.1's
ECO, release 1.2's spares and release 1.3's fix, and signed off::

    SIGNOFF PASS parse_stage_spares: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS parser_metal: 30 passed; not applicable: antenna, rebuilt, faults, record

Both start guards of release 1.2 and the fix's own guard passed, so the fix
started from top run 20 as ``eco/release-1.2.sha256`` holds it. ``frozen``
found 0 changes in ports, pins, pin order, outline, clock tree, placement and
base layers, and 0 in each of M7, M8, M9, V6, V7 and V8, with no ``except``.
``equiv`` proved the routed top equal to the synthesized netlist of release
1.3's RTL (``build/metal/synth/parser.v``, 10,520 cells), and ``rtl`` that
netlist equal to the 1.3 RTL. ``structure`` passed with no new entry. It
judges latches, loops, constant outputs, unread inputs, undriven nets and nets
with several drivers, and has no kind of entry for an output without a load,
so the unloaded AND4 is named in the configuration's comment, and an own
check stands in (below). The goals, from the
sign-off report::

    top   cells_added 0   cells_removed 0   cells_resized 0   cells_moved 0   nets_rerouted 30 (at most 30)
    top   setup 0.0069 ns (at least 0.0068)   hold 0.004142 ns (at least 0.004042)

``routing`` read 0 router violations, 0 opens of 27,631 signal nets and
0 shorts, and ``drc`` 0 violations on the 245 windows of 1,225 that it drew,
with 0 wires, vias or pins of the database missing from the GDS. ``bench``
ran the twelve top runs with ``window_counter`` (16 items), ``coverage`` read
100% of lines and branches, and ``mutants`` caught 29 of 30 and 20 of 20 with
the survivor of release 1.2 (number 17, ``end_gaps.sv:20``). ``gatesim``
passed its 24 items on the routed netlist.

Every own check of ``make signoff`` passed. The margin check against release
1.2's exact figures (``eco/release-1.2-margins.tsv``) read, among its 23
figures::

    pass  register to register         func  slow    setup  11.497680, at least 11.397558 (bar 11.497558)
    pass  splitter input win_data      func  slow    setup   6.902282, at least 6.802282 (bar 6.902282)
    pass  result output                func  slow    setup   1.218566, at least 1.118566 (bar 1.218566)
    pass  register to register         func  fast    hold    2.745910, at least 2.645910 (bar 2.745910)
    pass  splitter input win_meta      func  fast    hold    6.047149, at least 5.947149 (bar 6.047149)
    pass  register to register         shift slow    setup 8863.659179, at least 8863.558203 (bar 8863.658203)
    pass  tile clock step              func  slow    step        26.3, within 0.1 of 26.3

Every splitter and result figure equals its bar to the last digit, the
register figure at SS gained 0.0001 ps and the shift register figure 0.001
ps. Its planted faults failed 0.101 ps under the bar and passed 0.099 ps
under it::

    FAIL  register to register         func  slow    setup  11.396558, at least 11.397558 (bar 11.497558)
    pass  register to register         func  slow    setup  11.398558, at least 11.397558 (bar 11.497558)

The fix's own paths, from the flat check on sign-off's parasitics (ps; setup
at SS and hold at FF in ``func``; in ``shift`` hold at FF is the same and
setup at SS is over 9,300)::

    counter 4 term 0      setup  45.1   hold 208.6
    counter 4 term 1      setup  58.6   hold 196.2
    counter 4 term 2_3    setup  51.6   hold 196.9
    counter 4 term 4_7    setup  40.0   hold 181.4

The spare-cell check on the fixed top::

    spares  156 cells in 12 clusters (12 full), 12 ties, 168 cells in all
    unused  148 spares: 11 AO22x1, 11 AOI22x1, 12 BUFx4, 22 INVx2, 22 NAND2x1, 23 NOR2x1, 11 OAI22x1, 24 SDFHx1, 12 XOR2x1
    used    8 spares
    pass  spare cells as planned

and its planted faults::

    FAIL  spare_00_nand2_3/A: floats, on no net
    pass  the spare check failed on a floating spare input
    FAIL  spare_00_inv_0: used with every input tied, so its output is a constant driving logic
    pass  the spare check failed on a used spare with every input tied
    FAIL  1 of the spares used, 2 expected
    pass  the spare check failed on a fix that lost a spare's output
    pass  the fix's start guard refused the changed start

The scan chain check found the tile's chains as in release 1.1 and the top's
as in release 1.2, and the scan shift check flushed all 77 chains.

The unloaded-output check (``scripts/check_unloaded.py``, ``make
check-unloaded``) was written after this run, for the AND4 that ``structure``
cannot list, and ran with its planted fault on the run's layouts, in the same
checkout, with the Makefile of the commit that adds it::

    start   1054 outputs without a load, spares aside: 0 of standard cells, 1054 of hardened blocks' pins
    fix     1055 outputs without a load, spares aside: 1 of standard cells, 1054 of hardened blocks' pins
    open  u_aligner._08056_/Y drives nothing after the fix
    pass  unloaded outputs as planned
    FAIL  u_aligner._08056_/Y drives nothing after the fix, and no --expect names it
    pass  the unloaded-output check failed on a gate that no entry names

The start's 1,054 are tile pins that the top does not read: the last tile's
``out_window`` (1,024), ``out_pos`` (9), ``out_state`` (8) and ``out_offset``
(5), and ``result_valid`` of all eight tiles.

Before and after
----------------

Release 1.2's figures are those of its ``make signoff`` run (run record
Release 1.2: spare cells on both levels; its exact flat figures are
``eco/release-1.2-margins.tsv``), except the sign-off setup in ``shift``,
which that record gives to 0.1 ps and which ``signoff run
signoff/parser_spares.toml --only slack`` read again, exactly, on the rebuild
of ``06d8420`` described under Earlier releases below. Release 1.3's figures are
those of the run above. Flat
figures come from the project's flat check on sign-off's parasitics, with the
splitter ports counted as the interface specification defines their budgets.
The tile is release 1.2's in both columns: 28 checks passed, setup +30.3 ps
at SS, hold +8.8 ps at FF, 27.72 mW and 0.321% on each rail, and its figures
in ``runs/signoff.csv`` did not change.

.. list-table:: Top
   :header-rows: 1

   * - figure
     - release 1.2 (top run 20)
     - release 1.3 (top run 21)
   * - placed cells of the top, of the whole block
     - 17,189, 330,405
     - 17,189, 330,405
   * - cells added, removed, resized, moved (sign-off goals)
     - 168, 0, 0, 0 (against top run 19)
     - 0, 0, 0, 0
   * - nets routed again (sign-off goals)
     - 35 (against top run 19)
     - 30
   * - spare gates used
     - none
     - 8 of cluster 0: 2 NAND2x1, 1 AOI22x1, 1 AO22x1, 1 OAI22x1, 1 NOR2x1, 2 INVx2
   * - spares left
     - 156: 12 AO22x1, 12 AOI22x1, 12 BUFx4, 24 INVx2, 24 NAND2x1, 24 NOR2x1, 12 OAI22x1, 24 SDFHx1, 12 XOR2x1
     - 148: 11 AO22x1, 11 AOI22x1, 12 BUFx4, 22 INVx2, 22 NAND2x1, 23 NOR2x1, 11 OAI22x1, 24 SDFHx1, 12 XOR2x1
   * - masks changed
     - base layers (168 cells added), and the 35 tie nets' wiring
     - M1 to M6 and V1 to V5; M7 to M9 and V6 to V8 held, with the base layers
   * - setup at SS, ``func`` and ``shift``, sign-off
     - +6.900 ps, +4,402.462 ps
     - +6.900 ps, +4,402.449 ps
   * - hold at FF, both modes, sign-off
     - +4.142 ps
     - +4.142 ps
   * - flat, register to register: setup at SS, hold at FF (hold the same in ``shift``)
     - +11.497558 ps, +2.745910 ps
     - +11.497680 ps, +2.745910 ps
   * - flat, register to register in ``shift``: setup at SS
     - +8,863.658203 ps
     - +8,863.659179 ps
   * - flat, splitter inputs ``win_valid``, ``win_data``, ``win_meta``: setup at SS
     - +28.092956, +6.902282, +18.530822 ps
     - the same
   * - flat, splitter inputs: hold at FF
     - +6.883911, +5.888244, +6.047149 ps
     - the same
   * - flat, result outputs: setup at SS, hold at FF
     - +1.218566 ps, +7.667419 ps
     - the same
   * - flat, ``shift``: hold at FF, core scan inputs and outputs
     - +4.8 ps, +4.6 ps
     - +4.8 ps, +4.6 ps
   * - flat, counter 4's terms: setup at SS, hold at FF
     - not present
     - +40.0 to +58.6 ps, +181.4 to +208.6 ps
   * - clock step between neighbouring tiles at SS, TT, FF
     - 26.3, 22.2, 20.0 ps
     - 26.3, 22.2, 20.0 ps
   * - router DRC violations; sign-off ``drc``
     - 0; 0
     - 0 (the router's 30 nets and a DRC run over the whole top); 0
   * - signal wire length
     - 247,668 um
     - 248,100 um
   * - power at the power-virus workload (tiles)
     - 236.92 mW (221.76)
     - 236.78 mW (221.76)
   * - drop on VDD, on VSS
     - 0.849%, 0.703%
     - 0.849% (0.84871), 0.703% (0.70343)

The top's own power fell by 0.14 mW, about 1% of it. The power-virus packets
are 64-byte frames whose every stage strips 63 bytes, so from stage 2 on each
header ends beyond the window and beyond the packet: the model counts all 256
of the workload's packets in counter 4 under release 1.2's definition and none
under release 1.3's. Counter 4, which counted on every cycle of the workload,
now stands still in it. The workload remains the specification's power virus;
a workload that also counts counter 4 on every cycle would draw at most about
what release 1.2 measured, and its drop read the same to 0.001%.

Hand-off
--------

``make signoff`` wrote the hand-off from the fixed top and release 1.2's tile
and compared it as at release 1.2. The comparisons ran on the views that the
same run handed off::

    pass  parse_stage func slow: 2334 ports and every group equal within 0.001 ps
    pass  parser func slow: 227 ports and every group equal within 0.001 ps, win_* res_* clk left out
    pass  parser func slow: 4 splitter port groups equal to the flat check within 0.000 ps after the reference offset
    pass  parser func fast: 4 splitter port groups equal to the flat check within 0.000 ps after the reference offset

with the same result in ``shift`` (within 0.001 ps for the splitter groups)
and at FF, and every planted fault failing: a sourced procedure, a changed
budget in each comparison, a broken scan chain, a moved feed point, a missing
view, and a file changed after the commit, which the manifest must list. The
manifest names the checkout and every file that differs from it::

    # checkout 512d6c49d27097bf48f4faa141d081c119f468c3, 1 file differs from it
    #    M runs/signoff.csv
    # layout parse_stage at 512d6c49d27097bf48f4faa141d081c119f468c3, no file differs from it
    # layout parser at 512d6c49d27097bf48f4faa141d081c119f468c3, no file differs from it

The one file is the figures that the two sign-off runs had recorded by then,
as ``make signoff`` records them. The tile's LEF and Liberty views in the
hand-off have the checksums of ``eco/release-1.2.sha256``; the top's are new.

Earlier releases
----------------

``make layout`` in fresh clones of ``06d8420`` (release 1.2), ``2a34006``
(release 1.1) and ``14833d6`` (release 1.0), each into an empty build folder,
rebuilt their layouts in 8, 7 and 6 minutes with four threads, beside the
sign-off run above. ``sha256sum --check`` then found the files equal to the
checksums that the start guards hold: all nine of ``eco/release-1.2.sha256``
in the clone of ``06d8420``, the three of ``eco/release-1.1.sha256`` and the
eight of ``eco/release-1.0.sha256`` in the clone of ``2a34006``, and the eight
of ``eco/release-1.0.sha256`` in the clone of ``14833d6``. The sign-off of
those commits was not run again; ``signoff run signoff/parser_spares.toml
--only slack`` ran once in the clone of ``06d8420``, for the exact ``shift``
setup figure in the table above.

Release runs
------------

``signoff run signoff/NAME.toml --release`` ran for each level, tile first,
with ten cores, in the clean checkout of ``b2addb2`` right after its CI run
(below). That checkout holds the recorded figures, and CI had rebuilt its
layouts there from committed files, byte for byte those of the ``make
signoff`` run (top DEF, database and netlist, the 1.3 synthesis and the tile
DEF compared by checksum). The tile's run took 15 minutes and the top's 44::

    SIGNOFF PASS parse_stage_spares: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS parser_metal: 31 passed; not applicable: antenna, rebuilt, faults

The record check, which compares the release runs' figures with those that
``make signoff`` recorded in ``runs/signoff.csv``, passed at both levels (20
and 22 items). The top's mutant draw left survivor 17 as before, and its deck ran
on 245 of the 1,225 windows with 0 violations.

CI
--

CI, ``.ci/run`` from a clean clone of ``b2addb2`` with an empty HOME, passed in
22.8 minutes (1,370 s) on an otherwise idle machine, against the requirements'
aim of 30 and release 1.2's 35.5. It checks release 1.3's layouts: it builds
releases 1.0 to 1.3 from committed files, and its top and tile layouts equal
those of the ``make signoff`` run above, byte for byte (the fixed top's DEF,
database and netlist, the 1.3 synthesis and the tile's DEF). Its steps, in
whole minutes as ``make ci`` prints them::

    lane        steps
    function    model_test 0, tile_function 1, top_function 21
    top         synth 0, tile_flow 3, top_flow 5, top_early 0, top_layout 6, top_routed 0
    tile        (after synth and tile_flow) tile_early 1, tile_layout 15, tile_routed 0

The function lane is the longest, at about 22 minutes, almost all of it the
top's bench, coverage and mutants on five cores; the tile lane ends after
about 19 and the top's after about 14. What brought CI in is the third lane:
at release 1.2 the tile's layout checks waited for the function checks in a
run of two lanes. The top's function checks now bound it; to shorten CI
further they would need more cores, or the mutant draw split across lanes.

CI ran again from a clean clone of ``060a311``, which adds the unloaded-output
check to the top's routed lane, and passed in 28.7 minutes (1,722 s), beside
the top's release run on ten cores: the top's function checks took 23 minutes
and the tile's layout checks 21. That time is not a measure of CI on its own
machine. From a clean clone of ``798ca3a``, whose CI lanes call the
equivalence steps by neutral names, it passed again on an otherwise idle
machine in 24.0 minutes (1,438 s), the top's function checks 22 minutes of
it and the tile's layout checks 15.

Not run, and why
----------------

- Releases 1.2, 1.1 and 1.0 were not signed off again from their own
  commits. Their layouts were rebuilt there and matched the committed
  checksums (see Earlier releases), and ``make signoff`` rebuilt all three
  from the current commit's frozen files and held them to the same checksums.
- The ``--seed 1`` mutant runs in the table of benches ran on the 1.3 benches
  and RTL, each into its own folder, before ``make signoff``; they are not part
  of ``make signoff`` or CI.
- The two mutant survivors, default 17 and ``--seed 1`` 12, are reasoned
  harmless, not proved.
- No packet reaches the fix's terms of stages 0 and 1: a stage strips at most
  63 bytes, so the headers of stages 0 and 1 end by byte 126 and neither
  stage can flag a header beyond the window. ``equiv`` proves both terms equal
  to the RTL; no bench drives them to 1.
- The bench sends no header that ends exactly on byte 128, the last byte of
  the window (it would put the next header on byte 0, which the bench's
  construction does not allow).
- The power-virus workload no longer makes counter 4 count (see Before and
  after), so the sign-off power of release 1.3 leaves counter 4's counting
  out, about 0.14 mW.
- The masks M1 to M6 and V1 to V5 change, not M2 and M3 alone (see Layout
  stages): the flag nets run from stacked vias at their pins, so the fix's
  branches join their wiring on M4 to M6.
- ``structure`` has no entry for the AND4 that the fix leaves without a load;
  the top's sign-off configuration names it in a comment, and the project's
  unloaded-output check, which stands in, ran after ``make signoff`` on its
  layouts rather than within it.
- The top bench's twelve runs take about 41 s together, over the 40 s that
  sign-off suggests.
- No tool that generates test patterns read the scan tables, and the spare
  flops are untestable by design.
- No current density or electromigration check ran at either level.
