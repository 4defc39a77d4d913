Wastwater-MC verification
=========================

The column testbench (``column_tb``) drives every pin of ``column`` from the
interface specification and checks what comes back against a reference model.
It was written from the specification, not from the RTL. It instantiates the
design once as ``dut``, never looks inside it, overrides no parameter, calls
no C and writes no file, so the same bench runs on the RTL, on netlists and in
the four-state simulator. The tile's sign-off runs the same bench and judges
the tile through ``dut.u_tile0``.

Structure
---------

The bench has three parts:

- ``tb/ref_model_pkg.sv`` is the reference model, written as classes. It
  holds the column's memory, address generation for affine and indirect
  streams, the bank and tile fields of an address, the in-order rule of each
  load port, the store port's split of index and data words, the crossbar's
  fixed latencies, the network port, the ring registers and the bilateral
  filter. The bench uses it as its scoreboard.
- ``tb/array_model_pkg.sv`` models the array side of one tile: a 4-word
  receive buffer per load port, the initial and pop credits, the store
  credits and the store queue. It can drop its ready for a given number of
  cycles, also timed from its first initial credit or from the link coming
  up. It also runs the array's half of the bilateral filter.
- ``tb/column_tb.sv`` generates the clocks and resets, drives the network port
  and the ring, and holds the tests.

Every input is driven from the clock edge by non-blocking assignment and every
output is sampled at the edge, so a count of cycles between two pins is exact.
Cycle counts below are pin to pin. The specification counts gather latency
from the store-port register to the FIFO write, which is two cycles less than
the pin count. One process judges the array ports, then the network port and
then the reset entry at each ``clk`` edge, so their order within an edge is
fixed.

What is checked in every run
----------------------------

Array link:

- A word, a link credit or a store credit counts only in a cycle with both
  readies high at the pins. ``arr_ldX_valid`` and ``arr_st_credit`` may be
  high only in a cycle whose previous cycle had both readies high.
- Each load port delivers the words of its stream in issue order, each once.
  A word that arrives must be the oldest one expected, and every word carries
  its own address, so a word read from the wrong place, repeated or dropped
  is seen. A run ends only when every expected word has arrived.
- A word on the pins in the first cycle with ``arr_array_ready`` low is not a
  transfer, but it must still be the next word of the stream. Each link fall
  may lose one more word that never reached the pins (the one loaded into the
  output register in that cycle), so the next word seen may skip one word per
  fall, never more.
  A word lost this way at the end of a stream is given up after 60 quiet
  cycles, and the run says so.
- Within a link period a load port sends no more words than the link credits
  transferred before them, and never a fifth word into the receive buffer.
  A port whose FIFO feeds an engine never raises its valid.
- The array never holds more store credits than the store FIFO has free
  entries, counted from the words it has sent since the link came up.

Network, ring and memory:

- Network drains return the data that the model holds for the beat, in
  request order. A response is never withdrawn before it is taken, and at
  most 4 drain beats are outstanding.
- Every ring command gets at most one response, with the status that its
  target calls for, and no response comes without a command. A command is
  left unanswered only when a ring reset caught it.
- Store results are read back through the network port and compared with the
  model's memory.

Clocks and resets
-----------------

``clk`` takes its period from ``+period_ns`` and ``ring_clk`` runs at 5.0 ns.
The ring clock starts at a phase taken from the seed, and because 5.0 ns is
not a multiple of 1.111 ns its edges drift across the core cycle by about
1 ps every 10 ns. Both resets first assert at 2 ns from whatever state the
design started in, and no output is judged until three core cycles later. The
bench keeps its own random generator, so a run repeats exactly in every
simulator. A watchdog ends every run at 400 us of simulated time, and the long
stream run at 1.4 ms. A reset in
the middle of a run asserts at a random phase at least 50 ps from a ``clk``
edge.

