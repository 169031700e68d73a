Header parser plan
==================

The header parser finds the protocol headers at the start of every packet on
one 800GbE port of the packet broker, and the chip holds sixteen of them. The
header splitter sends it the first 128 bytes of each packet as a 1,024-bit
window with 64 bits of metadata, one packet per core clock cycle and without
back-pressure. Eight identical parse stages each recognize one header, strip it
from the front of the window and pass the rest on to the next stage. The top
packs the eight stage results into one 128-bit vector and returns it to the
splitter with the packet's metadata, 43 cycles after the packet came in. At
1.475 GHz the block takes 1.475 Gpps, above the 1.19 Gpps of back-to-back
minimum frames at 800 Gb/s.

A stage is driven by a ternary transition table. The table is written by a host
over a 32-bit register ring on its own slow clock, so the set of protocols the
block recognizes is programmable. The number of table entries bounds that set
and has no effect on throughput. What the block shows at its ports and registers
is given in the interface specification, and this plan describes how it is
built.

The example below follows a VXLAN packet with an inner TCP segment through the
eight stages. The top starts each packet with the START_STATE and
START_OFFSET registers, here the state ETH and offset 12, so that stage 0 looks
at the EtherType. Each stage's winning entry names the state and lookahead
offset of the next stage.

.. list-table::
   :header-rows: 1

   * - stage
     - state
     - offset
     - what the lookahead selects
     - header
     - length (bytes)
     - start
   * - 0
     - ETH
     - 12
     - EtherType 0x0800
     - Ethernet
     - 14, fixed
     - 0
   * - 1
     - IPV4
     - 9
     - protocol 17
     - IPv4
     - 20, from IHL 5
     - 14
   * - 2
     - UDP
     - 2
     - destination port 4789
     - UDP
     - 8, fixed
     - 34
   * - 3
     - VXLAN
     - 0
     - flags 0x08
     - VXLAN
     - 8, fixed
     - 42
   * - 4
     - ETH
     - 12
     - EtherType 0x0800
     - Ethernet
     - 14, fixed
     - 50
   * - 5
     - IPV4
     - 9
     - protocol 6
     - IPv4
     - 20, from IHL 5
     - 64
   * - 6
     - TCP
     - 0
     - nothing (mask 0), next state ``8'hFF``
     - TCP
     - 20, from data offset 5
     - 84
   * - 7
     - 
     - 
     - not active, the parse has ended
     - none
     - 
     - 

Slots 0 to 6 of the result vector carry the seven header types and start
positions, and slot 7 is zero. The IPv4 length is an example of the field
form. The entry reads byte 0 of the header (``8'h45``), masks the low four bits
and shifts them left by 2, so 5 becomes 20.

Levels and names
----------------

The block is hardened in two levels. The tile is placed eight times, and the top
holds everything else. There are no macros.

.. list-table::
   :header-rows: 1

   * - level
     - module and sign-off name
     - copies
     - contents
     - synthesized cells
   * - tile
     - ``parse_stage``
     - 8, all in orientation R0
     - one parse stage with its transition table and ring node
     - 33,103 at 36 entries
   * - top
     - ``parser``
     - 1
     - input stage, result aligner, return path, result register, exception counters, ring controller
     - 10,584 of its own

The tile has one parameter, ``ENTRIES``, which is 36 for the project (see Table
size below). All copies are the same netlist and layout, and a tile has no
stage index. The ring reaches each tile by hop count instead.

Parse stage pipeline
--------------------

A stage takes five cycles from its input register R0 to the next stage's R0.
The specification allows five, so no cycle is spare, and the work is cut so
that the two long steps, the length arithmetic and the byte rotator, each have
a cycle of their own.

.. list-table::
   :header-rows: 1

   * - cycle
     - from
     - work
     - into
   * - 1
     - R0
     - 32-bit lookahead from bytes 0 to 31 at ``in_offset`` (29 positions)
     - R1, with the lookahead replicated for the table
   * - 2
     - R1
     - ternary match of the 40-bit key ``{state, lookahead}`` against every entry, then the first hit by priority
     - R2, the hit in one-hot form
   * - 3
     - R2
     - the hit entry's result fields by one AND-OR, and its length-field byte by a second AND-OR
     - R3
   * - 4
     - R3
     - length arithmetic, clamp, exception flags and the stage result
     - R4, with the shift amount replicated per rotator region
   * - 5
     - R4
     - byte rotator of six levels (0 to 63 bytes), through ``out_*`` and the channel
     - the next stage's R0

The window and metadata ride along from R1 to R4 unchanged, so a tile holds five
copies of the 1,088-bit bus. Most of the tile's flops, about 10,900 at 36
entries, are in these copies and in the table.

Cycle 1 is a 29-way byte-aligned mux of 32 bits. Its result is registered in
several copies, each near a group of entries, because the 40-bit key must reach
all entries' comparators in cycle 2. In cycle 2 each entry compares the key
with its value under its mask, and a priority chain picks the lowest-numbered
hit.

Cycle 3 would be too long if it selected the length byte through a decoder of
the entry's field position after the hit. Each entry therefore holds its field
position decoded to one-hot form, from its own static bits and off the hit path.
The length byte is then an AND-OR of the 32 header bytes, with each byte's
select being the OR over entries of the hit bit and that entry's one-hot bit.

Cycle 4 computes the fixed, field or flag-count form of the length (see the
interface specification, section Header length). The brackets of
``base + (((field >> shift) & field_mask) << scale)`` are written out in the RTL
in full because SystemVerilog precedence would read the short form differently.
The same cycle clamps the length to 63, compares the header end with the window
and the packet length, and builds the 16-bit result. R4 holds one copy of the
six shift bits for each rotator region. Without copies a select bit would drive
all 1,024 muxes of its level, and with eight regions it drives 128.

Cycle 5 rotates the window by the length. The last mux level drives the
``out_*`` pins directly, and the wires run straight across the channel into the
next tile's R0. Fields that bypass the rotator (valid, metadata, state, offset,
position, done) leave R4 directly.

The rotator is a true rotator, as the specification requires, and not a shifter
that fills with zeros. A zero-fill shifter would need about half the vertical
wiring, but it would also empty the window of the third and later stages of a
power-virus packet, so the sign-off workload would no longer be the worst case
that the hardware can see. The wiring is the known congestion risk that the 62%
starting utilization allows for.

Top pipeline and latency
------------------------

The edges below are counted from the edge at which the splitter input register
captures a packet.

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - place
   * - 0
     - splitter input register, with START_STATE and START_OFFSET added behind it
     - west strip, next to the ``win_*`` pins
   * - 1 + 5k
     - R0 of tile ``k`` (1, 6, 11, 16, 21, 26, 31, 36)
     - tile ``k``
   * - 5 + 5k
     - R4 of tile ``k``, which presents the stage result (5 to 40)
     - tile ``k``
   * - up to 40
     - aligner, delaying tile ``k``'s result by 5(7 - k) cycles
     - south strip, under the tiles
   * - 41
     - first return register, with tile 7's ``out_valid``, ``out_meta`` and ``out_done``
     - south strip, on the way west
   * - 42
     - second return register
     - south strip, on the way west
   * - 43
     - result register (``res_valid``, ``res_vector``, ``res_meta``) and the counters' inputs
     - south strip, west end, next to the ``res_*`` pins

The latency is 43 cycles against the specification's 45, so two cycles remain.
The aligner holds 140 result delays (5 x 28) of 17 bits, about 2,400
flops. The metadata returned as ``res_meta`` is tile 7's ``out_meta``, so the
top needs no 43-stage store of its own. The aligner and the return registers
are spread along the south strip, so that each result moves west as it is
delayed. Tile 7's result has no aligner delay, and the two return registers
split its path of about 450 um to the west edge into three hops.

The splitter input register captures ``win_valid`` raw, like the data, and the
hold-off after a core reset is applied behind the register. A gate in front of
the flop would take part of the 237 ps that the splitter budget leaves inside
the block (see Timing budgets).

Floorplan
---------

The block is a 2:1 rectangle. The eight tiles stand in one row from west to
east in data-flow order, in orientation R0. The window enters on the west edge,
runs straight through tiles 0 to 7 and never turns a corner. A west strip holds
the input stage, and a south strip under the tiles holds the aligner, the return
path, the result register, the counters and the ring controller.

.. code-block:: text

   north
   +---+--+----+--+----+--+    +--+----+--+
   |IN |  | T0 |  | T1 |  | .. |  | T7 |  |
   |   |  |    |  |    |  |    |  |    |  |
   |   |  |    |  |    |  |    |  |    |  |
   +---+--+----+--+----+--+    +--+----+--+
   |RES  return path, aligner, counters, ring controller |
   +-----------------------------------------------------+
   west: win_* beside IN, res_* and clk beside RES
   south: ring, resets, scan and test pins

