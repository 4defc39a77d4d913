Wastwater-MC verification
=========================

The column testbench (``column_tb``) drives every pin of ``column`` from the
interface specification and checks what comes back against a reference model.
It was written from the specification, not from the RTL. It instantiates the
design once as ``dut``, never looks inside it, overrides no parameter, calls
no C and writes no file, so the same bench runs on the RTL, on netlists and in
the four-state simulator.

Structure
---------

The bench has three parts:

- ``tb/ref_model_pkg.sv`` is the reference model, written as classes. It
  holds the column's memory, address generation for affine and indirect
  streams, the bank and tile fields of an address, the in-order FIFO rule of
  each load port, the store port's split of index and data words, the
  crossbar's routing and fixed latencies, the network port, the ring
  registers and the bilateral filter. The bench uses it as its scoreboard.
- ``tb/array_model_pkg.sv`` models the array side of one tile: a 4-word
  receive buffer per load port, the initial and pop credits, the store
  credits and the store queue. It also runs the array's half of the bilateral
  filter.
- ``tb/column_tb.sv`` generates the clocks and resets, drives the network port
  and the ring, and holds the tests.

Every input is driven from the clock edge by non-blocking assignment and every
output is sampled at the edge, so a count of cycles between two pins is exact.
Cycle counts below are pin to pin. The specification counts gather latency
from the store-port register to the FIFO write, which is two cycles less than
the pin count.

What is checked in every run
----------------------------

- Each load port delivers the words of its stream in issue order, each once.
  A word that arrives must be the oldest one expected, and every word carries
  its own address, so a word read from the wrong place, repeated or dropped
  is seen. A run ends only when every expected word has arrived.
- A load port never sends while the link is down, and never sends a fifth
  word into the receive buffer (a word without a link credit).
- The array never holds more store credits than the store FIFO has free
  entries, counted from the words it has sent since the link came up.
- Network drains return the data that the model holds for the beat, in
  request order. A response is never withdrawn before it is taken, and at
  most 4 drain beats are outstanding.
- Every ring command gets exactly one response, with the status that its
  target calls for, and no response comes without a command.
- Store results are read back through the network port at the end of a run
  and compared with the model's memory.

Clocks and resets
-----------------

``clk`` takes its period from ``+period_ns`` and ``ring_clk`` runs at 5.0 ns.
The ring clock starts at a phase taken from the seed, and because 5.0 ns is
not a multiple of 1.111 ns its edges drift across the core cycle by about
1 ps every 10 ns. Both resets first assert at 2 ns from whatever state the
design started in, and no output is judged until three core cycles later. The
bench keeps its own random generator, so a run repeats exactly in every
simulator. A watchdog ends every run at 400 us of simulated time.

