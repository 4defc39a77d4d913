Wastwater-MC integration notes
==============================

The column is a hard block for ASAP7, one beside each quadrant of the PE
array. Its array ports leave the east edge in tile order, and the network,
clock and ring ports sit on the west edge. It runs ``clk`` at 900 MHz and
``ring_clk`` at 200 MHz on one supply. This note lists what the column needs
from the chip around it. The pins, protocols and registers are specified in
*Wastwater-MC interface*, and the design in *Wastwater-MC specification*.
Figures are from run 036 of the run records, the release run of release
1.8, unless another run is given. The tile of release 1.8 is release 1.6's
with a second ECO of three cells, which holds a network fill beat together
through a core reset, so many of its figures equal those of run 033. They
are given here as run 036 measured them.

Placement and outline
---------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - outline
     - 111.744 x 921.600 um (102,983 um2), inside the 112.224 um width
       frozen at RTL freeze, tall side north to south, placed without
       rotation
   * - east edge
     - ``arr_`` pins of ``u_tile0`` (south) to ``u_tile7`` (north), each at
       the height of the tile pin that it serves, on M4
   * - west edge, middle
     - ``net_req_``, ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``
       (centred at 460.8 um)
   * - west edge, channel between ``u_tile4`` and ``u_tile5``
     - ``net_rsp_`` (centred at 576.0 um)
   * - west edge, south end
     - ``ring_in_``, ``ring_out_``, ``scan_in``, ``scan_en``, ``scan_mode``,
       ``scan_out[16]``
   * - west edge, 226.6 to 696.2 um
     - ``scan_out[0]`` to ``[15]``, each beside its chain's last register
   * - signal layers inside
     - M2 to M7, all obstructed in the abstract, which covers M1 to M9
   * - supply
     - ``VDD`` and ``VSS`` straps on M9, 1.6 um wide at an 11.52 um pitch,
       over the whole outline

The chip may route over the column on M8 and M9 only where its own supply
straps allow, since the column's M9 straps are its supply pins.

Power
-----

The column has one supply, ``VDD`` with ``VSS``, and no power domains or
switches. Its pins are the M9 straps, which run north to south over the whole
outline, and the chip's grid should feed them along the full height. The
static drop limit of 3% per rail is shared out between the levels.

=========  ======  ==================================================
level      share   measured from
=========  ======  ==================================================
tile       2.0%    the tile's M6 pins to its cells and banks
column     1.0%    the column's M9 pins to the tiles' M6 pins and the
                   column's own cells
chip       0.0%    left for the chip's grid above M9
=========  ======  ==================================================

The column's sign-off feeds the M9 straps along their full length, so the
chip's grid must bring the supply to every strap with a drop that it carries
in its own budget. The 32 SRAMs are counted at 3 mW each at full activity.

The power figures below are at TT (0.70 V, 25 C) with the sign-off's typical
extraction and the signed-off clocks. Each SRAM counts with its Liberty power
plus 3 mW, the assumption for a bank at full activity, so a tile carries
12 mW and the column 96 mW that no simulation measured. The column counts
each tile with the tile's own figure in the same window. Functional power is
the sign-off's, on its workload of 14,825.7 ns (13,344 ``clk`` cycles) in
run 036. Idle and scan shift power come from ``make power-windows`` in the
same run: idle is 4,000 ``clk`` cycles with both clocks running, no stream
configured and no traffic at any port, and shift is one chain length at
100 MHz on all 17 chains with the scan check's pattern.

.. list-table:: Power by window (mW, run 036)
   :header-rows: 1

   * - level
     - functional
     - idle
     - scan shift
   * - tile
     - 23.58 (1.365 outside the banks)
     - 23.14 (0.936 outside the banks)
     - 15.22 (3.22 without the 12 mW of the banks)
   * - column
     - 195.26 (6.60 outside the tiles)
     - 190.96 (5.87 outside the tiles)
     - 125.16 (3.43 outside the tiles)

Neither level draws more in shift than in its functional window, so the
static drop was not run again at the shift power. The functional power by
class is:

.. list-table:: Functional power by class (mW, run 036)
   :header-rows: 1

   * - class
     - tile
     - column, outside the tiles
   * - clock tree
     - 0.648
     - 2.321
   * - register clock pins
     - 0.493
     - 3.840
   * - other sequential
     - 0.057
     - 0.026
   * - combinational
     - 0.137
     - 0.328
   * - leakage
     - 0.032
     - 0.088
   * - SRAMs, Liberty and 3 mW each
     - 22.217
     - 
   * - tiles, each its own run
     - 
     - 188.659

Leakage, from ``make power-tile`` and ``make power-column`` on the same
layouts, one timer session a corner, in uW:

.. list-table:: Leakage (uW, run 036)
   :header-rows: 1

   * - level
     - SS
     - TT
     - FF
   * - tile, standard cells
     - 260.7
     - 31.5
     - 18.2
   * - tile, with its SRAMs
     - 776.3
     - 547.1
     - 533.8
   * - column, its own cells
     - 667.5
     - 88.2
     - 53.1
   * - column, with its tiles
     - 6,878.0
     - 4,465.2
     - 4,323.6

The SRAMs have a typical model only, so their 515.6 uW a tile is the same
estimate at every corner. SLVT cells give 28.7%, 35.6% and 37.7% of the
tile's standard-cell leakage at SS, TT and FF.

Clocks
------

- ``clk`` (1.111 ns) and ``ring_clk`` (5.0 ns) are asynchronous to each
  other. In scan shift both run at 10 ns.
- Both clocks must run during either reset, because each reset is released
  through synchronizers and clears registers synchronously.
- The insertion delay from the column's ``clk`` pin to every register of
  the column and its tiles, and from ``ring_clk`` likewise, is given below.
  The 390 ps that the array side may use at an ``arr_`` port counts from the
  column's own register clock, so the chip's tree must balance the array's
  port registers against the column's insertion.

.. list-table:: Insertion delay from the column's pin, earliest to latest register (run 036)
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 387.4 to 494.2 ps
     - 292.8 to 374.3 ps
     - 238.0 to 308.6 ps
   * - ``ring_clk``
     - 313.4 to 382.9 ps
     - 239.3 to 288.0 ps
     - 195.6 to 234.3 ps

- Nothing in the column divides or gates a clock on the way out. No port
  carries a clock.

Resets
------

- ``rst_n`` resets the core (``clk``) logic and ``ring_rst_n`` the ring
  logic. Both are active low, assert asynchronously at any time and are
  released through synchronizers inside.
- Each must stay low for at least its minimum length: ``rst_n`` 80 ns (72
  ``clk`` and 16 ``ring_clk`` cycles), ``ring_rst_n`` 40 ns (8 ``ring_clk``
  and 36 ``clk`` cycles). Both clocks run throughout.
- No order is required between the two resets, or between the column's
  resets and the array's. Either can be applied alone, in mid-traffic.
- ``arr_tile_ready`` and ``net_req_ready`` go low two ``clk`` cycles after
  ``rst_n`` asserts, from the aligned reset, and rise synchronously to
  ``clk`` after the release. ``ring_in_ready`` is low while the ring logic is
  in reset, and commands to core registers are not taken during ``rst_n``.
- Bank contents survive ``rst_n`` and are not initialized by any reset.

Port timing
-----------

The column's constraints count each port delay from the column's own
register clock (``at_mean_arrival``). Outside the column, the chip may use:

.. list-table::
   :header-rows: 1

   * - ports
     - func, input and output delay
     - shift
   * - ``arr_``
     - 390 ps of each ``clk`` cycle
     - half of the 10 ns period
   * - ``net_``
     - 560 ps of each ``clk`` cycle
     - half of the 10 ns period
   * - ``ring_in_``, ``ring_out_``
     - 2.2 ns of each ``ring_clk`` cycle
     - half of the 10 ns period
   * - ``scan_in``, ``scan_out``
     - not used
     - half of the 10 ns period
   * - ``scan_en``
     - held at 0
     - held at 1; in the ``scan_en`` mode, half of the 10 ns period

Every minimum delay is 0, so the column holds every input and output for the
hold uncertainty of 8 ps past its register clock. The array's side of the
link must keep its own half of the cycle, as *Wastwater-MC interface*
describes for each port.

