Header parser integration notes
===============================

The header parser block ``parser`` serves one 800GbE port, and the chip places
it sixteen times. Each copy is a hardened 2:1 rectangle with no macros and
eight copies of the parse stage tile ``parse_stage`` in a row inside it. The
splitter interface and ``clk`` are on the west edge, and the register ring,
resets, scan and test pins are on the south edge. The block draws its supply
from bumps over its whole outline, on M8 and M9.

Two speed grades stand. The 1.55 GHz grade, release 2.0, has its own
section below, The 1.55 GHz speed grade, with everything that differs from
the 1.475 GHz grade; the rest of these notes describe release 1.3, which the
1.55 GHz grade follows in everything else.

Releases 1.4 and 2.1 carry two mends of the delivered design. A core reset no
longer clears the counters' snapshots (section Reading a counter), and the
functional constraints bound ``rst_n`` to two core periods from its pin
(section Port budgets). Release 1.4 is release 1.3 with the snapshot's mend
made as an ECO on its routed top: the tile's views, the top's LEF, pins and
bumps are release 1.3's, and the top's GDS, database, netlist, parasitics and
timing models are new. Release 2.1 is in section The 1.55 GHz speed grade.
Releases 1.0 to 1.3 and 2.0 keep both faults: their snapshots clear with
``rst_n``, and the constraints handed over with them bound ``rst_n`` to three
periods. Their layouts meet the two-period bound, release 1.3's with +205.6
ps of setup at SS in the flat check (on release 1.4, whose ECO left that
wiring as it was) and release 2.0's with +153.0 ps.

Both levels are signed off, as release 1.3. Tile run 22 is release 1.2's
tile: release 1.0's tile run 21 with 392 spare and tie cells, and its views
are those of release 1.2. Top run 21 is release 1.2's top run 20 with counter
4's new definition made in the metal layers alone: eight of its spare gates
wired into the counter's logic, every cell, filler and tile where it stood,
and M7 to M9 with their vias unchanged. Top run 20 holds 168 spare and tie
cells on release 1.1's top run 19, and top run 19 is the ECO on release 1.0's
top run 17 in which the exception counters saturate instead of wrapping (run
records Release 1.3: counter 4 as a metal-only fix, Release 1.2: spare cells
on both levels, and Release 1.1: saturating counters as an ECO).
``make signoff`` from a clean checkout of commit ``512d6c4`` rebuilt
release 1.0, applied release 1.1's ECO, release 1.2's spares and release 1.3's
fix, and gave SIGNOFF PASS at both levels, and every check of the project's
own passed; ``signoff run --release`` passed at both levels as well. Every figure below names the run, script or file that it comes
from. The fix changes no pin, outline, clock tree or cell placement, which
sign-off's ``frozen`` check confirms. Outside release 1.1's patch among the
counters, the spares and release 1.3's fix, the floorplan, pins, bumps, grid,
placement and clock tree of top run 21 are those of top run 17, which took
them from top run 7. Where the views handed over differ from this note, the
views stand.

What changes for the host in release 1.3 is the meaning of counter 4 (section
Reading a counter). The top's views are new: ``parser.gds``, ``parser.odb``,
``parser.v``, ``parser.spef`` and the timing models carry the fix, and
``parser.lef`` and the pins are as in release 1.2. The tile's views are
release 1.2's, unchanged.

The spares are for chip integration to know about only when a late fix comes:
a fix rewires them in the metal layers, with the tie cut from the inputs that
it uses, and the spare flops' clock pins joined to the nearest clock leaf.
Release 1.3's fix used eight spare gates of the top's cluster 0; the plan,
section Spare cells, gives their mix and places and the fix as carried out.

.. list-table::
   :header-rows: 1

   * - item
     - value
     - from
   * - block outline
     - 486.864 um x 243.432 um
     - ``flow/parser/floorplan.tcl``, from the tile outline
   * - tile outline
     - 52.272 um x 202.5 um, eight instances
     - tile run 22
   * - cells of the top's own netlist
     - 17,189, of which 168 are spare and tie cells
     - level-figures check (``scripts/level_figures.tcl``), top run 21
   * - cells of the whole block, tiles included
     - 330,405, of which 3,304 are spare and tie cells
     - level-figures check, top run 21
   * - signal routing layers
     - up to M7 at the top, up to M6 in a tile
     - ``MAX_ROUTING_LAYER`` of each level's ``config.mk``, ``signoff/*.limits.toml``

The 1.55 GHz speed grade
------------------------

Release 2.0 is the block at 1.55 GHz: ``clk`` at 645 ps at SS (0.63 V,
100 C), with release 1.3's function, ports, pins, pin order, outline, bumps,
register map and latency (43 cycles from splitter input to result register, 5
in a tile). Both levels are laid out anew from release 1.3's sources (tile run
24 with its spares, and top run 33 round it; run record Release 2.0: the 1.55
GHz speed grade). A chip that takes the speed grade takes its views whole:
the tile's and the top's GDS, netlists, parasitics, timing models and scan
tables are new, while ``parser.lef`` has release 1.3's outline, pins and pin
order, which sign-off's ``frozen`` check holds at both levels to release
1.3's DEFs. Release 1.3 stays built and signed off from its commit, and
everything in these notes outside this section is release 1.3's.

.. list-table::
   :header-rows: 1

   * - item
     - 1.475 GHz grade, release 1.3
     - 1.55 GHz grade, release 2.0
   * - ``clk`` period at SS
     - 678 ps
     - 645 ps
   * - splitter budget outside the block, inputs and outputs
     - 441 ps (65%)
     - 419.25 ps (65%)
   * - left inside the block
     - 237 ps
     - 225.75 ps
   * - minimum delay of the splitter ports
     - 0 ps
     - 0 ps
   * - ``ring_clk``, scan shift
     - 4 ns, 10 ns
     - 4 ns, 10 ns
   * - ``rst_n``, pin to synchronizers
     - at most 1,356 ps (two periods)
     - at most 1,290 ps (two periods)
   * - throughput
     - 1.475 Gpps
     - 1.550 Gpps
   * - what the host sees
     - counters, ring and register map of release 1.3
     - the same
   * - scan chains
     - 77, tables of release 1.2
     - 77, tables of release 2.0 (the same chains and ports, new cells in each)