The channels between tiles hold no cells. The nets that run straight from one
tile to the next (8,022 of them) are kept out of repair, because a buffer on
one could only stand outside the channel, far off the wire. In the first routed
top such buffers cost 30 to 45 ps on the window paths (see the run record First
routed top). The top's rows stop 2.16 um short of each tile's sides and
3.24 um below it, which leaves a free band where the result, ring and clock
pins turn into the south strip.

Sizes
~~~~~

The tile outline comes from its cell area at the specification's starting
utilization of 62%. Every flop is a scan flop from the floorplan on, so the
flops are counted at the area of their scan twins, and 62% applies to the
netlist that is placed. In run 11, the first routed tile at 36 entries (see
the run record Routed tile: the stage input budget), the floorplan counts
6,223 um2 of cells this way, so the core needs 10,037 um2. Eight tiles in a row
make a 2:1 die when each tile is about four times taller than wide. A core of
that shape in whole sites and rows is 928 sites by 742 rows, or 50.112 um by
200.34 um, and a margin of 1.08 um on each side gives a tile of 52.272 um by
202.5 um.

The die follows from the tile by the steps below. The pitch of the tile row is
rounded up to a grid step that keeps each tile on the top's sites and its pins
on the top's tracks, which is why the channel is a little over 6 um.

.. list-table::
   :header-rows: 1

   * - item
     - size
     - rule
   * - tile
     - 52.272 um x 202.5 um
     - 62% with the scan flops counted, four times taller than wide
   * - channel between neighbours, and east margin
     - 6.048 um
     - 6 um rounded up to the grid, within the specification's 12 um
   * - west strip
     - 20.304 um
     - at least 20 um for the splitter input register's 1,089 flops beside their pins
   * - die width
     - 486.864 um
     - 20.304 + 7 x 58.32 + 52.272 + 6.048, the west strip, seven tile pitches, the last tile and the east margin
   * - die height
     - 243.432 um
     - half the width
   * - south strip
     - 38.88 um
     - at least 25 um, grown in whole grid steps of 2.16 um while the tiles still fit under the die's top edge
   * - north margin
     - 2.052 um
     - what is left above the tiles

The first routed top was built on tile views of 53.46 um by 207.36 um from an
earlier tile run, and the same steps gave a die of 497.232 um by 248.616 um,
with channels of 6.156 um, a west strip of 20.3 um and a south strip of
41.0 um (see the run record First routed top).

The channels carry only straight wires between facing pins, whose length is
about 6 um and whose delay is a few picoseconds. Their width only has to let
the router reach pins on both edges and drop vias between the top's layers.

Inside a tile
~~~~~~~~~~~~~

The 1,112 ``in_*`` bits are ordered along the tile's west edge from south to
north: valid, done, state, offset, position, metadata, then window bytes 0 to
127. Each ``out_*`` pin stands at the same height as its ``in_*`` pin on the
east edge, both on M4, and the top's ``win_*`` pins follow the same order on
its west edge. Because the window runs along the height, the rotator's
wires run north and south and its levels progress from west to east. The
wrapped bytes of a rotation cross the datapath's full height, which is part of
the congestion risk above.

The tile is placed freely. The table, match and field-select logic take about
40% of the tile's cells and cannot sit beside bytes 0 to 31 alone. We first
fenced them as a column beside R0 along the tile's height, with the rotator in
a band of its own, but these regions stretched the rotator's levels over the
whole height and overloaded M3 and M5 (worst slack at placement -144 ps against
-59 ps free). Left free, the placer stacks the window pipeline and the rotator
as a compact block in the north of the tile and puts the table below it, which
roughly halves the rotator's vertical wiring. R1's lookahead copies still reach
every entry in cycle 2. The cost is longer wires between that block and the
pins in the south part of the west and east edges, which the port budgets below
carry (see the run record Tile placement: table column and rotator band against
free placement).

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - level
     - edge
     - pins
   * - top
     - west, beside the west strip
     - ``win_valid``, ``win_data``, ``win_meta`` (1,089)
   * - top
     - west, beside the south strip
     - ``res_valid``, ``res_vector``, ``res_meta`` (193) and ``clk``
   * - top
     - south
     - ring, ``ring_clk``, resets, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out`` (227)
   * - tile
     - west
     - ``in_*`` (1,112)
   * - tile
     - east
     - ``out_*`` (1,112), each at the height of its ``in_*`` pin
   * - tile
     - south
     - result, ring, clocks, resets, test and scan pins (110)

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
   * - ``clk``
     - 678 ps (1.475 GHz)
     - 10 ns
   * - ``ring_clk``
     - 4 ns (250 MHz), asynchronous to ``clk``
     - 10 ns

In ``shift`` both clocks run at 100 MHz, and ``scan_en`` and ``test_mode`` are
held at 1 by case analysis. In ``func`` they are held at 0. Setup uncertainty is
20 ps and hold uncertainty 10 ps at the slow and fast corners, with 5% OCV. The
only crossings between the clocks are the ring nodes' toggle handshakes and the
reset synchronizers, and none is timed as static.

Clock gates are the kit's ICG cell behind the project's clock gate wrapper, with
the test enable from ``scan_en``. There are two per table entry and one per
counter.

- The match gate of an entry clocks its valid bit, value and mask. The result
  gate clocks its result fields, one cycle later, because its enable is the
  match gate's enable delayed by a flop that the core reset does not clear.
  Cycle 2 matches and cycle 3 selects one cycle later, and with the result gate
  one cycle behind, each packet sees a single version of the entry. For
  example, if a commit's first edge is edge 10, a packet whose R2 captures at
  edge 10 matched the old value and reads the old result fields before edge 11.
  The next packet matches the new value and reads the new fields written at
  edge 11.
- A counter's gate opens on an increment.

A tile therefore holds 2 x ``ENTRIES`` gates (72), and the top six.

The top's ``clk`` tree starts at the west pin. Its sinks are the top's own
registers and the eight tiles' ``clk`` pins, and each tile pin carries that
tile's internal insertion delay from its timing view. The tree builder balances
the tiles against the top, so that the registers at both ends of the channel
paths and of the paths between top and tiles are clocked together. It must keep
the mean arrivals at the port registers of neighbouring tiles within 30 ps of
each other, which is the skew that the hold budget below allows. The
``ring_clk`` tree starts at the south pin and reaches the top's ring node and
the tiles' ``ring_clk`` pins in the same way. Each tile builds its own trees
from its south-edge clock pins.

As built, the tiles hang on a spine of their own along the south strip, with
one trunk cell for each pair of tiles, chained west to east, and a leaf buffer
under each tile's pin. A trunk stage takes about 47 ps at SS, so the pairs
alone would step by that much. The second tile of each of the first three
pairs therefore gets a step cell (``BUFx4f``) ahead of its leaf, which clocks
it about half a trunk stage after the first. The last tile has no tile after
it and its outputs to the top's registers have the least setup time, so it
gets none. From each tile to the next the mean arrival then steps by at most
26.3 ps at SS, 22.2 ps at TT and 20.0 ps at FF, inside the 30 ps that the
tile's input hold budget credits (figures check on the top, run record
Closure of both levels). A later tile only eases the window paths from tile to
tile. The top's own registers are held behind the last tiles by two delay
cells at the root of their tree.

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both are
active low and asynchronous at the pins. No scan flop of the kit has an
asynchronous reset, so each level synchronizes each reset in each domain that
observes it with a two-flop synchronizer, and uses the result as a synchronous
reset. Each level holds four of them:

- ``rst_n`` on ``clk``, which resets the core domain,
- ``ring_rst_n`` on ``ring_clk``, which resets the ring domain,
- ``ring_rst_n`` on ``clk``, seen by the core side of the handshakes and by the table's valid bits,
- ``rst_n`` on ``ring_clk``, seen by the ring side of the handshakes.

Datapath registers have no reset. Valid bits, state machines, counters, table
valid bits and handshake state do.

A reset of one domain clears that domain's state. The other domain sees it
through its synchronizer and, while it sees it, clears its own side of every
handshake (toggle, synchronizer and acknowledge flops), whether a transfer is
open or not. Both ends therefore leave reset idle, and no held write is replayed
afterwards. A transfer that a node abandons this way sets the node's sticky
error, which the next fetch reports (see the interface specification, section
Resets, for the outcome of each reset).

