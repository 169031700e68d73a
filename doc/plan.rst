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
     - estimated cells
   * - tile
     - ``parse_stage``
     - 8, all in orientation R0
     - one parse stage with its transition table and ring node
     - 35,000 at 40 entries
   * - top
     - ``parser``
     - 1
     - input stage, result aligner, return path, result register, exception counters, ring controller
     - 20,000 of its own

The tile has one parameter, ``ENTRIES``, which is set once for the project
(see Table size below). All copies are the same netlist and layout, and a tile
has no stage index. The ring reaches each tile by hop count instead.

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
     - R1, with the lookahead replicated along the table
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
copies of the 1,088-bit bus. About 10,900 of a tile's flops at 40 entries are in
these copies and in the table.

Cycle 1 is a 29-way byte-aligned mux of 32 bits. Its result is registered
several times along the table column, because the 40-bit key must reach all
entries' comparators in cycle 2. In cycle 2 each entry compares the key with its
value under its mask, and a priority chain picks the lowest-numbered hit.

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
split its 400 um to the west edge into three hops.

Floorplan
---------

The block is a 2:1 rectangle. The eight tiles stand in one row from west to
east in data-flow order, in orientation R0. The window enters on the west edge,
runs straight through tiles 0 to 7 and never turns a corner. A west strip holds
the input stage, and a south strip under the tiles holds the aligner, the return
path, the result register, the counters and the ring controller. The channels
between tiles hold no cells.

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

Sizes
~~~~~

The tile outline comes from its cell area at the specification's starting
utilization of 62%. Before synthesis we estimate about 5,500 um2 of cells per
tile. Scan flops alone account for about 4,000 um2 of that (10,900 flops at
0.36 um2), and the rotator's 6,144 muxes for much of the rest. At 62% this needs
8,870 um2. Eight tiles in a row make a 2:1 die when each tile is about four
times taller than wide, so the tile is 47 um by 188 um (8,836 um2). This is the
pre-synthesis estimate. Trial synthesis replaces it with the measured area, and
the outline is then derived again by the same steps.

.. list-table::
   :header-rows: 1

   * - item
     - size
     - reason
   * - tile
     - 47 um x 188 um
     - 5,500 um2 of cells at 62%, four times taller than wide
   * - channel between neighbours, and between the west strip and tile 0
     - 6 um, eight channels
     - pin access on both edges, within the specification's 12 um
   * - east margin
     - 6 um
     - room for tile 7's ``out_meta``, ``out_valid`` and ``out_done`` to turn south
   * - west strip
     - 14 um
     - 1,089 input flops (about 400 um2) beside their pins
   * - south strip
     - 34 um
     - about 20,000 cells of the top, and the return path
   * - die
     - 444 um x 222 um
     - 14 + 8 x 6 + 8 x 47 + 6 = 444, and 188 + 34 = 222

The width is 68 um of strips, channels and margin plus 8 tile widths, and the
height is the tile height plus the south strip. With tiles four times taller
than wide, the die is exactly 2:1 when the south strip is half of those 68 um.

The channels carry only straight wires between facing pins, whose length is
6 um and whose delay is negligible. Their width only has to let the router reach
pins on both edges and drop vias between the top's layers, and 6 um does that
with room to spare.

Inside a tile
~~~~~~~~~~~~~

The 1,112 ``in_*`` bits are ordered along the tile's west edge from south to
north: valid, done, state, offset, position, metadata, then window bytes 0 to
127. Each ``out_*`` pin stands at the same height as its ``in_*`` pin on the
east edge, and the top's ``win_*`` pins follow the same order on its west edge.
This gives a pin every 0.17 um on the horizontal layers M4 and M6. Bytes 0 to
31, the packet length and the control fields sit at the south end, near the
result pins and the south strip.

Because the window runs along the height, the rotator's wires run north and
south and its levels progress from west to east. The wrapped bytes of a rotation
cross the full height of the tile, which is part of the congestion risk above.

The table, match and field-select logic take about 40% of the tile's cells. They
cannot sit beside bytes 0 to 31 alone, and spread over the tile the cycle 2
broadcast fails timing. They form a column about 19 um wide along the full
height of the tile, beside R0, with R1's lookahead copies along it. From west to
east a tile holds R0, the table column, the window's pipeline copies and the
rotator.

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