The splitter budgets count from the reference register exactly as section
Splitter interface says. Release 2.0's top tree is shorter than release
1.3's (the register tree no longer waits behind two buffers), so the
reference arrival that the chip's clock must deliver to the splitter's
registers is earlier. Release 2.1, the same grade with its power recovered,
has a new layout of both levels and its own insertion delay, 10 to 21 ps
shorter than release 2.0's; the chip's clock must match the release that it
takes at the splitter:

.. list-table:: Insertion delay of ``clk``, 1.55 GHz speed grade
   :header-rows: 1

   * - corner
     - release 2.1, mean arrival over the top's registers
     - release 2.0
     - release 1.3
     - from
   * - slow (SS, 0.63 V, 100 C)
     - 347 ps
     - 378 ps
     - 407 ps
     - top runs 54 and 33
   * - typical (TT)
     - 260 ps
     - 282 ps
     - 304 ps
     - top runs 54 and 33
   * - fast (FF)
     - 210 ps
     - 228 ps
     - 247 ps
     - top runs 54 and 33


Sign-off reports the same means (``clock_arrival_clk_func_SS_ns`` and the
others) as the project's clock figures, and a check holds this table to them
(``make check-insertion-delay``, run by ``make signoff``). The port registers
are clocked within 19.8 ps of the mean at SS, inside sign-off's bound of 5% of
the period (32.25 ps). As in release 1.3, the result outputs keep less setup
by the specification's definition than sign-off shows: +22.6 ps at SS in the
flat check, where sign-off, which counts from the reference's late arrival,
shows more; the splitter inputs keep +10.3 ps of setup at SS and +5.5 ps of
hold at FF.

Power and drop of the speed grade, at the typical corner on the power-virus
workload run at 645 ps:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 at 678 ps
     - release 2.0 at 645 ps
     - from
   * - tile power
     - 27.72 mW
     - 29.66 mW
     - tile runs 22 and 24
   * - tile drop, VDD and VSS
     - 0.321% and 0.321%
     - 0.291% and 0.274% (2.04 and 1.92 mV)
     - tile runs 22 and 24
   * - block power
     - 236.8 mW
     - 252.7 mW, 361 mA at 0.7 V
     - top runs 21 and 33
   * - top drop on VDD
     - 0.849%
     - 0.907% (6.35 mV, at the register tree's root buffer)
     - top runs 21 and 33
   * - top drop on VSS
     - 0.703%
     - 0.753% (5.27 mV, at the supply pin of ``g_stage[5].u_stage``)
     - top runs 21 and 33
   * - both levels, at most, at the workload's power
     - 1.170% and 1.024%
     - 1.198% and 1.027%
     - the sums of the rows above
   * - both levels at 1.25 times the power (limit 3%)
     - 1.46% and 1.28%
     - 1.50% and 1.28%
     - the same, scaled

The block's power rises by 6.7%, a little more than the clock's 5.1%: the clock
runs faster, and synthesis at 645 ps chose more SLVT cells (24.7% of the tile's cells against
18.0%); the tile's leakage at TT is 0.19 mW of its 29.66 mW. The drop stays within the split of section Power and
drop at both levels with the same grid, bumps and feed points; the new
layout needed no hot-spot work beyond release 1.0's measures, which it keeps
(the tile's clock buffers moved onto the strap columns, and the M5 straps at
half pitch). The IR maps of the speed grade are
``doc/figures/parse_stage_g155_ir_VDD.png`` and the others named alike.

Release 2.1, the grade with its power recovered, carries the two mends of
releases 1.4 and 2.1 (the counter snapshot through a core reset, the reset
bound) and is not signed off. Its layouts draw 27.82 mW a tile and 240.02 mW
for the block on the same workload (tile run 37, top run 54) and pass
sign-off at both levels, but three of the project's margins against release
2.0 miss on them: the top's setup at sign-off (+1.7 ps) and the splitter
inputs' setup in the flat check (``win_data`` +0.5 ps, ``win_meta`` +2.1 ps),
against 5 ps (README, section Status). A chip that takes release 2.1 for the
mends takes those thinner margins with it; one that takes release 2.0 keeps
both faults. Release 2.1's drop at its sign-off is 0.270% and 0.293% in the
tile and 0.953% and 0.717% at the top, within the same split.

The hand-off of release 2.0 is ``make handoff`` at its commit ``029676d``: the same
files as section Hand-off describes, of tile run 24 and top run 33, with the
plain constraints at 645 ps and the splitter ports as the interface
specification defines their budget. The hand-off of release 1.3 is made from
its own commit (README, section Status).

Pins
----

Every signal pin is on the west or the south edge, and none is on the north or
east edge. ``flow/parser/pins.tcl`` places each window pin at the height of the
tile 0 input pin that it feeds, and each tile scan pin under the tile pin that
it is wired to. The table sums the pins of the routed DEF of top run 17 by edge
and layer. Positions are measured from the block's south-west corner.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - count
     - position
   * - west
     - M4
     - ``win_valid``, ``win_meta``, ``win_data``
     - 1,089
     - y = 133.692 to 240.348 um
   * - west
     - M4
     - ``clk``
     - 1
     - y = 86.268 um
   * - west
     - M4
     - ``res_valid``, ``res_vector``, ``res_meta``
     - 193
     - y = 12.588 to 31.02 um
   * - south
     - M5
     - ``scan_in`` and ``scan_out`` of the tiles' chains (bits 0 to 71)
     - 144
     - x = 22.716 to 478.38 um, under each tile
   * - south
     - M5
     - ``scan_in[76:72]``, ``scan_out[76:72]``
     - 10
     - x = 1.596 to 433.212 um
   * - south
     - M5
     - ``ring_in_ctl``, ``ring_in_data``
     - 34
     - x = 96.492 to 101.292 um
   * - south
     - M5
     - ``ring_out_ctl``, ``ring_out_data``
     - 34
     - x = 432.876 to 479.916 um
   * - south
     - M5
     - ``scan_en``, ``test_mode``, ``ring_clk``, ``ring_rst_n``, ``rst_n``
     - 5
     - x = 169.452 to 211.5 um

That makes 1,283 pins on the west edge and 227 on the south edge. The supply
pins ``VDD`` and ``VSS`` are the block's M9 straps, 80 of each over the full
height (``parser.lef``). The ports and their functions are given in the Header
parser interface specification, section Top ports.

Tiles inside the block
----------------------

The eight tiles stand in one row from west to east in data-flow order
(``g_stage[0].u_stage`` to ``g_stage[6].u_stage``, then ``u_last_stage``). All
are in orientation R0 and fixed in place by ``flow/parser/tiles.tcl``. In top
run 7 tile ``k`` has its origin at x = 20.304 + 58.32k um and y = 38.88 um.
The rest of the outline follows from the tile as derived in the plan, section
Sizes, and the flow log of top run 17 gives these sizes.

.. list-table::
   :header-rows: 1

   * - part
     - size
     - holds
   * - west strip
     - 20.304 um wide
     - the input stage and splitter input register
   * - channel between neighbouring tiles, and east margin
     - 6.048 um wide, against the specification's 12 um
     - no cells
   * - south strip
     - 38.88 um high
     - aligner, return path, result register, counters and ring controller
   * - north margin
     - 2.052 um high
     - no cells

``flow/parser/keepouts.tcl`` puts a placement blockage over each channel and
the east margin, so they carry only the straight wires of the 8,022 nets that
join facing tile pins. Those nets are kept out of repair, since a buffer on
one could only stand outside the channel. The top's rows stop 2.16 um short of
each tile's sides and 3.24 um below it (``MACRO_ROWS_HALO_X`` and
``MACRO_ROWS_HALO_Y`` in ``flow/parser/config.mk``), which leaves a free band
where the tiles' result, ring and clock pins turn into the south strip.

