Counter snapshot and reset bound: releases 1.4 and 2.1
======================================================

Two faults of the delivered design are mended here, in both speed grades.
A 48-bit counter read as a low word, a core reset with nothing outstanding
and a high word gave a value that the counter never held, because ``rst_n``
cleared the snapshot that the low-word read had taken. And the functional
constraints bounded ``rst_n`` to three core periods from its pin, which let a
rise just after edge 0 reach a synchronizer after edge 2 and move the first
accepted packet two edges past the one that the documents give. Release 1.4
carries both mends in the 1.475 GHz grade, as an ECO on release 1.3's routed
top, and release 2.1 carries them in the 1.55 GHz grade, with both levels
laid out again. Releases 1.0 to 1.3 and 2.0 keep both faults.

The snapshot
------------

The snapshot's clock gate opened on ``core_rst`` and the register loaded 0 on
it, so ``rst_n`` wiped a snapshot that a low-word read had already taken.
``eco/counter-snapshot.patch`` keeps the snapshot through ``rst_n``: its gate
opens on a low-word read and on the ring reset as the core domain sees it
(``ring_rst_core``), which alone clears it, so that it is still known after
bring-up. The model's core reset keeps the snapshots too. The locked bench
and model patches (``eco/saturating-counters.patch``,
``eco/window-counter.patch``) now expect the kept snapshot; the copies of
releases 1.1 to 1.3 carry them and fail, so the model test runs on the copy
with every patch.

The project's own run of the case is ``tb/counter_split_tb.sv`` (``make
check-counter-split``): counter 0 preset to ``48'h07B6_13EB_298B``, a READ and
FETCH of the low word, a 36 ns ``rst_n`` pulse, a READ and FETCH of the high
word 20 ring cycles later, and a high word read after a ring reset. On
release 1.3's RTL (``make check-counter-split-fault``)::

    FAIL  counter 0 high word after rst_n: 00000000, expected 000007b6
          value read across rst_n 000013eb298b
    FAIL  counter 0 high word after ring_rst_n: 000007b6, expected 00000000

With the mend every check passes and the value read across ``rst_n`` is
``07b613eb298b``. The lost-reset mutants now run on the mended RTL, the
snapshot gate's without the ring reset: 3 of 3 caught, that one by the
counter split bench alone, since the top bench reads a low word ahead of
every high word (``make check-reset-mutants``).

The reset bound
---------------

The bound was raised from one period to three when the first routed top
missed the one-period bound, which counted the reference arrival but not the
capturing clock's latency; three periods covered the spread of one reset's
synchronizers but not the absolute edge that the splitter counts on. Each
level's functional constraints in both grades now bound ``rst_n`` to two
periods with the capturing clock's latency ignored, which leaves 643.75 ps
inside the block at 645 ps and 643.9 ps at 678 ps (plan, section Resets). The
flat check times the path across both levels as the group ``core reset to
synchronizers``, setup alone, and fails when the wires into the tiles'
``rst_n`` pins are a hundred times slower (``make check-flat-timing-fault``).

Tightening the bound changed synthesis and layout of release 1.0, whose
checksums the later releases start from, so the syntheses and flows of
releases 1.0 to 1.3 read the constraints that they were laid out with
(``constraints/release_1.0/``), and sign-off judges their layouts against
the mended ones. With them the rebuild matches ``eco/release-1.0.sha256`` to
``release-1.2.sha256`` again.

On the layouts, in the flat check at SS, the worst path runs into the last
tile's core reset synchronizer:

.. list-table::
   :header-rows: 1

   * - layouts
     - slack against the two-period bound
   * - release 1.4 (release 1.3's tile and top with the ECO)
     - +205.6 ps (the ECO left the ``rst_n`` wiring as release 1.3 had it)
   * - release 2.0 (tile run 24, top run 33, rebuilt from ``029676d``)
     - +153.0 ps
   * - release 2.1 (tile run 37, top run 54)
     - +142.4 ps

Release 1.4
-----------

The mended sources are synthesized at 678 ps, and ``scripts/eco_patch.py``
copies the new cones of the six snapshot gates' enables and the 96 snapshot
registers' inputs into release 1.3's routed top, reusing gates only under
release 1.0's names, which the routed top still carries. It adds 136 cells (90
AND2, 22 INVx1, 12 NOR2, 6 AO21, 5 AND3, an INVx2), reuses 71 and removes 93;
release 1.1's stages place them (no start cell moves) and route the 255 nets
whose pins changed, with no router violation. The start is guarded by
``eco/release-1.3.sha256``, the checksums of this build's rebuild of release
1.3, not of release 1.3's own sign-off run.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - top 55
     - the patch as synthesis gave it
     - sign-off ``electrical`` failed: 20 pins over the 320 ps slew limit,
       worst 347 ps, behind the ring reset's select gate, which the patch
       loaded with 18 cells
   * - top 56
     - a buffer of the patch for the loads that it puts on a start cell
       driving more than eight of them, and slew repair on the patch's nets
       alone
     - worst slew 264 ps; the patch's paths +46.8 ps of setup and +16.8 ps of
       hold in the flow; the release top