A synchronous reset needs a clock edge, so a clock gate is enabled while the
reset that clears the registers behind it is asserted. The counters' gates open
on core reset as well as on an increment. A counter's snapshot must outlive a
core reset, so that a read split by one returns a value that the counter held,
and its gate opens on a low-word read and on the ring reset as the core domain
sees it, which alone clears it. The table's valid bits are cleared by
the ring reset as the core domain sees it, and each entry's match gate is
enabled while that clear is asserted. The core reset never opens an entry's
gates, because the table must survive it.

The minimum length of each reset comes from its slowest observer, a two-flop
synchronizer on ``ring_clk``. It asserts its output after up to 3 cycles, one
of them for metastability, and one more edge clears the registers behind it.
The other domain's synchronizer, which clears its side of the handshakes, takes
up to 3 more cycles, and one cycle is margin. This gives 8 ``ring_clk`` cycles.

After ``rst_n`` rises, the input stage ignores ``win_valid`` for a fixed
hold-off of eight edges that covers the release of all the tiles'
synchronizers, and a ring node answers a command to a core domain that is in
reset with an error status.

In operation ``test_mode`` is 0 and each raw reset reaches only its
synchronizers. Scan test needs the resets under its own control, so with
``test_mode`` at 1 each reset acts straight from its pin (see the interface
specification, section Clocks, resets and modes, which also says when
``test_mode`` may change). The select between the synchronized reset and the
raw pin is built from kit cells, two inverters and an AND-OR. Synthesis folded
a select written in RTL into a complex gate with the raw reset on two of its
inputs, and timing then traced ``rst_n`` into the datapath even with
``test_mode`` held at 0.

The reset pins are timed as bounded paths to their synchronizers, with the
outside budget and the reference arrival included and the capturing clock's
latency ignored: ``rst_n`` within two ``clk`` periods of its pin and
``ring_rst_n`` within one ``ring_clk`` period. The bound on ``rst_n`` follows
from the first packet's edge. A rise between ``clk`` edges 0 and 1 must be
captured by every synchronizer that it reaches at edge 1, or at edge 2 at
worst, so that the hold-off ends at the edge that the interface specification
gives and a splitter that sends its first packet there loses nothing. That is
one period of the capturing clock, or two periods with its latency ignored as
the constraints are written. Inside the block this leaves

    2T - 0.45T - reference arrival at SS

that is 1,290 - 290.25 - 347 = 652.75 ps at 645 ps with release 2.1's
reference arrival (top run 54), and 1,356 - 305.1 - 407 = 643.9 ps at 678 ps
with release 1.4's, which is release 1.3's tree. The path crosses both levels, from the top's pin through each tile's
``rst_n`` pin to the tile's own synchronizers, so each level's constraints
carry the same bound, and the flat check times the whole path. In the first
routed top the pin reached the tiles' reset pins about 176 ps after it changed
(run record First routed top). The synchronizers of one reset then release at
most two edges apart, which the hold-off of eight edges covers.

Scan
----

Every flop is a scan flop. Flops are swapped for scan flops after the floorplan
and stitched by location after a first global placement. After the clock tree
each chain is reordered by clock leaf, with its flops and ports kept. Chains
stitched by location alone crossed between clock leaves about 5,700 times and
took 6,853 hold buffers in a tile, and reordering cut that to about 1,060
crossings and 1,900 buffers (see the run record Tile placement: table column
and rotator band against free placement). A chain never crosses a clock
domain, and chains of one level and domain differ in length by at most one
flop.

.. list-table::
   :header-rows: 1

   * - level
     - domain
     - chains
     - top pins
     - length at 36 entries
   * - tile ``k``
     - ``clk``
     - 8
     - ``scan_in[9k+7:9k]``
     - about 1,360
   * - tile ``k``
     - ``ring_clk``
     - 1
     - ``scan_in[9k+8]``
     - about 220
   * - top
     - ``clk``
     - 4
     - ``scan_in[75:72]``
     - about 1,100
   * - top
     - ``ring_clk``
     - 1
     - ``scan_in[76]``
     - about 150

``scan_out`` uses the same bits. A synchronizer's stages are stitched in order,
and no chain ends on any of its stages but the last, because a stage other than
the last may feed only the next flop. A full load of a tile's core chain takes
about 14 us at 100 MHz.

Power grid
----------

The tile uses M1 and M2 rails along the cell rows and M5 and M6 straps, with its
supply pins on M6. It starts from a uniform grid. The top runs M7 straps over
the tiles and strips, crossing the tiles' M6 straps, and M8 and M9 straps over
the whole block. Bumps sit at 50 um pitch over the whole block with VDD and VSS
alternating, and each bump is a source over its pad's footprint on M9. The bump
map is generated from the pitch and the outline.

IR budget
~~~~~~~~~

The specification allows 3% static drop per rail at 1.25 times the power-virus
power. Drop is proportional to current and sign-off measures it at the
workload's own power, so the limit there is 3% / 1.25 = 2.4%. The drops of the
two levels add, so the limit is shared out:

.. list-table::
   :header-rows: 1

   * - level
     - share at power-virus power
     - at 0.7 V
   * - tile, from its M6 pins to its cells
     - 0.4%
     - 2.8 mV
   * - top, from the bumps to the tile pins and to its own cells
     - 2.0%
     - 14 mV

A tile's own drop is a few tenths of a percent on a uniform grid, and nearly all
the resistance lies between the bumps and the tiles, which is why the top gets
the larger share.

A rough power-virus estimate is 24 mW a tile (2.3 W/mm2 over its
10,585 um2) and 200 mW for the block, or 286 mA at 0.7 V. A 50 um grid gives
the block 36 to 50 bumps, depending on where the chip's grid falls. At worst
that is 9 columns and 4 rows, of which 18 carry VDD, so a VDD bump carries
16 mA on average and about 20 mA over the tiles, which draw 192 of the 200 mW.
The resistance from a bump to the tile pins that it feeds must therefore stay
below about 14 mV / 20 mA, or 0.7 ohm. The top grid is sized for that from the
start, with wide, dense M8 and M9 straps, M7 over each tile M6 strap and several
via stacks under each pad.

The rotators draw the most current and are also the most congested regions, so
straps and vias added over them take the rotator's tracks. The hot-spot work
(straps, vias and clock-buffer moves over the rotator) follows the first IR map
at each level, and the maps before and after are both recorded with the runs.

Timing budgets
--------------

Port budgets count from the mean arrival of the clock at the level's port
registers, which are the splitter input register and the result register at the
top and R0 and R4 in a tile (see the interface specification, section Splitter
interface timing). Each level is therefore charged for the skew among those
registers but not for its insertion delay.

.. list-table::
   :header-rows: 1

   * - level
     - ports
     - outside the level
     - minimum delay
     - inside the level
   * - top
     - ``win_*`` in, ``res_*`` out
     - 441 ps (65%)
     - 0 ps
     - 237 ps
   * - top
     - ring, scan and test pins
     - 45% of their clock's period
     - 0 ps
     - 55%
   * - tile
     - ``in_*``
     - 75% (508.5 ps)
     - 30 ps
     - 25% (169.5 ps)
   * - tile
     - ``out_*``
     - 30% (203.4 ps)
     - -60 ps
     - 70% (474.6 ps)
   * - tile
     - ``result_valid``, ``result``, ``result_miss``
     - 50% (339 ps)
     - 0 ps
     - 50% (339 ps)
   * - tile
     - ``ring_out_*``
     - 45% of the ``ring_clk`` period
     - -60 ps
     - 55%
   * - tile
     - other ring, scan and test pins
     - 45% of their clock's period
     - 0 ps
     - 55%

The resets are bounded as described under Resets.

The splitter sits beyond the packet buffer with no register between, so 441 ps
of each cycle belong to the splitter and the wire. The 237 ps left inside the
top cover the input buffer and the register's setup, or the register's
clock-to-out and the output buffer, with the 20 ps uncertainty. The splitter
input register and the result register therefore stand within a few microns of
their pins.

The 5% derates still see the port registers' insertion delay. They charge it
late on the reference arrival and early on the capturing register, with no
common path between the two, so about 10% of that latency is lost at each end
of the splitter interface. In the first routed top the port registers' latency
was about 507 ps at the slow corner, which cost about 50 ps of the 237 ps, and
the splitter inputs missed by 20 ps. At the fast corner the same effect forced
hold delay onto inputs whose minimum delay is 0, and that delay cost setup at
the slow corner (see the run record First routed top). The top's tree must
therefore keep the port registers' latency short.

