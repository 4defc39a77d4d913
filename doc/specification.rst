Wastwater-MC specification
==========================

Wastwater-MC is the stream memory column that sits beside one quadrant of the
accelerator's PE array. It holds 64 KB of operands in eight identical tiles and
streams them to the array through per-tile load and store ports. A gather
crossbar in the column lets any indirect stream read any bank, and the chip
network fills and drains the banks through the same crossbar. The column is
built in ASAP7 as two levels: the tile (``tile``), hardened once and placed
eight times from one abstract, and the flat top level (``column``), whose logic
forms a spine on the west side of the tiles.

The pins, the protocols and the register map are specified in *Wastwater-MC
interface*, which is the reference for verification. This document covers the
design behind them: the units, the pipelines, the floorplan, clocks, resets,
scan, power and the timing budgets.

Targets
-------

Every target holds at SS, 0.63 V, 100 C with 5% OCV, and hold also at FF.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - target
   * - clocks
     - ``clk`` 900 MHz (1.111 ns), ``ring_clk`` 200 MHz (5.0 ns) asynchronous
       to ``clk``, scan shift 100 MHz on both
   * - modes
     - functional (``func``) and scan shift (``shift``)
   * - uncertainty
     - setup 30 ps, hold 8 ps
   * - column I/O delays
     - ``arr_`` 390 ps, ``net_`` 560 ps, ``ring_in_`` and ``ring_out_`` 2.2 ns,
       in and out
   * - utilization
     - tile 56%, column channels at most 12 um wide
   * - Vt
     - SLVT at most 25% of cells, LVT open
   * - routing layers
     - tile M1 to M6, column M2 to M7, M8 and M9 for power only
   * - static IR drop
     - 3% per rail, with 3 mW per SRAM at full activity
   * - latency
     - registered pop to issue logic in one cycle, indirect index to FIFO
       data in at most 7 cycles within a tile and 16 across the column
   * - throughput
     - three words per tile per cycle for conflict-free streams

Names
-----

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - item
     - name
   * - levels and top modules
     - ``tile`` (hardened), ``column`` (top)
   * - tile instances
     - ``u_tile0`` to ``u_tile7``, south to north
   * - clocks (the SDC name is the port name)
     - ``clk``, ``ring_clk``
   * - resets, active low
     - ``rst_n`` (core), ``ring_rst_n`` (ring)
   * - modes
     - ``func``, ``shift``
   * - SRAM
     - ``fakeram_256x64`` from the ASAP7 platform, behind a wrapper, four per
       tile
   * - sizing parameter
     - ``LOAD_FIFO_DEPTH`` in the shared package, 12 as built, 6 to 12
       accepted

Tile
----

A tile holds 1,024 words of 64 bits in four word-interleaved banks of 256
words. The units are listed below in data-flow order.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - unit
     - function
   * - array load ports (2)
     - east-edge output registers, link credits, credit registers
   * - array store port
     - east-edge input register and the 8-word store FIFO, with the index
       sideband kept per word
   * - stream engines (3)
     - ``load0``, ``load1`` and ``store``, each walking an affine or indirect
       pattern, with slot reservation for loads
   * - load FIFOs (2)
     - ``LOAD_FIFO_DEPTH`` words each, two write ports (local and gather
       returns), one read port
   * - bank arbiters (4)
     - one grant per bank and cycle, fill port first, then round robin
   * - 3-by-4 crossbar
     - addresses and store data to the banks, read data back to the FIFOs
   * - banks (4)
     - ``fakeram_256x64`` behind the SRAM wrapper
   * - gather port
     - one remote request per cycle, 4 crossbar credits, a shifting order
       queue of engine and slot per outstanding request
   * - fill port
     - registered request and response, fixed latency
   * - ring node and crossing
     - ring-domain registers, request and acknowledge handshake into ``clk``
   * - reset, clock-gate and synchronizer wrappers
     - per domain

The engines issue ahead of the array. A load reserves its FIFO slot at issue,
so returns may land in any order while words leave in issue order. Both local
and remote returns can land in one FIFO in the same cycle, so the slot storage
has two write ports and neither return ever waits. The store port carries an
index sideband bit, so one tile can take lookup indices from the array and
store results in the same stream. Each FIFO has exactly one consumer, named in
the engine configuration, and the consumer's take frees the slot. The stream
rules, the arbitration order and the outcomes where requests meet are given in
*Wastwater-MC interface*, sections Stream engines and Outcomes where requests
meet.

Column
------

The column holds three units besides the tiles.

- The gather crossbar is 9 by 8. Requesters 0 to 7 are the tiles' gather
  ports and requester 8 is the network port. Targets 0 to 7 are the tiles'
  fill ports. Each requester has a 4-entry input buffer returned by credits,
  and each target has a round-robin arbiter over the buffer heads. Every
  target answers after the same fixed latency, so responses reach a requester
  in grant order. The response side therefore needs no arbiter and no tag,
  only a select delayed from the grant.
- The network port splits a 128-bit fill beat into two word writes to one
  tile and joins two word reads into one drain beat. It takes a drain only
  when its 4-beat response buffer has room for every beat still outstanding,
  because crossbar responses cannot be stalled.
- The ring master sits at the south end of the spine. It sends each command
  around the ring, from ``u_tile0`` to ``u_tile7`` and back, lap after lap
  until a node takes it. It also holds the column's own registers, which
  cross into ``clk`` by the same handshake as in the tiles.

Address map
-----------

Every address counts 64-bit words. The fields are given in *Wastwater-MC
interface*, section Addresses, and the registers in its sections Tile
registers and Column registers.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - space
     - size
     - reached by
   * - tile words
     - 1,024 words, 8 KB
     - the tile's own engines, and the crossbar through its fill port
   * - column words
     - 8,192 words, 64 KB, tile k at words 1,024k to 1,024k + 1,023
     - indirect load engines of any tile, the network port (in beats of two
       words)
   * - tile registers
     - 64 addresses of 32 bits per tile
     - ring targets 0 to 7
   * - column registers
     - 64 addresses of 32 bits
     - ring target 8

Pipelines
---------

Cycles are counted as in *Wastwater-MC interface*. A value on a pin is in the
cycle where it is present, and a register loaded in cycle t holds the value
from cycle t+1. The latencies that verification checks are stated there
(Array load ports, Stream engines, Fill port and Gather crossbar). The tables
below show which station does what in each cycle, without contention.

Note that the plan counted the credit loop and the gather latency by the cycle
in which each register is loaded, and its tables label some rows one cycle
apart from the count above. The totals did not change. Where the two differ,
the interface's count holds.

Local stream and credit loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The array pops a word and returns its credit in cycle t.

======  ======================  ===============================================
cycle   station                 step
======  ======================  ===============================================
t       east edge               credit on ``arr_ldX_credit``, credit register
                                loaded
t+1     engine                  slot of the oldest sent word freed, next read
                                issued into it
