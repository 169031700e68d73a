Header parser interface specification
=====================================

The header parser takes one packet window per core clock cycle from the header
splitter, parses it through eight identical parse stages, and returns one
128-bit result vector for every packet, 43 cycles later and in the order received.
A host programs the stages' transition tables and reads the exception counters
over a 32-bit register ring on its own clock. This document gives what is seen
at the ports and registers of the top, ``parser``, and of its tile,
``parse_stage``. It is the reference for the reference model and the benches.

Byte and bit order
------------------

Byte ``i`` of a window is ``win_data[8*i+7 : 8*i]``. Byte 0 is the first byte of
the packet. A multi-byte field is read in network order, so the 32-bit
lookahead at offset ``k`` is ``{byte k, byte k+1, byte k+2, byte k+3}`` with
byte ``k`` in bits 31 to 24.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - port
     - function
     - functional mode (``func``)
     - scan shift (``shift``)
   * - ``clk``
     - core clock, every packet path and the core side of each ring node
     - 0.678 ns (1.475 GHz); 0.645 ns (1.55 GHz) in the 1.55 GHz speed grade
     - 10 ns
   * - ``ring_clk``
     - register ring, asynchronous to ``clk``
     - 4 ns (250 MHz)
     - 10 ns
   * - ``rst_n``
     - core-domain reset, active low, asynchronous at the pin
     -
     -
   * - ``ring_rst_n``
     - ring-domain reset, active low, asynchronous at the pin
     -
     -
   * - ``scan_en``
     - scan shift enable, static
     - 0
     - 1
   * - ``test_mode``
     - test mode, static
     - 0
     - 1

With ``test_mode`` at 1 each reset acts straight from its pin, without the
synchronizers, so that scan test controls it: the first edge of a clock that
samples the pin low resets that clock's registers, and the first edge that
samples it high runs them. With ``test_mode`` at 1, ``win_valid`` is accepted
from the seventh ``clk`` edge that samples ``rst_n`` high. ``test_mode``
changes only while both resets are low or both are high, and holds for the
whole test. With ``test_mode`` at 0 each reset passes through its
synchronizers as below.

Each reset must be held low for at least 8 ``ring_clk`` cycles (32 ns). The
slowest observer of either reset is a two-flop synchronizer on ``ring_clk``,
which needs up to 3 cycles to assert its output, and one more edge with the
output asserted to clear the registers behind it. A further 3 cycles cover the
synchronizer in the other domain that clears its own side of every handshake,
and one cycle is margin. Both resets may be asserted and released in any order
and at any time, with the clocks running. The clocks must run throughout a
reset. Outside a reset either clock may stop. A transfer to the core domain
then stays outstanding until ``clk`` runs again.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - edge
     - description
   * - ``win_valid``
     - 1
     - in
     - west
     - a packet window is presented in this cycle
   * - ``win_data``
     - 1024
     - in
     - west
     - the first 128 bytes of the packet, zero-padded by the splitter
   * - ``win_meta``
     - 64
     - in
     - west
     - metadata; bits 15 to 0 hold the packet length in bytes, the rest is carried unchanged
   * - ``res_valid``
     - 1
     - out
     - west
     - a result is presented in this cycle
   * - ``res_vector``
     - 128
     - out
     - west
     - stage ``k``'s 16-bit result in bits ``16*k+15 : 16*k``
   * - ``res_meta``
     - 64
     - out
     - west
     - the packet's ``win_meta``, returned with its result
   * - ``clk``
     - 1
     - in
     - west
     - core clock
   * - ``ring_clk``, ``ring_rst_n``, ``rst_n``
     - 1
     - in
     - south
     - ring clock and the two resets
   * - ``ring_in_ctl``, ``ring_in_data``
     - 2, 32
     - in
     - south
     - ring words from the host
   * - ``ring_out_ctl``, ``ring_out_data``
     - 2, 32
     - out
     - south
     - ring words back to the host
   * - ``scan_en``, ``test_mode``
     - 1
     - in
     - south
     - test controls
   * - ``scan_in``, ``scan_out``
     - 77
     - in, out
     - south
     - scan chains: bits ``9*k`` to ``9*k+8`` are tile ``k``'s, bits 72 to 75 the top's core chains and bit 76 the top's ring chain