The splitter budgets count from one register of the top at each corner, the
one nearest the mean arrival of the top's registers (interface specification,
section Splitter interface timing). The port registers' branch of the tree is
built to arrive at that mean: the leaves that clock no port register get one
buffer more, which makes up for the length of the port registers' branch along
the west strip. Their hold at FF is then set by the derates rather than by
skew. The reference's early arrival and the capturing register's late arrival
stand about 5% either side of a mean near 245 ps, which takes about 25 ps.
With the 10 ps hold uncertainty and about 7 ps of hold time, each input needs
about 42 ps from pin to register at FF. The pin's wire and the input buffer
give about 15 ps, so the flow adds two or three hold cells for the rest and a
margin of 4 ps, counted from the same reference register as sign-off. Each
picosecond of hold delay at FF costs about two at SS, so these cells take
about 55 ps of the setup time at SS that the 237 ps leave.

Between tiles the cycle 5 path runs from R4 through six mux levels and the
output buffer, across the channel, and through the input buffer into the next
R0. Setup is its risk. With T the 678 ps period, the sending tile has
0.70T - 20 = 454.6 ps from R4 to its ``out_*`` pin after the setup
uncertainty, and the receiving tile has 0.25T - 20 = 149.5 ps from its
``in_*`` pin to R0. Each tile's outside budget is 5% of the period (33.9 ps)
larger than the other tile's inside share, and that 5% is left for the channel
wire and the skew between the two tiles' clocks. Neither level times it on its
own, so the flat timing run checks the whole path.

The inputs first had 85% of the period outside. That left 82 ps inside, of
which the derates on the tile's clock latency of 220 to 240 ps took about
24 ps, while hold with a minimum delay of 0 needed about 32 ps of delay at the
fast corner, or about 60 ps at the slow one. No placement met both (see the run
record Routed tile: the stage input budget).

The fields that bypass the rotator cross the channel register to register, so
hold is their risk. The ``out_*`` pins hold their old value for 70 ps after
the mean clock arrival at the sending tile's port registers (the minimum output
delay of -60 ps and the 10 ps hold uncertainty). The receiving tile credits
30 ps of that as its minimum input delay, which is the 70 ps less 30 ps of skew
between neighbouring tiles and its own 10 ps of hold uncertainty. The ring
outputs are held in the same way, because the ring also runs from tile to tile.

Synthesis may use all threshold voltages, and the flow holds SLVT cells to the
specification's 32%.

Table size
----------

``ENTRIES`` bounds the protocols recognized, and the specification accepts 8 to
48. It is set once, after trial synthesis, by this rule:

1. Synthesize the tile at several sizes and the top on its own.
2. Place the tile, and scale the synthesized counts by the cells that placement
   adds.
3. Take the tile's count as a straight line in ``ENTRIES``, and choose the value
   from 8 to 48 that brings eight tiles plus the top nearest to 300,000 placed
   cells, but not below the entries that the fullest stage of the reference
   model's protocol program needs.

Trial synthesis gave about 394 cells an entry on a base of about 18,800 cells a
tile, and placement adds about 11%. At 36 entries a tile synthesizes to 33,103
cells and the top to 10,584 of its own, which gives about
8 x 36,800 + 11,700 = 306,000 placed cells. At 40 entries the block would be
about 319,000. 34 or 35 entries would land nearer 300,000, but stage 3 of the
protocol program needs 36, so ``ENTRIES`` is 36 (see the run record Trial
synthesis and the table size). The top never overrides the value.

RTL freeze
----------

The RTL is frozen at commit ``5d22deb``, the last change to ``rtl/``. Both
levels have been routed from it, and its function checks pass at both levels.
A later RTL change needs a reason from a report, a review or a failing test,
and its commit message gives that reason.

Release 1.1 changes the specification after the freeze: the exception
counters saturate at 2\ :sup:`48` - 1 instead of wrapping (interface
specification, section Exception counters). Because release 1.0 is signed off
and handed over, the change is made as an ECO on its routed top. The frozen
RTL, benches and layout scripts stay as they are, so that make rebuilds
release 1.0 exactly. The RTL and bench changes are a patch under ``eco/`` that
make applies to a copy in ``build/eco/src``, and the top's layout takes the
changed logic as a scripted patch of its routed database (run record Release
1.1: saturating counters as an ECO). The tile does not change.

Release 1.2 changes no RTL. It adds spare cells to both routed levels as an
ECO that moves, removes and resizes nothing (section Spare cells), and its
bench changes are a second patch under ``eco/``, applied with release 1.1's
to another copy in ``build/spares/src``. The tile's spares start from release
1.0's routed tile and the top's from release 1.1's routed top, each checked
against the checksums of that release's databases.

Release 1.3 changes the specification of counter 4, which now counts a header
beyond the window only where it also ends within the packet (interface
specification, section Exception counters). The change is one line of the
result aligner, made as a metal-only ECO on release 1.2's routed top with that
release's spare cells (section Spare cells). The RTL line and the model, which
gives either definition of counter 4, are a third patch under ``eco/``, and the
bench changes are a fourth. All four are applied in order to a copy in
``build/metal/src``. The frozen RTL, benches and model stay as they are, as do
the earlier patches, so that make still rebuilds releases 1.0 to 1.2. The tile
does not change, and its views and sign-off are release 1.2's.

The outlines that the freeze fixes follow from the tile's 62% starting
utilization, as derived in the section Sizes.

.. list-table::
   :header-rows: 1

   * - outline
     - size
     - area
   * - tile core
     - 50.112 um x 200.34 um (928 sites by 742 rows)
     - 10,039.4 um2, at 61.9% with the scan flops counted
   * - tile
     - 52.272 um x 202.5 um
     - 10,585.1 um2
   * - die
     - 486.864 um x 243.432 um, 2:1
     - 118,518.3 um2

Spare cells
-----------

A block that goes to silicon carries spare cells, so that a late functional
fix can be made in the metal layers alone by wiring up gates that already stand
in the base layers. From release 1.2 both levels carry them. They are added as
an ECO on the released routed databases (tile run 21 of release 1.0 and top
run 19 of release 1.1) that moves, removes and resizes nothing, so that every
start cell, wire and figure of the release stays as it was apart from the new
cells' neighbourhood.

