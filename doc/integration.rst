Header parser integration notes
===============================

The header parser block ``parser`` serves one 800GbE port, and the chip places
it sixteen times. Each copy is a hardened 2:1 rectangle of 486.864 um by
243.432 um with no macros, eight ``parse_stage`` tiles inside it and no pins on
its north or east edge. The splitter interface is on the west edge, and the
register ring, resets, scan and test pins are on the south edge. The block
draws its supply from bumps over its outline.

The outline follows from the routed tile of run 11 by the steps in the plan,
section Sizes, and changes with the tile. The first routed top, built on an
earlier tile, was 497.232 um by 248.616 um (see the run record First routed
top). The currents below are still the plan's estimates from before synthesis.
The views handed over carry the measured figures, and where they differ from
this note the views stand.

Views
-----

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - the merged layout of ``parser`` with its eight tiles, M1 to M9
   * - LEF
     - the abstract of ``parser``, with signal pins, VDD and VSS pins on M9 at each bump site, and obstructions on M1 to M9 over the whole outline
   * - Liberty
     - the timing model of ``parser`` in ``func`` at the slow corner (SS, 0.63 V, 100 C), the typical corner and the fast corner, with the ``clk`` insertion delay
   * - netlist
     - Verilog of ``parser`` and ``parse_stage`` after scan insertion and routing
   * - SPEF
     - parasitics of each level at each corner, the tile's applied to each of its eight instances
   * - SDC
     - one file for each mode, ``func`` and ``shift``
   * - bump map
     - the position and net of every bump site, from the block's power grid

The Makefile builds all the views from a clean checkout, and none of them is
kept in the repository.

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
     - 
   * - ``ring_rst_n``
     - south
     - ring reset, active low, asynchronous
     - 

Both clocks must run whenever either reset is asserted, because the block
synchronizes its resets and clears its registers on clock edges. In operation
each reset pin reaches only the block's synchronizers. The minimum length and
the outcome of each reset are given in the interface specification, section
Resets. We bring the block up in this order:

1. Start ``clk`` and ``ring_clk``, with ``scan_en`` and ``test_mode`` at 0.
2. Assert ``rst_n`` and ``ring_rst_n`` together for at least the minimum length.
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
the splitter needs no store matched to the latency. The ports and fields are
given in the interface specification, section Top ports.

Both directions have 441 ps outside the block, 65% of the period, and 237 ps
inside. The budgets count from the mean arrival of ``clk`` over the top
level's registers, at which the port registers (the splitter input register
and the result register) are clocked too, and not from the ``clk`` pin. That
arrival is the ``clk`` pin's arrival plus the block's insertion delay, and the
chip's clock tree must deliver ``clk`` to the splitter's registers at the same
time. The minimum delay is 0 ps at both ends, so ``win_*`` may change from
that arrival on, and ``res_*`` hold their value until it. The Liberty views
carry the insertion delay, and the table gives it for each corner.

.. list-table::
   :header-rows: 1

   * - corner
     - mean insertion delay of ``clk`` over the top's registers
   * - slow (SS, 0.63 V, 100 C)
     - 403 ps
   * - typical (TT)
     - 300 ps
   * - fast (FF)
     - 243 ps

The figures come from the sign-off run of top run 7 (run record Both levels
through sign-off), each register's arrival taken midway between its early and
late derated values.

No register may be added between the splitter and the block. The splitter's
wires cross the packet buffer, and their delay belongs to the 441 ps outside.
The block is timed with each input driven by a ``BUFx4`` cell of the kit and
each output loaded with 4 fF, so the splitter's wires must be buffered close to
the block's pins.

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

Scan and test
-------------

The block has no test access port. ``scan_en`` and ``test_mode`` are static
pins, driven from a test data register behind the chip's IEEE 1149.1 port.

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

Tile ``k``'s chains are bits ``9k`` to ``9k+7`` on ``clk`` and bit ``9k+8`` on
``ring_clk``. Bits 72 to 75 are the top's chains on ``clk`` and bit 76 is its
chain on ``ring_clk``. In ``shift`` both clocks run at 10 ns, and a chain must
be shifted with the clock of its domain. With ``test_mode`` at 1 the resets act
straight from their pins, so that the tester controls them, and the interface
specification, section Clocks, resets and modes, says when ``test_mode`` may
change. The scan, ring, reset and test pins are budgeted at 45% of their
clock's period outside the block, with a minimum delay of 0.

Power
-----

Bumps sit over the whole block at 50 um pitch, VDD and VSS alternating, and land
on the block's M8 and M9 mesh. The bump map handed over gives each site and its
net. The block assumes the chip's bump grid is offset by 25 um from its origin
in both directions, and the power grid is rebuilt if the chip's grid falls
elsewhere.

The specification allows the block 3% static drop per rail at 1.25 times its
power-virus power, and the block uses all of it inside its outline, from
ideal sources at the bumps down to its cells. The drop in the package, the bumps
and the chip's layers above M9 is therefore not part of this budget, and
chip integration must budget it separately.

Before synthesis the block's power-virus power is estimated at 200 mW, or
286 mA at 0.7 V. With 18 VDD bumps that is 16 mA a bump on average and about
20 mA for the bumps over the tiles. The measured power and IR reports are handed
over with the views.

Placement
---------

The block routes signals on M1 to M7 and its power on M8 and M9 over its whole
outline. The chip places nothing inside the outline and routes nothing across it
on any layer, and its only connections over the block are the bumps.

The west edge faces the packet buffer and the splitter beyond it. The south edge
needs room for the ring, reset, scan and test wiring, which runs at 250 MHz
or less. The views describe the block in orientation R0. A
mirrored copy moves the splitter edge with it, and its bump sites must still
fall on the chip's bump grid.