t+2     bank arbiter            bank granted, SRAM samples address and enable
t+3     bank, 3-by-4 crossbar   SRAM read (218 ps in the typical view),
                                bank-to-port select, return register
t+4     load FIFO               slot written, and the east-edge output register
                                loaded when the word is next to go and a link
                                credit is held
t+5     east pins               word on ``arr_ldX_data`` with valid, loaded into
                                the array's receive buffer
t+6     array                   word can be popped
======  ======================  ===============================================

The credit register and the issue logic are placed within about 40 um of each
other east of the tile's centre, because the registered pop must reach the
issue logic in the next cycle.

The link credit has a shorter loop. A word on the pins in cycle s can be popped
in s+1, and its credit is registered in s+1 and used to send in s+2, so the
next word is on the pins in s+3. The array's 4-word receive buffer covers it.

Store port
~~~~~~~~~~

A word sent by the array in cycle t is taken into the east-edge input register
and written into the store FIFO. The head goes to the store engine when it is
a data word and to the indirect load engine that reads the store port when it
is an index word. Each take returns one store credit. The FIFO holds 8 words,
and every credit is handed out only for an empty entry, so the array can never
overrun it.

Local gather
~~~~~~~~~~~~

An index sits at the head of its source in cycle 0.

=====  ===================  ====================================================
cycle  station              step
=====  ===================  ====================================================
0      source FIFO head     index at the head, or in the store-port register
1      engine               index taken, address base + (index << scale) in the
                            address register, tile field compared with
                            ``tile_id``
2      bank arbiter         bank granted, SRAM samples
3      bank                 SRAM read, return register
4      load FIFO            slot written
=====  ===================  ====================================================

Remote gather
~~~~~~~~~~~~~

The request leaves through the gather port and reaches the target tile
through its fill port. Every leg has the same number of stations whatever its
length, because the response select depends on one fixed latency for every
pair.

=====  =========================  ===============================================
cycle  place                      step
=====  =========================  ===============================================
0      requesting tile            index at the head of its source
1      requesting tile            address register, remote tile found
2      requesting tile, west      ``gather_`` output register
3      crossbar                   input buffer
4      crossbar                   target arbitration, output register
5      target tile, west          ``fill_`` input register
6      target tile                bank arbitration (fill port first), SRAM
                                  samples
7      target tile                SRAM read, ``fill_`` output register
8      crossbar                   response input register
9      crossbar                   response select, output register
10     requesting tile, west      ``gather_`` input register
11     requesting tile            load FIFO slot written
=====  =========================  ===============================================

The fixed fill latency (``FILL_LATENCY`` in the shared package) is the
distance from a request at a tile's ``fill_req`` pins to its data at
``fill_rsp``. The crossbar derives its select delay from it. Eleven cycles
leave five spare against the limit of 16.

Fill port and network port
~~~~~~~~~~~~~~~~~~~~~~~~~~

A fill request is registered at the tile's west edge, wins its bank in the
next cycle and is answered from the ``fill_`` output register. The network
port is the crossbar's ninth requester. A fill beat becomes two word writes to
one tile, even word first, and a drain beat two word reads, whose data the
port joins in its response buffer before ``net_rsp``. Both use the stations of
the remote gather from the crossbar input buffer on.

The two word writes of a fill beat are kept together, because a core reset
clears this path at one edge, which could otherwise fall between them. The
crossbar keeps a fill's even word in its input buffer until the odd word is
behind it or entering it, and then grants the two in consecutive cycles. The crossbar's
``fill_req`` register and the fill port's input register each pass the odd
word of a pair whose even word they have passed, also in the cycle in which
their core enters reset. A reset of the column, of the tile, or of both a
cycle apart thus writes a beat whole or not at all. With ``scan_mode`` high
both registers clear at the first reset edge, as every other register does.
The rules at the pins are given in *Wastwater-MC interface*, sections Fill
port and Gather crossbar and network port.

Configuration ring
~~~~~~~~~~~~~~~~~~

A frame moves one node per ``ring_clk`` cycle. A node that takes a write holds
the register address and data in ring-domain registers and raises its
request. The request passes a two-flop synchronizer into ``clk``, where the
write is applied from the held data, and the acknowledge returns through a
synchronizer on ``ring_clk``. The held data change only while their own
request is low, so the receiving side never samples a changing word. Reads
cross the same way, and the node answers the frame on a later lap.

Throughput
----------

A local load stream runs at one word per cycle when its FIFO covers the whole
credit loop of 6 cycles. A remote gather adds the 7 cycles between the local
and the remote FIFO write, so its loop is 13 cycles by the count above. The
plan rounded this to about 14 and gave ``LOAD_FIFO_DEPTH``/14 as the remote
rate of one load port. That stays the planning figure, and up to
``LOAD_FIFO_DEPTH``/13 is expected without contention.

.. list-table::
   :header-rows: 1
   :widths: 22 34 22 22

   * - ``LOAD_FIFO_DEPTH``
     - local stream, words per cycle
     - remote, depth/14
     - remote, depth/13
   * - 6
     - 1.0, no spare slot
     - 0.43
     - 0.46
   * - 8
     - 1.0, 2 spare slots
     - 0.57
     - 0.62
   * - 12
     - 1.0, 6 spare slots
     - 0.86
     - 0.92

Spare slots absorb bank conflicts without a bubble at the array. With two load
ports gathering remotely, a tile wants 1.14 to 1.23 requests per cycle at 8 entries,
but the gather port sends at most one, so the port and not the FIFO sets the
remote rate of the tile. The crossbar's 4-entry input buffer covers its own
credit loop of 4 cycles, which allows one request per cycle.

Conflict-free streams move two load words and one store word per tile and
cycle. The bench reports this as ``FIGURE stream_words_per_cycle``, the mean
over the eight tiles in words per tile per cycle.

The throughput workload is a 5x5 bilateral filter on 8-bit pixels, with the
range weight taken from a table indexed by the intensity difference, as in "A
survey of algorithm and hardware architecture for bilateral filter and
application", section 2.1 (the spatial and range weights) and section 3.2
(the 5x5 mask with look-up tables). In each tile one load engine streams the
pixel window, the array sends the intensity differences as index words on the
store port to the indirect engine that reads the weight table, and results
return as data words to the store engine. The bench reports ``FIGURE
bilateral_words_per_cycle`` in the same unit.

Floorplan
---------

The first sizes below follow from the early planning figures: 24,000 cells
per tile at about 0.12 um2 each after scan and repair, 15,000 cells in the
column, and the SRAM's LEF outline of 16.72 x 42.00 um. The floorplan scripts
compute the same from the synthesized netlist, and the outline is frozen at
RTL freeze.

===========  ===================================  ==================  ===========================
level        planned size                         synthesized         ceiling in the sign-off
===========  ===================================  ==================  ===========================
tile         about 13,500 cells at depth 12       13,431 cells        27,000 cells
column       about 15,000 cells                   12,635 cells        30,000 cells
===========  ===================================  ==================  ===========================