The mix follows from the fixes that the control logic could need. A term of an
enable or select is inverted, added or dropped (the clock gates' enables, the
ring node's handshake, the match priority), an input of an AND-OR select is
changed (the aligner, the rotator), a compare bit is added (a type compare, a
counter's limit), a signal is delayed or held for a cycle, or a new wire needs
drive. The kit has no mux cell, so an AO22 with an inverter on the select
serves as one.

.. list-table::
   :header-rows: 1

   * - cell (LVT)
     - use in a fix
     - full cluster
     - small cluster
   * - ``INVx2``
     - inversion, the select of a mux
     - 2
     - 1
   * - ``BUFx4``
     - drive for a new wire
     - 1
     - 0
   * - ``NAND2x1``, ``NOR2x1``
     - a term added to or dropped from an enable
     - 2 each
     - 1 each
   * - ``AOI22x1``
     - an inverted AND-OR select
     - 1
     - 1
   * - ``OAI22x1``
     - an inverted OR-AND
     - 1
     - 0
   * - ``AO22x1``
     - a two-input mux, with an inverter
     - 1
     - 1
   * - ``XOR2x1``
     - a compare bit, a controlled inversion
     - 1
     - 0
   * - ``SDFHx1``
     - a register, the design's own flop
     - 2
     - 1
   * - ``TIELOx1``
     - holds the cluster's inputs low
     - 1
     - 1
   * - in all
     - 
     - 14 cells, 33 tied inputs
     - 7 cells, 17 tied inputs

The count is about 1% of each level's placed logic cells. The tile has 32
clusters, 24 full and 8 small, which make 360 spares and 32 tie cells (392
cells, 1.0% of 38,760). The top has 12 full clusters, 156 spares and 12 tie
cells (168 cells, 1.0% of 17,011).

The clusters are sited from the logic by query. The first site is the logic
cell nearest the middle of the level's logic, and each next site is the logic
cell farthest from every site so far. Each site then moves to the logic cell
nearest the Manhattan centre of the cells that it serves, for as long as the
largest distance falls. This spreads the clusters evenly over the logic. At
the top they follow the strip below the tiles and the input stage's column
beside them, so that the input stage, the aligner, the counters and the ring
each have clusters among them. The plan's bound is the largest Manhattan
distance from any logic cell to the centre of the nearest cluster: 20 um in
the tile and 52 um at the top. The sites alone give 17.5 um and 48.6 um, and
legalizing a cluster's cells into the gaps of the fill moves its centre by up
to about 2 um. A 20 um wire adds a few picoseconds at SS, which a fix in
control logic with tens of picoseconds of slack can carry.

A site among the rotator's cells gets a small cluster. That is where most
logic cells within 6 um of the site lie in the fan-in cone of ``out_window``.
The rotator's wiring is the tile's densest (83% of global-route capacity over
the rotator against 71% elsewhere, see the design review), and a small cluster
brings half the pins to route.

Every spare input, the flops' clock, scan enable and scan input included, is
tied to the cluster's tie-low cell, and every output is open. With all inputs
low no spare switches, so the spares cost only leakage. A fix cuts the tie
from the inputs that it uses and wires them in metal.

The spare flops' clock is tied off rather than hung on a clock leaf. The
clock tree, its skew, the tile's clock step and the clock power therefore stay
as signed off, and no spare flop is a clock sink. A fix that uses a spare flop
cuts its clock pin from the tie and joins it to the nearest leaf net in metal.
That leaf then drives one more clock pin (0.49 fF), which moves its arrival by
well under a picosecond, and the fix's timing run must include it. Flops on
the leaves now would load every leaf near a cluster for flops that may never
be used.

Spare flops are in no scan chain. A chain through them would change the chain
lengths, the scan tables and the scan DEF handed over with release 1.1, and
shift flops that do nothing on every test. With inputs tied and outputs open
their faults are untestable and count as tied faults. A fix that uses a spare
flop leaves it outside the chains, because restitching a chain is a change of
its own, and the fix's record must say so.

The stages save a database each: clusters placed with every start cell
locked, tie cells placed, only the tie nets routed, fillers restored where no
new cell stands and the gaps filled, and the final report, GDS and views. The
tile's pins and LEF do not change, so no wire at the top moves.
``make check-spares`` holds both routed levels to the counts, mix, ties and
distances of this section.

Release 1.3's fix
~~~~~~~~~~~~~~~~~

Release 1.3 redefines counter 4 (section RTL freeze) on release 1.2's routed
top, and the fix uses eight spares of one cluster. In the netlist the old OR
of the beyond-window flags is an AND4 of stages 4 to 7 and an AND5 of stages
0 to 3 and the AND4, both of the inverted flags, and it sits beside the return
register in the west, at the end of the repeater chains that bring each
stage's flags from the aligned register 260 um to the east. The counter
register reads the AND5 through an inverter and the gate that adds the valid
bit. We keep the AND5 (``u_aligner._08057_``) and give its five inputs
inverted terms of the new function. The AND4 (``u_aligner._08056_``) is left
on its inputs without a load. ``structure`` has no kind of entry for an
output without a load, so the top's sign-off configuration names it in a
comment, and the project's unloaded-output check (``make check-unloaded``)
passes only if it is the one output of a logic cell that the fix leaves
without a load. Every
input of the fix is taken beside the tree: the true beyond-window flag at the
inverter ahead of the return register, and the inverted flags where their
repeater chains end.

.. list-table::
   :header-rows: 1

   * - spare (cluster 0)
     - computes
     - drives
   * - ``nand2_3``
     - NOT(w0 AND NOT p0)
     - AND5 input E
   * - ``nand2_4``
     - NOT(w1 AND NOT p1)
     - AND5 input B
   * - ``aoi22_7``
     - NOT(w2 AND NOT p2 OR w3 AND NOT p3)
     - AND5 inputs C and D
   * - ``ao22_9``
     - w4 AND NOT p4 OR w5 AND NOT p5
     - ``nor2_5``
   * - ``inv_0``, ``inv_1``
     - p6 and p7 from their inverted flags
     - ``oai22_8``
   * - ``oai22_8``
     - w6 AND NOT p6 OR w7 AND NOT p7, from the inverted window flags
     - ``nor2_5``
   * - ``nor2_5``
     - NOT of the two above
     - AND5 input A, in place of the AND4

Here ``w`` is a stage's beyond-window flag (result bit 2) and ``p`` its
beyond-packet flag (bit 1). The fix cuts 20 spare inputs from the cluster's
tie net and moves the AND5's five inputs, and 30 nets change pins: the tie
net, the 14 flag nets that the spares read (six true window flags and eight
inverted packet flags), the two inverted window flags that the OAI22 also
reads, the four that lose an AND5 input, the AND4's output, and eight new
nets, one for each spare's output. ``scripts/metal_fix.py`` finds every one of them by query in the start's
routed netlist and checks each pin's net before it writes the edits.

The spares were chosen by distance and slack. Cluster 0's tie cell stands
25 um from the tree, and the next clusters are 55 um and more away. A first
plan with one gate a stage, all reading the return register's true flags,
left 41 to 60 ps of setup at SS on stages 0 to 3 but missed by 6 and 112 ps on
stages 4 to 7, because those go through the AND4 as well, and because a weak
return-register inverter then drives a 25 um branch. Taking stages 4 to 7 past
the AND4, and giving the two slowest the inverted packet flag through the
spare inverters, which the strong repeaters drive, left every term with 35 ps
or more (flow parasitics) before sign-off.

The new wiring keeps to M2 and M3, with the vias that reach them (the
changed nets gained 122 um on M2 and 309 um on M3, and lost 0.3 um on M4 and
0.1 um on M5, in ``scripts/net_layer_lengths.py`` on top runs 20 and 21), and every
changed net keeps its old wiring but for the branch that the router takes off
a pin that the net lost. Where a branch joins an old net's wiring on a higher
layer, that layer gets a via and its wire is split there. The flag nets run from
stacked vias at their pins on M4 to M7, with almost no wire below M4, so the
branches join them through V3 to V5, and M4 to M6 change at ten, six and six
places (vias and a split wire). The masks that change are therefore M1 (the
enclosures of new V1 vias), V1 to V5 and M2 to M6, and those held are M7 to
M9 with V6 to V8, and every base layer with every cell and filler in its
place. The sign-off configuration of release 1.3 holds exactly these.

Speed grade
-----------

Release 2.0 is the block at 1.55 GHz: a core clock of 645 ps at SS (0.63 V,
100 C) with release 1.3's function, ports, pins, outline and latency, laid out
anew at both levels from release 1.3's sources (the copy with every patch of
``eco/`` applied). The splitter keeps 65% of each cycle outside the block,
419.25 ps, which leaves 225.75 ps inside, 11.25 ps less than at 678 ps.

Where 645 ps stands
~~~~~~~~~~~~~~~~~~~

Release 1.3's routed layouts (tile run 22, top run 21) were timed first with
the speed grade's constraints and limits: sign-off's slack check on each
level, the flat check of both levels together, which counts the splitter ports
as the interface specification defines them, and the clock figures, all on
sign-off's parasitics. Slack in ps, setup at SS and hold at FF, mode ``func``
(mode ``shift`` differs only on the scan ports, whose worst hold is +4.6 ps):

.. list-table::
   :header-rows: 1

   * - class
     - setup at SS
     - hold at FF
     - gain needed
   * - tile alone, sign-off
     - +22.1
     - +8.8
     - none
   * - top, sign-off
     - -21.2 (137 endpoints, the counters)
     - +4.1
     - 21.2 ps
   * - tile cycle 1, R0 to R1, flat
     - +72.0
     - +9.9
     - none
   * - tile cycle 2, R1 to R2, flat
     - +46.6
     - +9.8
     - none
   * - tile cycle 3, R2 to R3, flat
     - -5.8
     - +9.2
     - 5.8 ps
   * - tile cycle 4, R3 to R4, flat
     - +33.5
     - +10.3
     - none
   * - tile cycle 5, R4 to ``out_*`` and the next tile's R0, flat
     - +109.5
     - +31.8
     - none
   * - tile cycle 5, R4 to ``result`` and the aligner, flat
     - +194.8
     - +2.7
     - none
   * - input stage to tile 0, flat
     - +167.0
     - +37.0
     - none
   * - tile 7 to the top's registers, flat
     - +8.9
     - +126.4
     - none, thin
   * - aligner and return hops, flat
     - +7.0
     - +5.8
     - none, thin
   * - into the counters, flat
     - -21.5
     - +12.0
     - 21.5 ps
   * - splitter inputs, by the specification (``win_data``)
     - -4.3
     - +5.9
     - 4.3 ps
   * - result outputs, by the specification
     - -10.0
     - +7.7
     - 10.0 ps
   * - tile clock step at SS, TT and FF (limit 30)
     - 27.0, 22.7, 20.5
     -
     - none

The top's registers arrive at 406.6, 304.3 and 246.5 ps on the mean at SS, TT
and FF. The run record Release 2.0: the 1.55 GHz speed grade keeps the
reports.

The gain each class needs, and its lever
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Counters (21.5 ps). The worst path is the 48-bit count's carry from bit 0 to
bit 39 of counter 4, mapped by synthesis for 678 ps. The lever is synthesis at
645 ps, which maps the adders for the new period; no RTL change is needed.

Tile cycle 3 (5.8 ps). R2 to R3 is the length unit's sum and compare, inside
the tile. Synthesis at 645 ps is the first lever. The second is the repairs'
aim: the flow's own extraction reads the tile's inner cycles about 24 ps
better than sign-off's parasitics in the flat check (cycle 3 at +24 ps in the
flow and +0.1 ps flat with an aim of 20 ps on the first layout at 645 ps), so
the tile's repairs aim 35 ps past zero.

