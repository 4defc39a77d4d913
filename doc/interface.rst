Wastwater-MC interface
======================

This note specifies what can be seen at the pins of the column (``column``)
and of its hardened tile (``tile``), and the registers that the configuration
ring reaches. It is written to verify from. Cycle counts are in ``clk``
cycles unless a ring cycle is named. "Cycle t" is the cycle in which a value is
present on a pin; a register "loaded in cycle t" holds the value from cycle
t+1 on.

Addresses
---------

Every address counts 64-bit words.

.. list-table::
   :header-rows: 1

   * - address
     - bits
     - fields
   * - tile word address
     - 10
     - bank = [1:0], row = [9:2]
   * - column word address
     - 13
     - tile = [12:10], bank = [1:0], row = [9:2]
   * - network beat address
     - 12
     - column word address [12:1]; a beat holds the even word and the odd word above it

Each tile holds 1,024 words (8 KB) in four banks of 256 words. Consecutive
words lie in consecutive banks. Contents are not initialized by any reset.

Tile pins
---------

Per tile, the array side (east edge):

.. list-table::
   :header-rows: 1

   * - pin
     - dir
     - width
     - meaning
   * - ``arr_ld0_valid``, ``arr_ld1_valid``
     - out
     - 1
     - a word is transferred on this load port in this cycle
   * - ``arr_ld0_data``, ``arr_ld1_data``
     - out
     - 64
     - the word, held at its last value while valid is low, except in the
       cycle after the link falls, when it shows a word that the fall wrote
       off
   * - ``arr_ld0_credit``, ``arr_ld1_credit``
     - in
     - 1
     - one link credit from the array (a pop, or an initial credit)
   * - ``arr_st_valid``
     - in
     - 1
     - the array transfers a word into the store port
   * - ``arr_st_index``
     - in
     - 1
     - sideband: the word is an index for a load engine, not store data
   * - ``arr_st_data``
     - in
     - 64
     - the word
   * - ``arr_st_credit``
     - out
     - 1
     - one store credit to the array
   * - ``arr_tile_ready``
     - out
     - 1
     - the tile's core logic is out of reset and exchanges credits
   * - ``arr_array_ready``
     - in
     - 1
     - the array is out of reset and exchanges credits

The gather side (west edge), the tile as a requester into the crossbar:

.. list-table::
   :header-rows: 1

   * - pin
     - dir
     - width
     - meaning
   * - ``gather_req_valid``
     - out
     - 1
     - a remote read request
   * - ``gather_req_addr``
     - out
     - 13
     - its column word address (tile field never equal to ``tile_id``)
   * - ``gather_req_credit``
     - in
     - 1
     - one entry of the tile's crossbar input buffer was freed
   * - ``gather_rsp_valid``
     - in
     - 1
     - read data for the oldest outstanding request
   * - ``gather_rsp_data``
     - in
     - 64
     - the word

The fill side (west edge), the tile as a target of the crossbar:

.. list-table::
   :header-rows: 1

   * - pin
     - dir
     - width
     - meaning
   * - ``fill_req_valid``
     - in
     - 1
     - an access to this tile's banks
   * - ``fill_req_write``
     - in
     - 1
     - 1 writes ``fill_req_data``, 0 reads
   * - ``fill_req_addr``
     - in
     - 10
     - tile word address
   * - ``fill_req_data``
     - in
     - 64
     - write data
   * - ``fill_rsp_valid``
     - out
     - 1
     - read data of the read request seen exactly 3 cycles earlier
   * - ``fill_rsp_data``
     - out
     - 64
     - the word

Ring, scan, clocks and straps:

.. list-table::
   :header-rows: 1

   * - pin
     - dir
     - width
     - meaning
   * - ``clk``, ``ring_clk``
     - in
     - 1
     - core clock (1.111 ns) and ring clock (5.0 ns), asynchronous. Either
       clock may run at any frequency up to its rated one, in any ratio and
       phase to the other.
   * - ``rst_n``, ``ring_rst_n``
     - in
     - 1
     - core and ring resets, active low, asserted asynchronously
   * - ``ring_in_valid``, ``ring_in_write``, ``ring_in_tile``, ``ring_in_addr``, ``ring_in_data``, ``ring_in_taken``
     - in
     - 1, 1, 3, 6, 32, 1
     - ring frame from the south neighbour (``ring_clk``)
   * - ``ring_out_valid`` ... ``ring_out_taken``
     - out
     - as above
     - ring frame to the north neighbour, one ``ring_clk`` cycle later
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - shift enable, which also holds every bank idle (section Scan shift);
       test mode (bypasses the reset synchronizers)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 17
     - chains 0 to 15 on ``clk``, chain 16 on ``ring_clk``; ``scan_out`` is 0
       in RTL
   * - ``tile_id``
     - in
     - 3
     - strap, tied at the column to the tile's index