Placement in the chip
---------------------

The block's LEF obstructs M1 to M9 over the whole outline. The chip places
nothing inside the outline and routes nothing across it, and its only
connections over the block are the bumps. The west edge faces the packet
buffer and the splitter beyond it. The south edge needs room for the ring,
reset, scan and test wiring, which runs at 250 MHz or less.

The views describe the block in orientation R0, and sign-off covers only that
orientation. The bump sites are symmetric about both centre lines of the block.
A copy mirrored about its east-west centre line (MX) keeps the net of every
site. A copy mirrored about its north-south centre line (MY) swaps the VDD and
VSS sites and moves the splitter interface to the east edge.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - pin
     - edge
     - ``func``
     - ``shift``
   * - ``clk``
     - west
     - 678 ps (1.475 GHz)
     - 10 ns
   * - ``ring_clk``
     - south
     - 4 ns (250 MHz), asynchronous to ``clk``
     - 10 ns
   * - ``rst_n``
     - south
     - core reset, active low, asynchronous
     - from the tester, straight to the registers
   * - ``ring_rst_n``
     - south
     - ring reset, active low, asynchronous
     - from the tester, straight to the registers

Both clocks must run whenever either reset is asserted, because the block
synchronizes its resets and clears its registers on clock edges. In operation
each reset pin reaches only the block's two-flop synchronizers. The rules
below come from the interface specification, sections Clocks, resets and
modes and Resets. Edges are counted from a reset pin that rises between edge 0
and edge 1 of the clock named. Metastability in a synchronizer can add one
edge, and the host and the splitter must allow for it.

.. list-table::
   :header-rows: 1

   * - event
     - rule
   * - ``rst_n`` or ``ring_rst_n`` asserted
     - held low for at least 8 ``ring_clk`` cycles (32 ns), alone or together, in any order
   * - first packet after ``rst_n`` rises
     - ``win_valid`` is ignored at ``clk`` edges 1 to 8 and accepted from edge 9
   * - first ring word after ``ring_rst_n`` rises
     - words at ``ring_clk`` edges 1 and 2 are dropped, and accepted from edge 3
   * - first core-domain command after ``rst_n`` rises
     - executed if the node registers its header at ``ring_clk`` edge 3 or later, otherwise status 3

We bring the block up in this order:

1. Start ``clk`` and ``ring_clk``, with ``scan_en`` and ``test_mode`` at 0.
2. Assert ``rst_n`` and ``ring_rst_n`` together for at least 32 ns.
3. Release them, in either order.
4. Write START_STATE, START_OFFSET and the transition tables over the ring.
5. Send packets.

A core reset alone drops the packets in flight and clears the counters,
START_STATE and START_OFFSET, but keeps the tables, so the host must write the
two start registers again before traffic resumes. A ring reset alone
invalidates every table entry. Packets keep flowing, miss in stage 0 and are
counted as misses until the host has written the tables again.

Splitter interface
------------------

The splitter presents one packet window per cycle on a valid-only bus, and the
block never pushes back. Each accepted packet returns one result, in order,
43 cycles later, and ``res_meta`` returns the packet's ``win_meta`` with it, so
the splitter needs no store matched to the latency.

Both directions have 441 ps outside the block (65% of the period) and 237 ps
inside, with a minimum delay of 0 ps. The budgets count from a reference
register of the top, as the Header parser interface specification defines in
section Splitter interface timing. At each corner on its own, every register of
the top level (none inside a tile) is taken at the midway point between its
early and late clock arrival. The reference is the register whose arrival is
nearest the mean of these. Its early arrival starts the hold of the inputs and
the setup of the outputs, and its late arrival the setup of the inputs and the
hold of the outputs. The constraints derate the clock tree by 5% either way,
and with the derates on every buffer and wire of the tree the early and late
arrivals lie about 6.7% below and above the midway point at SS (379.8 ps and
434.2 ps around 407.0 ps for the reference of top run 17).