The tile's planned size is about 13,500 cells at ``LOAD_FIFO_DEPTH`` 12,
where every unit has its full function. The 24,000 of the early figures
counted cells that the units do not need. Each ceiling is twice the planned
size, because synthesis settings alone move the count by half.

Grid
~~~~

The tile's outline and every tile origin in the column lie on multiples of
0.576 um, the least common multiple of the M1 to M7 pitches (36, 48 and
64 nm). One abstract then keeps its pins on the column's tracks in all eight
places. Channel and spine widths are multiples of the same step.

Tile
~~~~

=====================================  ==========================
quantity                               value
=====================================  ==========================
cell area, 24,000 x 0.12 um2           2,880 um2
macro area, 4 x 16.72 x 42.00 um       2,809 um2
core area at 56%                       10,160 um2
core, 49 groups of 8 rows high         96.012 x 105.840 um
core margin on each side               1.080 um
outline, rounded up to 0.576 um        98.496 x 108.288 um
outline frozen at RTL freeze           96.192 x 103.680 um
=====================================  ==========================

The frozen outline is computed the same way from the synthesized tile
(13,431 cells with their scan twins) and puts 56.0% of the core in cells and
macros at the floorplan. The core, 93.690 x 101.520 um, stays as frozen
whatever later netlists need (``tile_frozen_core`` in the flow's settings).

The core height is set for a height-to-width ratio of 1.06 and rounded up to a
whole number of 8-row groups (2.16 um), and the width follows from the area.
Each further 1,000 cells add 214 um2 of core, about 2.2 um of tile height and
18 um of column height.

- The four banks sit in the core's corners, flush with its edges. The west
  pair is mirrored so that every bank's pin edge (M4, west side of the
  macro) faces the centre. In the frozen core that leaves a central band
  60.25 um wide from south to north and a band 17.52 um tall from west to
  east, before the banks' halos.
- The ``gather_`` and ``fill_`` pins, ``clk``, ``ring_clk``, both resets and
  ``tile_id`` sit in the middle of the west edge, about 228 pins on every
  other M4 track, which spans about 22 um.
- The ``arr_`` pins sit in the middle of the east edge (201 pins), load0,
  load1, the ready pair and the store port from south to north.
- The ring and scan inputs sit in the middle of the south edge and their
  outputs on the north edge, on M5, the scan pins in chain order from west
  to east.
- The fill logic lies west of centre, the bank arbiters and the 3-by-4
  crossbar in the centre, and the engines, FIFOs and array-port registers
  east of centre.
- The tile leaves M6 to the column over a band 36 um wide along its whole
  west edge, over the west banks and the first 18 um of logic beside them.
  Its own wires keep to M1 to M5 there, and its abstract shows M6 free in
  the band apart from the M6 supply straps, which cross it.
- Rows alternate N and FS, so each well is shared by two neighbouring rows,
  and a tap serves the wells of both. Taps go into the even rows, evenly
  spaced so that every site lies within 28.5 um of one along each of its
  wells, under the kit's 30 um, with no end caps. An odd row piece that is
  not lined on both sides by even row pieces, beside a bank's halo or at the
  top of the core, gets taps of its own. That gives 219 taps (6.4 um2,
  against 432 in every row in run 021 and 1,161 with the stock checkerboard
  and end caps of release 1.0). The placement stage checks the reach of
  every cell along its wells.
- Slew and capacitance repair runs on the tile's final placement only. The
  timing-driven placer's own repair passes, which buffered nets while the
  cells were still spread, had left 68 um2 of buffers that the final
  placement did not need (run 021).
- Hold repair may take the library's hold buffers (HB1xp67 to HB4xp67),
  which give more delay for their area than BUFx2, and so may the swap of
  port buffers described under Clocks. The kit's flow bars every ``xp``
  cell, and so does every other step here. At the tree's
  stage the tile repairs hold only at ends that miss the margin, and setup
  only where a path fails, at placement, after the tree and on the global
  route, where the route stage sizes cells before it buffers and never
  removes a buffer, since the port buffers must stay (run 023).
- Slew repair at placement leaves nets that meet the 320 ps limit narrowly,
  and one of them, an INVx1 that carries ``u_fill.write_data`` to all four
  banks, reached 333 ps at SS on the routed wires of run 029. At the route
  stage every driver whose loads come within 5% of the limit on the global
  route's wires is sized up within its own family (25 drivers in run 029).
  Buffering those nets at the same margin took 114 buffers (8.8 um2).
- ``scan_en`` gets a planned tree after the first placement: one BUFx12 at
  the port and one for each group of at most 160 pins, found by halving the
  loads along the longer side of their box (32 groups of about 134 pins).
  With BUFx8 cells (run 023) one group reached 323 ps of slew at SS on its
  extracted wires, against the 320 ps limit (run 026).
- The tile's signal routes start on M2 and leave M1 to the cells' pins
  (run 020). Routed stubs of M1 across a pin widened it over the cell's own
  V0 and broke V0.M1.AUX.3 of the deck, which blocks that route from M2 do
  not break.

Column
~~~~~~

The tiles are stacked in one file, every one placed without rotation, so
array ports face east, ``gather_`` and ``fill_`` face the spine, and the ring
runs from each tile's north edge to the next tile's south edge.

========================================  ========================  ========================
quantity                                  planned                   frozen
========================================  ========================  ========================
channel between tiles, 20 x 0.576 um      11.52 um                  11.52 um
spine on the west side                    11.52 um                  11.52 um
strip for port buffers on the east side   4.032 um                  4.032 um
strip at the south and north ends         3.456 um                  5.76 um
tile pitch                                119.808 um                115.2 um
width, spine + tile + east strip          114.048 um                111.744 um
height, 8 tiles, 7 channels, 2 strips     953.856 um                921.600 um
aspect                                    1 : 8.4                   1 : 8.2
========================================  ========================  ========================

The outline frozen at RTL freeze allows at most 112.224 um of width (a 12 um
spine), and the column is 111.744 x 921.600 um, 102,983 um2.

- The crossbar lies in the spine beside tiles 3 and 4 and in the channel
  between them, where the placer puts it without a region. Its longest leg
  runs from the middle of ``u_tile0`` or ``u_tile7`` to that channel, about
  420 um, and its shortest, from ``u_tile3`` or ``u_tile4``, about 60 um.
- Most lanes run on M7 over the tiles' west band. They reach it over the
  band on M6, which the tiles leave free, and drop to the height of their
  tile pin there, so the spine carries the crossbar and the last hop of
  each lane.
- The ring master and the scan inputs sit at the spine's south end. The ring
  and the scan chains come back from ``u_tile7``'s north edge down the spine.
  The end strips carry the ring and scan between the spine and the tiles'
  south and north edges.
- Each ``clk`` chain's ``scan_out`` pin sits on the west edge beside the
  chain's last register, where its piece of the column's own flops ends
  (table below). ``scan_out[16]`` sits with the scan inputs at the south
  end, beside the ring master.