Splitter inputs (4.3 ps of setup, with the hold padding that goes with it).
Each input runs from its pin through the input buffer and two or three hold
cells to the input register in the west strip, which already stands next to
its pins. The 5% derates charge the reference's late arrival against the
input register's early one, 10% of the insertion delay, and at FF the same
spread sets the hold padding, each picosecond of which costs about two of
setup at SS. The lever is the top's insertion delay. Release 1.3 holds the
register tree back behind the tiles with two buffers between the clock port
and the tree's root; at 645 ps the tiles' outputs into the top do not need
them (tile 7 to the top +8.9 ps and the results into the aligner +194.8 ps at
SS with them), while every splitter path pays for them. Without them, on the
first layout at 645 ps, the top's sign-off setup rose from +2.2 to +5.9 ps
and its hold from -3.0 to +5.6 ps, both at once.

Result outputs (10.0 ps). The flow repaired them by sign-off's reading,
which counts their setup from the reference's late arrival and shows tens of
picoseconds more than the specification's definition, so the repairs never
worked on them. The lever is to time them in the flow as the specification
defines their budget: the flow's constraints add the reference's spread
between early and late arrival (about 47 ps at SS and 25 ps at FF) to their
maximum delay and take it off their minimum. With the shorter tree this took
them from -1.9 to +21.0 ps on the same netlist.

Scan ports. The flat check counts them from the top's own reference register,
which reads up to 14 ps less hold than the flow does; they are repaired to
20 ps in place of 10.

Levers weighed and not taken. The west strip's input registers and the south
strip's return and result registers already stand next to their pins and
their sources: the worst splitter input path is pin, buffer, hold cells and
register within a few microns, and the result outputs' worst path is the
register's clock-to-output and the output buffer. Moving them gains nothing.
Leading the port registers further ahead of the reference trades setup
against hold on the inputs at about one to one, and sign-off's clock check
bounds the lead. Sizing is the repairs' own work at every stage. SLVT: the
tile's synthesis at 645 ps chose 14% SLVT cells against 3.4% at 678 ps, and
the block's share rose to 23.6% against 17.2%, under the specification's
32%; the tile's leakage at TT is 0.19 mW of its 29.66 mW, and the block's
power rose 6.7% for a clock 5.1% faster (integration notes, section The 1.55
GHz speed grade). The power grid's tracks over the
rotator stay release 1.3's, since congestion there did not bind.

No class needed an RTL change, so no logic moves across registers, and
``equiv`` holds each routed netlist to release 1.3's RTL as synthesized at
645 ps.

Port budgets of the tile at 645 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tile keeps the shares of section Timing budgets; the figures follow the
period, and the hold minimums, which do not, stay. The tile's configuration
now states these figures, not the 678 ps ones.

.. list-table::
   :header-rows: 1

   * - ports
     - outside the tile
     - minimum delay
     - inside the tile
   * - ``in_*``
     - 75% (483.75 ps)
     - 30 ps
     - 25% (161.25 ps)
   * - ``out_*``
     - 30% (193.5 ps)
     - -60 ps
     - 70% (451.5 ps)
   * - ``result_valid``, ``result``, ``result_miss``
     - 50% (322.5 ps)
     - 0 ps
     - 50% (322.5 ps)
   * - ring, scan and test pins
     - 45% of their clock's period
     - 0 ps, -60 ps on ``ring_out_*``
     - 55%

Cycle 5 across the channel: with T = 645 ps the sending tile has 0.70T - 20 =
431.5 ps from R4 to its ``out_*`` pin, and the receiving tile 0.25T - 20 =
141.25 ps from its pin to R0; the 5% left over (32.25 ps) is the channel's
wire and the skew between the two tiles' clocks. The flat check times the
whole path.

Hold margins
~~~~~~~~~~~~

The flow pads hold against its own reading of sign-off's reference, so each
margin is this layout's correlation between the flow's last reading and
sign-off's, plus what is to be left at sign-off. On top run 30, the first on
the final tile, the splitter inputs padded to release 1.3's 4 ps read +0.7 ps
at sign-off (``win_meta``): 3.3 ps of correlation, so they are padded to 7 ps,
and on the release layout (top run 33) they read +5.5 ps at sign-off and in
the flat check. The top's register paths keep release 1.0's 8 ps: on top run
33 the flat check reads the tiles' results into the aligner and the aligner's
own hops at +8.6 ps of hold at FF and the counters at +15.3 ps, so the flow's
reading and sign-off's agree there within a picosecond, where release 1.0
measured up to 5.4 ps between branches of the register tree. The tile keeps
its 10 ps (``HOLD_SLACK_MARGIN``), which left +7.6 ps at the tile's sign-off
and +7.6 ps for the flat check's register paths at FF, against release 1.3's
+8.8 ps at the tile's sign-off and +2.7 ps flat (tile 0's results into the
aligner).

Outlines, pins and spares
~~~~~~~~~~~~~~~~~~~~~~~~~

The tile's die and core are release 1.3's (52.272 x 202.5 um, core 1.08 um
inside), set in its configuration; its cells at the floorplan, scan flops
counted, fill 62.1% of the rows, inside the plan's 61% to 63%. The top's die
(486.864 x 243.432 um) is set too, and its floorplan stops if the tile row,
strips and channels that it derives from the tile's outline would give
another. Both are held to release 1.3's DEFs by ``frozen``: ports, pins, pin
order and outline.

The spare cells come from release 1.2's stages with release 1.2's cluster
mix and siting. In the tile, a cluster within 6 um of the rotator's output
pins is small, and on the new placement seven of the 32 clusters are small
where release 1.2 had eight: 367 spares and 32 tie cells, 399 cells, 1.01% of
39,354 logic cells, the share of release 1.2's 392 (1.01% of 38,760). The
check holds the tile to 1.02% of its logic cells (401 cells) and the top to
release 1.2's 168.

Power recovery
--------------

Release 2.1 is release 2.0's grade with its power recovered: the same
netlists, constraints, ports, pins, outlines, latency and limits, both levels
laid out anew, and the block's power on the power virus at TT at most
240.1 mW, 5% below release 2.0's 252.73 mW. The top's figure counts each tile
at the power of the tile's own sign-off run, so the block is the top's own
power plus eight times the tile's.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

``scripts/power_breakdown.py`` splits sign-off's power of each level by
group, by cell kind and, in the tile, by unit, from the per-instance table of
sign-off's power run (its activity and TT parasitics), and fails unless the
sum is sign-off's ``power_mw`` within 1%. On release 2.0 (tile run 24, top
run 33) the sums equal sign-off's figures to the microwatt:

.. list-table::
   :header-rows: 1

   * - group, mW
     - tile
     - top, own cells
   * - clock tree buffers and wires
     - 5.66
     - 4.20
   * - clock gates
     - 0.08
     - 0.02
   * - registers, clock pins and internal power
     - 17.64
     - 8.98
   * - combinational logic
     - 4.07
     - 0.61
   * - hold and repair buffers
     - 2.21
     - 1.65
   * - of all these, leakage
     - 0.19
     - 0.02
   * - total
     - 29.66
     - 15.45

Eight tiles draw 237.29 mW of the block's 252.73 mW, and their registers
alone 141 mW. Of a tile's 11,080 registers, 4,500 hold the table behind
clock gates and draw almost nothing; the other 6,580 take about 2 uW each
whether their data move or not, which is the clock pins' internal power. The
five window registers R0 to R4 with their own logic draw 19.4 mW (3.6 to
4.3 mW each), the rotator's logic 4.2 mW, the lookahead key 1.7 mW, length
0.9 mW, match 0.5 mW, the table 0.5 mW and the ring node 0.3 mW. Leakage is
0.7% of the tile at TT, so a cell's threshold voltage counts through its
internal power and its pins' capacitance, not its leakage.

By kind, in the tile: 1,757 hold buffers (0.30 mW), 3,836 repair and port
buffers (1.92 mW), of which the 1,164 output buffers alone draw 1.41 mW with
the loads that they drive, 9,821 SLVT cells (10.41 mW, 24.7% of the tile's
cells), 635 clock buffers (5.66 mW), and 760 SDFHx2 and 120 SDFHx4 flops that
the repairs upsized, at about 3 uW each against 1.5 uW for an SDFHx1. At the
top the hold buffers are the largest kind after the registers and the clock:
3,222 of them (0.92 mW), on the splitter inputs and on the tiles' results and
outputs into the aligner.