The reference arrival is the ``clk`` pin's arrival plus the block's insertion
delay. The chip's clock tree must deliver ``clk`` to the splitter's registers
at the reference arrival, at every corner, so it must match the insertion delay
below. A splitter clocked in step with the ``clk`` pin would see the block's
outputs late and its inputs early by that delay. The Liberty views, timed with
the block's own tree, carry it in their arcs.

.. list-table:: Insertion delay of ``clk``
   :header-rows: 1

   * - corner
     - mean arrival over the top's registers
     - reference register
     - from
   * - slow (SS, 0.63 V, 100 C)
     - 407 ps
     - ``u_aligner.g_delay[3].line[13][0]$_DFF_P_``
     - top run 21
   * - typical (TT)
     - 304 ps
     - ``u_input.packet_window[878]$_DFF_P_``
     - top run 21
   * - fast (FF)
     - 247 ps
     - ``u_input.packet_window[625]$_DFF_P_``
     - top run 21

Sign-off reports the mean of each corner, and the reference register is by
definition the one nearest it. The port registers (the splitter input register
and the result register) are clocked within a few picoseconds of the
reference. The reference registers are those that sign-off's slack check chose
on the layout of top run 21. At TT and FF they differ from those of top runs
19 and 20 (``u_input.packet_window[880]`` and ``[521]``) and of top run 17
(``u_counters.g_counter[0].count[33]`` and ``u_input.packet_window[523]``),
while the mean arrivals are the same to the picosecond: many registers lie
within a fraction of a picosecond of the mean, and the nets that each release
routed again change the extraction by that much. The handed-off plain
constraints name the reference of their own run. Every other port budget counts in the same way from
the reference register of its own clock.

Sign-off and the flat-timing check read the result outputs differently.
Sign-off's timer takes the reference register's clock on the same side as the
data, so it counts output setup from the late arrival and output hold from
the early one. The flat check follows the rule above, setup from the early
arrival and hold from the late one, and gives the port paths no credit for
the clock path that the reference shares with the result register, because
the splitter's registers do not share it. On the worst result output
(``res_meta[9]``, setup at SS, release 1.0) the two agree on everything else
within 0.05 ps:

.. list-table::
   :header-rows: 1

   * - ``res_meta[9]``, setup at SS (ps)
     - sign-off
     - flat check
   * - launch clock at the result register (late)
     - 414.2
     - 414.1
   * - register, inverter, output buffer and wire
     - 181.4
     - 181.5
   * - reference clock arrival
     - 434.2 (late)
     - 379.8 (early)
   * - uncertainty, output delay
     - 20, 441
     - 20, 441
   * - slack
     - +55.5
     - +1.3

So the outputs keep +1.3 ps of setup at SS as this note defines the budget
(+1.2 ps on top runs 19, 20 and 21),
and the splitter must not count on the 55.5 ps that sign-off shows. At FF the
two readings differ by 32.4 ps. The splitter inputs agree within 0.1 ps,
because both timers put the reference on the launch side there.

No register may be added between the splitter and the block. The splitter's
wires cross the packet buffer, and their delay belongs to the 441 ps outside.
The block is timed with each input driven by a ``BUFx4_ASAP7_75t_R`` cell and
each port loaded with 4 fF, so the splitter's wires must be buffered close to
the block's pins.

Port budgets
------------

The table gives the delay that the chip may use outside the block at each
port, from ``constraints/parser_func.sdc`` and
``constraints/parser_shift.sdc``. Each budget is a maximum, with a minimum
delay of 0 ps, and counts from the reference register of the clock named.
Both modes use 20 ps of setup and 10 ps of hold uncertainty and the 5% derates.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - ``func``
     - ``shift``
   * - ``win_*`` in, ``res_*`` out
     - ``clk``
     - 441 ps
     - 4.5 ns
   * - ``ring_in_*`` in, ``ring_out_*`` out
     - ``ring_clk``
     - 1.8 ns (45%)
     - 4.5 ns
   * - ``scan_in``, ``scan_out`` of the core chains (bits ``9k`` to ``9k+7``, 72 to 75)
     - ``clk``
     - 305.1 ps (45%)
     - 4.5 ns
   * - ``scan_in``, ``scan_out`` of the ring chains (bits ``9k+8``, 76)
     - ``ring_clk``
     - 1.8 ns
     - 4.5 ns
   * - ``scan_en``, ``test_mode``
     - ``clk``
     - 305.1 ps, held at 0
     - 4.5 ns, held at 1
   * - ``rst_n``
     - ``clk``
     - 305.1 ps, and at most 1,356 ps (two periods) from the pin to the synchronizers, no hold check
     - 4.5 ns
   * - ``ring_rst_n``
     - ``ring_clk``
     - 1.8 ns, and at most 4 ns from the pin to the synchronizers, no hold check
     - 4.5 ns

The reset bounds of ``func`` include the outside delay and the reference
arrival, ignore the capturing register's clock latency, and cover only the
paths to the synchronizers, which are asynchronous inputs. The bound on
``rst_n`` makes every synchronizer that the pin reaches, in the top and in
each tile, capture a rise between ``clk`` edges 0 and 1 at edge 1, or at edge
2 at worst, so that the first packet is taken at the edge that section Clocks
and resets gives (plan, section Resets). Releases up to 1.3 and 2.0 were
signed off against a bound of three periods, which allowed a path that
captures the rise at edge 3 and takes the first packet two edges late. In ``shift`` the resets act straight on the registers and are timed as
ordinary inputs.

Register ring
-------------

A host reaches the block's registers through the ring, one 32-bit word and a
2-bit control field per ``ring_clk`` cycle. The command formats, addresses and
status codes are given in the interface specification, section Register ring.
A command is a header word followed by a data word. The top's node is hop 0 and
tile ``k`` is hop ``k + 1``. A command comes back on ``ring_out_*`` 10 cycles
after it went in, with its status written by the node that executed it, and
commands return in the order they were sent.

Commands to different nodes may follow each other back to back. Writes to a
tile's staging words execute at once, so they may also follow each other back
to back. A COMMIT, a counter read or any other command that needs the core
domain is posted, and the next such command to the same node, or the next
staging write to it, must wait for the spacing that the interface specification
gives, or it will see busy.