Column pins
-----------

The column carries every tile's array pins as packed vectors, tile k in
bits [k] (one-bit pins) or [64k+63:64k] (words), for example
``arr_ld0_data[64*k+63:64*k]``. The names are those of the tile with the same
meaning.

.. list-table::
   :header-rows: 1

   * - pin
     - dir
     - width
     - meaning
   * - ``arr_*``
     - as tile
     - 8 or 512
     - tile k's array pins
   * - ``net_req_valid``, ``net_req_ready``
     - in, out
     - 1
     - network request handshake; a transfer when both are high
   * - ``net_req_write``
     - in
     - 1
     - 1 fills a beat, 0 drains a beat
   * - ``net_req_addr``
     - in
     - 12
     - beat address
   * - ``net_req_data``
     - in
     - 128
     - fill data, even word in [63:0]
   * - ``net_rsp_valid``, ``net_rsp_ready``
     - out, in
     - 1
     - drain data handshake. Valid and data hold until the network takes
       the beat.
   * - ``net_rsp_data``
     - out
     - 128
     - the drained beat, even word in [63:0]
   * - ``ring_in_valid``, ``ring_in_ready``
     - in, out
     - 1
     - configuration command handshake (``ring_clk``)
   * - ``ring_in_write``
     - in
     - 1
     - 1 writes, 0 reads
   * - ``ring_in_target``
     - in
     - 4
     - 0 to 7: tile; 8: the column's own registers; 9 to 15 reserved
   * - ``ring_in_addr``, ``ring_in_data``
     - in
     - 6, 32
     - register address and write data
   * - ``ring_out_valid``
     - out
     - 1
     - a one-cycle response, one per accepted command, in command order
   * - ``ring_out_status``
     - out
     - 2
     - 0: done; 1: not taken within 64 laps; 2: reserved target
   * - ``ring_out_data``
     - out
     - 32
     - read data (0 for writes and for status 1 and 2)
   * - ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``, ``scan_*``
     - in (``scan_out`` out)
     - as tile
     - ``scan_in[c]`` enters ``u_tile0``; chains run through tiles 0 to 7 and then the column's own registers to ``scan_out[c]``

Resets
------

``rst_n`` resets the core (``clk``) logic of the column and of all eight
tiles. ``ring_rst_n`` resets the ring (``ring_clk``) logic. Each asserts
asynchronously and is released through a synchronizer in each tile and in the
column. Functional logic sees both edges of a reset through two further flops
on its own clock, so a reset takes effect on the functional logic two cycles
after it asserts.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - why
   * - ``rst_n``
     - 80 ns (72 ``clk`` and 16 ``ring_clk`` cycles)
     - the core synchronizer and its two aligning flops, every crossbar and
       tile pipeline drained, and the ring side's view of the core reset
       (its synchronizer) asserted
   * - ``ring_rst_n``
     - 40 ns (8 ``ring_clk`` and 36 ``clk`` cycles)
     - the ring synchronizer and its aligning flops, and the core side's
       request and acknowledge registers cleared through their synchronizers

Both clocks run during either reset. A reset of one domain alone:

- ``rst_n`` alone clears every core register with a reset value: engine
  configuration and status, FIFO pointers and credits, the crossbar and the
  network port. Bank contents are kept. ``arr_tile_ready`` and
  ``net_req_ready`` go low in the cycle in which the core logic enters
  reset (two ``clk`` cycles after ``rst_n`` asserts) and stay low until
  that logic is released. They are driven from the aligned reset, so no
  timing path runs from a reset pin to an output pin. The ring keeps running: frames for
  tile or column registers are passed on not taken, and the ring side's
  "core in reset" bit (``REG_RING_STATUS[0]``) is set from the moment the
  reset asserts until the ring side has seen its release. A handshake
  transfer in flight is either applied before the reset takes effect or
  dropped; it is never applied twice or with mixed data. A fill beat is
  written to its banks whole or not at all, also when the column and the
  target tile enter reset a cycle apart, which their separate synchronizers
  allow.