The flat check against sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 aimed its tile's repairs 35 ps past zero because the flat check
read the tile's inner cycles about 24 ps worse than the flow. Each cycle's
worst path on release 2.0's routed tile, read three ways at SS (ps):

.. list-table::
   :header-rows: 1

   * - tile cycle
     - the flow's last reading
     - sign-off's timer, tile alone
     - flat check, release 2.0
     - flat check, release 2.1
   * - 1, R0 to R1
     - +110.6
     - +120.4
     - +119.5
     - +120.3
   * - 2, R1 to R2
     - +60.7
     - +64.7
     - +64.0
     - +64.6
   * - 3, R2 to R3
     - +39.1
     - +44.6
     - +6.3
     - +44.5
   * - 4, R3 to R4
     - +38.2
     - +45.1
     - +44.9
     - +45.0

Stage by stage, cycle 3's worst path in the flat check (``r2_hit_length[28]``
to ``r3_window_room[0]`` of tile 0) has the same clock arrivals, derates,
slews, net delays and loads as the tile alone on sign-off's parasitics; the
flat check's pessimism removal is larger (25.0 against 10.6 ps), since the
two clock paths share the top's spine as well. Seven stages differ: the five
full adders' carries, the XNOR and the AO221 each take 4 to 9 ps more, 50.4 ps
in all (+6.3 against +56.7 ps). The flat check's timer times the inputs of a
gate that carry one signal as switching together, its default, and with both
levels linked it did so inside the tiles; read alone, the same netlist and
parasitics got none of it, and sign-off's timer has no such model. The flat
check now times each input on its own, as sign-off does (the timer setting
stands in ``tools/``). With that, its cycles agree with sign-off's tile within
0.1 ps, and the table's hit path, which it had hidden behind the adder path,
is cycle 3's worst at +44.5 ps. Its planted fault (a hundred times the
parasitics into the tiles' window inputs) still fails it.

What remains is the flow's own reading, 4.0 to 9.8 ps worse than sign-off on
the four cycles. So the tile's repairs aim 10 ps past zero in the flow, and
the power recovery keeps every path at 5 ps or more in the flow's reading,
which leaves the inner cycles 9 ps or more at sign-off against the 5 ps bar
of the margins below; on the release tile they read +11.0 ps and more flat,
and sign-off's worst path, an output port's, +6.5 ps. At the top the flow
reads the other way, its own paths 6 to 10 ps better than sign-off and the
flat check (top run 40), so the top's recovery keeps 15 ps.

Levers
~~~~~~

Each lever was measured on a routed tile. Layouts that had no sign-off run of
their own were compared by ``make power-estimate``, which times a routed tile
of the flow on the activity of sign-off's last power run with the flow's own
extraction: it reads release 2.0's tile at 30.07 mW where sign-off reads
29.66 mW, so its figures compare layouts, and each release figure is
sign-off's. The trials started from release 2.0's placement (tile run 24) or
from the release tile's.

.. list-table::
   :header-rows: 1

   * - lever
     - measured on a routed tile
     - taken
   * - leaves of the tree aiming at a slew of 45 ps, not the libraries' 33 ps
     - clock tree 5.80 to 5.10 mW, tile 30.29 to 29.60 mW (estimates); 90
       fewer leaf buffers, the same insertion delay
     - yes
   * - a slew of 60 ps, or larger clusters
     - 29.77 and 30.03 mW: skew and hold cells take the gain back
     - no
   * - LVT clock buffers
     - a further -0.45 mW a tile, for 20 to 25 ps more insertion delay, which
       every clock-to-output delay of the tile carries into the top
     - no, below
   * - the repairs' aim, 35 to 10 ps
     - within the spread of one run to the next (about 0.2 mW)
     - yes, from the correlation above
   * - power recovery on the routed tile: registers to RVT and SLVT logic to
       LVT by setup slack, footprints unchanged, no new wiring
     - 29.60 to 28.70 mW (estimates), about 0.8 mW of it in the registers;
       with LVT logic to RVT as well, 38,000 candidates and 25,000 swapped
     - yes
   * - the flow's own power recovery before routing (downsizing)
     - -0.09 mW, undone by the later repairs
     - no
   * - no upsized flops (SDFHx2 to SDFHx4 kept out)
     - -0.23 mW: 940 upsized flops at about twice an SDFHx1's clock power
       give way to buffers
     - yes
   * - no port buffers
     - -0.19 mW before recovery, with 1,500 more hold cells on the inputs and
       20 ps of setup lost
     - no
   * - delaying the top's register tree behind slower tiles (one or two
       buffers)
     - two buffers: 9,114 hold cells at the top against release 2.0's 3,222,
       +0.85 mW, and the tiles' results and outputs into the aligner still
       short
     - no
   * - RTL changes
     - the breakdown shows no waste that a change would recover: 471 of the
       tile's registers are clocked without moving under the workload
       (0.52 mW), most of them in the ring node and the hit registers, and the
       window registers move every cycle
     - no

The tile's outputs that reach the top's own registers and ports bound the
levers. The last tile's ``out_valid``, ``out_meta``, ``out_state``,
``out_offset``, ``out_pos`` and ``out_done`` reach the aligner's registers,
and every tile's core scan outputs reach the top's scan ports, where the top
asks more of them than the tile's budgets do: the budgets count from a
register's clock, the top from its own registers. Release 2.0 met that only
because nothing had slowed these paths. Recovered to the floor, the last
tile's ``out_valid`` came 100 ps later and missed the aligner by 9.5 ps in the
top's flow, and a scan output 95 ps later and missed its port by 79 ps. In
release 2.1 the tile's flow holds its core scan outputs from the clock pin
within release 2.0's delay (334 ps at SS, ``flow/parse_stage_g155_lp/flow.sdc``),
and the recovery leaves the cells that drive those six stage outputs as they
are. A bound from the clock pin on those stage outputs as well took the hold
delay that ``out_meta`` needs at FF, and was dropped. The same reason rules
out the LVT clock tree: its 20 ps more insertion delay reaches every one of
these paths.

The scan enable's and the test mode's trees keep their cells too. The
constraints hold both inputs constant, so no repair reads the slew on their
trees: recovered, the scan enable's buffers gave 393 ps at the table
registers' SE pins at sign-off, over the 320 ps limit, and even kept,
322 ps behind an SLVT max-cap buffer that drives 105 of them, where the flow
read 284 ps. The recovery stage therefore takes every LVT cell of these two
trees to SLVT for its sharper edges (550 cells in the tile, which do not
switch in operation), and sign-off's ``electrical`` check passes.

At the top the recovery takes registers to RVT and SLVT logic to LVT with a
floor of 15 ps, the margins' 5 ps and the 6 to 10 ps by which the flow read
the top's own paths better than sign-off and the flat check on top run 40.
The tile clock step's cell and the scan ports' margin are in the run
record.

Margins
~~~~~~~

``make check-margins-21`` (``scripts/check_release_margins.py``) holds release
2.1 to bars written from release 2.0's figures (``eco/release-2.0-margins.tsv``):
sign-off's setup at SS and hold at FF of each level in both modes, every
group of the flat check in both modes, setup at SS and hold at FF (among
them the splitter port groups and the result outputs by the specification's
definition), at least +5.0 ps or release 2.0's figure where that is lower,
each met to within 0.1 ps as release 1.3's check does; the tile clock step no
more than release 2.0's at SS, TT and FF; and the block's SLVT share at most
23.6%. Two margins are widened: the core scan outputs' hold in the flat
check's ``shift`` mode to +5.0 ps (release 2.0: +1.5 ps) and the tile clock
step to 27.0 ps at SS (29.1 ps). A widening that three attempts miss goes
back to release 2.0's figure by name (``MARGINS_21_KEEP``) and is listed as a
weakness. Its planted faults (``make check-margins-21-fault``) fail a flat
figure 0.101 ps under its bar, a clock step 0.1 ps over, an SLVT share over
23.6% and a sign-off setup slack under its bar.

Spare cells
~~~~~~~~~~~

The spare-cell stages are release 1.2's. On release 2.1's tile 4 of the 32
cluster sites fall among the rotator's cells and get small clusters, where
release 2.0's had 7: 388 spares and 32 tie cells, 420 cells, 1.05% of 39,940
logic cells, every logic cell within 16.6 um of a cluster. The check holds
release 2.1's tile to that count, and release 2.0's to its 401.

Result
~~~~~~