Array ports
-----------

Each tile has two load ports and one store port toward the array, with a ready
pair that gates the exchange of credits. The array must do the following.

- Hold ``arr_array_ready`` low while its own logic behind the port is in
  reset, and raise it when it can exchange credits.
- Keep a receive buffer of 4 words per load port.
- When the link comes up (both readys high), send 4 initial credits per load
  port, at most one per cycle, and from then one credit per word popped.
- Accept each load word once, in the order sent, whenever ``arr_ldX_valid``
  is high. There is no back-pressure other than the credits.
- Send a store word only while it holds a store credit, and count as credits
  only those the tile returns after the link came up. When either ready falls,
  drop every credit it holds, on the load and the store ports.
- Mark each store word with ``arr_st_index``: 1 for an index into a load
  engine, 0 for store data.

When the link drops, load words already sent and not yet popped are lost to
their stream, which continues with the next unsent word. A word stored while
the link is down is dropped. Software that needs those words restarts the
stream.

Network port
------------

The ``net_`` port is a 128-bit fill and drain port with a valid and ready
handshake on each direction. A transfer happens in a cycle where both are
high.

- A fill beat is written as two word writes to one tile, even word first,
  in consecutive cycles. A drain returns one beat on ``net_rsp``, in
  drain-request order.
- A fill beat that ``rst_n`` catches is written whole or not at all, also
  when the column and the target tile enter reset a cycle apart. This holds
  with ``scan_mode`` low. With ``scan_mode`` high a reset clears every
  register at its first edge, and the two words are not held together.
- The network may hold ``net_rsp_ready`` low. The column then stops
  accepting drain requests once its 4-beat response buffer is committed.
- ``net_req_ready`` stays low during ``rst_n`` and while ``NET_CTRL.enable``
  is 0. Fill and drain requests share the column's crossbar with the tiles'
  gathers, so their rate depends on the traffic.

Configuration ring
------------------

The ring command port runs on ``ring_clk`` with a valid and ready handshake.

- The column takes one command at a time. ``ring_in_ready`` falls when a
  command is taken and rises after its response.
- Each command gets exactly one response, a one-cycle pulse on
  ``ring_out_valid`` with its status and read data. The response cannot be
  stalled, so the chip must take it in that cycle.
- A command for a tile whose core is in reset is retried lap after lap and
  answered with status 1 after 64 laps, of the order of 3 us. Software can
  read ``RING_STATUS`` of a tile, which the ring node answers even during
  ``rst_n``, to see whether its core is out of reset.

Straps
------

The column has no strap pins. Each tile's ``tile_id`` is tied inside the
column to its index, which ``TILE_INFO`` reads back, and the column's ``ID``
register identifies the block.

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - pin
     - use
   * - ``scan_mode``
     - 1 in test, which bypasses the reset synchronizers, and 0 in functional
       mode
   * - ``scan_en``
     - 1 to shift, which also holds every bank idle, and 0 in functional
       mode and for capture
   * - ``scan_in[0]`` to ``[15]``, ``scan_out[0]`` to ``[15]``
     - chains on ``clk``
   * - ``scan_in[16]``, ``scan_out[16]``
     - chain on ``ring_clk``

Each chain runs through ``u_tile0`` to ``u_tile7`` in order, and then
through the column's own registers down the spine to its ``scan_out`` pin.
The scan inputs sit at the south end of the west edge. Each ``clk`` chain's
``scan_out`` pin sits on the west edge beside the chain's last register,
from 696.2 um (``scan_out[0]``) down to 226.6 um (``scan_out[15]``), and
``scan_out[16]`` at 47.1 um, beside the ring master (*Wastwater-MC
specification*, Floorplan). Each pin lies within 5.45 um of its chain's last
register's height, and the pins lie in the order of their chains' ends.
Within a tile and within the column, a chain visits the registers of one
clock leaf after the other.

The chains are stitched after placement, so the ``scan_out`` pins move
whenever the column is placed again. In release 1.8, 16 of the 17 pins
moved along the west edge, on M4 as before, and ``scan_out[8]`` kept its
height of release 1.7. The abstract was compared with release 1.6's, and its
outline, its obstructions and the other 1,986 pins are unchanged. The chip's
scan routing must take the new heights:

.. list-table:: ``scan_out`` pin heights above the column's south edge (um, run 036)
   :header-rows: 1

   * - pin
     - release 1.7
     - release 1.8
   * - ``scan_out[0]``
     - 698.1
     - 696.2
   * - ``scan_out[1]``
     - 688.9
     - 681.6
   * - ``scan_out[2]``
     - 674.1
     - 668.1
   * - ``scan_out[3]``
     - 644.9
     - 635.2
   * - ``scan_out[4]``
     - 582.2
     - 569.7
   * - ``scan_out[5]``
     - 582.3
     - 522.0
   * - ``scan_out[6]``
     - 569.7
     - 453.6
   * - ``scan_out[7]``
     - 482.9
     - 467.9
   * - ``scan_out[8]``
     - 453.7
     - 453.7
   * - ``scan_out[9]``
     - 434.0
     - 424.0
   * - ``scan_out[10]``
     - 368.7
     - 388.4
   * - ``scan_out[11]``
     - 348.7
     - 345.7
   * - ``scan_out[12]``
     - 341.1
     - 344.1
   * - ``scan_out[13]``
     - 335.7
     - 327.9
   * - ``scan_out[14]``
     - 279.9
     - 268.3
   * - ``scan_out[15]``
     - 217.2
     - 226.6
   * - ``scan_out[16]``
     - 45.5
     - 47.1

The end of chain 6 now lies below those of chains 7 and 8, so
``scan_out[6]`` sits 14.3 um below ``scan_out[7]`` and 0.1 um below
``scan_out[8]``, against the order of their indices.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - each tile
     - column's own
     - in all
   * - 0 to 12
     - ``clk``
     - 252 flops
     - 205 flops
     - 2,221 flops
   * - 13 to 15
     - ``clk``
     - 251 flops
     - 205 flops
     - 2,213 flops
   * - 16
     - ``ring_clk``
     - 119 flops
     - 246 flops
     - 1,198 flops

One scan load takes 2,221 shift cycles, set by chains 0 to 12, so 22.2 us at
100 MHz, where one ``clk`` chain of 35,584 flops took 356 us before release
1.3. Every chain stays on one clock, so no chain has a lockup latch. The
tester may shift both clocks from one source, as the shift simulation does.

The ASAP7 scan flop has only an inverted output, so the data inverts along
a chain, and a chain of an odd length inverts end to end (chains 0 to 15
here). The pattern tools must be given the chain order from the
routed netlist. In the RTL ``scan_out`` is tied to 0, because the chains are
stitched during layout. Shift runs at 100 MHz, and ``make scan-column``
shifts a pattern through all 17 chains of the routed netlist.

While ``scan_en`` is high, every bank holds its macro's chip enable and
write enable low, so no bank is read or written in shift and a scan load
leaves every bank's contents as they were. The first ``clk`` edge with
``scan_en`` low after a load is a capture edge like any other. It makes the
access that the loaded registers request, so it can write one word in each
bank, and a readback through the ports after a load depends on the loaded
state. To allow no later access, hold both resets low with ``scan_mode``
high before ``scan_en`` falls, so that every register clears on that edge.
A word survives a scan test only if the last load requests no write to its
bank. The banks are held by ``scan_en`` and not by ``scan_mode``, so the
capture edges still reach the macros and the logic that drives their pins
stays testable.

``scan_en`` may change half a 10 ns period after a ``clk`` edge, and must
be stable from then to the next edge. It is timed in a mode of its own,
with only ``scan_mode`` held, at the tile, at the column and flat over the
eight tiles (``make scan-en-timing``). Its paths reach every scan flop's
scan enable, every clock gate's test enable and the gates that hold the
banks. The smallest hold margin is at a ``clk`` register of the column.
The paths to ``ring_clk`` registers hold only if the tester runs both
clocks from one source or changes ``scan_en`` while ``ring_clk`` is
stopped.