``make signoff-1.4`` in the working checkout, whose release 1.4 files are
those of commit ``e6c8a79`` and ``28d4a23``, rebuilt releases 1.0 to 1.3
(their checksums held), made the ECO and gave SIGNOFF PASS for the tile
(``parse_stage_spares``, 28 checks, release 1.2's tile judged against the
mended constraints) and the top (``parser_snapshot``, 30 checks, ``frozen``
against release 1.3's DEF and the goals included)::

    SIGNOFF PASS parse_stage_spares: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS parser_snapshot: 30 passed; not applicable: antenna, rebuilt, faults, record
    figures: ... power_mw=236.79 period_ns=0.678 setup_slack_ns=0.006963 hold_slack_ns=0.00411 ... throughput_gpps=1.4749

The top's figures stay within 0.1 ps of release 1.3's (setup +6.96 ps,
hold +4.11 ps; 236.79 mW, drop 0.849%), the tile's are release 1.2's (27.72
mW, setup +30.3 ps, hold +8.8 ps, drop 0.321%), and the one mutant that
survives is release 1.3's. Release 1.4's own checks passed: the flat check in
both modes at SS and FF (the core reset at +205.6 ps), scan shift through all
77 chains, the counter split check and its fault on release 1.3's RTL, the
unloaded outputs and spare cells of release 1.3's fix, and the routed
netlist's equivalence with the mended RTL. Its hand-off views were written
with release 1.4's results, stamps and sign-off runs named on ``make``'s
command line (``HANDOFF=build/handoff-1.4``, ``SDC_FUNC_SUFFIX=`` and the
``HANDOFF_*_LEVEL`` settings); every plain constraints file read back cleanly,
and the manifest was written. The hand-off's comparisons were not run on
them, and nothing of release 1.4 ran from a clean checkout.

Release 2.1
-----------

The mended top's netlist changes the top, and the bound changes the tile's
constraints, so both levels were laid out again with release 2.1's flows.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - tile 34, top 49
     - release 2.1's flows as they stood
     - tile 28.03 mW, sign-off passes, setup +2.9 ps (``in_window`` into its
       register); top: tile 7's ``out_valid`` missed the aligner by 11 ps at
       SS (111 endpoints; 119 ps of slew on its 21 fF wire), ``rst_n``
       missed the core reset synchronizer's hold in shift mode by 9 ps; flat:
       scan outputs +3.7 ps of hold, result outputs +2.1 ps
   * - tile 35, top 50
     - the tile's flow loads ``out_valid``, ``out_meta`` and ``out_done`` with
       the top's 22 fF, input paths keep 10 ps in the recovery; two delay
       cells ahead of each reset synchronizer; scan ports to 46 ps
     - tile 27.81 mW, setup +6.7 ps, ``out_meta[30]`` 0.1 ps short of hold
       with sign-off's 4 fF; top: ``out_valid`` +16 ps, the reset's hold
       -1.2 ps, the scan inputs +1.0 ps of setup
   * - tile 36, tops 51 and 52
     - the 22 fF for setup alone; the result outputs' hold asked 5 ps more
     - the tile's whole layout changed: 28.87 mW, 1,800 more hold cells, not
       taken; the top's recovery stopped on a result output it could not
       hold (FLW-0973)
   * - tile 37
     - tile 35's flow, the recovery reading hold at the three ports with 4 fF
       and slowing the cells on paths under 3 ps
     - the same layout as tile 35 up to the recovery; 27.819 mW, setup
       +7.3 ps, hold +5.1 ps (``--only``)
   * - top 53
     - four delay cells per reset synchronizer, scan ports back to 38 ps,
       core scan outputs' hold 8 ps more in the flow
     - setup -4.7 ps on tile 7's ``scan_in[3]`` (seven hold buffers from the
       south edge), hold +8.1 ps
   * - top 54
     - top 53 with the recovery first giving the tiles' scan inputs under
       8 ps SLVT buffers along their paths
     - 28 cells faster; setup +1.7 ps (``win_data``), hold +8.1 ps; own
       power 17.466 mW, block 240.02 mW with tile 37; flat check passes;
       the release top