The core enters reset two ``clk`` cycles after ``rst_n`` asserts. The bench
therefore judges the first two edges after the assertion like any other: a
load word, a store word, a credit, a network request or a drained beat
transferred there is real and is scoreboarded. ``arr_tile_ready`` must still
be high at those edges if it was high before, and at the third edge
``arr_tile_ready`` and ``net_req_ready`` must be low. Only then does the
bench clear the streams, the network port and the registers in its model. A
write accepted within the last 60 cycles may have been applied or dropped,
so each such word may afterwards hold its earlier or its new value, whole,
until a drain shows which. The ring side follows the same rule on
``ring_clk``: ``ring_in_ready`` must be low at the third ring edge after
``ring_rst_n`` asserts, a response up to that edge is real, and a command
still unanswered then is dropped without an answer.

Runs
----

Each run is one ``+test`` with ``+seed=1``. The tests named after the
counterexamples of *Ordering and credit models* run the
sequences listed there.

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
     - review finding
   * - ``+test=workload``
     - 5x5 bilateral filter in all eight tiles at once on a 16 x 10 image of
       8-bit pixels. load0 streams each output's 25 pixels (affine, three
       levels), the array sends the 25 intensity differences as index words
       (``arr_st_index`` = 1) to load1, which gathers the range weights from a
       256-entry table in the tile, and the array sends each filtered pixel
       as a data word to the store engine. Weights follow the range kernel
       of "A survey of algorithm and hardware architecture for bilateral
       filter and application" (section 2.1, with sigma 30 levels), held in
       a table as in its section 3.2, and a spatial kernel with sigma 1.5
       pixels. Results are compared with the model's filter and read back.
     - 4
   * - ``+test=stream``
     - three conflict-free streams per tile (load0 on bank 0, load1 on bank
       1, the store on bank 2), the array popping every cycle. Words per tile
       per cycle over 1,000 cycles after a 150-cycle start. A word never
       reaches the pins earlier than 5 cycles after the pop that freed its
       slot.
     - 1
   * - ``+test=latency``
     - one index at a time from every tile into every tile: exactly 6 cycles
       within a tile and 13 across the column, pin to pin, and within the
       limits of 7 and 16 as the specification counts. A remote stream of
       160 indices checks that every reused slot's word reaches the pins
       exactly 12 cycles after the pop that freed it. A two-engine chain in
       one tile measures remote reads per cycle through one gather port,
       which must be at least 0.9. Then ``gather_latency_select`` (two
       gathers in consecutive cycles from tiles 0 and 2, each 13 cycles pin
       to pin), ``two_write_ports`` (indices 0 to 6 remote, index 7 local,
       sent back to back, word 0 after exactly 13 cycles),
       ``gather_order`` (tile 3's bank kept busy by network fills),
       ``gather_credit_once`` (12 back-to-back remote reads to one target in
       at most 14 cycles) and a hot target (all eight tiles gather 24 words
       from tile 3 at once, so every requester waits for its credits).
       The same run then goes on with ``+then=fairness``.
     - 2, 3, 5, 12
   * - ``fairness`` (after ``latency``)
     - round robin at each target, seen at the pins, in nine phases of one
       gather stream per tile. In each of the first eight phases the seven
       other tiles gather from one tile on store-port indices, with the
       arrays popping every cycle, and the network port drains beats from it
       with ``net_rsp_ready`` high, so eight crossbar input buffers stay
       full. After 100 cycles the words delivered to each requester are
       counted over 480 cycles. Each of the n requesters must get one n-th
       of them within 3 words, which is what the window's edges can cut (one
       word for a tile, one beat for the network port), and the target must
       deliver one word per cycle, less n + 1 for the edges. The last phase
       has tiles 1, 3 and 7 and the network port share tile 6, a quarter
       each. A copy of the RTL in which every target grants the
       lowest-numbered head first fails all nine phases, and one in which
       only tile 3's target does so fails the phase at tile 3.
     -
   * - ``+test=indirect``
     - all tiles at once: ``index_from_fifo``, load1 indirect from load0's
       FIFO (``feeds_engine`` = 1, ``arr_ld0_valid`` never high), then
       ``index_from_store_port``, load1 indirect from the store port with
       scale 1 and data words for the store engine mixed in between the
       index words (10 in tile 0, 40 in the others). 40 indices each, half
       local and half spread over the column. No gather return may be lost.
     - 2, 3
   * - ``+test=network``
     - 300 random fills and drains with gaps on ``net_req_valid`` and random
       ``net_rsp_ready``, fills followed at once by a drain of the same beat,
       ``NET_COUNT``, and ``NET_CTRL.enable`` = 0 holding ``net_req_ready``
       low for 200 cycles. Then ``drain_word_order`` and ``drain_no_room``
       (6 drain beats offered with ``net_rsp_ready`` low: exactly 4 taken,
       all 6 returned in order once it rises). The same run then goes on
       with ``+then=scan_hold``.
     -
   * - ``scan_hold`` (after ``network``)
     - 128 words filled in each tile, then both load engines of every tile
       over all four banks and network drains running. ``scan_en`` rises
       with ``scan_mode`` for 160 cycles while the network port offers fills
       of new data to every bank of every tile, then both resets assert,
       ``scan_en`` falls and the resets are released. Every word drained
       afterwards must hold its value from before, and none the new data.
       On a stitched netlist the first edge after the window may write one
       word in each bank, and one changed word a bank is allowed when
       ``scan_out`` moved. Release 1.5's RTL fails it with 120 errors.
     - 34, 35
   * - ``+test=ring``
     - read-back of every tile's and the column's registers, the bits that
       each field keeps, ``TILE_INFO``, ``ID``, ``APPLIED``, reserved
       addresses (counted as applied, read 0), targets 9 to 15 (status 2).
       While a stream runs: new ``BASE`` and ``LEVEL0`` are used only at the
       next start, ``CTRL`` with enable set does not restart it, and ``CTRL``
       with enable clear stops it, after which exactly ``ISSUED`` words
       arrive.
     -
   * - ``+test=core_reset``
     - ``rst_n`` alone at 80 ns in mid-traffic with the array running, then
       with the array held in reset and released 200 cycles late, with the
       entry rule above. Afterwards: exactly 8 store credits, no stray word,
       engine registers at their reset values, bank contents kept. In the
       first cycle after release the array drives a store word and both
       credits, and a fill waits at the network port; all are refused. A ring
       write issued during ``rst_n`` is retried and applied once after
       release, ``RING_STATUS`` reads 1 during the reset and 0 after, and a
       write kept out for 64 laps returns status 1 and is not applied.
       ``rst_n`` in each of 40 cycles after a ring write to tile 0 is
       accepted, to each tile and the column in turn: a write answered before
       the release was taken before the reset and must leave ``SCRATCH`` and
       ``APPLIED`` at 0, and one answered after it must be applied once. A
       read is reset in every second cycle the same way. Last, ``rst_n`` at a random phase six times
       while network fills and two store engines write: every word of the
       region drained afterwards holds its earlier or its new value. The
       same run then goes on with ``+then=fill_reset_low``.
     - 6, 7, 8, 9, 16
   * - ``fill_reset_low`` and ``fill_reset_high`` (after ``core_reset``
       and ``both_reset``)
     - eight fill beats to one tile, accepted one every other cycle over
       words of known data, with each tile as the target in turn (tiles 0
       to 3 in the first run, 4 to 7 in the second). ``rst_n`` falls in each
       of the 20 cycles after the one in which the fourth beat is accepted
       (in tile 1 beat 0x34b, words 0x696 and 0x697), and then in each of
       the 12 cycles after it while the seven other tiles gather from the
       target, so that the fill words wait at its round robin and every
       other requester has a head there. After every reset all eight beats
       are drained, and each must hold both of its old words or both of its
       new ones. The run checks this pairing itself, because the model's
       rule for a write caught by a reset holds for each word alone.
       ``+test=fill_reset`` runs all eight targets.
     -
   * - ``+test=ring_reset``
     - ``ring_rst_n`` alone at 40 ns with streams, network traffic and a ring
       command in flight: the array ports stay up, the network keeps taking
       requests, every stream completes without a lost word, and
       ``ring_in_ready`` is low from the ring logic's reset entry until after
       the first ring cycle after release, where a command already waits.
       ``ring_rst_n`` in each of 40 core cycles after a ring write is
       accepted: applied or dropped, as ``APPLIED`` and ``SCRATCH`` show
       together. A write taken at the first ring edge after ``ring_rst_n``
       asserts gets no answer and is not applied. The same run then goes on
       with ``+then=reset_alone``.
     - 8
   * - ``reset_alone`` (after ``ring_reset``)
     - ``rst_n`` alone for 80 ns at a random phase at each of the nine
       targets in turn, with that tile streaming and network traffic
       running: the ports behave as for ``core_reset``, a ``RING_STATUS``
       read taken during the reset reads 1 and one after it 0, the next
       write is answered after the release and applied once, and the
       target's registers read their reset values. ``ring_rst_n`` alone for
       40 ns during a write to each tile, with every tile streaming: the
       array ports stay up, the write is applied once or dropped, the next
       write is applied once and every stream completes.
     -
   * - ``+test=both_reset``
     - both resets together at their minimum lengths in mid-traffic, three
       times at random offsets (once with the ring released after the core),
       then a ring command, a network fill and array transfers in the first
       cycle after both end. Both resets in every second cycle of a ring
       write to tile 0 (24 offsets): the write leaves nothing behind. The
       same run then goes on with ``+then=fill_reset_high``.
     - 6, 8, 9
   * - ``+test=restart``
     - first the link cases of the ordering models, one tile each:
       ``link_first_credits`` (exactly 4 words on the initial credits,
       ``ISSUED`` stops at ``LOAD_FIFO_DEPTH``), ``link_ready_pulse``,
       ``store_ready_pulse`` (16 words stored after the pulse),
       ``link_fall_with_credit_in_flight``, ``link_fall_sent_words``,
       ``store_link_restart`` (exactly 5 store credits) and
       ``local_passes_remote`` (no word may be lost or passed). Then every
       load port of every tile restarts with its initial credits 3 cycles
       apart while the array pops nothing, and ``ISSUED`` must end at
       ``LOAD_FIFO_DEPTH`` + 4 (no slot freed by an initial credit). Then every
       array drops ``arr_array_ready`` with words in its receive buffers,
       twice in a row, the second time 3 cycles after the link came back.
       The store engine is idle with 5 words in its FIFO, so each restart
       must hand out exactly 3 store credits. Afterwards each load port must
       again run at 0.95 words per cycle or more (no slot lost), and the
       store engine then stores all 21 words.
     - 9, 14
   * - ``+test=stalls``
     - in every tile an affine load, an indirect load over the column from
       store-port indices and a store, with the array popping 55% and 65% of
       cycles and sending 70%, spaced initial credits, and network fills and
       drains with gaps and back-pressure on the same banks.
     - 1, 3
   * - ``+test=patterns``
     - phases that run in all eight tiles at once, with the roles turned by
       the tile's number: load0 gathering over the column from store-port
       indices (source 2 with scale 3, or source 3), load1 walking three
       levels with negative strides that wrap the tile, and a three-level
       store whose data words share the store port with the indices; the
       store engine fed by load0 (scale 1) or by load1 (source 2 or 3) while
       the other load engine gathers from base 0x1ff0 with scale 2, wrapping
       the column address; load1 feeding load0 (source 1); an outer count of
       2,049. ``STATUS`` is read while each phase runs and after it.
       Then: a load engine naming its own FIFO takes nothing from the store
       port and is stopped; a count of 0 at each level for load and store
       engines and for an indirect engine (the stream completes at once and
       leaves the index word for the next stream); and the order-free cases,
       two loads on one word, a store and a load of different engines on one
       word, a network fill and a load on one word (each load word holds its
       earlier or its new value), and one store engine writing a word eight
       times (the last write stays).
     -
   * - ``+test=long_stream``
     - both load engines of tile 0 sweep their bank 4,097 times, 2^20 + 256
       words each, with the other arrays in reset. Every word is checked as
       in the other runs, and ``ISSUED`` of each engine must then read
       exactly the stream length, which sets bit 20.
     -