- ``ring_rst_n`` alone clears the ring nodes, the ring master and the
  request and acknowledge registers on both sides of every crossing.
  ``ring_in_ready`` is low from the cycle in which the ring logic enters
  reset, and no frame moves. A command accepted in the two ``ring_clk``
  cycles between the assertion and that cycle is dropped without an
  answer. The core keeps its
  configuration and its running streams. A transfer in flight is applied or
  dropped; ``REG_APPLIED`` tells which.

No port accepts a transfer while the logic behind it is in reset. The odd
word that a fill port still takes in the cycle in which its core enters
reset (section Fill port) is not a new transfer. It completes a fill beat
that ``net_req`` accepted before the reset.

Scan shift
----------

While ``scan_en`` is high, in any mode:

- no bank is enabled or written, so a shift leaves every word of every bank
  as it was;
- the registers on the chains shift, and every port may carry any value.

The first ``clk`` edge with ``scan_en`` low after a scan load makes the
access that the loaded registers request, as any capture edge does. It can
therefore read or write one word in each bank, and a readback through the
ports after a load depends on the loaded state. If both resets are low and
``scan_mode`` is high when ``scan_en`` falls, every register clears on that
edge, and no later edge accesses a bank until the resets are released.
The reason for holding the banks with ``scan_en`` is given in *Wastwater-MC
specification*, section Scan.

In the RTL the chains do not exist and ``scan_out`` is 0. There ``scan_en``
holds the banks and opens every clock gate, so the registers behind the
gates load in every cycle while it is high, and a reset must follow before
the design is used again. The words in the banks are kept while
``scan_en`` is high.

Array load ports
----------------

Each load port sends the words of its FIFO to the array in issue order, each
exactly once, and only while it holds a link credit. The array keeps a
receive buffer of 4 words per load port and returns one credit per word that
it pops.

Credits are exchanged only while ``arr_tile_ready`` and
``arr_array_ready`` are both high (the link is up). Both sides judge a
cycle by the pins: a word, a link credit or a store credit is transferred
only in a cycle in which both readies are high at the pins. The tile
samples ``arr_array_ready`` through a register, so it drives
``arr_ldX_valid`` and ``arr_st_credit`` only in a cycle whose previous
cycle also had both readies high. Without that rule a ready that falls for
a single cycle would let the word in the output register reach the array
after the tile had written it off.

- When the link comes up the tile holds no link credit. The array sends 4
  initial credits, at most one per cycle, from the first cycle in which it
  sees the link up. The first 4 credits after the link comes up restore link
  credits only.
- Every later credit is a pop. It restores a link credit and frees the FIFO
  slot of the oldest sent word.
- A credit at the pin in cycle t is registered at the east edge, and the
  issue logic can use the freed slot in cycle t+1. Without bank conflicts the
  word that takes that slot is on the pins in cycle t+5, so the loop from pop
  to pop is 6 cycles, and a FIFO of 8 entries keeps one word per cycle
  flowing with two entries to spare.
- When either ready is low, the tile sends nothing, ignores credits, clears
  its link credits, and frees the slots of all words already sent and not
  popped. Those words are lost to the stream, which goes on with the next
  unsent word when the link comes up again. Because the tile sees
  ``arr_array_ready`` one cycle late, the word on the pins in the first
  cycle with ``arr_array_ready`` low, and the word loaded behind it into
  the east-edge output register at the end of that cycle (if any), also
  count as sent and are lost. After the restart the stream resumes with
  the word after the last one that appeared on ``arr_ldX_data``, with valid
  high or low. A credit already in the
  east-edge credit register at the fall is used in the next cycle, before
  the slots are freed, so no slot is freed twice.
- The array discards its receive buffer and the pop credits it owes when
  either ready falls. Its 4 initial credits and its pop credits may come in
  any order after the link comes up, because the tile counts the first 4
  credits of each link period as initial.