The splitter bus is valid-only. There is no back-pressure: every cycle with
``win_valid`` high carries a packet, and every packet returns exactly one
result. ``res_valid`` is high in exactly the cycles 43 clock cycles after those
in which ``win_valid`` was accepted. Data and metadata are don't-care while the
valid bit is low. In functional mode ``scan_out`` carries no function; the
chains exist only in the netlist after scan insertion, and the RTL drives
``scan_out`` low.

Splitter interface timing
~~~~~~~~~~~~~~~~~~~~~~~~~

Input and output budgets are 441 ps outside the block, 65% of the period. In
the 1.55 GHz speed grade (release 2.0, core clock 645 ps at SS) they are
419.25 ps outside, again 65% of the period, and 225.75 ps inside. They count
from the arrival of ``clk`` at one register of the top level, chosen at
each corner on its own. At that corner, each register of the top (the splitter
input register, the aligner and result registers and the top's other core
registers, but no register inside a tile) has an arrival midway between its
early and late arrival, and the reference is the register whose arrival is
nearest the mean of these. Its early arrival starts the hold of the inputs and
the setup of the outputs, and its late arrival the setup of the inputs and the
hold of the outputs. For example, if the top's registers arrive between 233 and
253 ps at FF with a mean of 249 ps, the minimum input delay of 0 ps is counted
from the early arrival of the register nearest 249 ps. The port registers are
clocked within a few picoseconds of the reference. The block meets the
remaining 237 ps (225.75 ps at 645 ps) at each end between those registers and their pins, so both
registers sit next to their pins. The chip's clock tree must therefore deliver
``clk`` to the splitter's registers at the reference arrival, which is the
``clk`` pin's arrival plus the block's insertion delay. The integration notes
give that insertion delay for each corner and each speed grade, whose layouts
differ, and the block's Liberty views carry it. Those of the 1.55 GHz speed
grade, as the mean arrival over the top's registers, are below for release
2.1 and release 2.0, whose layouts differ; the chip's clock must match the
release that it takes:

.. list-table:: Insertion delay of ``clk``, 1.55 GHz speed grade
   :header-rows: 1

   * - corner
     - insertion delay, release 2.1
     - release 2.0
   * - slow (SS, 0.63 V, 100 C)
     - 347 ps
     - 378 ps
   * - typical (TT)
     - 260 ps
     - 282 ps
   * - fast (FF)
     - 210 ps
     - 228 ps

A splitter clocked in step with the ``clk`` pin instead would see the
outputs late and the inputs early by that delay.

Parse stage tile ports
----------------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - edge
     - description
   * - ``in_valid``
     - 1
     - in
     - west
     - a packet is present
   * - ``in_window``
     - 1024
     - in
     - west
     - the window, rotated so that byte 0 is the first byte of this stage's header
   * - ``in_meta``
     - 64
     - in
     - west
     - metadata, carried unchanged
   * - ``in_state``
     - 8
     - in
     - west
     - parse state
   * - ``in_offset``
     - 5
     - in
     - west
     - lookahead offset in bytes, 0 to 28
   * - ``in_pos``
     - 9
     - in
     - west
     - bytes stripped by earlier stages, which is the start of this stage's header in the packet
   * - ``in_done``
     - 1
     - in
     - west
     - the parse has ended
   * - ``out_valid`` ... ``out_done``
     - as ``in_*``
     - out
     - east
     - the same fields after this stage, each at the same height as its ``in_*`` pin
   * - ``result_valid``
     - 1
     - out
     - south
     - the stage result belongs to a packet (``out_valid`` of the same cycle)
   * - ``result``
     - 16
     - out
     - south
     - the stage result, below
   * - ``result_miss``
     - 1
     - out
     - south
     - this stage's lookup missed
   * - ``ring_in_ctl``, ``ring_in_data``, ``ring_out_ctl``, ``ring_out_data``
     - 2, 32
     - in, out
     - south
     - register ring
   * - ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``, ``scan_en``, ``test_mode``
     - 1
     - in
     - south
     - clocks, resets and test controls, as at the top
   * - ``scan_in``, ``scan_out``
     - 9
     - in, out
     - south
     - chains 0 to 7 on ``clk``, chain 8 on ``ring_clk``

The tile has one parameter, ``ENTRIES``, the number of transition table
entries. It is set once for the project (see the plan) and is never overridden
at the top.

Parse stage operation
---------------------

A stage captures its inputs in its input register at clock edge ``e`` and
presents the outputs of the same packet at ``out_*``, ``result_valid``,
``result`` and ``result_miss`` from edge ``e+4``, so that the next stage's
input register captures them at edge ``e+5``. The stage latency is 5 cycles.