Runs
----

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
       160 indices checks that every word after the eighth reaches the pins
       exactly 12 cycles after the pop that freed its slot. A two-engine
       chain in one tile (load0 gathers indices from tile 1 and feeds load1,
       which gathers from tile 3) measures remote reads per cycle through
       one gather port, which must be at least 0.9.
     - 2, 5, 12
   * - ``+test=indirect``
     - all tiles at once: load1 indirect from load0's FIFO
       (``feeds_engine`` = 1), then load1 indirect from the store port with
       scale 1 and data words for the store engine mixed in between the
       index words. 40 indices each, half local and half spread over the
       column. No gather return may be lost.
     - 2, 3
   * - ``+test=network``
     - 300 random fills and drains with gaps on ``net_req_valid`` and random
       ``net_rsp_ready``, fills followed at once by a drain of the same beat,
       ``NET_COUNT``, and ``NET_CTRL.enable`` = 0 holding ``net_req_ready``
       low for 200 cycles.
     - 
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
       with the array held in reset and released 200 cycles late.
       ``arr_tile_ready`` and ``net_req_ready`` fall at once and are still low
       in the first cycle after release. Afterwards: exactly 8 store credits,
       no stray word, engine registers at their reset values, bank contents
       kept. In the first cycle after release the array drives a store word
       and both credits, and a fill waits at the network port; all are
       refused (still exactly 8 store credits, exactly 4 words on the first
       4 link credits). A ring write issued during ``rst_n`` is retried and
       applied once after release, ``RING_STATUS`` reads 1 during the reset
       and 0 after, and a write kept out for 64 laps returns status 1 and is
       not applied. ``rst_n`` in each of 40 cycles after a ring write to
       tile 0 is accepted: either applied (``APPLIED`` 1 with the new
       ``SCRATCH``) or dropped, never twice or mixed. The same for a read in
       every second cycle.
     - 6, 7, 8, 9
   * - ``+test=ring_reset``
     - ``ring_rst_n`` alone at 40 ns with streams, network traffic and a ring
       command in flight: the array ports stay up, the network keeps taking
       requests, every stream completes without a lost word, and
       ``ring_in_ready`` stays low during the reset and in the first ring
       cycle after it, where a command already waits. ``ring_rst_n`` in each
       of 40 core cycles after a ring write is accepted: applied or dropped,
       as ``APPLIED`` and ``SCRATCH`` show together.
     - 8
   * - ``+test=both_reset``
     - both resets together at their minimum lengths in mid-traffic, three
       times at random offsets (once with the ring released after the core),
       then a ring command, a network fill and array transfers in the first
       cycle after both end.
     - 6, 9
   * - ``+test=restart``
     - the array alone drops ``arr_array_ready`` with words in its receive
       buffers, twice in a row, then restarts. The store engine is idle with
       5 words in its FIFO, so each restart must hand out exactly 3 store
       credits. Afterwards each load port must again run at 0.95 words per
       cycle or more (no slot lost), and the store engine then stores all
       21 words.
     - 9
   * - ``+test=stalls``
     - in every tile an affine load, an indirect load over the column from
       store-port indices and a store, with the array popping 55% and 65% of
       cycles and sending 70%, spaced initial credits, and network fills and
       drains with gaps and back-pressure on the same banks.
     - 1, 3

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
     - 2.562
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

Four-state simulation and fault injection
-----------------------------------------

All runs were also made in the four-state simulator from the same sources,
with the same verdicts as in Verilator. Runs with random initial state
(``+verilator+rand+reset+2``) pass as well.

To see each kind of check fail once, the bench was built against copies of
the RTL with one fault each, kept outside the source tree:

.. list-table::
   :header-rows: 1

   * - fault
     - run
     - first error
   * - one data bit of the fill port's read data inverted
     - network, latency
     - drained beat differs from the model, gathered word differs
   * - one extra link credit when the count is zero
     - stalls, ring
     - a load port sent a word without a link credit
   * - one extra store credit
     - stream, restart
     - store credits exceed the free FIFO entries
   * - crossbar response select one cycle late
     - latency, indirect
     - no word for a remote index, gathered word differs

Known misses
------------

These runs fail on the RTL of this revision. The tests stay as written.

.. list-table::
   :header-rows: 1

   * - run
     - what fails
   * - ``core_reset``, ``both_reset``
     - ``arr_tile_ready`` and ``net_req_ready`` fall two cycles after
       ``rst_n`` instead of at once, so load words and a network request are
       still taken in those two cycles (first at cycle 3756 of
       ``core_reset``, seed 1).
   * - ``restart``
     - a load port raises its valid in the cycle after ``arr_array_ready``
       falls, where the specification says that the tile sends nothing while
       either ready is low (cycle 5629, every tile, at the second drop, which
       comes 3 cycles after the link came back). The bench counts such a word
       as lost. The word after it never reaches the pins, yet the stream goes
       on past it (tile 0 ld0 skips tile address 0xc2 and sends 0xc4 first
       at cycle 5668), which loses a word that was never sent.

Not covered
-----------

- Findings 10, 11 and 13 of the design review (routing in the spine, port
  buffers, tile pitch) are layout matters and are covered by the column's
  global route and the floorplan check, not by this bench.
- Two streams of one tile on one word, and a store and a load on one word,
  are order free in the specification. The bench keeps such streams on
  separate words, so it does not check those cases.
- Indirect store streams (the store engine taking addresses from a load
  FIFO) are not run.
- The scan ports are held at 0. Scan shift is checked by its own simulation.