- A load port whose FIFO feeds an engine (``CTRL.feeds_engine`` = 1) keeps
  its ``valid`` low.

Array store port
----------------

The store port is the mirror image. The array sends a word only while it
holds a store credit; the tile takes every word sent while the link is up,
into an 8-word store FIFO that keeps ``arr_st_index`` with each word.

- When the link comes up the tile hands out one credit per empty FIFO entry
  that no credit already covers, at most one per cycle, and from then one
  credit per word taken from the FIFO (by either engine). The array thus never holds more credits than the
  FIFO has free entries.
- When either ready is low the array's credits are void. Words already in
  the FIFO stay and are taken as usual. A word sent while the link is down is
  dropped.
- The FIFO is in order. The word at its head goes to the store engine when
  ``arr_st_index`` was 0, and to the load engine whose index source is the
  store port when it was 1. If both load engines read the store port's index
  words and run, ``load0`` takes them. The head blocks the words behind it
  until its own consumer takes it.
- When the store engine takes its addresses from a load engine that reads
  the store port, the array must send each access's index word before its
  data word, and never more than ``LOAD_FIFO_DEPTH`` index words ahead of
  the data words. A data word at the head otherwise waits for an address
  whose index is behind it, and the tile hangs.

Stream engines
--------------

Each tile has three engines: ``load0`` (engine 0), ``load1`` (engine 1) and
``store`` (engine 2). An engine runs one stream at a time, set up through its
registers and started by writing ``CTRL`` with ``enable`` = 1.

Affine streams address the tile's own banks. With counts c0, c1, c2 and signed
strides s0, s1, s2 the stream is, innermost level first::

    for i2 in 0 .. c2-1
      for i1 in 0 .. c1-1
        for i0 in 0 .. c0-1
          address = (base + i0*s0 + i1*s1 + i2*s2) mod 1024

A count of 0 gives an empty stream, which completes at once.

Indirect streams take c0*c1*c2 indices, in order, from their source: the
FIFO of ``load0``, of ``load1``, or the store port's index words. The index
is bits [15:0] of the word, unsigned, and::

    address = (base + (index << scale)) mod 8192      load engines, column address
    address = (base + (index << scale)) mod 1024      store engine, tile address

A load address whose tile field equals ``tile_id`` reads a local bank;
any other goes out through the gather port. The store engine never writes
another tile. Its source may be ``load0`` or ``load1``. Source value 0 is
``load0``, 1 is ``load1`` and 2 is the store port. Value 3 selects the store
port for a load engine, and values 2 and 3 select ``load1`` for the store
engine.

A load engine reserves the FIFO slot of each word at issue, so returns may
arrive in any order and the words leave in issue order. It issues only when a
slot is free, and a remote read only with a gather credit. An index is taken
from its source one cycle before its address register is loaded, and that
take frees the source's slot at the end of the cycle, so the source can
reuse the slot from the next cycle on. A stop drops the index that the
engine has taken for its next access, if any. Every other word stays in the
source for its next consumer.

Each FIFO has one consumer. A load FIFO with ``CTRL.feeds_engine`` = 0 is
consumed by the array; with 1, by the indirect engine whose source names it
(the lower-numbered engine, if two name it and both run). The store engine
writes each data word at the head of the store FIFO to its next address.

Issue and latency, without contention:

- An engine issues at most one access per cycle.
- Local gather: an index at the head of its source in cycle 0 (for the store
  port, in the store-port register, one cycle after the pins) is written into
  the load FIFO in cycle 4 (address register 1, SRAM sampling 2, return
  register 3, FIFO write 4). At the pins: index at ``arr_st`` in cycle t,
  word at ``arr_ldX`` in cycle t+6 when the FIFO is empty and a link credit
  is held.
- Remote gather: the word is written into the FIFO in cycle 11 (address
  register 1, gather output register 2, crossbar input 3, crossbar output 4,
  target fill input 5, SRAM sampling 6, fill output 7, crossbar response input
  8, crossbar response output 9, gather input 10, FIFO write 11), and is at the
  pins in cycle t+13 as above. The limits are 7 and 16.
- Bank arbitration: per bank and cycle, one access. A fill-port access
  always wins. The engines share what is left round robin: after engine e is
  granted a bank, that bank's order starts at e+1. An engine that loses keeps
  its access and retries the next cycle, and issues nothing behind it.