A stage is *active* for a packet when ``in_valid`` is 1 and ``in_done`` is 0.
An active stage does the following.

1. It takes the 32-bit lookahead at byte offset ``in_offset``. An offset of 29
   to 31 reads as 28.
2. It compares the 40-bit key ``{in_state, lookahead}`` with every valid table
   entry: entry ``n`` hits when ``(key ^ value[n]) & mask[n]`` is zero. The hit
   with the lowest index wins.
3. On a hit it computes the header length ``L`` from the winning entry, below,
   and strips ``L`` bytes: ``out_window`` byte ``i`` is ``in_window`` byte
   ``(i + L) mod 128``. The window is rotated, not shifted, so that the bytes
   beyond the window's end are the bytes from its start.
4. On a hit, ``out_state`` is the entry's next state, ``out_offset`` its next
   offset, ``out_pos`` is ``(in_pos + L) mod 512`` and ``out_done`` is 1 when the
   next state is ``8'hFF``, the end state.
5. On a miss the window passes unrotated, ``out_state``, ``out_offset`` and
   ``out_pos`` keep their input values, ``out_done`` is 1 and ``result_miss`` is 1.

A stage that is not active performs no lookup: the window passes unrotated, the
other fields pass unchanged, and the result and ``result_miss`` are 0.
``out_valid``, ``out_meta`` and ``result_valid`` always equal ``in_valid`` and
``in_meta`` 5 cycles earlier.

Header length
~~~~~~~~~~~~~

``field`` is byte ``field_pos`` of the current header, that is of
``in_window``. The entry's length mode selects one of three forms.