The sign-off runs the first twelve, which must stay under 40 seconds
together. It takes no more than twelve runs, so ``scan_hold``,
``reset_alone``, the two halves of ``fill_reset`` and ``fairness`` follow
five of them in the same simulation (``+then=``), and each can also run
alone as a ``+test``. The long stream takes 1,048,944 cycles (1.17 ms of simulated time)
from the start to its last word, so ``make long-stream`` runs it in the
four-state simulator instead, in about 20 seconds on four threads (65 to 90
seconds in Verilator). ``make long-stream-mutant`` runs it again on a copy of
the RTL under ``build/checks/long_stream/mutant`` in which every engine's
count loses bit 20 on each step, and passes only when the run fails on its
first ``ISSUED`` read. CI runs both with its other failing cases.

Bound checks
------------

The sign-off's bench may not reach inside the design, so four checks that
must watch internal signals are bound to modules of the RTL and run in
``make bench-bound`` instead, with every run of the bench's list, on the
column and so on all eight tiles. CI runs them with the failing cases.

.. list-table::
   :header-rows: 1

   * - bound to
     - fails when
     - failing case
   * - every ``fakeram_256x64``
     - ``ce_in`` or ``we_in`` is high while ``scan_en`` is high
     - ``scan-hold-cases`` (a bank with ``ce_in`` or ``we_in`` ungated),
       and ``scan-hold-base`` on release 1.5's RTL (162 failures)
   * - every ``gather_port``
     - the order queue holds more than its 24 entries, or takes a request
       while full
     - ``order-queue-case`` (25 requests)
   * - every ``load_fifo``
     - a pop arrives while no word is sent and unpopped, which the array
       load ports rule out
     - ``interface-checks-case`` with ``+pop_unsent``
   * - every ``crossing_source``
     - a transfer starts while the crossing is busy, which the ring rules
       out
     - ``interface-checks-case`` with ``+start_busy``