- Gather port: at most one remote request per cycle, chosen round robin
  among the engines that have one, each spending a credit. The tile holds 4
  credits after reset. Responses return in request order; the tile keeps the
  engine and slot of each request in its own queue.

Fill port
---------

The fill port takes one request per cycle, at any time after reset, and never
stalls. A read seen at the pins in cycle t answers on ``fill_rsp`` in cycle
t+3 exactly. A write is applied in cycle t+2 and answers nothing. A request
wins its bank over every engine.

A request in the cycle after the port took an even word's write (address
bit 0 = 0) is taken even in the cycle in which the core enters reset. From
the crossbar it is always the odd word of the same fill beat, so the two
words of a beat are both applied or both dropped. With ``scan_mode`` high, a
reset clears the port's input register at its first edge.

Gather crossbar and network port (column)
-----------------------------------------

Requesters 0 to 7 are the tiles' gather ports, requester 8 is the network
port, targets 0 to 7 are the tiles' fill ports.

- Each requester has a 4-entry input buffer at the crossbar and returns one
  ``gather_req_credit`` per entry that leaves it. A request at the
  crossbar's pins in cycle t that is granted at once returns its credit on
  ``gather_req_credit`` in cycle t+2 (registered at the grant), and the tile
  can send a new request on that credit in cycle t+4. The loop is 4 cycles,
  so 4 entries carry one request per cycle.
- Each target grants one request per cycle, round robin over the heads of
  the nine buffers; only the head of a buffer competes. A request at the
  crossbar's pins in cycle t reaches the target's ``fill_req`` pins in cycle
  t+2 when it is granted at once, and its data reaches the requester's
  ``gather_rsp`` pins in cycle t+7. Every target answers after the same fixed
  latency, so responses reach each requester in grant order, which is its
  request order.
- The network port turns a fill beat into two word writes to one tile, even
  word first, and a drain beat into two word reads whose data it joins. It
  accepts a drain request only when its 4-beat response buffer has room for
  that beat together with every beat still outstanding, because responses
  cannot be stalled. ``net_rsp`` beats come in drain-request order.
- The network port's even word write (address bit 0 = 0) competes at its
  target only once the odd word of its beat waits behind it in the input
  buffer or enters the buffer in the same cycle. The port sends the odd word
  in the cycle after the even one whenever it holds a credit, and the even
  word is then granted at once. Its grant holds the target for the odd word
  in the next cycle, so the two word writes of a fill beat reach the target
  in consecutive cycles. The pair counts as one turn of the round
  robin, and under contention a fill beat takes two consecutive grant cycles
  of its target. Drain reads are granted word by word. With ``scan_mode``
  low the odd word is sent even when the column's core enters reset in the
  cycle of its grant.
- ``net_req_ready`` is low during ``rst_n``, while ``NET_CTRL.enable`` is 0,
  and while the port cannot take the request. It is registered and does not
  look at ``net_req_write``, so it is also low for fills while the response
  buffer has no room for another drain beat.
- Every requester must keep to its credits. The crossbar does not detect a
  request sent without one, and its buffer would be corrupted.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two accesses in one cycle to one bank
     - one is granted: the fill port first, then round robin among the engines
   * - two streams of one tile on one word
     - order free: each access sees the word either before or after the
       other stream's write; two loads both read it
   * - a store and a load on one word, different engines
     - order free, as above; within one engine, accesses take effect in
       issue order
   * - a network fill and an engine on one bank
     - the fill's word write wins its cycle; the engine's access follows in a
       later cycle and sees the written word if it is the same word. The two
       words of a beat reach their banks in consecutive cycles, so engine
       reads between them can see the even word new and the odd word old.
   * - a remote gather and a local access on one bank
     - the remote read comes through the fill port and wins, as above
   * - two requesters to one target
     - round robin at the target, where a fill beat's two word writes take
       one turn in consecutive cycles; order between requesters free, each
       requester's own requests in its order
   * - a network fill then a drain of the same beat
     - the drain returns the filled data (one input buffer, in order)
   * - configuration written while a stream runs
     - writes to ``BASE`` and ``LEVELn`` are stored and used at the next
       start; ``CTRL`` with ``enable`` = 0 stops issue at once (words
       already issued are still delivered or written); ``CTRL`` with
       ``enable`` = 1 while busy is stored and does not restart the stream