- The ``net_req_``, ``clk`` and ``ring_clk`` pins are on the west edge in
  the middle, beside the crossbar. The ``net_rsp_`` pins face the channel
  between ``u_tile4`` and ``u_tile5``, where the network port's response
  slots are placed (run 025).
- The column's ``arr_`` pins leave the east edge in tile order, each at the
  height of the tile pin that it serves. Sign-off requires a buffer at every
  port, and the east strip holds them beside the tile's pins. Its rows are
  1.9 um wide, so the floorplan keeps rows down to 1 um.
- Standard-cell rows fill the spine, every channel, the end strips and the
  east strip.

The column's chain ends follow from where each chain's piece of the column's
own flops ends along the southward path. Each stitch puts each ``scan_out``
pin on the west edge, on M4, at the height of its chain's last register, on
the nearest free track, the second stitch along the finished tree, which
then deals the taken tracks out again in the order of the chains' ends. In
run 032:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - pins
     - heights (um)
     - beside
   * - ``scan_out[0]`` to ``[2]``
     - 710.8, 693.2, 688.1
     - ``u_tile6`` and the channel between ``u_tile5`` and ``u_tile6``
   * - ``scan_out[3]`` to ``[8]``
     - 610.4, 582.2, 543.4, 489.9, 468.0, 467.9
     - ``u_tile5`` and ``u_tile4``
   * - ``scan_out[9]`` to ``[15]``
     - 453.7, 369.8, 348.4, 346.3, 331.4, 281.2, 229.6
     - ``u_tile3``, ``u_tile2`` and the channels beside them
   * - ``scan_out[16]``
     - 44.7
     - the ring master, at the spine's south end

Routing through the crossbar cut
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A tile's lanes to the crossbar are 14 wires of gather request, 1 of gather
credit, 65 of gather response, 76 of fill request and 65 of fill response, so
221 wires. Beside ``u_tile3`` and beside ``u_tile4``, the lanes of four tiles
and the returning ring and scan wires pass.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - place
     - wires
     - tracks
   * - spine beside ``u_tile3`` or ``u_tile4`` (vertical, M3, M5, M7)
     - 4 x 221 + 46 = 930, and the crossbar's own wiring
     - 320 + 240 + 180 = 740 gross, about 650 net of straps
   * - over a tile's west band, 36 um (M7 vertical, M6 horizontal)
     - the lanes that do not fit in the spine
     - 562 on M7 gross, about 440 net of straps
   * - a channel, 11.52 um (horizontal, M2, M4, M6)
     - up to 221 turning east
     - 298 + 240 + 180 = 718 gross (M2 has 7 tracks per 0.27 um row)

A tile blocks M1 to M5 over its whole outline and M6 outside its west band,
so the column reaches M7 over a tile only through the band or a channel.
Without the band, the lanes that rose to M7 beside the spine had no track to
hop across, and the global route overflowed by about 22,000 gcell edges
beside tiles 2 to 5. Holding the crossbar in the channels, or splitting it
by tile beside each tile, made it worse (run 016 of the run records). The
global route of the column also cuts every layer's capacity by 15%, which
spreads the lanes over the band before detailed routing.

The detailed router still takes a few nets from the spine to the east strip
far round the crowded channels, over a tile on M7 (349 um of wire for an
81 um span in run 019), where no estimate before routing sees their slew.
An ECO stage after detailed routing judges slew and capacitance on the
extracted wires, and repairs any pin over its limit on the routed database
with repeaters where the wire went round (8 pins in run 019, 1 in run 020).

Clocks
------

=============  ========  ==========================================
clock          period    reaches
=============  ========  ==========================================
``clk``        1.111 ns  every tile's core logic and SRAMs, the
                         crossbar, the network port, column registers
``ring_clk``   5.0 ns    ring nodes, ring master
both, shift    10 ns     scan chains
=============  ========  ==========================================

``clk`` enters at the middle of the column's west edge. A balanced trunk runs
north and south in the spine to the crossbar registers and to each tile's
``clk`` pin. The tiles' insertion delay, taken from their timing views, is
balanced against the column's own registers, so the crossbar registers and
the tiles' port registers see the same edge within the budget's skew. The
tree builder balances that only coarsely. Between builds the column's
registers have come out 5.7 to 28.9 ps after the tiles' reference registers
on average at SS, and every budget row between a tile and the column moves
with that offset. Once the tree stands, each tile whose reference register
is more than 14 ps ahead of the column's registers therefore gets a clock
buffer in front of its ``clk`` pin, of the size that brings it nearest
10 ps (run 029). The tile's abstract stage writes the latency of that
register for the column to read. Revision 2 of the budgets was derived at
16.6 ps (run 022), and the routed column comes out about 5 ps later than
the tree's estimate. Inside a
tile the SRAM clock pins hang on the register tree rather than a separate
macro tree. Each bank's clock buffer hangs one level above a leaf buffer of
that tree, so the bank is clocked one stage ahead of the flops around it
(116 ps against 187 ps at SS in run 023). Its write data then meets the
SRAM's hold window at FF without hold buffers (141 of them on ``wd_in`` in
run 021), while setup into the banks keeps over 400 ps at SS.
``ring_clk`` runs the same way to the ring master and to each tile's
``ring_clk`` pin. Its hops between tiles are short, so hold on the ring
depends on the skew between neighbours rather than on the wire.