Fill beats across skewed resets
-------------------------------

The column and each tile enter core reset through their own synchronizers,
so in silicon a tile can enter it a cycle before or after the column. In the
RTL every synchronizer sees the same edges, and the column bench cannot show
that case. ``make fill-pair-bench`` therefore runs ``tb/fill_pair_tb.sv`` on
the network port, the gather crossbar and the eight fill ports alone. The
column side has one synchronous core reset and every tile its own, and a
behavioural bank model in each tile takes the fill port's accesses at the
clock edge.

In each trial the network offers 12 fill beats to one tile, back to back. A
trial without reset first times the fifth beat's accept and word writes at
every target. The column's reset (8 cycles) is then placed at every cycle
from that accept to two cycles past the later write, with the tiles' resets
1 cycle earlier, at the same edge and 1 cycle later. The sweep is run with
the target free and with four tile requesters reading it on their credits.
After each trial every bank word is read from the model:

- a beat caught by the resets holds both old or both new words, as
  *Wastwater-MC interface*, section Resets, requires
- every other beat holds both new words
- no word outside the stream changes, and no word is written twice

Every even word write at a tile's fill pins must also be followed by the odd
word of its beat in the next cycle, across the resets too. The run takes
under a second, and in run 036 it gave:

.. list-table::
   :header-rows: 1

   * - target
     - tile reset
     - resets
     - beats caught
     - whole
     - dropped
     - half
   * - free
     - 1 cycle before
     - 9
     - 31
     - 9
     - 22
     - 0
   * - free
     - same edge
     - 9
     - 27
     - 9
     - 18
     - 0
   * - free
     - 1 cycle after
     - 9
     - 27
     - 14
     - 13
     - 0
   * - contended
     - 1 cycle before
     - 21
     - 67
     - 8
     - 59
     - 0
   * - contended
     - same edge
     - 21
     - 63
     - 7
     - 56
     - 0
   * - contended
     - 1 cycle after
     - 21
     - 63
     - 10
     - 53
     - 0