.. list-table::
   :header-rows: 1

   * - mode
     - length before the clamp
     - used for
   * - 0, fixed
     - ``base``
     - Ethernet, VLAN, IPv6, UDP, VXLAN
   * - 1, field
     - ``base + (((field >> shift) & field_mask) << scale)``
     - IPv4 (IHL), IPv6 extension headers, AH, Geneve, TCP
   * - 2, flag count
     - ``base + (popcount(field & field_mask) << scale)``
     - GRE (byte 0, mask ``8'hB0``, scale 2, base 4)
   * - 3
     - reserved, computed as mode 0
     -

A length above 63 is clamped to 63 and flags the result. For example an
IPv6 extension header with a length byte of 255 gives ``8 + (255 << 3) = 2048``,
which strips 63 bytes and sets the clamp flag.

Stage result
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15 to 12
     - header type from the winning entry; 0 means no header
   * - 11 to 3
     - ``in_pos``, the start of the header in the packet
   * - 2
     - beyond window: ``in_pos + L`` is above 128
   * - 1
     - beyond packet: ``in_pos + L`` is above the packet length, ``in_meta[15:0]``
   * - 0
     - length clamped: the length before the clamp was above 63

``result`` and ``result_miss`` are 0 whenever ``result_valid`` is 0, with
one exception: in the first cycle after the core reset reaches a stage that
holds a packet, they may show that dropped packet's values while
``result_valid`` is already 0. The result is all zeros whenever the stage found no header: when it is not
active, when its lookup missed, and when the winning entry's header type is 0.
The flags are computed with ``L`` after the clamp and without wrapping. None of
them changes the datapath: the parse goes on. The result of a stage is
therefore never stale, so an empty slot of ``res_vector`` reads as empty.

Transition table
~~~~~~~~~~~~~~~~

Each entry holds the fields below. They are written as four 32-bit staging
words through the ring, then committed to the entry in the core domain.

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - field
   * - W0
     - 31 to 0
     - match value of the lookahead
   * - W1
     - 31 to 0
     - match mask of the lookahead (1 compares the bit)
   * - W2
     - 31 to 24
     - match value of the state
   * - W2
     - 23 to 16
     - match mask of the state
   * - W2
     - 15 to 8
     - next state
   * - W2
     - 7 to 3
     - next offset
   * - W2
     - 2 to 0
     - reserved, written 0, read as 0
   * - W3
     - 31 to 28
     - header type
   * - W3
     - 27 to 26
     - length mode
   * - W3
     - 25 to 20
     - base
   * - W3
     - 19 to 15
     - field position, 0 to 31
   * - W3
     - 14 to 12
     - shift
   * - W3
     - 11 to 4
     - field mask
   * - W3
     - 3 to 2
     - scale
   * - W3
     - 1 to 0
     - reserved, written 0, read as 0

A packet sees each entry exactly as it was before a commit or as it is after
it, never the match of one version with the result fields of the other. A
commit writes the entry's match fields and valid bit at one edge, its *first
edge*, and its result fields at the next. A commit and a lookup of the same
entry may meet in any cycle. A packet whose input register captured at edge
``e`` uses the new entry in full if the commit's first edge is at or before
edge ``e+1``, and the old entry in full otherwise.
Entry valid bits are cleared by the ring-domain reset. The core-domain
reset leaves the table as it is.

Top operation
-------------

The input stage captures ``win_valid``, ``win_data`` and ``win_meta`` in the
splitter input register and hands the packet to tile 0 with the state and
offset of the START_STATE and START_OFFSET registers, ``in_pos`` 0 and
``in_done`` 0. A packet uses START_STATE and START_OFFSET as they stand after
the edge at which the splitter input register captures it. Tile ``k`` captures
the packet 1 + 5k cycles after the splitter input register. The result
aligner delays each tile's result so that the eight results of one packet
meet, and two further registers bring them west to the result register. The splitter input register captures at edge 0 and the result
register at edge 43, so the latency is 43 cycles. One packet is accepted and
one result returned in every cycle.

After ``rst_n`` rises, ``win_valid`` is ignored for a fixed hold-off that
covers the release of every tile's own synchronizer, and the first packet is
accepted after it (see Resets). ``res_valid`` is 0 from the third ``clk`` edge after
``rst_n`` falls, and stays 0 until the first packet accepted after the reset
has had its 43 cycles. Results already at the last two registers when the
reset reaches the synchronizer still leave at the first two edges. Packets in flight when
``rst_n`` falls are dropped without a result.

Exception counters
~~~~~~~~~~~~~~~~~~

Six 48-bit counters count packets at the edge at which the result register
captures them. Each counts a
packet once, however many stages flag it.

.. list-table::
   :header-rows: 1

   * - counter
     - counts packets
   * - 0
     - all packets
   * - 1
     - with a lookup miss in any stage
   * - 2
     - with a clamped length in any stage
   * - 3
     - with a header beyond the packet in any stage
   * - 4
     - with a header beyond the window but within the packet, that is with
       result bit 2 set and bit 1 clear in the same stage
   * - 5
     - whose parse had not ended after stage 7

Counters 2 to 4 count from the flags of the stage results, so a stage whose
header type is 0 adds to none of them.

From release 1.3 counter 4 counts only the packets that the 128-byte window was
too short to parse. In a packet of up to 128 bytes a header that ends beyond the
window ends beyond the packet too, and such a packet is left to counter 3. The
two flags are paired within one stage, because once a header has left the
window the next stages parse bytes wrapped round from the window's start.
Header positions only grow and stay below 512 over eight stages, so the stage
that counts is the one where the parse of a longer packet first left the
window. A header of type 0 gives an all-zero result, so where the header that
leaves the window has type 0, counter 4 counts the packet only if a later stage
flags a header beyond the window but within the packet. Releases 1.0 to 1.2 counted a header beyond the window in any stage,
which mixed truncated or malformed packets into counter 4.

Note that counter 3 can count a longer packet on the flags of wrapped bytes.
Take a 150-byte packet whose fifth header, in stage 4, ends at byte 136. Stage
4's result has bit 2 set and bit 1 clear, so counter 4 counts the packet. Stage
5 starts at byte 136, where the rotated window holds the packet from byte 8 on,
and if stage 6 reads a length there that takes its header past byte 150,
counter 3 counts the packet as well.

The counters are cleared by ``rst_n`` and can be written through the ring.
From release 1.1 each counter saturates. Once it holds 2\ :sup:`48` - 1 it
keeps that value while packets go on arriving, until ``rst_n`` clears it or a
ring write presets it, and after a preset below 2\ :sup:`48` - 1 it counts
again. A write of either word of a saturated counter takes effect as on any
other value. Release 1.0 wrapped to 0 at 2\ :sup:`48`.

A read of a counter's low word returns bits 31 to 0 as they are at the clock
edge at which the core domain executes the read, and copies bits 47 to 32 of
that same value into the counter's snapshot. A read of the high word returns
the snapshot, and a write of either word leaves the snapshot as it is. A
packet counted at the same edge as the read is not in the value read; it is in
the next one.

A core reset (``rst_n``) clears the counters and leaves every snapshot as it
is, so a low-word read before a core reset and a high-word read after it
return one value that the counter held. For example, with counter 0 at
``48'h07B6_13EB_298B``, a READ of ``16'h0010`` returns ``32'h13EB_298B``, and
after a core reset with no transfer outstanding a READ of ``16'h0011`` returns
``32'h0000_07B6``. The ring reset clears the snapshots, so a high word read
before any low-word read since the ring reset returns 0.

Register ring
-------------

The ring carries one word per ``ring_clk`` cycle: ``ctl`` (2 bits) and
``data`` (32 bits). It runs from ``ring_in_*`` through the top's node (hop 0),
tiles 0 to 7 (hops 1 to 8), and back through one register in the top to
``ring_out_*``. Every node registers the word once, so a word leaves
``ring_out`` 10 ``ring_clk`` cycles after it entered.

.. list-table::
   :header-rows: 1

   * - ``ctl``
     - word
   * - 0
     - idle, data is don't-care
   * - 1
     - command header
   * - 2
     - command data, always in the cycle right after its header
   * - 3
     - reserved, passed on as it is

.. list-table::
   :header-rows: 1

   * - header bits
     - field
   * - 31 to 28
     - operation: 0 none, 1 WRITE, 2 READ, 3 FETCH, others reserved
   * - 27 to 24
     - hop count
   * - 23 to 20
     - status, 0 when sent
   * - 19 to 16
     - reserved, 0
   * - 15 to 0
     - register address

A node whose header has status 0 and a hop count of 0 executes the command
and writes its status. Where several statuses apply, a WRITE returns the first
of 5, 4, 3, 2 and 1 that applies, and a READ the first of 5, 3, 2 and 1. A
FETCH returns 3 if the sticky error is set, else 2 if a READ is outstanding,
else 1. Operation 0 returns 1 and does nothing. A FETCH replaces its data word
with the read data (0 with status 2 or 3); every other command passes its data
word on unchanged. A WRITE takes its data from the data word, so a header
without one writes nothing and starts no transfer, although its status has
already left. Any other node decrements a non-zero hop count and passes the
header and its data word on. A command that comes back with status 0 found
no node.

.. list-table::
   :header-rows: 1

   * - status
     - meaning
   * - 1
     - done: a write or read was accepted, or a fetch returns data
   * - 2
     - busy: the node's transfer is outstanding; nothing was done, repeat the command
   * - 3
     - reset: the core domain is in reset, or a transfer was abandoned by a reset
   * - 4
     - restart: a staging write was refused earlier; write W0 again first
   * - 5
     - bad address or operation

Transfers to the core domain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

WRITE and READ of a core-domain register are posted. The node holds the
address and data, requests the core domain, and returns status 1 at once. The
core domain executes the command and acknowledges it. Until the acknowledge
arrives the transfer is outstanding, and the node answers every WRITE or READ
that needs the core domain, and every WRITE to its staging words, with busy,
and changes nothing. A READ's data is returned by a later FETCH to the same node,
which answers busy while the read is outstanding. A READ of a staging word and
an outstanding core READ that complete at the same edge leave the staging
word's data for the FETCH, as the later command. A FETCH returns the data of
the node's last completed READ. The address field of a FETCH is ignored.

WRITE and READ of a ring-domain register (the staging words) execute at once.
A READ of a staging word loads the node's read data, and a FETCH returns it.

A transfer completes within 8 ``ring_clk`` cycles of its header with ``clk`` at
its functional period. A second command to the same node whose header follows
the first by 2 cycles always sees busy, since the acknowledge needs two
synchronizer flops; at 3 to 7 cycles it may see either. A COMMIT refused with
busy is not repeated alone: the restart rule then answers 4, and the host
writes the entry again from W0. A command refused with status 3 sets no sticky
error. Two commands to one node whose headers are at least 8
``ring_clk`` cycles apart therefore never see busy.

When the core domain enters reset while a transfer is outstanding, the node
abandons it, and the next FETCH to that node returns status 3 once, with data
0, which clears the error. A FETCH without its data word still returns status
3 and clears the error. A WRITE or READ that needs the core domain while the
node sees the core domain in reset returns status 3 and does nothing.

When a staging write or a COMMIT is refused with busy or restart, the node
refuses every later staging write and COMMIT with status 4 until W0 is written
successfully again. A WRITE of W0 that returns status 1 ends the rule, with or
without its data word. A host that sees busy or restart on any word of an entry
therefore starts the entry again from W0.

Tile registers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - register
     - domain
     - access
   * - ``16'h0000`` to ``16'h0003``
     - staging words W0 to W3
     - ring
     - read, write
   * - ``16'h0004``
     - COMMIT: bits 5 to 0 entry index, bit 8 valid, other bits ignored
     - core
     - write
   * - ``16'h0100 + 4*n + w``
     - word ``w`` of entry ``n``, in staging word form; W2 bit 0 holds the entry's valid bit
     - core
     - read

A COMMIT copies the staging words into entry ``n`` with the valid bit given.
The staging words stay unchanged until the node has seen the acknowledge. A write
to a read-only register, a read of COMMIT and any other address return status
5. The entry index travels in the data word, after the header has left the
node, so a COMMIT whose index is at or above ``ENTRIES`` returns status 1 and
writes nothing.

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - register
     - domain
     - access
   * - ``16'h0000``
     - START_STATE, bits 7 to 0
     - core
     - read, write
   * - ``16'h0001``
     - START_OFFSET, bits 4 to 0
     - core
     - read, write
   * - ``16'h0010 + 2*c``
     - counter ``c``, bits 31 to 0; a read takes the snapshot
     - core
     - read, write
   * - ``16'h0011 + 2*c``
     - counter ``c``, bits 47 to 32; a read returns the snapshot
     - core
     - read, write

Data bits outside a register's field are ignored when written and read as 0.
START_STATE and START_OFFSET are cleared by ``rst_n``. A write to a
counter's low word sets its bits 31 to 0 and a write to its high word sets bits
47 to 32, so that software can clear or preset a counter. A packet counted at
the edge of such a write is lost; the written value stands.

Resets
------

Every synchronizer in the block has two flops. In simulation its output
follows its input at the second clock edge after the input changes; in silicon
metastability can add one edge, and a host or splitter must allow for it. The
edges below are counted from a reset pin that rises between edge 0 and edge 1
of the clock named.

.. list-table::
   :header-rows: 1

   * - event
     - outcome
   * - ``rst_n`` alone
     - Packets in flight are dropped. Counters, START_STATE and START_OFFSET are cleared. The counters' snapshots, the table and the staging words are kept. A WRITE or READ taken at ``ring_clk`` edge 1 or 2 after ``rst_n`` falls is abandoned with the sticky error; from edge 3 on it returns status 3. A FETCH or a staging write taken at edge 3 is still answered as if the node's transfer were outstanding, and the abandonment shows from edge 4. A ring node with a transfer outstanding abandons it and sets its sticky error, and a core-side request that had not executed is never executed later. A node with none sets no error.
   * - ``ring_rst_n`` alone
     - Every ring register, every node's transfer state, sticky error, staging words and FETCH data, every counter's snapshot and every table entry's valid bit are cleared. An entry's match value and mask (W0, W1 and W2 bits 31 to 16) are reloaded from the cleared staging words, and its result fields are kept. The core domain clears its side of every handshake while it sees the ring reset, so no held write is executed afterwards. Packets keep flowing, miss in stage 0 and end there.
   * - both
     - The union of the two.
   * - first packet after ``rst_n``
     - ``win_valid`` is ignored at ``clk`` edges 1 to 8 and accepted from edge 9 on.
   * - first packet at a tile after ``rst_n``
     - A tile takes ``in_valid`` from ``clk`` edge 3 on.
   * - first ring word after ``ring_rst_n``
     - Words at ``ring_clk`` edges 1 and 2 are dropped; words from edge 3 on are accepted. A host starts a command at edge 3 or later. A data word whose header was dropped is passed on unchanged.
   * - first core-domain command after ``rst_n``
     - A WRITE or READ whose header a node registers at ``ring_clk`` edge 3 or later after ``rst_n`` rises is executed; earlier ones return status 3. The top's node registers a header at the edge that samples it at ``ring_in``, and tile ``k``'s node k + 1 edges later.
   * - packets in flight at ``ring_rst_n``
     - Stages whose clock domain already sees the ring reset miss; earlier stages of the same packet may still hit. Every packet taken in by the splitter input register from 32 ``clk`` edges after the first edge that sees ``ring_rst_n`` low has an all-empty result vector until entries are written again.

While the ring domain is in reset, ``ring_out_ctl`` is 0. A node never accepts
a ring word while its ring domain is in reset, and never executes a core-domain
command while it sees its core domain in reset.