Tile run 30 and top run 47 met the goal and every margin: the tile drew
28.035 mW (release 2.0: 29.661), the top's own cells 15.410 mW (15.446), and
the block 239.69 mW (252.73), 5.2% less; the core scan outputs kept +14.8 ps
of hold in ``shift`` mode and the tile clock step was 25.8, 21.5 and 19.3 ps
at SS, TT and FF. Of the tile's 1.63 mW, the registers gave 0.81 mW (RVT
where they have slack) and the clock tree 0.89 mW (fewer leaf buffers), and
the logic and buffers took back 0.07 mW. But tile run 30's scan enable tree
gave 322 ps of slew at 41 table registers' SE pins at sign-off, over the
320 ps limit, which no repair in the flow reads. Tile run 33 mends that
(the tree kept and in SLVT, 28.053 mW), and the top laid out again round it
(top run 48) came out otherwise: 15.586 mW, the block 240.01 mW, inside the
goal by 0.09 mW, but the top's sign-off setup +0.9 ps and the flat check's
``win_data`` setup +0.9 ps under the margins' 5 ps, and the core scan
outputs at -1.5 ps of hold in the flat check's ``shift`` mode. The top's
register tree and its tile spine, whose arrivals decide the splitter and
scan ports, move by tens of picoseconds from one top run to the next. Tile
run 33 and top run 48 were the layouts that ``make`` built until the counter
snapshot's mend and the reset bound changed both levels' inputs.
Laid out again with them (tile run 37, top run 54; run record Counter
snapshot and reset bound), the tile draws 27.819 mW and the top's own cells
17.466 mW, 240.02 mW for the block, inside the goal by 0.08 mW. The tile's
flow now loads the outputs that run to the aligner with the top's wire and
its recovery reads their hold with the constraints' load, the recovery holds
the tile's input paths to 10 ps, and the top's recovery first speeds up the
tiles' scan inputs where they lack setup. The splitter inputs' setup in the
flat check (``win_data`` +0.5 ps, ``win_meta`` +2.1 ps) and the top's
sign-off setup (+1.7 ps) stay under the margins' 5 ps, so release 2.1 is
still not released on the margins against release 2.0. The insertion delay
of top run 54 is 347, 260 and 210 ps at SS, TT and FF (release 2.0: 378,
282 and 228), as the interface specification and the integration notes
state. The run record Release 2.1: power recovery gives the first attempts
and their runs.

Verification
------------

A reference model in Python comes first. It implements the interface
specification at packet level, from the table contents, START_STATE,
START_OFFSET and the packet to the eight stage results, the ``out_*`` fields and
the counters. The expected results of the directed cases in ``tests/cases/``
come from it.

Two self-checking testbenches follow, written from the specification by
someone other than the RTL's author. The tile bench drives one ``parse_stage``
and its ring node. The top bench drives ``parser`` with its eight tiles, the
splitter bus and a ring host. Both print their measured figures as ``FIGURE``
lines and end with ``BENCH PASS``. The figures below were measured on the RTL.

.. list-table::
   :header-rows: 1

   * - bench
     - figure
     - target
     - measured
   * - tile
     - ``stage_latency_cycles``, from the edge at which R0 captures to the edge at which the next tile's R0 would
     - at most 5
     - 5 in every run
   * - top
     - ``latency_cycles``, from the splitter input register to the result register
     - at most 45
     - 43
   * - top
     - ``packets_per_cycle``, over the workload run
     - at least 1
     - 1.0

Release 1.2's bench patch adds a top run, ``stages``, that programs all 36
entries of every tile and reaches each entry with short headers whose field
byte is seen at both values of every bit, and sweeps header ends across the
window's end in the last stages. The expected results come from a stage model
inside the bench, written from the specification. The tile's ``resets`` run
reads a committed entry back after a ring reset, the top's ``counters`` run
checks that one counter write is not executed again across ring resets, and
the four-state bench writes, counts and reads the exception counters.

Cases
~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - bench runs
   * - each length form against the model: IPv4 IHL 5 and 15, IPv6 extension, AH, Geneve with option length 0 (8 bytes), TCP
     - tile ``lengths``
   * - GRE with all eight C, K and S patterns for three payload types, using three entries
     - tile ``gre``
   * - clamp (IPv6 extension length byte 255), header beyond the window, header beyond the packet
     - tile ``lengths``
   * - miss, end state ``8'hFF``, header type 0, two hits where the lower index wins, offsets 29 to 31
     - tile ``lengths``
   * - inactive stage (``in_valid`` 0 or ``in_done`` 1) passes the window unrotated with a zero result
     - tile ``lengths``
   * - the protocol program's table of each stage, and random tables
     - tile ``program``, ``random`` (seeds 1 and 2)
   * - every entry reading each length-field byte, random result fields and their complements, keys one compared bit away, then a ring reset
     - tile ``entries``
   * - commit swept across every cycle offset around a hitting packet, and with ``rst_n`` acting in each commit cycle
     - tile ``commit``, ``commit_reset``
   * - staging write refused, then COMMIT and further words refused with status 4 until W0 is written again
     - tile ``ring``, top ``ring``
   * - COMMIT with an entry index at or above ``ENTRIES``, and other bad addresses
     - tile ``ring``, top ``ring``
   * - each reset alone in mid-traffic, and both together, at the minimum length and from a random start state
     - tile ``resets``, top ``resets`` (seeds 6 and 7)
   * - each reset released in each cycle of a transfer between the clocks, with no replayed write afterwards
     - tile ``resets``, top ``commit_reset``
   * - an access in the first cycle after each reset ends (first packet, first ring word, first core-domain command)
     - tile ``resets``, top ``resets``
   * - ``result_miss`` and the miss counter on a lookup miss
     - tile ``lengths``, top ``counters``
   * - a seven-header tunnel followed by Ethernet, IPv4, TCP, with slots 3 to 7 empty
     - top ``traffic`` (seeds 1 and 2)
   * - counters read as 0 after an idle core reset, a read in the cycle of an increment, a preset below 2\ :sup:`32` read across the carry, and from release 1.1 saturation at 2\ :sup:`48` - 1: presets near the top run past it by every counted kind of packet and read through both words and the snapshot, presets of one or both words after saturation, two counters saturating at one edge, reads one edge before, at and after the saturating edge, and a core reset of saturated counters
     - top ``counters``
   * - two reads and two writes to one node at 1 to 4 ring cycles' spacing, at random phase, with busy and repeat
     - top ``ring``
   * - ``rst_n`` falling in each ring cycle around a COMMIT, with the entry new or the error reported
     - top ``commit_reset``
   * - a hop count beyond the last node, and control code 3 passed on
     - top ``ring``
   * - power-virus workload
     - tile ``workload``, top ``workload``

The carry of a counter from bit 31 into bit 32 would take 2\ :sup:`32`
packets. The counters are writable, so the ``counters`` run presets one just
below the carry and reads both words across it.

Power-virus workload
~~~~~~~~~~~~~~~~~~~~

The workload sends back-to-back minimum frames, one per cycle, for under 20,000
cycles. Each stage's table is programmed so that only its last entry hits,
and that entry strips 63 bytes, the longest header. The earlier entries compare
every lookahead bit and miss, so the match logic switches with the packet data.
Packet data change from cycle to cycle, so the window registers and the rotator
toggle, and the true rotator keeps later stages switching even after the strips
have run past the packet's 64 bytes. The run gives the activity for the power
and IR analysis of both levels.

Other runs
~~~~~~~~~~

Each release's run record gives the results of these runs on its layouts.

- Mutants and coverage are run on both benches as sign-off requires. A
  surviving mutant gets a better test.
- Sign-off repeats the bench runs on the synthesized and the final netlist of
  each level, from random and all-ones start states.
- A short four-state simulation of each level's final netlist starts from
  unknown state, applies both resets at the minimum length, and checks that no
  control output (``res_valid``, ``res_vector``, ``ring_out_ctl``,
  ``out_valid``, ``out_done``, ``result_valid``, ``result_miss``) is unknown
  afterwards.
- A scan shift simulation on each level's final netlist shifts a pattern
  through every chain in ``shift`` and checks that it arrives at its
  ``scan_out`` after exactly the chain's length.
- A flat timing run reads the top's and the tile's routed netlists and
  parasitics (the tile's once for each of the eight instances) and times the
  whole block in both modes at the slow and fast corners with 5% OCV. It checks
  the channel paths and the paths between top and tiles, which per-level sign-off
  times only through the tile's timing view.
- A floorplan and scan check holds each placed level to this plan: utilization,
  empty channels, pin sides, routing layers (M1 to M6 in a tile, M1 to M7 at
  the top), the chains' balance and their last flops.
- The IR maps of both levels are recorded before and after the hot-spot work,
  with the straps, vias and clock-buffer moves that cleared them.