A tile therefore holds 2 x ``ENTRIES`` gates, and the top six.

The top's ``clk`` tree starts at the west pin. Its sinks are the top's own
registers and the eight tiles' ``clk`` pins, and each tile pin carries that
tile's internal insertion delay from its timing view. The tree builder balances
the tiles against the top, so that the registers at both ends of the channel
paths and of the paths between top and tiles are clocked together. It must keep
the mean arrivals at the port registers of neighbouring tiles within 30 ps of
each other, which is the skew that the hold budget below allows. The ``ring_clk`` tree starts at
the south pin and reaches the top's ring node and the tiles' ``ring_clk`` pins
in the same way. Each tile builds its own trees from its south-edge clock pins.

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
on core reset as well as on an increment. The table's valid bits are cleared by
the ring reset as the core domain sees it, and each entry's match gate is
enabled while that clear is asserted. The core reset never opens an entry's
gates, because the table must survive it.

The minimum length of each reset comes from its slowest observer, a two-flop
synchronizer on ``ring_clk``. It asserts its output after up to 3 cycles, one
of them for metastability, and one more edge clears the registers behind it.
The other domain's synchronizer, which clears its side of the handshakes, takes
up to 3 more cycles, and one cycle is margin. This gives 8 ``ring_clk`` cycles.

After ``rst_n`` rises, the input stage ignores ``win_valid`` for a fixed
hold-off that covers the release of all the tiles' synchronizers, and a ring
node answers a command to a core domain that is in reset with an error status.

Scan
----

Every flop is a scan flop. Flops are swapped for scan flops after the floorplan
and stitched by location after a first global placement. A chain never crosses
a clock domain, and chains of one level and domain differ in length by at most
one flop.

.. list-table::
   :header-rows: 1

   * - level
     - domain
     - chains
     - top pins
     - length at 40 entries (estimate)
   * - tile ``k``
     - ``clk``
     - 8
     - ``scan_in[9k+7:9k]``
     - about 1,360
   * - tile ``k``
     - ``ring_clk``
     - 1
     - ``scan_in[9k+8]``
     - about 300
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

A rough power-virus estimate is 24 mW a tile (2.7 W/mm2) and 200 mW for the
block, or 286 mA at 0.7 V. A 50 um grid gives the block 36 to 45 bumps,
depending on where the chip's grid falls. At worst that is 9 columns and 4 rows,
of which 18 carry VDD, so a VDD bump carries 16 mA on average and about 20 mA
over the tiles, which draw 192 of the 200 mW. The resistance from a bump to the
tile pins that it feeds must therefore stay below about 14 mV / 20 mA, or 0.7
ohm. The top grid is sized for that from the start, with wide, dense M8 and M9
straps, M7 over each tile M6 strap and several via stacks under each pad.

The rotators draw the most current and are also the most congested regions, so
straps and vias added over them take the rotator's tracks. The hot-spot work
(straps, vias and clock-buffer moves over the rotator) follows the first IR map
at each level, and the maps before and after are both recorded with the runs.

Timing budgets
--------------

Port budgets count from the mean arrival of the clock at the level's port
registers, which are the splitter input register and the result register at the
top and R0 and R4 in a tile. Each level is therefore charged for the skew among
those registers but not for its insertion delay.

.. list-table::
   :header-rows: 1

   * - level
     - ports
     - outside the level
     - inside the level
   * - top
     - ``win_*`` in, ``res_*`` out
     - 441 ps (65%), minimum 0 ps
     - 237 ps
   * - top
     - ring, scan and test pins
     - 45% of their clock's period, minimum 0
     - 55%
   * - tile
     - ``in_*``
     - 85% (576 ps), minimum 0 ps
     - 15% (102 ps)
   * - tile
     - ``out_*``
     - 30% (203 ps)
     - 70% (475 ps), held for at least 30 ps
   * - tile
     - ``result_valid``, ``result``, ``result_miss``
     - 50% (339 ps)
     - 50% (339 ps)
   * - tile
     - ring, scan and test pins
     - 45% of their clock's period, minimum 0
     - 55%

Resets are asynchronous at the pins of both levels and are bounded as crossings.

The splitter sits beyond the packet buffer with no register between, so 441 ps
of each cycle belong to the splitter and the wire. The 237 ps left inside the
top cover the input buffer and the register's setup, or the register's
clock-to-out and the output buffer, with the 20 ps uncertainty. The splitter
input register and the result register therefore stand within a few microns of
their pins.