``make fill-pair-cases``, which CI runs, also runs the bench on the crossbar
and fill port of commit 39dd1c8, kept in ``tests/cases`` as the unpaired
case. It must fail with half beats and no other error. It leaves 60 half
beats in 126 resets, at least 4 in every row, and 961 split pairs.

``scan_mode`` is held at 0, so a reset in scan mode is not covered. The
crossbar's rule that holds an even word until its odd word is behind it or
entering the buffer never acts in these streams either: with the rule
removed the bench gives the same figures, because the network port always
sends the odd word in time. The make targets run the bench in the four-state
simulator, and a build in Verilator gave the same figures on both sets of
sources.

Figures
-------

Each line ``FIGURE name value`` becomes the sign-off figure ``bench_name``.
The values below are from the RTL of this revision (``LOAD_FIFO_DEPTH`` = 12)
with seed 1.

.. list-table::
   :header-rows: 1

   * - figure
     - run
     - meaning
     - value
   * - ``stream_words_per_cycle``
     - stream
     - words per tile per cycle over the steady window, mean of eight tiles
       (goal at least 2.97)
     - 3.000
   * - ``bilateral_words_per_cycle``
     - workload
     - pixel, weight, index and result words per tile per cycle from link-up
       to the last word, mean of eight tiles
     - 2.547
   * - ``gather_local_cycles``
     - latency
     - worst local gather, counted as the specification counts (limit 7)
     - 4
   * - ``gather_remote_cycles``
     - latency
     - worst gather across the column, counted as the specification counts
       (limit 16)
     - 11
   * - ``gather_port_words_per_cycle``
     - latency
     - one load port gathering from another tile, words per cycle (the FIFO
       depth allows ``LOAD_FIFO_DEPTH`` words per 13-cycle loop, 0.923)
     - 0.925
   * - ``gather_requests_per_cycle``
     - latency
     - remote reads per cycle through one tile's gather port
     - 1.052

