Ordering and credit models
==========================

The column keeps order and counts credits in four places: the load FIFOs,
whose slots are reserved at issue and filled in any order; the gather
crossbar, whose fixed fill latency lets responses go back without a tag; the
network port, which may not accept a drain that it cannot take back; and the
array link, whose credits restart whenever either ready falls. These rules
were checked in two Murphi models before the engines and the crossbar were
written. ``make model`` runs both, and ``make model-variants`` runs the broken
variants described below. Neither runs in CI.

The rules come from the interface specification (Wastwater-MC interface,
sections "Array load ports", "Array store port", "Stream engines" and "Gather
crossbar and network port"). Where that text left a choice open, the models
had to take one, and those choices are listed under "Decisions".

Models
------

``model/messages.m`` follows messages. It has two parts that start from
separate start states, so their states add rather than multiply.

- The crossbar part has one tile requester, the network port as the second
  requester, and two targets. A tile gather reserves a FIFO slot at issue and
  records the slot in its order queue. Each requester spends a credit per
  entry of its crossbar input buffer, and the credit comes back after the
  grant, with any delay. In each crossbar cycle every target grants one
  buffer head that asks for it, or none when no head does. A read travels
  through ``FILL_LATENCY`` stations, and a select line of the same depth
  carries the requester, so the response is steered without a tag. A write
  leaves no station and no select. The network port accepts a fill beat as
  two word writes and a drain beat as two word reads, and accepts a drain
  only when its response buffer has room for that beat beside every beat
  outstanding. A consumer behind the tile takes every full head slot.
- The link part has the same tile, with gathers answered in request order
  (the order that the crossbar part shows). The tile sends its oldest word
  only while it holds a link credit. The array pops, owes a credit per pop,
  and sends 2 initial credits after each rise of its ready, in any order with
  the pop credits. A credit reaches the issue logic through the east-edge
  register. A fall of ``arr_array_ready`` is seen by both sides in the same
  step. It clears the link credits, the credits on the wire and the array's
  receive buffer, and frees the slots of sent and unpopped words. The store
  port hands out one credit per empty entry at link up and one per word
  taken.

``model/load_fifo.m`` follows one tile cycle by cycle. One rule is one
``clk`` cycle, and its parameters are the inputs of that cycle: the array's
ready, a pop, a bank stall per engine, a gather response, a gather credit
returned, whether load1's next index is remote, a store word (data or index)
and a take by the store engine. The model holds these tables and registers:

- both load FIFOs, with a state per slot (free, reserved, full, sent) and the
  word each slot was issued for;
- per engine an address register, the SRAM stage and the return register,
  so a local read is written in the fourth cycle after its index was taken;
- the order queue of outstanding gathers and the gather credits;
- the east-edge output register, the credit register, the registered ready,
  the link credits and the count of initial credits still due;
- the array's receive buffer, its initial and owed credits and its store
  credits;
- the store FIFO with the index sideband, the store credits given, and the
  credit output register.

load0 runs an affine local stream that feeds load1 (``CTRL.feeds_engine`` =
1), and load1 is indirect from load0's FIFO. In the second start
configuration, load1 takes its indices from the store port and the store
engine takes the data words. The array pops only load1. The stalls and
bypasses are those of the specification and no others: an engine whose
address register loses its bank retries and issues nothing behind it, a
remote read waits in the address register for a gather credit, and a
registered pop credit frees its slot for issue in the same cycle. Local
returns and gather responses have a FIFO write port each and may land in one
cycle.

Both models check these properties:

.. list-table::
   :header-rows: 1

   * - property
     - how it is checked
   * - ownership
     - a slot is reserved only when free and written only while reserved; a
       pop credit frees only the slot of a sent word; a link fall frees only
       sent slots; the slot pointers always match the slot states
   * - data
     - the word written into a slot is the one issued for it (a ghost value
       travels with the request through the pipeline, the stations or the
       order queue); a drain response carries the half it was asked for
   * - order
     - the array, the consumer and the network port see words in issue order
       within each link period
   * - overflow
     - crossbar input buffers and credits, the network response buffer, the
       array receive buffer, link credits, the store FIFO and store credits
       never exceed their size; a store word never arrives without a credit
   * - deadlock
     - no state where every transition returns to the same state, and from
       every state the load stream can still deliver a word (a Murphi
       liveness property, checked as "can reach")

Sizes
-----

The models run at the smallest sizes at which requests meet.

.. list-table::
   :header-rows: 1

   * - size
     - column
     - messages
     - load_fifo
     - why this size
   * - requesters, targets
     - 9, 8
     - 2, 2
     - 1 tile
     - two requesters meet at one target while the other target answers
   * - crossbar input buffer
     - 4
     - 2
     - 2 credits
     - a second request waits behind a head that is not granted
   * - load FIFO
     - 8
     - 3
     - 3
     - deeper than the array buffer, as in the column (8 against 4)
   * - array receive buffer
     - 4
     - 2
     - 2
     - two words in flight, so a fall catches one popped and one not
   * - store FIFO
     - 8
     - 2
     - 2
     - one entry held and one free at a link fall
   * - fill latency
     - 3
     - 3
     - not modelled
     - the specification's value
   * - network response buffer
     - 4 beats
     - 2 beats
     -
     - one beat held while another is outstanding
   * - ready falls per run
     - any
     - 2
     - 1
     - a fall from every reachable state

Results
-------

Both models pass at these sizes. Times are for 4 threads. The cycle model
spends about 60 s exploring and the rest proving the liveness property.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - messages
     - 1,063,225
     - 4,479,021
     - 21 s
     - no error
   * - load_fifo
     - 286,212
     - 5,455,406
     - 116 s
     - no error

Before the sizes were cut, the messages model with two requesting tiles, the
network port and the link in one product ran past five minutes (over 30
million states), so it was split into the two parts above. The cycle model
with two ready falls per run took 222 s and was cut to one fall.

Broken variants
---------------

Each model has a constant ``VARIANT``. Value 0 is the design. Every other
value breaks one rule, and each was seen to fail as listed. The failures
cover every property.

.. list-table::
   :header-rows: 1

   * - model, variant
     - broken rule
     - failure seen
     - property
   * - messages 1
     - select delayed one cycle less than the fill latency
     - requester selected for a response that never came
     - data
   * - messages 2
     - drain accepted while a beat is outstanding
     - drain response with no room in the response buffer
     - overflow
   * - messages 3
     - initial link credits also free slots
     - pop credit with no word sent and unpopped
     - ownership
   * - messages 4
     - credits on the wire survive a ready fall
     - pop credit with no word sent and unpopped
     - ownership
   * - messages 5
     - store credits for every entry at link up
     - store credits within the free entries
     - overflow
   * - messages 6
     - sent words kept when the link falls
     - liveness: load stream keeps moving
     - deadlock
   * - messages 7
     - array keeps its receive buffer when its ready falls
     - more link credits on the wire than buffer entries
     - overflow
   * - messages 8
     - crossbar credit returned at the grant and again at the response
     - crossbar credit overflow
     - overflow
   * - messages 9
     - odd word of a drain read first
     - drain response out of order
     - order
   * - load_fifo 1
     - initial link credits also free slots
     - pop credit with no word sent and unpopped
     - ownership
   * - load_fifo 2
     - index take does not free the slot of a FIFO that feeds an engine
     - deadlock
     - deadlock
   * - load_fifo 3
     - one FIFO write port, a gather response lost when a local return lands
     - deadlock
     - deadlock
   * - load_fifo 4
     - load port valid not gated by the registered link state
     - link credits exceed the array receive buffer
     - overflow
   * - load_fifo 5
     - store credits for every entry at link up
     - store credits within the free entries
     - overflow
   * - load_fifo 6
     - store credit only for data words
     - deadlock
     - deadlock
   * - load_fifo 7
     - port sends the oldest full slot, passing reserved ones
     - link fall frees a slot whose word was not sent
     - ownership
   * - load_fifo 8
     - gather response written into the newest outstanding slot
     - slot written with another request's word
     - data
   * - load_fifo 9
     - store credit not gated by the registered link state
     - store word with no credit given
     - overflow

Variant 2 of the cycle model is the deadlock of the design review (load1
indirect from load0's FIFO while the array pops only load1). With the
consumer rule the model passes.

Findings
--------

The design as specified passes both models once the decisions below are
taken. The cycle model found one hazard that the specification did not cover.
The tile sees ``arr_array_ready`` through a register, one cycle late. If the
array's ready is low for exactly one cycle, a word or store credit that the
tile loaded into its output register before it saw the fall reaches the pins
in the first cycle of the new link period, while both readies are high. The
array takes it as a transfer, but the tile has already written it off. The
array then holds one word more than its credits allow (variant 4), or one
store credit that the tile does not count (variant 9). The fix is the second
decision below.

Decisions
---------

The interface specification must state these rules. The models depend on
each of them.

- A word, a link credit or a store credit is transferred in a cycle in which
  it is on the pins while ``arr_tile_ready`` and ``arr_array_ready`` are both
  high. Both sides judge by the same pins.
- The tile drives ``arr_ldX_valid`` and ``arr_st_credit`` only in a cycle
  whose previous cycle had both readies high (the output register is gated by
  the registered link state). Without this, a one-cycle low pulse of either
  ready breaks the credit count.
- A credit registered at the east edge is used in the next cycle even if the
  link has fallen in that cycle. The fall is handled one cycle later and
  frees every sent and unpopped slot, so no slot is freed twice.
- The array discards its receive buffer and its owed pop credits when either
  ready falls, and sends its 4 initial credits after both are high again.
  Initial and pop credits may come in any order, because the tile counts only
  the first 4 credits of each link period as initial.
- A word in the east-edge output register when the link falls counts as sent
  and is lost with the others.
- An index take frees the source slot at the end of the cycle. The source
  engine can reserve that slot in the next cycle, not in the cycle of the
  take.
- The tile counts the store credits that it has given and the array has not
  yet used. At each link up it gives one per entry that is empty and not
  counted, and from then one per word taken by either engine.
- The crossbar's response select is delayed by exactly ``FILL_LATENCY``
  stations from the grant, a write grant makes no select, and each input
  buffer entry returns exactly one credit, at its grant.
- The network port counts a drain beat in its response buffer from its
  acceptance until the network takes it.
- The arbiters need no particular order for these properties. Every model
  grant is free among the heads that ask, so the round-robin order of the
  specification is one of the orders checked.

What the models leave out
-------------------------

- Only one tile requests gathers in the messages model. A second tile would
  meet the first at a target exactly as the network port does, and with it
  the model ran past five minutes.
- The messages model lets both sides see a ready edge in the same step. The
  one-cycle lag of the registered ready is checked only in the cycle model.
- ``arr_tile_ready`` stays high. A core reset clears the tile and the column
  in the same cycle or a cycle apart, and is left to the reset tests of the
  column bench.
- Memory contents are not modelled. A word is the identity of its request,
  so a network fill followed by a drain of the same beat is not checked.
- In the cycle model, gather latency is free (at least one cycle), bank
  conflicts are a free stall per engine, the fill port appears only as those
  stalls, and load0's own port, the affine load1 stream, stream ends,
  ``CTRL`` stops and the configuration ring are not modelled.
- Liveness is checked as "can reach". Starvation under an unfair arbiter is
  not checked.

Tests for the column bench
--------------------------

Each counterexample is a sequence that the column bench must drive against
the design, checking the outcome stated. Cycles count from the first cycle in
which ``arr_array_ready`` is high after reset, sizes are the column's, and
tile 0 with ``load1`` indirect is used unless stated.

.. list-table::
   :header-rows: 1

   * - test
     - from
     - sequence
     - expected
   * - ``link_first_credits``
     - messages 3, load_fifo 1
     - bring the link up with load1 idle, let the array send its 4 initial
       credits, then start an affine load1 stream of 20 words and pop
       nothing
     - exactly 4 words arrive; ``ISSUED`` stops at 8 (``LOAD_FIFO_DEPTH``)
       until the first pop
   * - ``link_ready_pulse``
     - load_fifo 4
     - stream on load1 with pops; hold ``arr_array_ready`` low for exactly
       one cycle p, in a cycle in which a word is ready to send
     - ``arr_ld1_valid`` is low in cycle p+1; after p no more than 4 words
       arrive before the array's first pop credit of the new link period;
       the receive buffer never holds more than 4 words
   * - ``store_ready_pulse``
     - load_fifo 9
     - link up; one cycle later drop ``arr_array_ready`` for exactly one
       cycle while the tile is handing out its store credits
     - the array never holds more store credits than the store FIFO has
       empty entries; every word it sends is taken
   * - ``link_fall_with_credit_in_flight``
     - messages 4
     - link up; the array drives an initial credit in cycle t and drops its
       ready in cycle t+1; raise it again in t+3
     - at most 4 words are sent in the new link period before its first pop
       credit; no word is sent twice
   * - ``link_fall_sent_words``
     - messages 6, messages 7
     - stream 30 words on load1; with 3 words sent and unpopped drop
       ``arr_array_ready`` for 4 cycles; the bench's array discards its
       buffer
     - the 3 words are lost, the stream resumes with the next unsent word,
       in order, and completes; no hang
   * - ``store_link_restart``
     - messages 5, load_fifo 5
     - link up; the array sends 3 data words while the store engine is
       disabled; drop ``arr_array_ready`` for 4 cycles and raise it
     - after the rise the tile gives exactly 5 store credits (8 minus 3)
   * - ``index_from_fifo``
     - load_fifo 2
     - load0 affine over an index table of 40 words, ``feeds_engine`` = 1;
       load1 indirect from load0; the array pops only load1
     - all 40 words arrive in order with the right data; ``arr_ld0_valid``
       stays low throughout
   * - ``index_from_store_port``
     - load_fifo 6
     - load1 indirect from the store port; the array sends 40 index words
       mixed with 10 data words for the store engine
     - all 40 gathered words arrive in order; a store credit returns for
       every word taken; the data words are written
   * - ``two_write_ports``
     - load_fifo 3
     - load1 indirect with index 0 remote, indices 1 to 6 remote, index 7
       local, no contention, so index 0's response and index 7's local return
       write the FIFO in the same cycle
     - all 8 words arrive in index order with the right data
   * - ``local_passes_remote``
     - load_fifo 7
     - load1 indirect with index 0 remote and index 1 local; drop
       ``arr_array_ready`` for 4 cycles after word 1 has returned and before
       word 0 has
     - no word is sent before word 0; after the restart the stream goes on
       in order
   * - ``gather_order``
     - load_fifo 8
     - load1 indirect with two remote indices to tiles 3 and 5 in
       consecutive cycles, with tile 3's bank busy from the network port
     - each word lands in its own slot and arrives in order
   * - ``gather_latency_select``
     - messages 1
     - one remote gather from tile 0 to tile 1 and, in the next cycle, one
       from tile 2 to tile 3, no contention
     - each response is at ``gather_rsp`` 7 cycles after its request, at the
       right tile, with the right word
   * - ``gather_credit_once``
     - messages 8
     - tile 0 sends 12 remote requests back to back to one target
     - ``gather_req_credit`` pulses once per request, 2 cycles after its
       grant; the tile never holds more than 4 credits
   * - ``drain_no_room``
     - messages 2
     - hold ``net_rsp_ready`` low and offer 6 drain beats back to back
     - ``net_req_ready`` is low once 4 beats are held or outstanding; after
       ``net_rsp_ready`` rises, the accepted beats come out in order with
       the right data
   * - ``drain_word_order``
     - messages 9
     - fill a beat with two different words, then drain it
     - the even word is in ``net_rsp_data[63:0]`` and the odd word in
       ``[127:64]``