.. list-table::
   :header-rows: 1

   * - returned status
     - what the host does
   * - 0
     - no node had that hop count, which is a host error
   * - 1
     - nothing, the command was done
   * - 2, busy
     - repeats the command after the spacing, or starts the entry again from W0 if the command was one of its words
   * - 3, reset
     - waits for the core domain to leave reset, then repeats its last core-domain command to that node
   * - 4, restart
     - starts the entry again from W0
   * - 5
     - nothing to repeat, the address or operation is wrong

Status 3 also comes back once from a FETCH after a reset has abandoned a posted
command, with data 0. That command may not have been executed, so the host
repeats it.

Programming an entry
~~~~~~~~~~~~~~~~~~~~

An entry is written as four staging words, W0 to W3, and then committed with a
COMMIT that names the entry and its valid bit. If any of the five commands
returns busy or restart, the node refuses all further staging writes and
COMMITs with restart until W0 is written again, so the host starts the entry
again from W0. The example writes the first entry of the plan's example
(Ethernet with EtherType IPv4, from state ETH to state IPV4 and next offset 9,
header type 1 and a fixed length of 14, with ETH coded as ``8'h01`` and IPV4
as ``8'h02``) into entry 5 of tile 2, which is hop 3.

.. list-table::
   :header-rows: 1

   * - command
     - header
     - data
   * - WRITE W0, lookahead value
     - ``32'h1300_0000``
     - ``32'h0800_0000``
   * - WRITE W1, lookahead mask
     - ``32'h1300_0001``
     - ``32'hFFFF_0000``
   * - WRITE W2, state value and mask, next state and offset
     - ``32'h1300_0002``
     - ``32'h01FF_0248``
   * - WRITE W3, type, fixed mode, base 14
     - ``32'h1300_0003``
     - ``32'h10E0_0000``
   * - COMMIT entry 5, valid
     - ``32'h1300_0004``
     - ``32'h0000_0105``

A host that programs all eight tiles should write one entry into each tile in
turn. The commands to one node are then far enough apart that busy does not
occur, and the tables of eight tiles with 36 entries each load in about
12 us. An entry can be read back in staging word form at ``16'h0100 + 4n + w``
with a READ and a later FETCH.

Reading a counter
~~~~~~~~~~~~~~~~~

The counters are in the top's node, hop 0. A READ of counter ``c``'s low word at
``16'h0010 + 2c`` returns bits 31 to 0 and takes a snapshot of bits 47 to 32,
and a READ of ``16'h0011 + 2c`` returns the snapshot. Each READ's data comes
back with a later FETCH. For the miss counter (counter 1) the host sends READ
``32'h2000_0012``, FETCH ``32'h3000_0000``, READ ``32'h2000_0013`` and FETCH
``32'h3000_0000``, each READ and its FETCH apart by the spacing.

From releases 1.4 and 2.1 a core reset leaves each counter's snapshot as it
is, and only the ring reset clears it, so a READ of the low word before a core
reset and a READ of the high word after it return one value that the counter
held. Releases 1.0 to 1.3 and 2.0 keep a fault here: ``rst_n`` clears the
snapshots, so a high word read after a core reset returns 0 with status 1,
and the two READs assemble a value that the counter never held, such as
``48'h0000_13EB_298B`` for a counter that went from ``48'h07B6_13EB_298B`` to
0. A core reset with no transfer outstanding sets no sticky error, so software
on those releases cannot tell such a value from a real one.

From release 1.1 a counter that reaches 2\ :sup:`48` - 1 stays there until a
core reset or a write, so software that reads all ones in both words knows
that the count has overflowed. A counter of release 1.0 wraps to 0 instead,
and a read cannot tell a wrapped counter from a small count. At 1.475 Gpps
the packet counter reaches the top after about 2.2 days.

From release 1.3 counter 4 counts a packet only where some stage's header
ends beyond the 128-byte window but within the packet: result bit 2 set and
bit 1 clear in the same stage (interface specification, section Exception
counters). It then counts the packets whose parse the window was too short to
finish. Releases 1.0 to 1.2 count a packet with a header beyond the window in
any stage, which takes in every packet of up to 128 bytes whose header runs
past its end, and flags of stages that parse wrapped bytes. Software that
reads counter 4 as the packets that the window truncated gets only those from
release 1.3 on; a packet whose header runs past its own end is counted by
counter 3, and by counter 4 as well only where some stage's header ended
beyond the window but within the packet, which takes a packet longer than 128
bytes. Counters 0 to 3 and 5, saturation,
snapshot, writes and resets are as in release 1.2. The block has no register
that gives its release, so software that serves both definitions learns the
release from the chip's own records.

Scan and test
-------------

The block has no test access port. ``scan_en`` and ``test_mode`` are static
pins, driven from a test data register behind the chip's IEEE 1149.1 port.
Both are 0 in operation and 1 for the whole scan test, and the constraints
hold them at those values by case analysis in each mode. With ``test_mode`` at
1 each reset acts straight from its pin, so that the tester controls it.
``test_mode`` may change only while both resets are low or both are high
(interface specification, section Clocks, resets and modes).

.. list-table::
   :header-rows: 1

   * - pin
     - ``func``
     - ``shift``
   * - ``scan_en``
     - 0
     - 1
   * - ``test_mode``
     - 0
     - 1
   * - ``scan_in[76:0]``, ``scan_out[76:0]``
     - unused, ``scan_out`` carries no function
     - 77 chains, shifted at 100 MHz

Every flop is a scan flop, and a chain never crosses a clock domain. In
``shift`` both clocks run at 10 ns, and each chain must be shifted with the
clock of its domain. The lengths come from the chain tables that the layout
writes (``scan_chains.tsv`` of tile run 21 and of top run 17), which
``scripts/scan_lengths.py`` reads for the scan shift check.

.. list-table::
   :header-rows: 1

   * - chains
     - pins
     - domain
     - length in flops
   * - 8 in each tile
     - bits ``9k`` to ``9k+7`` for tile ``k``
     - ``clk``
     - 4 x 1,358 and 4 x 1,357
   * - 1 in each tile
     - bit ``9k+8``
     - ``ring_clk``
     - 220
   * - 4 in the top
     - bits 72 to 75
     - ``clk``
     - 1,099 and 3 x 1,098
   * - 1 in the top
     - bit 76
     - ``ring_clk``
     - 152

The block holds 93,185 scan flops in all. A full load of the longest chain
takes 1,358 cycles, or 13.6 us at 100 MHz. The project's scan shift check
shifts a pattern through all 77 chains of top run 17.

Power
-----

Bumps
~~~~~

``flow/parser/bumps.py`` lays the bumps on a square grid centred on the die,
with VDD and VSS alternating like a chessboard. It runs in the flow after the
power grid (``flow/parser/bumps.tcl``) with the pitch and pad size of
``flow/parser/config.mk``, and writes the bump map to ``bumps/bumps.csv`` in
the top's results folder. The flow log of top run 17 reads "Bumps: 50 at 50.0
um on a die of 486.864 x 243.432 um, 25 VDD, 25 VSS".

.. list-table::
   :header-rows: 1

   * - item
     - value
     - from
   * - pitch
     - 50 um in both directions
     - ``BUMP_PITCH``
   * - pad
     - 16 um square, landing on M9
     - ``BUMP_PAD_SIZE``, ``bumps.py``
   * - sites
     - 10 columns by 5 rows
     - ``bumps.py``
   * - south-west site
     - (18.432, 21.716) um, VDD
     - ``bumps.csv``
   * - VDD sites
     - 25, where row plus column is even
     - ``bumps.py``
   * - VSS sites
     - 25
     - ``bumps.py``
   * - sign-off feed points on M9
     - 300 on VDD, 272 on VSS
     - ``signoff/parser.toml``

The chip must place the block so that these sites fall on its own bump grid.
The feed points are the supply sources of the top's sign-off, points 4 um apart
on the M9 straps of the bump's net under each pad. Each VDD pad covers three
VDD straps, and each VSS pad three VSS straps except seven pads that cover two.
The feed-point block in ``signoff/parser.toml`` is written by
``scripts/feed_points.py`` (``make feed-points``) from the bump plan and the
top's floorplan, and ``make check-feed-points`` compares it with a fresh copy.
A block placed with its sites elsewhere needs a new bump map, new feed points
and a new sign-off of the drop.

Supply grid
~~~~~~~~~~~

``flow/parser/pdn.tcl`` builds the top's grid. M8 and M9 cover the whole
outline, and M7 joins them to the tiles' M6 supply pins and to the rails of the
strips.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - straps
     - pitch of each net
     - straps of each net
   * - M9
     - north to south
     - 2.0 um wide, VSS 1.0 um from VDD
     - 6.0 um
     - 80
   * - M8
     - east to west
     - 2.0 um wide, VSS 1.0 um from VDD
     - 6.0 um
     - 40
   * - M7
     - north to south
     - 0.544 um wide
     - 5.4 um
     - 89
   * - M1, M2
     - along the rows of the strips
     - 0.018 um rails
     -
     -

The strap counts are those of the floorplan DEF of top run 17. A tile has its
own grid of M1 and M2 rails and M5 and M6 straps, with its supply pins on M6.

Power and drop
~~~~~~~~~~~~~~

The specification allows the block 3% static drop per rail at 1.25 times its
power-virus power. Drop is proportional to current, and sign-off measures it
at the workload's own power, so the limit there is 2.4%. The drops of the two
levels add, and the plan, section IR budget, shares the limit out as below.

.. list-table::
   :header-rows: 1

   * - level
     - share at power-virus power
     - at 0.7 V
     - at 1.25 times the power
   * - tile, from its M6 pins to its cells
     - 0.4%
     - 2.8 mV
     - 0.5%
   * - top, from the bumps to the tile pins and its own cells
     - 2.0%
     - 14 mV
     - 2.5%
   * - both
     - 2.4%
     - 16.8 mV
     - 3.0%

Sign-off runs the power-virus workload on the final netlist at the typical
corner and 0.7 V, and judges the static drop from ideal sources at the feed
points (top) or the M6 supply pins (tile). The top's sign-off counts each tile
at its own sign-off run's power.

.. list-table:: Measured power and drop
   :header-rows: 1

   * - figure
     - value
     - from
   * - tile power
     - 27.72 mW
     - tile run 22
   * - tile drop
     - 0.321% on each rail (2.25 mV)
     - tile run 22
   * - block power
     - 236.8 mW, 338 mA at 0.7 V (236.78 mW, 0.14 mW under top run 20, whose counter 4 counted every workload packet)
     - top run 21
   * - of which the eight tiles
     - 221.8 mW
     - top run 21
   * - average current of a VDD bump
     - 13.5 mA
     - top run 21, block current over 25 bumps
   * - top drop on VDD
     - 0.849% (5.94 mV)
     - top run 21
   * - top drop on VSS
     - 0.703% (4.92 mV)
     - top run 21
   * - both levels on VDD, at most
     - 1.170% at the workload's power, 1.46% at 1.25 times
     - top run 21 and tile run 22
   * - both levels on VSS, at most
     - 1.024% at the workload's power, 1.28% at 1.25 times
     - top run 21 and tile run 22

The sum of the two levels bounds the drop from a bump to any tile cell, since
the worst points of the two analyses need not lie on one path. The top's worst
VDD point in top runs 17, 19, 20 and 21 is a clock leaf buffer of the splitter input register in
the west strip (``clkbuf_leaf_22_clk`` in top run 21), and its worst VSS point
in top run 21 is the supply pin of ``g_stage[5].u_stage``. The
drop in the package, the bumps and the chip's layers above M9 is outside this
budget, and chip integration must budget it separately. The IR maps of both
levels are in ``doc/figures`` (``tile_ir_handover_after_*.png``,
``parser_ir_*.png``, run record Tile IR drop: hand-over).

Hand-off
--------

``make handoff`` builds the layout of both levels if needed and writes the
views of each level (``parse_stage`` and ``parser``) to
``build/handoff/LEVEL/``. ``make signoff`` writes the hand-off as its last
step. The IR reports come from the level's last sign-off run, and the
hand-off fails when that run is missing or judged another GDS. None of these
files is kept in the repository.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``LEVEL.gds``
     - the layout, M1 to M9 at the top, with the tile's layout merged into ``parser.gds``
   * - ``LEVEL.odb``
     - the routed database
   * - ``LEVEL.lef``
     - the abstract, with obstructions over the whole outline and the supply pins on M9 (top) or M6 (tile)
   * - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - timing models in ``func`` at SS, TT and FF, with the level's own clock tree in their arcs
   * - ``LEVEL.v``
     - the routed netlist with scan
   * - ``LEVEL.spef``
     - the parasitics that the flow extracted
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the constraints of each mode as committed, which need a procedure of the sign-off command
   * - ``LEVEL_MODE_CORNER.sdc``
     - the constraints of each mode (``func``, ``shift``) at each corner (``slow``, ``typ``, ``fast``) as plain commands
   * - ``scan/LEVEL_scan_chains.tsv``
     - one row for each chain: clock, scan-in and scan-out port, length, whether it inverts, and at the top the tile chain it runs through
   * - ``scan/LEVEL_scan_cells.tsv``
     - every scan cell in order from scan-in to scan-out, with its cell and its inversion from scan-in and to scan-out
   * - ``scan/LEVEL_scan.def``
     - the same chains as a DEF ``SCANCHAINS`` section
   * - ``parser_bumps.csv``
     - net, position and layer of every bump and every supply feed point of the top
   * - ``signoff/report.json``
     - the sign-off report, with its figures and the drop of each rail
   * - ``signoff/ir/VDD.voltage.csv``, ``VSS.voltage.csv``
     - the voltage at every cell pin of each rail

``build/handoff/MANIFEST.tsv`` gives the size and SHA-256 of every file, the
commit of the checkout and the run that made the file, and the hand-off fails
when a view is missing or empty. The chip needs the ``parser`` views for
placement and timing. The ``parse_stage`` views are needed to read
``parser.v``, ``parser.spef`` or ``parser.odb``, because the top's netlist
holds the eight tiles as instances and its parasitics stop at their pins.

The views are those of release 1.3: the tile's spares layout of release 1.2
in ``build/parse_stage/flow/results/asap7/parse_stage/spares`` with its
sign-off run ``parse_stage_spares``, and the top's fixed layout in
``build/parser/flow/results/asap7/parser/metal`` with its sign-off run
``parser_metal``. A layout from another variant of the flow is handed off by
naming its results folder, layout stamp and sign-off run on the command line,
for example ``make handoff HANDOFF_RESULTS_parser=DIR HANDOFF_STAMP_parser=FILE
HANDOFF_SIGNOFF_parser=NAME HANDOFF_FEED_POINTS=signoff/NAME.toml``.

Plain constraints
~~~~~~~~~~~~~~~~~

The committed SDC files find the reference register of each port budget with
a procedure of the sign-off command, so they can be read only where that
command is installed. For each mode and corner, ``scripts/handoff_sdc.tcl``
reads them on the routed netlist and on the parasitics that sign-off
extracted at that corner, as sign-off does, and writes them again as plain
commands, comments included. The header names the
reference register of each clock with its early and late clock arrival at
that corner, and every port delay holds its budget with that arrival added
in. For example, ``parse_stage_func_slow.sdc`` gives the stage inputs
``set_input_delay -clock clk -max 740.418``, which is the budget of 508.5 ps
plus the late arrival of 231.918 ps at the tile's reference register. The
clocks are set propagated, because the arrivals are those of the level's own
tree.

Each ``-max`` delay takes the late arrival and each ``-min`` delay the early
one, as sign-off's timer counts them, except at the top's result outputs
(``res_*``). Their budget counts as the interface specification defines it in
section Splitter interface timing, so their ``-max`` delay takes the early
arrival and their ``-min`` delay the late one. In ``parser_func_slow.sdc``
that gives ``set_output_delay -clock clk -max 61.11``, which is 441 ps less
the early arrival of 379.89 ps, and ``-min -434.157``. The splitter inputs
need no exception, because sign-off already reads them as the specification
does.

The table gives the worst slack of each splitter port group in ``func`` on
the layout of top run 21 with the views of tile run 22 (release 1.3), on
sign-off's parasitics. Sign-off's figures come from its own timing of the
committed constraints in that run, and the specification's from the
flat-timing check of the same ``make signoff`` run. Timed with the plain
files, the same groups come within 0.07 ps of the specification's figures,
which is the difference between the two reference arrivals (see below).

.. list-table:: Splitter ports in ``func`` (ps)
   :header-rows: 1

   * - ports
     - corner
     - setup, sign-off
     - setup, specification
     - hold, sign-off
     - hold, specification
   * - ``win_valid``
     - SS
     - 28.1
     - 28.1
     - 36.5
     - 36.5
   * - ``win_valid``
     - FF
     - 113.6
     - 113.6
     - 6.8
     - 6.9
   * - ``win_data``
     - SS
     - 6.9
     - 6.9
     - 34.4
     - 34.4
   * - ``win_data``
     - FF
     - 104.9
     - 104.9
     - 5.8
     - 5.9
   * - ``win_meta``
     - SS
     - 18.5
     - 18.5
     - 35.5
     - 35.5
   * - ``win_meta``
     - FF
     - 109.4
     - 109.4
     - 6.0
     - 6.0
   * - ``res_*`` (results)
     - SS
     - 55.5
     - 1.2
     - 89.8
     - 35.6
   * - ``res_*`` (results)
     - FF
     - 140.8
     - 108.5
     - 40.0
     - 7.7

Sign-off's timer takes the reference register's clock on the same side as
the data. For an input that is the launch side, so setup counts from the late
arrival and hold from the early one, which is what the specification asks,
and the two columns agree. For an output the reference stands in for the
splitter's capturing register, and the timer then counts setup from the late
arrival and hold from the early one. The specification counts them the other
way round, because the splitter's register does not share the block's clock
tree and may see the arrival at either end of its range. The results
therefore lose the whole spread between the reference's early and late
arrival, 54.3 ps at SS and 32.4 ps at FF, on setup and on hold alike. The
splitter must plan with +1.2 ps of setup at SS and +7.7 ps of hold at FF.

The committed files are read without their case analysis while the
references are taken. With ``scan_en`` held at 1 the timer disables the clock
arc of every clock gate, so the registers behind the gates (the top's
counters, the tile's table entries) would lose their arrival, and ``shift``
would count from another register than sign-off picks. Read this way, both
modes count from the registers that sign-off's own timing names, and the
plain files still hold the case analysis as committed.

Because the plain files take sign-off's parasitics, their reference
registers and arrivals are sign-off's. The parasitics handed over
(``LEVEL.spef``) are the flow's own, which place the top's ``clk`` reference
about 6 ps earlier, so a timer that reads a plain file with them sees the
port budgets shifted by that much.

``make handoff`` reads each plain file back in a fresh OpenSTA session in
which sourcing a file is an error, and fails on any message, such as an
unknown command or a query that matches nothing. Three further targets work
on the views that ``make handoff`` wrote, and ``make check-handoff`` runs all
three.

- ``make check-handoff-sdc`` times every port of both levels in both modes at
  SS and FF, once with the committed files and once with the plain ones, on
  the netlists handed over and sign-off's parasitics, and fails when any
  setup or hold slack differs by more than 0.01 ps. Both readings leave out
  the case analysis, as above. At the top it leaves out the splitter ports,
  ``clk`` (whose slack covers the result outputs' paths that it launches) and
  the worst slack of the whole design, and compares the worst slack of the
  paths that end at no port instead.
- ``make check-handoff-splitter`` times the top's splitter ports flat with
  each plain file of both modes at SS and FF, on the netlists handed over and
  sign-off's parasitics of both levels, and compares the worst setup and hold
  slack of each group with the figures of the flat-timing check's last run,
  so ``make check-flat-timing`` must run first. The two take their reference
  registers each on its own, and at FF they differ
  (``u_input.packet_window[521]`` in the plain files and ``[477]`` in the
  flat check). Each slack is therefore compared after the difference of the
  two reference arrivals, and must agree within 0.01 ps. The check fails when
  that difference exceeds 0.1 ps, or when the flat check timed other
  netlists, parasitics or constraints.
- ``make check-handoff-fault`` shows that the reading check fails on a
  committed file, that each comparison fails on a planted fault (the ring
  outputs' budget cleared, and the result outputs' budget without the
  reference arrival), and that the scan tables, the bump map and the manifest
  each fail on a planted fault.

Scan chains
~~~~~~~~~~~

``scripts/scan_tables.py`` traces each chain through the routed netlist from
its ``scan_in`` port, through buffers and inverters, from each cell's ``QN``
to the next cell's ``SI``, up to its ``scan_out`` port. It fails unless the
order is that of the chain table that the layout writes (``scan_chains.tsv``)
and every cell of a chain is clocked from one clock port. The scan flop
``SDFH`` has only an inverted output, so every cell inverts. A cell's
``inverted_from_scan_in`` is 1 when it holds the complement of the bit that
was shifted in, and ``inverted_to_scan_out`` is 1 when its bit leaves
``scan_out`` complemented. For example, a 1 shifted into ``scan_in[0]`` of the
tile is held as 0 at position 1, and a chain of odd length, such as the
tile's chains 4 to 7 with 1,357 cells, inverts as a whole.

At the top, chain ``9k + j`` runs from the top's pins through chain ``j`` of
tile ``k``, and its cells are named by the tile instance and the tile's own
cell (``g_stage[1].u_stage/u_table.g_entry[5].mask[6]$_DFF_P_``). The flow
stitches the chains with its own odb script and writes no scan DEF, so the
scan DEF of each level is generated from the traced chains. In the top's scan
DEF each tile chain is one ordered element with its length in ``BITS``.

Bump map
~~~~~~~~

``scripts/bump_map.py`` places the bumps on the top's final DEF by the bump
plan of the flow (``flow/parser/bumps.py``) and finds the feed points on the
M9 straps under each pad. It fails unless the feed points are exactly the
supply sources of the sign-off configuration and the bumps those of the
layout's own bump map (``bumps/bumps.csv``). The CSV has one row for each of
the 50 bumps and 572 feed points, with ``kind`` set to ``bump`` or
``feed point``, and its header gives the pad size.

What the checks do not cover
----------------------------

The block's sign-off judges each level inside its own outline. It does not
cover the following.

- No check was made at chip level. There is no LVS or DRC of the chip, no
  timing against the chip's clock tree, and no drop in the package, the bumps
  or the chip's layers.
- ASAP7 has no LVS deck. Sign-off holds each cell's layout to its library's and
  traces the GDS's metal and vias to every pin, but extracts no device.
- ASAP7 has no sign-off DRC deck either. Sign-off runs the flow's deck on a
  sample of windows, 36 of the tile's 126 in tile run 21 (run record Tile IR
  drop: hand-over), so the rest of each GDS is not checked by it. Markers in the
  rule classes that stock blocks also break are counted but not judged (26,955
  in the tile's sampled windows).
- Current density is not judged at either level, so there is no
  electromigration check of the grid, bumps or signal wires.
- The drop is static only, at the typical corner. The workload's activity comes
  from a simulation without cell delays, so glitch power is left out.
- ASAP7 has no antenna rules, so no antenna check applies.
- Sign-off times the top on the tile's Liberty views. Both levels are timed
  together only by the project's flat-timing check.

Nothing is open in ``signoff/pending``. The margins that stay thin are the
top's hold at sign-off, 4.1 ps at FF from tile 0's results into the aligner
(2.7 ps in flat timing), and the splitter inputs' setup, 6.9 ps at SS (top run
21). Neighbouring tiles are clocked at most 26.3 ps apart at SS, against the
30 ps that the tile's hold budget credits.