The bilateral figure sits below 3 because the store port carries 26 words per
output (25 indices and one result) and the three engines of a tile meet on
the same banks. The two gather rates are taken over a window of arrivals, so
they can read slightly above their bound.

The credit loop of a local stream cannot be timed exactly at the pins. A word
that takes a freed slot always waits behind earlier words for a link credit,
because the FIFO has more entries than the 6-cycle loop.
The stream run therefore checks that no word comes earlier than 5 cycles after
its slot's pop, and the latency run checks the exact figure on a remote
stream, where the slots are the only limit and every reuse must take 12
cycles.

Coverage and mutants
--------------------

Sign-off measures coverage and mutants on the RTL with all twelve runs, and
CI runs both at both levels. The figures below are from the sign-off runs of
run 036 (seed 1).

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
     - mutants, all
     - mutants, control
   * - column
     - 100% (741 of 741)
     - 100% (316 of 316)
     - 27 of 30
     - 19 of 20
   * - tile (through ``dut.u_tile0``)
     - 100% (451 of 451)
     - 100% (219 of 219)
     - 26 of 30
     - 20 of 20

No code is excluded. The draw follows each expression's text, so a change of
the RTL moves some mutants and renumbers others. The survivors of this draw
change nothing that the pins can show, so no test reaches them. Each is
listed in ``tb/pending`` with its reason:

- The core-side crossing target of the column or a tile not cleared by
  ``rst_n`` (column 5, tile 2). Its strobe is gated by the core being up,
  and the ring side's request is cleared by the same reset, so nothing is
  left to capture.
- The core side's view of ``ring_rst_n`` without its reset or stuck
  released in one tile (tile 22, column 27). The source's request is still
  cleared when the ring logic enters reset.
- The ring side's view of the core reset ended by its own synchronizer in
  one tile (column 29), which at 5 ns per ring cycle is still later than
  the core's release.