Both levels limit the slew on clock paths to 65 ps (``set_max_transition
-clock_path``). ASAP7 limits the slew at clock pins to 60 ps at the typical
corner, but a clock-path limit in the constraints holds at every corner that
is timed, so the slow corner binds it. On the routed trees of run 013 the
slew at each tree pin grew from TT to SS by a factor between 1.16 and 1.55.
The smallest factors belong to pins at the far end of long clock wires (the
tiles' ``clk`` pins in the column, 1.16), because wire resistance is the same
at every corner. A pin at 65 ps at SS is then at most 56 ps at TT, which
keeps 7% of the kit's limit in hand. The trees are built to 60 ps at the
register pins at SS, and the tile's root is a BUFx24 and its SRAM clock
buffers BUFx12f, which took its worst pin at SS from 61.7 to 56.7 ps. The
clock check reads every pin of both levels' trees at each corner and mode
against the limit.

Clock gates, each an ICG behind a wrapper, cover the FIFO storage, the
configuration shadow registers, the gather port's request address and order
queue, and each address generator's addresses and issue count. A gate's
enable includes the synchronized reset, so every register with a reset value
sees clock edges during reset. The gather port's gate opens on a spent
credit, which is the only event that loads either register. The order queue
shifts by one entry on each request, so the oldest entry lies at
``queue_count`` - 1 and no entry needs a write enable. The generator's gate
opens on a start, an index taken or an access issued. These gates come from
the power report of release 1.4 (run 030), where the registers behind them
were clocked in every cycle and changed in at most 10% of them.

In the tile, synthesis also puts clock gates in place of hold multiplexers
where at least 16 register bits share an enable that is timed and not late.
It may split such a set over several gates, so a gate can hold fewer bits.
In run 023 that gave 78 gates over 1,003 bits (the engines' address
generators, the load ports' data, the crossbar's return data, the gather
and fill write data, the store port's data, the store engine's bank write
data and the fill response). The scan stage joins every gate's test enable
to ``scan_en``, and it stops on a gate without one, on a gate whose test
enable is on another net, and on a gate in front of any synchronizer flop.

Behind a gate a register's clock no longer arrives with its neighbours',
because the tree balances a gate's branch against the others only coarsely.
In run 021 the store port's data, the bank write data and the fill response
were left ungated for that reason, since gating them there took the hold
buffers from 393 to 826. With the banks clocked one stage ahead and hold
repair only at ends that miss their margin, run 023 gates them as well: it
saves 20 um2 of hold multiplexers, and the later clock costs 28 hold buffers
at the store port's registers (2.5 um2). The tree sizes a gate up to ICGx5.
The DC gates, at 0.70 um2 against 0.32, are barred in the tile.

The registers that capture ``fill_req``, ``gather_rsp`` and ``arr_st`` hang
behind such gates, up to 15 ps at FF after the reference register that
their input budgets count from, so their bits miss hold by an amount that
moves with each tree (33 to 156 ends before repair). Where a port misses
hold once the tree stands, its port buffer becomes a hold cell, the largest
one no larger than the buffer first and a larger one only where that falls
short, and no swap may cost the port setup. In run 029 that took 287 of the
515 port buffers, left 60 ends under the margin in place of 346, and took
the tile's hold buffers from 184 (14.5 um2) to 65 (3.9 um2).

The two clocks are asynchronous. Every crossing is a request or acknowledge
bit through a two-flop synchronizer wrapper, with the data held and qualified
by it. Crossing paths carry a maximum delay of one ``clk`` period, ignoring
clock latency, so that the held data settle before the synchronized request
can qualify them. They are exempt from hold because the receiving domain never
samples the held data in the cycle they change.

Resets
------

Each reset asserts asynchronously into a synchronizer wrapper in each tile and
in the column, and is released through it. Every other flop has a synchronous
reset, because the ASAP7 scan flops have no reset pin. Asynchronous assertion
stays inside the wrapper. Synchronous resets and clock-gate enables are driven
through two further flops on their own clock, so the reset reaches the
functional logic aligned to the clock. An SRAM write in progress when
``rst_n`` falls therefore sees its address and enable flops all cleared on one
edge, never some of them.

The minimum lengths are given in *Wastwater-MC interface*, section Resets.
They cover the following, with margin.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - reset
     - must cover
     - lower bound
   * - ``rst_n``
     - synchronizer and two aligning flops on ``clk``, one gated edge with
       every pipeline cleared on it, and the ring side's own view of the core
       reset through its synchronizer and aligning flops, which clears the
       ring-side request and acknowledge registers
     - 5 ``clk`` and 5 ``ring_clk`` cycles, about 25 ns
   * - ``ring_rst_n``
     - the same on ``ring_clk``, and the core side's request and acknowledge
       registers cleared through their synchronizers on ``clk``
     - 5 ``ring_clk`` and 5 ``clk`` cycles, about 25 ns

A reset of one domain alone leaves the other running.

- ``rst_n`` alone clears the engines, FIFO pointers and credits, the crossbar
  and the network port, in every tile and in the column. The banks keep their
  contents. After the edge at which the reset takes effect, the only bank
  write is the odd word of a fill beat whose even word was written at that
  edge, which completes the beat in the next cycle. The ready
  outputs fall with the reset, the ring side sets its "core in reset" bit at
  once and keeps it until it has seen the release, and ring frames for core
  registers pass on not taken.
- ``ring_rst_n`` alone clears the ring nodes, the ring master and both sides'
  request and acknowledge registers. Running streams and their configuration
  are kept.
- A handshake transfer caught by either reset is applied or dropped, never
  applied twice or with mixed data, and the ``APPLIED`` count shows which.

Scan
----

Scan uses separate chains for each clock domain: chains 0 to 15 on ``clk``
and chain 16 on ``ring_clk`` (``SCAN_CHAINS`` = 17). One ``clk`` chain used
to hold every ``clk`` flop of the column, 35,584 of them, so a scan load took
35,584 shift cycles (356 us at 100 MHz). A load now takes as many cycles as
the longest chain has flops, 2,221 (22.2 us) since release 1.5 took 10
registers out of each tile, and 2,228 before.

.. list-table::
   :header-rows: 1
   :widths: 14 12 20 20 20

   * - chain
     - clock
     - flops in each tile
     - flops of the column's own
     - flops in all
   * - 0 to 7
     - ``clk``
     - 252
     - 204
     - 2,220
   * - 8 to 12
     - ``clk``
     - 252
     - 205
     - 2,221
   * - 13 to 15
     - ``clk``
     - 251
     - 205
     - 2,213
   * - 16
     - ``ring_clk``
     - 119
     - 246
     - 1,198

The flops are swapped for scan flops after the floorplan and stitched by
location after the first global placement, and again along the leaves of the
finished clock tree. Each segment is balanced within one flop, and the
segments that a tile leaves one flop short take the longer pieces of the
column, so the ``clk`` chains differ by 8 flops (0.4%). The counts above
are those of run 032, and the scan check takes them from the netlists.

- In a tile, each chain's last flop is chosen first: the flop with a reset
  value nearest its ``scan_out`` pin, so that ``scan_out`` is known once
  reset has been applied. Those flops lie in the configuration registers.
  The other flops of each clock are cut into strips from west to east, one a
  chain in chain order, and each strip runs north from its ``scan_in`` pin
  leaf by leaf in serpentine bands, so that most neighbours on a chain share
  a clock leaf.
- In the column, the chains come out of ``u_tile7``'s north edge and run
  south through the column's own flops, which are cut into pieces along one
  southward path, one a chain: chain 0 takes the northernmost piece and
  chain 15 the southernmost. Each chain ends on the last flop with a reset
  value along its piece, and its ``scan_out`` pin is placed on the west edge
  beside that flop. The second stitch ends each chain on the flop with a
  reset value nearest the pin, and moves the pin beside it again. The ``ring_clk`` chain ends in the ring master at the
  spine's south end.
- The column puts a hold cell on each ``clk`` hop between tiles, so the hold
  of the tile's scan ports is paid in the column's channels.

On the final layout the scan check also reads the column's DEF. Each
``scan_out`` pin must be driven, through buffers and inverters alone, by the
last register of its chain as traced, and must lie on the west edge within
25 um of that register's height. The bound has two parts:

- 14.0 um, the longest run of other pins on the west edge (the 147
  ``net_req_``, clock and reset pins), past which a pin can be pushed to the
  nearest free track.
- 10.8 um, one band of leaf centres, by which the end that the second
  stitch chooses could lie from the pin while that stitch left the pins
  where the first had put them.

In run 028 the farthest pin was ``scan_out[8]``, 11.8 um from its register,
and the first column of run 029 had ``scan_out[6]`` 29.9 um from its own,
which the check failed. With the pins moved by the second stitch, the
farthest in run 029 is ``scan_out[8]``, 4.6 um away, and in run 032
``scan_out[4]``, 5.9 um away. After placement, before
the second stitch, the chain ends lie up to 57.5 um from their pins, so the
rule holds for the final layout only. The pins must also lie along the west
edge in the order of their chains' last registers, because two chains whose
ends lie within the bound of each other (chains 11 and 12 of run 030 end
1.08 um apart) could otherwise trade their pins' places unseen. A trade of
the pins' nets is caught by the trace from ``scan_in[c]`` to ``scan_out[c]``
in the netlist and by the pins' drivers in the layout.

The ASAP7 scan flop has only an inverted output, so a segment of an odd
length inverts, and the scan check takes each chain's parity from the
netlist. In ``shift``, ``scan_en`` and ``scan_mode`` are held at 1 by case
analysis and ``scan_mode`` bypasses the reset synchronizers. Synchronizer
flops stay plain flops and are on no chain, so no chain ends on the first
stage of a synchronizer. Every chain stays on one clock, so no chain needs a
lockup latch.

Banks in scan shift
~~~~~~~~~~~~~~~~~~~

The registers that drive a bank's chip enable and write enable are on the
chains, so in shift they would follow the shifting data and write the bank
at random. Each ``bank`` wrapper therefore drives the macro's ``ce_in`` and
``we_in`` low while ``scan_en`` is high. No bank is enabled or written during
a shift, and every bank keeps its contents across a scan load.

The first ``clk`` edge with ``scan_en`` low after a load is a capture edge
like any other. It makes the access that the loaded registers request, so it
can read or write one word in each bank, at the row and with the data that
were shifted in. A readback through the ports after a load therefore
depends on the loaded state. Where later edges must make no access, the
tester holds both resets low with ``scan_mode`` high before ``scan_en``
falls. The raw resets then reach every register, which clears on that first
edge. A word is kept across a scan test only if the last load requests no
write to its bank.

The banks are held with ``scan_en`` and not with ``scan_mode``. Holding them
for the whole test would also hide the capture edges from the macros, and the
logic that drives the bank pins (the bank arbiters, the bank crossbar and
the fill port's request registers) could then not be observed through them,
so it would be untestable.

The bench's ``scan_hold`` test raises ``scan_en`` while the load engines
and the network port reach every bank of every tile, and lets the network
port write new words while it is high. It checks that the words written
before read back unchanged once both resets have followed. A check bound to
every macro also fails any access while ``scan_en`` is high. It runs in
``make bench-bound`` with the order queue check, because the sign-off's
bench may not reach inside the design. What the RTL does with ``scan_en``
is given in *Wastwater-MC interface*, section Scan shift.

Power grid and IR drop
----------------------

The tile's grid has M1 and M2 rails, M5 straps, and M6 straps that are the
tile's supply pins. The banks' supply pins are M4 bars across their width,
which M5 straps over each bank join.

The column has the same rails and M5 and M6 straps wherever it has rows.
Above them M7 straps cover the whole column and join the tiles' M6 pins, and
M8 and M9 carry the supply to the column's pins, which are the M9 straps. The
M7 to M9 straps carry the current of all eight tiles and are sized for it.

The 3% static drop per rail is shared between the levels, because their drops
add.

=======  =====  ===================================================
level    share  measured from
=======  =====  ===================================================
tile     2.0%   the tile's M6 pins to its cells and banks
column   1.0%   the column's M9 pins to the tiles' M6 pins and the
                column's own cells
=======  =====  ===================================================

The tile's own sign-off counts 3 mW per SRAM. At the column the SRAMs are
inside the tile abstract, so the column's sign-off takes each tile's power
from the tile's own run. Where a figure is needed before that run, a tile
counts 12 mW of SRAM plus its logic at full activity. The 32 SRAMs alone draw
96 mW, 152 mA at 0.63 V. The column's locked limits carry no power entry for
the tiles. Such an entry is a request to the owner of those limits, and the
gap stays on the pending list until it is made.

Vt policy
---------

Cells are LVT by default. SLVT is used only where timing needs it, at most
25% of the cells at each level, so the column as a whole meets the same
bound. RVT is allowed.

Port budgets
------------

One tile constraint set and one abstract serve all eight placements, with no
per-instance exception. The first revision of the tile's budgets is derived
from the worst leg. The column's own budgets are the targets above.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 52

   * - tile ports
     - input delay
     - output delay
     - basis
   * - ``arr_``
     - 0.46 ns
     - 0.46 ns
     - 390 ps at the column, plus the port buffer in the east strip (about
       45 ps at SS) and 25 ps for wire and clock skew
   * - ``gather_``, ``fill_``
     - 0.60 ns
     - 0.70 ns
     - about 420 um of repeated wire between the tile's port register and
       the crossbar register for ``u_tile0`` and ``u_tile7``
   * - ``ring_in_``, ``ring_out_``
     - 2.5 ns
     - 2.5 ns
     - half the ``ring_clk`` period on each side of a short hop
   * - ``scan_en``
     - 5.0 ns of 10 ns
     - none
     - half the test clock's period, as every scan input has in ``shift``,
       timed in the ``scan_en`` mode alone (see Scan enable)

Inside the tile this leaves 0.62 ns after an ``arr_`` input and before an
``arr_`` output, 0.48 ns after a ``gather_`` or ``fill_`` input and 0.38 ns
before an output, and 2.47 ns on the ring, each net of the 30 ps setup
uncertainty. Every port named here is registered at the tile's edge, so these
shares hold a clock-to-output or a setup time and one buffered wire to the
pin. The minimum delays are 0 for hold. ``arr_tile_ready`` falls from the
aligned core reset, two ``clk`` cycles after ``rst_n`` asserts, so no path
runs from a reset pin to it in ``func``. In ``shift`` the reset bypass makes
that fall asynchronous, and it is bounded as a reset path, not by the port
budget.

``tile_id`` is a strap tied at the column and never switches, so paths from it
are not timed. ``rst_n`` and ``ring_rst_n`` enter synchronizers and are timed
as crossings. The scan ports are timed in ``shift`` only, and ``scan_en`` in
a mode of its own.

Flat timing runs on the column's and the eight tiles' routed netlists, each
with its own parasitics, at SS for setup and hold and at FF for hold, in
both modes. It
reports each tile port's budget against its worst flat need over the eight
instances, and the budgets were revised once from the worst context.

Revision 2
~~~~~~~~~~

Flat timing counts the outside delay at every tile pin as the tile's
sign-off counts a budget. The reference is one register of each clock, the
one whose clock arrival midway between early and late lies nearest the mean
over the tile's registers, with macros and clock gates left out. Its late
arrival counts for every maximum delay and its early arrival for every
minimum delay, at outputs as well as inputs.

One budget serves each port group (an interface and a direction, each scan
port on its own clock) in all eight placements:

- the maximum delay is the largest outside delay that any instance needs at
  SS, plus a tenth of the functional period of the port's clock (111.1 ps on
  ``clk``, 500 ps on ``ring_clk``),
- the minimum delay is set for each hold corner, SS and FF, as the
  smallest outside delay that any instance sees at that corner, less 5 ps,
- both are rounded outward to 5 ps,
- and a budget of the derivation before it stays unless the flat figure of
  its own corner breaks it; only a broken budget is derived again, at that
  corner alone.

The column's flow repairs its legs against the tile's timing views, not
against these budgets, so a leg that has slack there moves from one build to
the next. Between the columns of runs 016 and 018 the long legs moved by up
to 173 ps on ``ring_clk`` (``ring_out_data``) and 120 ps on ``clk``
(``fill_req_valid``), and the first derivation, with margins of 25 ps and
10 ps, left 14 func rows over on the final column. The setup margin is paid
from the tile's own slack at its ports, which was at least 198 ps on ``clk``
and 3.4 ns on ``ring_clk`` before it; the tile's sign-off setup slack fell
from +194.4 ps to +53.1 ps at SS with it (run 019). The hold margin is the
flows' own 5 ps, because the tile pays for every picosecond of an output
minimum in hold buffers: on the layouts of run 018, a hold margin of 15 ps
took 675 buffers at the tree's stage and 5 ps took 327. A derivation that
raised the input minima (the column's earliest arrivals had risen) let the
column pad its legs less on the next build, and five groups fell 1 to 8 ps
under them. Keeping the earlier minima closed that, which is why a new
derivation leaves every budget that still covers its figure where it is.
Revision 2 is written by ``make budget-rev2`` from the flat run of each
mode, and the tile's sign-off configuration bounds it.

It now rests on four flat contexts: the column of run 016 (the first
derivation, run 017), the final column of run 018, the first column of run
019 and, for the SS minima, the layouts of release 1.1 (run 024). On those
layouts every one of the 117 rows in each mode is within it
(``024-flat-budget-func.rpt``, ``024-flat-budget-shift.rpt`` in the run
records).

Flat timing has read hold at SS as well since run 021. On the layouts of
release 1.1 five output minima, derived at FF, were exceeded there
(``fill_rsp_data`` by 23.2 ps, ``arr_ld1_data`` 7.9, ``arr_ld0_data`` 5.7,
``ring_out_addr`` 1.7, ``gather_req_addr`` 1.6), with flat hold slack of
+36.5 ps or more at those ports. At SS the column's registers are clocked
12 to 24 ps after each tile's on average (435.6 ps against 411.5 to
423.5 ps), and the 5% OCV spread of an insertion delay of about 440 ps
comes on top, while both shrink at FF.
Run 024 therefore gives the ``arr_``, ``gather_``, ``fill_`` and
``ring_out_`` output minima a value for each corner, from that corner's flat
figures, and leaves every other budget as it was. The tile's mode
constraints select the values by the Tcl variable ``budget_corner``: the
sign-off's slow corner (``SIGNOFF_ROLE`` set to ``slow``) takes the SS
values, and every other session, the flow's included, the FF ones. Flat
timing judges each corner against its own. One minimum for both corners,
the SS one, would make the tile hold its fill response 30 ps longer at FF
than the FF budget asks, for 220 more hold buffers a tile (17.7 um2, run
024).

Revision 2 is frozen as run 024 wrote it. Its SS minima were derived from
the same flat figures that run 024 then judged, so that judgement shows
only that the files are written right. The release layouts, built on the
tile of run 023 and the column of run 025, are judged against the frozen
files by ``make flat-timing``, which is the test of the budgets.
``make budget-rev2`` stays for a later revision and is not run for a
release.

The flow reads the tile's constraints once in a session that holds both
corners, so it repairs hold against the FF minima at SS as well. The SS
minima are judged by the tile's sign-off at SS and by flat timing, and the
tile meets them by the slower cells of SS, not by repair. A timer that reads SS and FF in one session can
apply only one value, so the two corners must be timed in sessions of their
own, as the sign-off and flat timing do. The typical corner takes the FF
values, and flat timing does not read it.

.. list-table:: Revision 2, func
   :header-rows: 1
   :widths: 16 10 10 10 10 44

   * - tile ports
     - input max
     - input min
     - output max
     - output min
     - set by (flat figure, instance, layouts)
   * - ``arr_``
     - 0.645 ns
     - 0.005 ns
     - 0.610 ns
     - -0.055 ns SS, -0.040 ns FF
     - max in 533.6 ps ``u_tile4`` (018), min in 16.0 ps ``u_tile3`` (016),
       max out 495.2 ps ``u_tile0`` (019), min out -47.9 ps ``u_tile6`` at
       SS (022), -30.8 ps ``u_tile3`` at FF (018)
   * - ``gather_``
     - 0.870 ns
     - 0.035 ns
     - 0.745 ns
     - -0.035 ns SS, -0.025 ns FF
     - max in 755.1 ps ``u_tile0`` (018), min in 46.2 ps ``u_tile2`` (016),
       max out 718.5 ps ``u_tile7`` (016), min out -26.6 ps ``u_tile5`` at
       SS (022), -11.9 ps ``u_tile5`` at FF (016)
   * - ``fill_``
     - 0.890 ns
     - 0.030 ns
     - 0.830 ns
     - -0.075 ns SS, -0.045 ns FF
     - max in 774.2 ps ``u_tile7`` (018), min in 42.0 ps ``u_tile2`` (016),
       max out 715.1 ps ``u_tile0`` (018), min out -68.2 ps ``u_tile4`` at
       SS (022), -36.8 ps ``u_tile5`` at FF (018)
   * - ``ring_in_``, ``ring_out_``
     - 0.770 ns
     - 0.035 ns
     - 2.005 ns
     - -0.025 ns SS, -0.015 ns FF
     - max in 268.1 ps ``u_tile3`` (018), min in 48.8 ps ``u_tile7`` (016),
       max out 1503.5 ps ``u_tile7`` (018), min out -16.7 ps ``u_tile1`` at
       SS (022), -6.1 ps ``u_tile1`` at FF (018)
   * - ``scan_in[0]``, ``scan_out[0]``
     - 0.785 ns
     - 0.035 ns
     - 0.340 ns
     - -0.045 ns
     - max in 671.4 ps ``u_tile0`` (018), min in 44.5 ps ``u_tile0`` (019),
       max out 313.1 ps ``u_tile7`` (016), min out -37.1 ps ``u_tile3`` (018)
   * - ``scan_in[1]`` to ``[15]``, ``scan_out[1]`` to ``[15]``
     - 0.815 ns
     - 0.035 ns
     - 0.750 ns
     - -0.005 ns
     - max in 700.9 ps ``u_tile0``, min in 44.8 ps ``u_tile0`` at FF, max
       out 636.3 ps ``u_tile7``, min out 2.6 ps ``u_tile3`` at FF (027)
   * - ``scan_in[16]``, ``scan_out[16]``
     - 3.075 ns
     - 0.025 ns
     - 0.800 ns
     - -0.010 ns
     - max in 2572.3 ps ``u_tile0``, min in 30.8 ps ``u_tile0`` at FF, max
       out 296.7 ps ``u_tile7``, min out -3.3 ps ``u_tile4`` at SS (027)

Figures from the column of run 016 were derived with the first margins
(25 ps and 10 ps), the others with the margins above. Where one value is
given, it holds at SS and FF. The figures marked 022 are those of the
release 1.1 layouts.

The rows of ``scan_in[1]`` to ``[16]`` and ``scan_out[1]`` to ``[16]`` are
new in run 027. The split of the ``clk`` chain added chains 1 to 15 on
``clk`` and moved the ``ring_clk`` chain from bit 1 to bit 16, so no frozen
row described those ports. Revision 1 gives the new ``clk`` ports the values
of ``scan_in[0]`` and ``scan_out[0]`` and bit 16 those of the ``ring_clk``
chain. Revision 2 gained their rows by its own rule from the worst of the
eight contexts of run 027 (``make budget-rev2`` with
``BUDGET_ADD_ONLY=1``, which keeps every other row as frozen and fails
where its flat figure breaks one). Chains 1 to 15 share one row of each
direction, and bit 16 has its own.

The end tiles set nearly every maximum, because their legs to the crossbar
beside ``u_tile3`` and ``u_tile4`` are the longest, about 420 um, and the
ring and scan chains enter at ``u_tile0`` and leave at ``u_tile7``. The
``arr_`` ports need 467 to 541 ps at the tile's pins, although each column
buffer sits beside its tile pin, because the column's 390 ps counts from the
column's own reference register and the tiles' registers are clocked ahead
of it. The input minima rise from 0 to between 5 and 35 ps, so the tile no
longer repairs hold against arrivals that the column cannot produce. The
output minima are negative, because the column's capture registers need
those outputs held a little past the reference register's early arrival;
the middle tiles set them, being nearest the crossbar's registers.

Shift has its own two revisions, selected by the same variable. Revision 1
gives every port half of the 10 ns period on either side. Revision 2 takes
the same rule from the shift run: the ``arr_`` and scan inputs carry the
column's half-period port delays and its port buffers (5.230 to 5.575 ns),
the ``arr_`` outputs 5.62 ns, and the other groups the figures above. The
``arr_`` output maximum in shift is set by paths from ``rst_n``, which the
bypassed synchronizers let through in that mode and which flat timing counts
as if clocked, so it is about 300 ps tighter than the clocked paths need.

Scan enable
~~~~~~~~~~~

Both modes hold ``scan_en`` by case analysis, so its paths to the scan
flops, the clock gates' test enables and the banks' enables are timed in a
third mode, ``scan_en``, at each level and flat. It holds only
``scan_mode``, at 1, and gives ``scan_en`` an input delay on ``clk``. Both
clocks run at 10 ns in it, because ``scan_en`` changes only between the
last shift edge and the capture edge, which the tester gives at the shift
rate of 100 MHz. No at-speed capture is specified. The flops of the
``ring_clk`` chain are timed as if the tester ran both clocks from one
source, so a tester that does not must change ``scan_en`` while
``ring_clk`` is stopped.

The delays follow the rule of the other scan inputs. At the column,
``scan_en`` has half the 10 ns period on either side of the column's
reference register, 5.0 ns and 0. The tile's revision 1 gives it the same,
and revision 2 takes the rule of its other rows from flat timing of the
``scan_en`` mode on the layouts of release 1.5: 6.480 ns from 6364.3 ps at
``u_tile3`` at SS, and 0.040 ns from 45.4 ps at ``u_tile1`` at FF. The
column's network adds about 1.36 ns at SS before ``u_tile3``, which is why
the maximum lies above the column's own. The row stands in both shift
revisions, because the ``scan_en`` mode reads the shift budgets for every
other port. In ``shift`` the port is held and the row times nothing.

Timing views of the tile and the column
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The column is timed with the tile's Liberty views wherever flat timing is not
run: in its own flow, in its sign-off and at the chip. The chip in turn times
the column with the column's views. Every port arc of each level's view must
match that level's own timing on its extracted parasitics at the same corner
(SS, TT and FF), within 5 ps. That covers clock-to-output (early and late),
setup and hold at the registered ports, and the earliest and latest
insertion delay at ``clk`` and ``ring_clk``.

The column's own timing has the eight tiles as blocks, each timed by the
tile's view of the same corner, which is how the column's view is written.
A tile's registers lie behind its view, so at the column the insertion delay
is taken over the column's own registers and, for every tile, the arrival at
its clock pin plus the clock tree path of the tile's view at the slew on that
pin.

The 5 ps comes from the smallest margin that the column relies on. A wrong
arc moves the slack of every column path through that port by the error,
and the column's smallest margin is hold at FF, +7.0 ps in its sign-off on
views and +5.8 ps flat in run 013. Views right to within 5 ps keep such a
path positive in flat timing. For setup, 5 ps is 0.45% of the period and a
sixth of the setup uncertainty. The column's views are held to the same
bound. The comparison itself reads the view's tables by interpolation
between load points, which is off by at most 0.53 ps on the tile of run 013
and 1.41 ps on the released column, where a 5.36 fF load lies between points
at 0.36 and 5.76 fF.

Each arc is compared at the conditions that the view is written for: no
driving cell and zero slew at the ports, the constraints' 5 fF at each
output, setup and hold with the mode's derates, clock-to-output and insertion
delay without derates (the timer that reads the view applies its own), and
no clock uncertainty. Ports whose paths end on a ``set_max_delay`` bound
(``rst_n`` and ``ring_rst_n`` at both levels, and ``tile_id`` at the tile)
and the pulse-width and period checks are not compared. ``make
liberty-check-tile`` and ``make liberty-check-column`` run the comparison,
and ``make handoff`` runs it on the views that it writes.

Verification
------------

The reference model is a set of SystemVerilog classes that the benches use as
the scoreboard. The ordering and credit rules (slot reservation, returns out
of order, crossbar credits, fixed-latency fill responses, the network drain
and the array link across an array-only restart) are model-checked in Murphi,
in a message model and a pipeline model. The column bench is self-checking and written from *Wastwater-MC
interface*. Its runs cover the bilateral filter workload, the conflict-free
stream, gather latency, resets and network fill and drain. The cases that the
design reviews found, and the run that covers each, are listed in *Wastwater-MC
design review*.