Between tiles the cycle 5 path runs from R4 through six mux levels and the
output buffer, across the channel, and through the input buffer into the next
R0. Setup is its risk, so the tile budgets split the cycle as 475 ps for R4 to
the ``out_*`` pin, 101 ps for the channel, and 102 ps from the ``in_*`` pin to
R0. The channel wire itself takes a few picoseconds, so the 101 ps mostly cover
the skew between the two tiles' clock trees and the OCV of two clock paths that
share no common point.

The fields that bypass the rotator cross the channel register to register, so
hold is their risk. The ``out_*`` pins must hold their old value for at least
30 ps after the mean clock arrival at the tile's port registers, ``in_*`` may
change from that arrival on, and the top's tree keeps neighbouring tiles within
30 ps of each other. The two budgets then meet at all corners, and the flat timing
run checks this across the channels.

Synthesis may use all threshold voltages, and the flow holds SLVT cells to the
specification's 32%.

Table size
----------

``ENTRIES`` bounds the protocols recognized, and the specification accepts 8 to
48. It is set once, after trial synthesis, to bring the eight tiles and the top
nearest to 300,000 placed cells.

1. Synthesize the tile at 8 and at 40 entries and the top on its own.
2. Place the tile at both sizes, and scale the synthesized counts by the cells
   that placement adds.
3. Take the tile's count as a straight line in ``ENTRIES``, and choose the value
   from 8 to 48 that brings eight tiles plus the top nearest to 300,000.

The top never overrides the value. The first estimates (35,000 cells a
tile at 40 entries, 20,000 at the top and about 190,000 in all at 8 entries) put
an entry at about 430 cells and the rest of a tile at about 17,800, which gives
40. The measured counts and the value chosen are recorded with the run that set
them.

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
lines and end with ``BENCH PASS``.

.. list-table::
   :header-rows: 1

   * - bench
     - figure
     - target
   * - tile
     - ``stage_latency_cycles``, from the edge at which R0 captures to the edge at which the next tile's R0 would
     - at most 5
   * - top
     - ``latency_cycles``, from the splitter input register to the result register
     - at most 45
   * - top
     - ``packets_per_cycle``, over the power-virus run
     - at least 1

Cases
~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - bench
   * - each length form against the model: IPv4 IHL 5 and 15, IPv6 extension, AH, Geneve with option length 0 (8 bytes), TCP
     - tile
   * - GRE with all eight C, K and S patterns for three payload types, using three entries
     - tile
   * - clamp (IPv6 extension length byte 255), header beyond the window, header beyond the packet
     - tile
   * - miss, end state ``8'hFF``, header type 0, two hits where the lower index wins, offsets 29 to 31
     - tile
   * - inactive stage (``in_valid`` 0 or ``in_done`` 1) passes the window unrotated with a zero result
     - tile
   * - commit swept across every cycle offset around a hitting packet, and with ``rst_n`` acting in each commit cycle
     - tile
   * - staging write refused, then COMMIT and further words refused with status 4 until W0 is written again
     - tile
   * - COMMIT with an entry index at or above ``ENTRIES``, and other bad addresses
     - tile
   * - each reset alone in mid-traffic, and both together, at the minimum length and from a random start state
     - both
   * - each reset released in each cycle of a transfer between the clocks, with no replayed write afterwards
     - both
   * - an access in the first cycle after each reset ends (first packet, first ring word, first core-domain command)
     - both
   * - ``result_miss`` and the miss counter on a lookup miss
     - both
   * - a seven-header tunnel followed by Ethernet, IPv4, TCP, with slots 3 to 7 empty
     - top
   * - counters read as 0 after an idle core reset, and a read in the cycle of an increment
     - top
   * - two reads and two writes to one node at 1 to 4 ring cycles' spacing, at random phase, with busy and repeat
     - top
   * - ``rst_n`` falling in each ring cycle around a COMMIT, with the entry new or the error reported
     - top
   * - a hop count beyond the last node, and control code 3 passed on
     - top
   * - power-virus workload
     - both

The carry of a counter from bit 31 into bit 32 takes 2\ :sup:`32` packets,
which no bench run reaches. It is covered by a separate directed simulation
that preloads a counter below the carry and reads both words across it.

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