``make signoff`` from a clean checkout of ``4fa6dc4`` rebuilt releases 1.0 to
1.3 (their checksums held) and release 2.1, whose routed levels are tile run
37 and top run 54, and gave SIGNOFF PASS at both levels::

    SIGNOFF PASS parse_stage_g155_lp: 27 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults, record
    figures: ... power_mw=27.819 period_ns=0.645 setup_slack_ns=0.007293 hold_slack_ns=0.005074 ...
    SIGNOFF PASS parser_g155_lp: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
    figures: ... power_mw=240.02 period_ns=0.645 setup_slack_ns=0.001715 hold_slack_ns=0.008146 ... throughput_gpps=1.5504

The block draws 240.02 mW against the goal of 240.1 mW; drop 0.270% and
0.293% in the tile, 0.953% and 0.717% at the top. ``lock`` was not
applicable in that clone, nor in CI's, which lay where no locked copy is;
``signoff lock`` passes in the working checkout, as did ``lock`` in its
sign-off runs of release 1.4. The margins against release 2.0 missed three of
their 108 bars::

    FAIL  signoff  func  slow    parser                         setup        1.715, at least 4.9 (bar 5.0, was 10.285)
    FAIL  flat     func  slow    splitter input win_data        setup     0.506347, at least 4.9 (bar 5.0, was 10.317199)
    FAIL  flat     func  slow    splitter input win_meta        setup     2.056823, at least 4.9 (bar 5.0, was 14.206848)
    note  flat     func  slow    core reset to synchronizers    setup   142.407836, no bar, a group new since the bars

Two hand-off checks failed as well. The splitter ports' comparison with the
flat check found the two taking different reference registers at SS, in
both modes::

    parser func slow  reference plain u_aligner.g_delay[2].line[1][11]$_DFF_P_/CLK 323.611 370.248, flat u_counters.g_counter[3].count[26]$_SDFFE_PP0P_/CLK 322.488 371.373
    FAIL  the plain early reference arrival is +1.123 ps from the flat check's

Their mid arrivals are equal, and the four port groups agree within 0.002
ps after the offset. The insertion delay check failed because the notes at
``4fa6dc4`` still gave top run 48's figures (356, 268 and 218 ps); the notes
now give top run 54's (347, 260 and 210 ps), which
``scripts/check_insertion_delay.py`` passes on that run's clock figures, for
the integration notes and the interface specification. Every other own
check of the run passed, with its planted faults failing (README, section
Status). The splitter inputs' setup is where release 2.1's
top has stood thinnest in every run since top run 40; the flow reads it 3 to
4 ps worse than the flat check (-3.1 ps in top run 54's recovery), so the
repairs work on it, and the hold padding that the same inputs need at FF
leaves them no more.

What failed or was not checked
------------------------------

- Release 2.1 is not signed off: its margins against release 2.0 miss on
  the splitter inputs' setup in the flat check and the top's sign-off setup,
  as above. It passes sign-off and every other own check.
- Release 1.4 was signed off in the working checkout, not from a clean one,
  and the hand-off's comparisons were not run on its views. Its figures are
  those of a rebuild of release 1.3 checked by checksums only as far as
  release 1.2; release 1.3's own files are checked by
  ``eco/release-1.3.sha256``, written from this rebuild.
- The top runs of release 2.1 move by several picoseconds from one run to
  the next (top runs 49 to 54 round three tiles), and each fix here was
  judged on one run.
- The recovery's hold and setup steps (``RECOVER_HOLD_FIX``,
  ``RECOVER_SETUP_FIX``) act on the flow's extraction; sign-off confirmed
  them on tile run 37 and top run 54 only.
- Release 2.0's reset bound was measured on its rebuild from ``029676d`` by
  this commit's flat check with the mended constraints, on parasitics that
  sign-off extracted with ``--only parasitics``; its whole sign-off was not
  run again.
- No test drives a rise of ``rst_n`` at the end of its outside budget to
  show the first packet's edge in simulation; the bound is shown by timing
  alone.