- ``idle`` of a crossing source stuck high (column 110, tile 20). The ring
  node starts a transfer only while the crossing is idle, so the guard never
  acts.
- ``sent != 0`` in the pop of a load FIFO forced true (tile 4). The array
  never pops a word that was not sent.

In earlier draws one survivor had a pin-visible effect: with the ring master's answer
condition inverted in the logic of ``ready`` (column 99), ``ring_in_ready``
rose while a command was still going round the ring. The ring driver of the
bench now fails any cycle in which ``ring_in_ready`` is high while its
command is outstanding, and the mutant fails the ``network`` run.

In run 013's draw, bit 20 of load1's ``ISSUED`` stuck at 0 (tile 106,
``g_load[1].u_engine.u_generator.issued[20]``) can be seen at the pins too,
but only after more than 2^20 accesses in one stream. No run of the
sign-off issues that many, so it survived there, and the long stream run
catches it. That run was built once against the sign-off's own mutated
tile. With this mutant on it fails with ``ld1 ISSUED reads 256 (00000100),
expected 1048832 (00100100)``, and with none on it passes.

The runs were extended for the others found in earlier draws, which now fail:
load0 gathers from the store port and from load1 in every tile, three-level
store streams, indirect store streams from both sources, ``STATUS`` read
during and after each stream in every tile, a load engine naming its own
FIFO, spaced initial credits after a restart on every port, the reset sweep
over every tile and the column, and a hot crossbar target. In run 036 the
draw of the new fill-pair logic put mutants in single instances (``u_tile4``'s
open pair, one requester at target 7 during a pair) and held target 3's
round-robin pointer in reset; ``fill_reset`` and ``fairness`` were widened
to every tile as a target, with every other tile contending, and now catch
all three.

Four-state simulation and fault injection
-----------------------------------------

All twelve runs were also made in the four-state simulator from the same
sources, from a start of X and from a random start state of the design, with
the same verdicts as in Verilator.

To see each kind of check fail once, the bench was built against a copy of
the RTL, kept outside the source tree, in which a plusarg switches on one
fault at a time:

.. list-table::
   :header-rows: 1

   * - fault
     - run
     - first error
   * - ``arr_tile_ready`` falls at once with ``rst_n``
     - core_reset
     - ``arr_tile_ready`` fell earlier than two cycles after ``rst_n``
   * - load valid not gated by the registered link state
     - restart
     - valid after a cycle with the link down (``link_ready_pulse``)
   * - initial link credits also free slots
     - restart
     - ``ISSUED`` 19 after a restart with no pop, expected 16
       (``link_first_credits``)
   * - store credit not gated by the registered link state
     - restart
     - store credit after a cycle with the link down (``store_ready_pulse``)
   * - network port takes a drain with 4 beats outstanding
     - network
     - 5 drain beats outstanding
   * - a gather response lost when a local return lands in the same cycle
     - latency
     - words missing in ``two_write_ports`` and after it
   * - low half of a bank write inverted in the cycle the core enters reset
     - core_reset
     - drained word is neither the earlier nor the new value

Known misses
------------

No run fails on the RTL of this revision. ``ring_reset`` and
``both_reset`` failed until commit 1041cb1: ``ring_in_ready`` stayed high at
the third ring edge after ``ring_rst_n`` asserted, so the master could take a
command in the third ring cycle of the reset. It is now gated by the ring's
aligned reset, and both runs pass unchanged.

Not covered
-----------

- Findings 10, 11, 13 and 15 of the design review (routing in the spine,
  port buffers, tile pitch, IR drop) are layout matters and are covered by
  the column's routes, the floorplan check and sign-off (runs 012 and 013),
  not by this bench.
- The gather and fill pins of a tile and the crossbar's credits are inside
  the column. The bench sees them only through latency, rate and data at the
  column's pins, so ``gather_credit_once`` cannot count credit pulses.
- The ``CTRL`` stop of a store engine is not run. The interface keeps its
  data words in the store FIFO for the next consumer, and no test checks
  that.
- The scan ports are held at 0. Scan shift is checked by its own simulation.
