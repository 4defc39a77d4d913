Wastwater-MC design review
==========================

The plan was reviewed before any design work by reviewers who had no part in
it and worked only from the requirements and the plan. Each finding below is
a failing case that was shown step by step. Findings 1 to 13 come from that
first review, which looked at ordinary operation, limits and mode changes,
and the budgets. Findings 14 to 16 come from a second review of the plan.
Findings 17 to 23 come from a review, made the same way, of the tile's area
changes of run 021 (clock gates put in by synthesis, taps, hold buffers), and
findings 24 to 27 from one of runs 023 to 025 (the tile's clock and taps, hold
minima for each corner, the network response pins). Findings 28 to 32 come
from a review, made the same way before the RTL changed, of the split of the
``clk`` scan chain into 16 chains (``SCAN_CHAINS`` = 17). Row 33 covers the
clock gates that release 1.5 adds to the tile's RTL for power. Findings 34 to
38 come from a review, by reading, of the first plan for holding the banks
in scan shift in release 1.6, made as an ECO on release 1.5's routed tile.
Every fix is now part of *Wastwater-MC specification* or *Wastwater-MC
interface*.

Every row names a bench run or a layout run that has passed. The bench runs
are named as the column bench selects them.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The array pops the head word from the registered east-edge output and
       the tile learns of it a cycle later, so the port either sends the word
       twice or idles every other cycle, giving 2 words per tile and cycle
       instead of 3.
     - high
     - ``valid`` is a transfer sent only against a link credit. The array
       keeps a 4-word receive buffer per load port, and each pop credit
       restores a link credit and frees the FIFO slot. Pop to pop is 6
       cycles, inside 8 entries.
     - bench run ``stream`` (``stream_words_per_cycle`` 3.000) and the
       bench's check in every run that each word arrives once
   * - 2
     - Load1 gathers through indices from load0's FIFO while the array pops
       only load1. Load0's slots are never freed, so load1 starves after 8
       words. The store port as an index source has the same flaw.
     - high
     - Each FIFO names one consumer in its configuration, and the consumer's
       take frees the slot. A load port that feeds an engine keeps ``valid``
       low. A store credit returns for every word taken, by either engine.
     - Murphi pipeline model, and bench run ``indirect``
       (``index_from_fifo`` and ``index_from_store_port``, 40 indices each,
       more than three times ``LOAD_FIFO_DEPTH``)
   * - 3
     - A remote return and a local return reach one FIFO in the same cycle,
       and neither can wait.
     - medium
     - The slot storage has two write ports, one for local returns and one
       for gather responses.
     - bench run ``indirect`` (half local and half remote indices, no
       return dropped) and ``two_write_ports`` in bench run ``latency``
   * - 4
     - The bilateral filter sends intensity differences as indices through
       the store port, which leaves no port for the results.
     - medium
     - A sideband bit on the store port marks index words, which go to the
       indirect engine, while data words go to the store engine.
     - bench run ``workload``, the bilateral filter, which uses both in
       every tile
   * - 5
     - The crossbar's input credit returns 4 cycles after it is spent, so a
       single input register caps a requester at 0.25 requests per cycle.
     - medium
     - A 4-entry input buffer per requester, about 1,000 flops in the
       column.
     - bench run ``latency`` (``gather_requests_per_cycle`` 1.052 and
       ``gather_credit_once``)
   * - 6
     - A clock gate whose enable is the handshake capture is held off in
       reset, so the shadow registers behind it never see their synchronous
       reset and keep X or a stale mode.
     - high
     - Each gate's enable includes the synchronized reset.
     - bench run ``core_reset`` (mid-traffic reset) and ``both_reset``; the
       four-state simulation of the column RTL (``make xcheck``), with no
       control output unknown after reset
   * - 7
     - During ``rst_n`` the ring node takes a write and reports it taken,
       but the core drops it. Writes are also lost for some cycles after the
       release, until the ring side has seen it.
     - high
     - A "core in reset" bit on the ring side is set at once and cleared only
       after the ring side has seen the release. Frames for core registers
       pass not taken meanwhile, so the master retries them. The bit is
       readable.
     - bench run ``core_reset``, with writes during ``rst_n`` and across its
       release, each outcome checked
   * - 8
     - ``rst_n`` falls just before a ring edge that captures a status word,
       and the core-side held register clears while it is being sampled.
     - medium
     - Held data registers have no reset and change only while their own
       request is low. A reset clears only the request and acknowledge
       registers. A transfer is applied or dropped, never corrupted or
       repeated, and ``APPLIED`` counts the writes.
     - bench runs ``core_reset``, ``ring_reset`` and ``both_reset``
       (each reset in each cycle of a write and of a read)
   * - 9
     - ``rst_n`` alone in mid-traffic leaves the array holding 5 store
       credits, and the tile hands out 8 more, so 13 words can be sent into
       8 entries. An array released late loses its first credits and the
       port stays dead.
     - medium
     - A ready output per tile and a ready input from the array. Credits
       flow only while both are high, and both sides clear their credit
       state when either falls.
     - bench runs ``core_reset`` (the array running, and held in reset and
       released late) and ``both_reset``
   * - 10
     - About 1,000 crossbar wires pass the cut beside tile 3, where a 12 um
       spine has 770 vertical tracks before straps, and a wire over a tile
       can only run on vertical M7.
     - high
     - Channels of up to 12 um between tiles, the crossbar in the channel
       between tiles 3 and 4, no tags on the lanes (221 wires per tile), and
       tracks counted net of straps. Wires that do not fit turn east in a
       channel and run on M7 over the tiles.
     - the channel width in the floorplan check (11.52 um between tiles,
       run 007); the column's global and detailed routes (runs 012, 013 and
       016): with the 11.52 um spine the lanes could not hop onto M7 over
       the tiles and the route overflowed by about 22,000 gcell edges, so
       the tile now leaves M6 free over a 36 um band along its west edge,
       and the column routes clean on the 11.52 um spine (run 018)
   * - 11
     - With the tiles against the east edge, every column ``arr_`` port lands
       on a tile pin and has no room for the buffer that sign-off requires.
     - high
     - A 4 um strip of rows along the east edge for those buffers, and a
       tile ``arr_`` budget of 0.46 ns that counts the buffer.
     - sign-off's electrical check at the column (every port buffered, no
       slew or load over its limit, runs 013, 018 and 020) and the floorplan
       check; from run 016 the strip keeps its 1.9 um rows, so each buffer
       sits beside its tile pin
   * - 12
     - The remote latency count left out the ``fill_`` input register, so
       the FIFO write comes in cycle 11, not 10, and a select built on 10
       would give each requester another target's data.
     - medium
     - 11 cycles, five spare against 16, and the crossbar's select delay
       derived from the fixed fill latency.
     - bench run ``latency``, which checks 11 and at most 16 across the
       column and at most 7 within a tile (``gather_latency_select``
       included), and the Murphi message model
   * - 13
     - At a tile pitch of 107 um each tile shifts against the M4 and M6
       tracks, so one abstract's pins land off the tracks in seven places.
     - medium
     - The tile outline and every tile origin on multiples of 0.576 um.
     - the floorplan check (eight tile origins on the grid, run 007); the
       column's detailed route with no violation and sign-off's routing
       check (run 013)
   * - 14
     - The array restarts with 4 sent words in its receive buffer. Their pop
       credits never come, so their FIFO slots leak, or the initial credits
       after the restart free slots a second time. Store credits handed out
       for every entry at link-up can overflow the 8-word store FIFO.
     - high
     - The initial credits after a restart restore link credits only. When
       either ready falls, the slots of all sent words are freed. Store
       credits are handed out only for empty entries (*Wastwater-MC
       interface*, Array load ports and Array store port).
     - bench run ``restart`` (two restarts in a row and the link cases of
       the ordering models) and the Murphi message model
   * - 15
     - The column's IR-drop check has no figure for the tiles' current. The
       3 mW per SRAM applies only in the tile's own sign-off, the column's
       limits have no power entry, and the SRAMs alone draw 96 mW (152 mA
       at 0.63 V).
     - medium
     - The column's sign-off configuration takes each tile's power from its
       own run, or 12 mW of SRAM plus the tile's logic at full activity
       before that run exists. The M7 to M9 straps are sized for the whole
       column. A power entry in the locked limits stays a request, listed as
       pending.
     - the column's IR-drop check in sign-off with every tile at the 25.5 mW
       of its own run (0.93% against 1%, run 013), and the IR split of the
       targets check (tile 0.33%, column 0.93%)
   * - 16
     - ``rst_n`` falls in the setup window of a ``clk`` edge while a write
       goes to a bank. Some address flops clear and the write-valid flop
       still samples 1, so a wrong row is written.
     - high
     - Asynchronous assertion stays inside the reset synchronizer wrapper.
       Synchronous resets and clock-gate enables are driven through two
       further flops, so assertion is aligned to the clock. Those cycles are
       counted in the minimum reset length (*Wastwater-MC interface*,
       Resets).
     - bench run ``core_reset`` (``rst_n`` at random phases during bank
       writes, every word whole); the crossings check on the tile's layout
       (run 011) and the column's (run 013)
   * - 17
     - The specification gave a later clock behind a gate as the reason for
       leaving three register groups ungated. A later launch cannot cost
       hold at the banks' write data or at the fill response, and other
       gated groups at ports and bank pins (fill and gather write data) were
       left gated, so the stated rule did not match the build.
     - medium
     - The specification now gives the measured cause: behind a gate a
       register is clocked apart from its neighbours, later for the store
       port's data and earlier for the write data and response registers.
       The three groups are the ones whose hold buffers grew in the first
       attempt. The run record lists hold buffers by endpoint group.
     - run 021 (hold classes of attempt 1, hold buffers by endpoint group in
       the area tables, tile sign-off slack at SS and FF)
   * - 18
     - "Registers that share an enable over 16 bits" is not what synthesis
       does. 64 gates over 802 bits cannot all hold 16 bits, and some sets
       of 16 bits or more keep their multiplexers.
     - low
     - The specification states the rule as synthesis applies it: sets of
       at least 16 bits with a timed enable that is not late, which it may
       split over several gates. The scan stage stops on a gate in front of
       any synchronizer flop.
     - the crossings check of the tile's sign-off (run 021); the scan stage's
       check seen failing on a database with a synchronizer moved behind a
       gate
   * - 19
     - The scan stage skipped a clock gate whose test enable was open, and
       never counted the gates it joined. Such a gate's registers would
       shift only while its enable happened to be 1.
     - low
     - An open test enable stops the stage, and so does any gate left off
       ``scan_en``.
     - the scan stage's check seen failing on a database with one test
       enable removed; ``make scan-tile`` (2 chains shifted, run 021)
   * - 20
     - The floorplan gave the central bands as 62.6 um and 21.8 um, from
       the planned core. The frozen core leaves 60.25 um and 17.52 um.
     - low
     - Corrected in the specification.
     - the floorplan of run 021 (core 93.690 x 101.520 um)
   * - 21
     - The specification's names table gave ``LOAD_FIFO_DEPTH`` as 8 as
       built, where the package and every build have 12.
     - low
     - Corrected.
     - run 021's area tables (768 slot bits in each load FIFO)
   * - 22
     - The specification said that ``arr_tile_ready`` falls asynchronously
       with ``rst_n``. In ``func`` it falls from the aligned reset two cycles
       later, as *Wastwater-MC interface* states; only the reset bypass of
       ``shift`` makes the fall asynchronous.
     - low
     - Corrected in the specification, and in a comment of ``rtl/tile.sv``
       later, which leaves the synthesized netlist unchanged.
     - bench run ``core_reset``; the constrained check of the tile's
       sign-off (run 021)
   * - 23
     - Budget revision 2 was last compared with columns built before the
       gated tile, whose views the column's repair follows.
     - low
     - The column was rebuilt on the gated tile's views and timed flat in
       both modes. Slack is met at SS and FF. Five output minima of
       revision 2 were exceeded at SS, where revision 2 was never derived.
       Run 024 gives those four output groups an SS minimum of their own,
       and every row is then within revision 2 at SS and FF.
     - flat timing of runs 021 and 024 (budget report, both modes)
   * - 24
     - The tile's constraints give the SS minima only where ``budget_corner``
       or ``SIGNOFF_ROLE`` says slow, and every other session, the flow's
       included, silently takes the FF values. The flow holds both corners
       in one session, so it repairs SS hold against -45 ps at
       ``fill_rsp_data`` where the column needs -68.2 ps, and a chip timer
       that reads both corners at once cannot apply both values.
     - medium
     - Documented in the specification and the integration notes: the two
       corners must be timed in sessions of their own, as the sign-off and
       flat timing do, and the typical corner takes the FF values. The tile
       meets the SS minima by its slower cells, not by repair, and its
       sign-off at SS judges them.
     - the tile's sign-off at SS (run 026)
   * - 25
     - Run 024 judged the new SS minima against the flat figures that they
       were derived from, so its 0 of 117 shows only that the files are
       written right. The tile of run 023 and the column of run 025 had
       never been timed flat together.
     - medium
     - Revision 2 is frozen as run 024 wrote it, and ``make budget-rev2`` is
       not run for a release. The release layouts were timed flat against
       it: one row, ``scan_out[0]`` at SS, was 0.2 ps over, on the bare
       wire from ``u_tile3`` to ``u_tile4``. The column now puts a buffer on
       each scan hop between tiles.
     - flat timing of run 026 (budget report, both modes)
   * - 26
     - The integration notes and the README still gave the tile at 56.8%
       within a band of one point, flat setup of +9.7 ps on
       ``net_rsp_data`` and run 022's insertion delays after runs 023 to
       025.
     - low
     - Refreshed from the release run.
     - the README and integration notes at release 1.2 (run 026)
   * - 27
     - The tile's layout stages took the thread count from the environment,
       while its utilization sits 11.5 um2 under 56.0% and moved by up to
       11 um2 between neighbouring attempts.
     - low
     - The tile's stages are pinned to four threads, as the column's are to
       eight. Run 023's tile came out byte for byte the same on eight.
     - the release run's tile (run 026)
   * - 28
     - The plan's budget table has no scan rows. With ``scan_in`` at a
       minimum of 0 ps at FF in ``shift``, the port buffer alone leaves
       +1.1 ps of hold, so 17 inputs padded for a first flop 10 ps late
       take 68 BUFx2 (4.96 um2). With the 30 new port buffers the tile
       reaches 56.01%.
     - medium
     - Both revisions give the scan ports bit by bit. Revision 1 gives each
       new port the values of chain 0 (``clk``) or of the ``ring_clk``
       chain. Revision 2 gains rows for ``scan_in[1]`` to ``[16]`` and
       ``scan_out[1]`` to ``[16]`` from the worst flat context at SS and FF.
       The column puts a hold cell (HB4xp67, about 30 ps at FF) in front
       of every ``scan_in`` and ``ring_in`` pin of every tile, so that the
       hold delay is paid in the column's channels and the tile pads none
       of its scan ports.
     - the tile's utilization and hold buffers, flat timing and the budget
       report of run 027
   * - 29
     - The plan's bands come from the planned outline. In the frozen
       96.192 um tile the central band is at most 62.75 um (about 60.4 um
       inside the core margin), and the band between the banks at most
       19.68 um.
     - low
     - The specification gives both bands from the frozen outline. The 17
       ``scan_in`` pins and the ring pins fit in the middle of the south
       edge.
     - the floorplan check in CI (pin sides and keep-outs)
   * - 30
     - The plan gives rows only in the spine, the crossbar channel and the
       east strip, so the hop buffers of six channels would have no site.
     - low
     - The column has rows, rails and straps in every channel (the
       floorplan script fills the whole core outside the tiles' halos), so
       the hop cells are placed beside the tiles' pins. The specification
       says so.
     - the column's placement check and detailed route (run 027)
   * - 31
     - Each tile segment ends on the flop nearest its pin. Nothing keeps
       such an end off a synchronizer's first stage, which fails the
       crossings check after layout.
     - low
     - No change needed in the flow. Synchronizer flops (the ``stage``,
       ``sync_stage`` and ``align_stage`` registers of the wrappers) are
       never swapped for scan flops, so they are on no chain. Every chain
       ends on a flop with a reset value, so that ``scan_out`` is known
       after reset.
     - the tile's and the column's crossings check (run 027)
   * - 32
     - The column's ``scan_out`` pins follow the last registers of the
       stitch after global placement, and the stitch along the tree's
       leaves can end a chain elsewhere.
     - low
     - The second stitch ends each chain on the flop with a reset value
       that lies nearest its pin, so the end stays beside the pin. The
       specification gives where the pins lie.
     - the column's stitch log and the scan-column check (run 027)
   * - 33
     - The new gates (the gather port's request address and order queue on
       a spent credit, each address generator's addresses and issue count)
       can fail in three ways. A gate closed in the first cycle after a
       reset leaves the issue count uncleared. A gate closed in shift
       leaves its registers out of their chains. A gate whose enable comes
       from the ring clock, or that closes while a crossing is in flight,
       drops a word.
     - medium
     - The generator's gate includes the synchronized reset, so the issue
       count sees clock edges during reset, as the other gates with reset
       values do. Each gate's test enable is ``scan_en``, so it is open
       through shift. Both enables come from ``clk`` registers and ports
       alone, and no register of the ring crossing is behind a new gate.
     - the placed tile's equivalence with the RTL from reset, the address
       generator's equivalence with release 1.4's from reset (run 031), the
       scan shift check on both final layouts, the bench and its mutants
       (run 032)
   * - 34
     - The first ``clk`` edge with ``scan_en`` low after a load makes the
       access that the loaded registers request, so it can write a bank. A
       plan that promised every word kept through a scan test would be
       wrong, and a readback after a load would fail at random.
     - medium
     - The specification and the interface state that the banks are held
       only while ``scan_en`` is high, that the first edge after a load is
       a capture like any other, and how a tester keeps later edges idle
       (both resets low with ``scan_mode`` high before ``scan_en`` falls).
     - the bench's ``scan_hold`` test, which reads the words back only
       after both resets, and the gate-level bank shift run, which compares
       the arrays before that edge (run 033)
   * - 35
     - A wrong RTL change (a gate on ``scan_mode``, or one pin left out)
       passes every other check, because the proofs hold ``scan_en`` at 0
       and the bench never raised it.
     - high
     - A bench test raises ``scan_en`` while fill and engine traffic
       reaches all four banks of every tile, and a check bound to every
       macro fails any access while it is high.
     - the ``scan_hold`` test and ``make bench-bound``, both seen to fail
       on release 1.5's RTL (run 033)
   * - 36
     - A timing or hold repair after the ECO touches instances and nets
       that the ECO's list does not name, and the compare of base and
       changed layouts then fails, or is loosened to pass.
     - medium
     - Any repair is a scripted stage on the changed database that adds
       what it touches to the same list. The compare fails on anything
       moved, resized, removed or rewired outside the list.
     - ``make eco-compare`` on the release layout and
       ``eco-compare-cases`` in CI, with one cell moved and one net
       rewired (run 033)
   * - 37
     - The equivalence proofs hold ``scan_en`` at 0, so they cannot see the
       change at all, and a netlist without the new gates proves equal.
     - high
     - The documents state that the proofs cover functional mode only. A
       gate-level run on the final tile netlist shifts one full random load
       and watches every macro's ``ce_in`` and ``we_in`` on every shift
       edge.
     - ``make bank-shift-tile``, which fails on release 1.5's final netlist
       and passes on release 1.6's, and ``bank-shift-cases`` in CI (run 033)
   * - 38
     - Both modes hold ``scan_en`` by case analysis, so its paths to the
       scan flops, the clock gates' test enables and the new gates are
       timed in no mode, for setup before the capture edge or for hold
       against up to about 500 ps of clock insertion.
     - high
     - A third timing mode holds only ``scan_mode`` and gives ``scan_en``
       an input delay on ``clk`` derived as the other scan inputs' delays
       were. Both shift budget revisions carry a ``scan_en`` row.
     - ``make scan-en-timing`` at the tile, the column and flat, at SS and
       FF, and ``scan-en-cases`` in CI (run 033)
   * - 39
     - The budgets of revision 2 were fitted to one column layout. A column
       built again on the same tile repairs its legs against the tile's
       views, not its budgets, and the unchanged flow on release 1.6's tile
       left seven rows over.
     - high
     - The column aims each tile's clock at the lead that the budgets were
       derived at, and pays the inputs' larger hold need with hold cells
       instead of a later tile clock. Flat timing judges every row in all
       three modes on every release.
     - ``make flat-timing`` and ``make scan-en-budget`` on the rebuilt
       column, 0 rows over in func, shift and ``scan_en`` (runs 034, 035)
   * - 40
     - A chip timer cannot time ``scan_en`` into the column from the
       hand-off, because the functional views hold it constant and give it
       no arc.
     - medium
     - Each level also writes views of the ``scan_en`` mode at every
       corner, checked against its own timing like the functional views.
     - ``liberty-check-tile-scan-en``, ``liberty-check-column-scan-en`` and
       ``liberty-check-scan-en-cases`` in CI, with a moved and a missing
       arc (run 035)