Configuration ring
------------------

The ring runs on ``ring_clk`` from the ring master at the column's south end
through ``u_tile0`` to ``u_tile7`` and back to the master. A frame moves one
node per ``ring_clk`` cycle. A tile node acts on a frame whose ``tile``
matches ``tile_id`` and whose ``taken`` is 0:

- A write is taken when the node's crossing is idle and the core is out of
  reset: the node sets ``taken``, holds the register address and data, and
  moves them into ``clk`` by a request/acknowledge handshake. Otherwise the
  frame passes on not taken.
- A read of a core register is answered when the node holds the data of a
  finished read of that address: the node sets ``taken`` and puts the data in
  the frame. Otherwise the node starts that read over the crossing if it is
  idle, and passes the frame on not taken.
- ``REG_RING_STATUS`` is answered by the node itself, also during
  ``rst_n``. A write to it is taken and ignored, and is not counted in
  ``REG_APPLIED``. ``TILE_INFO`` goes through the crossing like every other
  register, so it cannot be read during ``rst_n``.
- The master answers a write once its frame comes back taken, which means
  that the transfer into ``clk`` has started. A ``rst_n`` after that can
  still drop it, and ``REG_APPLIED`` tells which.

The master takes one command at a time from ``ring_in_*``, sends it around
the ring, and sends it again, lap after lap, until it comes back taken or 64
laps have passed. It then answers on ``ring_out_*`` and raises
``ring_in_ready`` again. Commands for target 8 are handled by the master's
own registers, with the same crossing into ``clk``.

Tile registers
--------------

Engine e (0, 1, 2) has its registers at 8*e plus the offset below. All are
32 bits; unused bits read 0; writes to reserved addresses are counted as
applied and change nothing; reads of reserved addresses return 0. A write to
a read-only register other than ``RING_STATUS`` changes nothing and is
counted in ``APPLIED``.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - bits
     - reset
     - meaning
   * - 0
     - ``CTRL``
     - [0] enable, [1] indirect, [3:2] source, [5:4] scale, [6] feeds_engine
     - 0
     - enable reads 1 while the stream issues, and clears when its last access
       has issued or it is stopped
   * - 1
     - ``BASE``
     - [12:0]
     - 0
     - base address (affine: [9:0] used)
   * - 2, 3, 4
     - ``LEVEL0`` to ``LEVEL2``
     - [15:0] count, [31:16] stride (signed)
     - 0
     - loop level n
   * - 5
     - ``STATUS``
     - [0] issuing, [1] drained
     - 0, 1
     - drained: no access of this engine is outstanding and it is not issuing
   * - 6
     - ``ISSUED``
     - [31:0]
     - 0
     - accesses issued since the last start

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - meaning
   * - 0x18
     - ``TILE_INFO``
     - [2:0]
     - ``tile_id``
   * - 0x19
     - ``APPLIED``
     - [15:0]
     - writes applied in the core since ``rst_n``, wrapping
   * - 0x1a
     - ``RING_STATUS``
     - [0]
     - core in reset, as the ring side sees it (ring domain, no crossing)
   * - 0x1f
     - ``SCRATCH``
     - [31:0]
     - read and write, reset 0

Column registers
----------------

Reserved addresses and writes to read-only registers behave as in a tile.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - meaning
   * - 0x00
     - ``SCRATCH``
     - [31:0]
     - read and write, reset 0
   * - 0x01
     - ``APPLIED``
     - [15:0]
     - writes applied in the column's core registers since ``rst_n``
   * - 0x02
     - ``RING_STATUS``
     - [0]
     - core in reset, as the master sees it (ring domain). As a tile's, it
       is answered during ``rst_n``, and a write is taken and ignored and is
       not counted in ``APPLIED``.
   * - 0x03
     - ``NET_CTRL``
     - [0] enable
     - reset 1; 0 holds ``net_req_ready`` low
   * - 0x04
     - ``NET_COUNT``
     - [15:0] fill beats, [31:16] drain beats
     - accepted since ``rst_n``, wrapping
   * - 0x05
     - ``ID``
     - [31:0]
     - 0x57574d43