.. list-table:: ``scan_en`` slack, worst of every path from the pin (ps, run 036)
   :header-rows: 1

   * - level
     - setup SS
     - setup FF
     - hold SS
     - hold FF
   * - tile
     - +3,032.2
     - +3,155.1
     - +130.5
     - +105.2
   * - column, tiles as views
     - +3,700.1
     - +4,089.8
     - +100.2
     - +70.3
   * - flat, eight tiles
     - +3,699.8
     - +4,089.0
     - +100.2
     - +70.3

Hand-off views
--------------

``make handoff`` writes the views of the tile and of the column from the
final databases and GDS of the last ``make signoff`` run. It does not rebuild
the layouts. The views go under ``build/handoff/``, one folder per level, and
``build/handoff/manifest.txt`` lists every file with its size and SHA-256,
after the commit that they were built from.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - file
     - contents
   * - ``column/column.gds``, ``tile/tile.gds``
     - the layouts; the column's holds the eight tiles and the kit's cells
   * - ``column/column.lef``, ``tile/tile.lef``
     - the abstracts: outline, signal pins on the edges, ``VDD`` and ``VSS``
       pins on M9 (column) and M6 (tile). The column is obstructed on M1 to
       M9 over its whole outline. The tile is obstructed on M1 to M6,
       except M6 over a band 36 um wide along its west edge, which the
       column uses
   * - ``column/column_slow.lib``, ``_typical.lib``, ``_fast.lib``, and the
       same for ``tile``
     - one timing view per corner: SS (0.63 V, 100 C), TT (0.70 V, 25 C),
       FF (0.77 V, 0 C), each written in a session of its own, without port
       drivers. The column's view reads the tile's view of the same corner
   * - ``column/column_scan_en_slow.lib``, ``_typical.lib``,
       ``_fast.lib``, and the same for ``tile``
     - the same views in the ``scan_en`` mode, in which ``scan_en`` has setup
       and hold arcs to ``clk`` and ``ring_clk``. The column's view reads the
       tile's ``scan_en`` view of the same corner
   * - ``column/column.v``, ``tile/tile.v``
     - the routed netlists; the column's instantiates ``tile`` eight times
   * - ``column/column.spef``, ``tile/tile.spef``
     - the extracted parasitics. The kit's extraction rules hold one model,
       so one file per level serves all three corners. For flat timing the
       tile's file is read once for each instance
   * - ``column/constraints/``, ``tile/constraints/``
     - the constraints of each mode (``*_func.sdc``, ``*_shift.sdc``,
       ``*_scan_en.sdc``) and
       the files that they source, with both revisions of the tile's port
       budgets (``tile_budget_rev1.sdc``, ``tile_budget_rev2.sdc`` and their
       shift pairs); revision 2 is in force

The constraint files source the sign-off command's SDC procedures
(``at_mean_arrival``), which the chip's timer must also load. Four output
minima of the tile's revision 2 (``arr_``, ``gather_``, ``fill_`` and
``ring_out_``) have one value for SS and another for FF. A session that
times the tile at SS must set the Tcl variable ``budget_corner`` to
``slow`` before it reads the tile's constraints, or run with
``SIGNOFF_ROLE`` set to ``slow`` as the sign-off does. Every other session
gets the FF values, so SS and FF must be timed in sessions of their own. A
session that holds both corners applies the FF minima at SS too, which is
what the tile's own flow does. The timer's own
SDC writer is not used, because it drops the ``set_timing_derate`` lines.
Before the hand-off is written, every port arc of the views of both levels
is checked against that level's own timing within 5 ps (2,184 arcs a corner
for the tile, 7,988 for the column, worst 1.20 ps). The ``scan_en`` views
are checked the same way against the ``scan_en`` mode's own timing (2,188
and 7,964 arcs). Their worst arcs, 4.45 ps at the tile's ``fill_req_valid``
and 4.13 ps at the column's ``ring_in_valid``, both at SS, are hold checks
that the views set higher than the level's own timing, on the safe side.

A chip timer reads the functional views (``tile_slow.lib``) in the
functional and shift modes, where ``scan_en`` is held by case analysis, as
the column's own sign-off does. In a mode that times ``scan_en`` it reads
the ``scan_en`` views (``tile_scan_en_slow.lib``) with the constraints of
``*_scan_en.sdc``, which hold ``scan_mode`` at 1, run both clocks at 10 ns
and give ``scan_en`` its input delay on ``clk``. Both views of a level name
the same cell, so a session reads the views of one mode only.

The ``scan_en`` views' arcs to ``ring_clk`` rest on the same assumption as
the column's own timing, that both test clocks come from one source and in
phase, so that ``scan_en``, launched on ``clk``, is timed against
``ring_clk`` as a synchronous clock. The smallest ``scan_en`` hold at a
``ring_clk`` register, +98.6 ps at FF at
``u_control.u_master.frame_valid``, holds only under it. A tester that
runs the two clocks from different sources must change ``scan_en`` while
``ring_clk`` is stopped. The smallest ``scan_en`` hold of all, +70.3 ps at
FF at the ``clk`` register ``u_control.u_regs.scratch[17]``, does not rest
on it. In release 1.6 the smallest was +19.0 ps at FF, at the ``ring_clk``
register ``u_control.u_master.ring_out_valid``.

What the views rest on
----------------------

- The SRAM has a typical view only (0.7 V, 25 C). Its delays are derated by
  10% either way at every corner, so every path through a bank, and the
  tiles' views that contain such paths, are estimates.
- The kit has no drawing of the SRAM. DRC and LVS of both levels see the
  SRAM as its LEF pins, so its inside is not checked.
- Each timing view leaves out path exceptions given with ``-through`` or
  ``-to``. In the tile these are the clock-domain crossings inside it,
  which reach no port.

Known limits
------------

- Tile utilization is 55.82% against the 56% of the requirements, 17.5 um2
  under the outline frozen at 56.0%, after the order queue of the gather
  port lost its write enables (run 031), the banks' hold in scan shift
  added twelve cells (run 033) and the fill pair's hold through reset added
  three (run 036). The hold of the gated registers that
  capture ``fill_req``, ``gather_rsp`` and ``arr_st`` is paid by their port
  buffers, which became hold cells in run 029.
- The column's flow repairs its legs against the tile's views, not against
  the tile's port budgets. It brings each tile's reference registers
  nearest 10 ps ahead of the column's registers at SS, by one clock buffer
  or two alike in front of the tile's ``clk`` pin, and repairs hold to
  10 ps, because flat timing read the tiles' inputs up to 5 ps short of
  their views (run 034). The budgets are therefore checked by flat timing
  against revision 2 in every ``make signoff``. In run 036 it left 0 rows
  over in the functional, shift and ``scan_en`` modes at SS and FF, and the
  smallest margin was 4.2 ps, at ``gather_rsp_data`` hold at FF.
- The tile's own flow holds SS and FF in one session and so repairs SS hold
  against the FF minima of revision 2. The tile meets the SS minima by its
  slower cells at SS, which its sign-off and flat timing check.
- The sign-off's timer takes the reference register of an output's budget
  at its late arrival for setup and its early arrival for hold, so it reads
  every output's slack of both levels too high by up to that register's
  spread between early and late arrival (62.3 ps at SS in the column, run
  025). Flat timing takes the reference as a capture clock, and its figures
  are the ones to use for the outputs. The chip's timer should read the
  reference the same way.
- Flat setup slack in ``func`` is +73.1 ps and flat hold at FF +5.0 ps.
  The tile's own hold at FF is +2.2 ps, at ``arr_st_data[63]``, an input
  whose port buffer is a hold cell.
- The power figures rest on the SRAM's Liberty, which charges every clock
  edge whether or not the bank is enabled (about 2.4 mW a bank at 900 MHz),
  and on the 3 mW a bank that the IR drop target assumes. Idle power is
  therefore close to functional power, and neither is a measurement of the
  banks.
- A remote gather gives one load port at most ``LOAD_FIFO_DEPTH``/13 words
  per cycle (0.92 at 12 entries), a tile's gather port at most one request
  per cycle, and a fill port one access per cycle, so indirect loads slow
  down where many tiles read one tile.
- The network port moves at most one beat every two cycles, because each beat
  is two word accesses through one crossbar input. Drains alone move at most
  one beat every three cycles, limited by the 4-beat response buffer.
- The ring takes one command at a time.
- The column's locked limits carry no power entry for the tiles, so the
  column's drop check takes each tile's power from the tile's own run.
