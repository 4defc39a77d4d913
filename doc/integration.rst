Wastwater-MC integration notes
==============================

The column is a hard block for ASAP7, one beside each quadrant of the PE
array. Its array ports leave the east edge in tile order, and the network,
clock and ring ports sit on the west edge. It runs ``clk`` at 900 MHz and
``ring_clk`` at 200 MHz on one supply. This note lists what the column needs
from the chip around it. The pins, protocols and registers are specified in
*Wastwater-MC interface*, and the design in *Wastwater-MC specification*.

Outline and pins
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - outline
     - 123.264 x 921.600 um, fixed at RTL freeze, about 1:7.5, tall side
       north to south
   * - east edge
     - ``arr_`` pins of ``u_tile0`` (south) to ``u_tile7`` (north), each
       tile's group level with that tile
   * - west edge, middle
     - ``net_``, ``clk``, ``ring_clk``
   * - west edge, south end
     - ``ring_in_``, ``ring_out_``, ``scan_``
   * - west edge
     - ``rst_n``, ``ring_rst_n``
   * - signal layers inside
     - M2 to M7, all obstructed in the abstract
   * - supply
     - ``VDD`` and ``VSS`` straps on M9, over the whole outline

Clocks
------

- ``clk`` (1.111 ns) and ``ring_clk`` (5.0 ns) are asynchronous to each
  other. In scan shift both run at 10 ns.
- Both clocks must run during either reset, because each reset is released
  through synchronizers and clears registers synchronously.
- The column's ``clk`` insertion delay, from its pin to every register of
  the column and its tiles, is 364 to 436 ps at SS, 275 to 328 ps at TT and
  224 to 268 ps at FF (run 013); the column has no timing views of its own
  yet. The 390 ps that the array side may use at an ``arr_`` port includes
  any skew between the column's ``clk`` pin and the array's port registers,
  so the chip's clock tree must balance the two.
- Nothing in the column divides or gates a clock on the way out. No port
  carries a clock.

Resets
------

- ``rst_n`` resets the core (``clk``) logic and ``ring_rst_n`` the ring
  logic. Both are active low, may assert and release at any time, and are
  synchronized inside. Each must stay low for at least the minimum length in
  *Wastwater-MC interface*, section Resets.
- No order is required between the two resets, or between the column's
  resets and the array's. Either can be applied alone, in mid-traffic.
- ``arr_tile_ready`` and ``net_req_ready`` fall asynchronously when
  ``rst_n`` asserts, and rise synchronously to ``clk`` after the release.
  Logic in the array or the network that samples them must accept a fall at
  any time.
- ``ring_in_ready`` stays low during ``ring_rst_n``, and commands to core
  registers are not taken during ``rst_n``.
- Bank contents survive ``rst_n`` and are not initialized by any reset.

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
- Meet the column's port delays: the array side may use 390 ps of each
  ``clk`` cycle at an ``arr_`` input or output of the column.

When the link drops, load words already sent and not yet popped are lost to
their stream, which continues with the next unsent word. A word stored while
the link is down is dropped. Software that needs those words restarts the
stream.

Network port
------------

The ``net_`` port is a 128-bit fill and drain port with a valid and ready
handshake on each direction. A transfer happens in a cycle where both are
high.

- A fill beat is written as two word writes to one tile, even word first. A
  drain returns one beat on ``net_rsp``, in drain-request order.
- The network may hold ``net_rsp_ready`` low. The column then stops
  accepting drain requests once its 4-beat response buffer is committed.
- ``net_req_ready`` stays low during ``rst_n`` and while ``NET_CTRL.enable``
  is 0. Fill and drain requests share the column's crossbar with the tiles'
  gathers, so their rate depends on the traffic.
- The network side may use 560 ps of each cycle at a ``net_`` input or
  output.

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
- The ring side may use 2.2 ns of each ``ring_clk`` cycle at a ``ring_in_``
  or ``ring_out_`` port.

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
     - 1 to shift, 0 in functional mode
   * - ``scan_in[0]``, ``scan_out[0]``
     - chain on ``clk``
   * - ``scan_in[1]``, ``scan_out[1]``
     - chain on ``ring_clk``

Each chain runs through ``u_tile0`` to ``u_tile7`` and then the column's own
registers. The ASAP7 scan flop has only an inverted output, so the data
inverts along a chain, and the pattern tools must be given the chain order
from the routed netlist. In the RTL ``scan_out`` is tied to 0, because the
chains are stitched during layout. Shift runs at 100 MHz.

Power
-----

The column has one supply, ``VDD`` with ``VSS``, and no power domains or
switches. Its pins are the M9 straps, which run north to south over the whole
outline. The chip's grid should feed them along the full height, because the
column's share of the static drop (1.0% of the supply) is judged from those
pins. The tiles' share (2.0%) adds below it, and the chip's own drop above M9
is outside both. The 32 SRAMs alone draw 96 mW at full activity, and the total
is the power figure of the column's sign-off.

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - view
     - contents
   * - GDS
     - the column with the eight tiles and SRAMs merged
   * - LEF
     - the abstract: outline, signal pins on the edges, ``VDD`` and ``VSS``
       pins on M9, obstructions on M1 to M7
   * - Liberty
     - one timing view per corner (SS at 0.63 V and 100 C, TT, FF at
       0.77 V)
   * - netlist
     - the routed Verilog netlist of the column and of the tile
   * - SPEF
     - parasitics of the column and of the tile, per corner
   * - SDC
     - the column's constraints for ``func`` and ``shift``

``make handoff`` builds every view from a clean checkout and collects them
under ``build/handoff/``, one folder per level. Each corner's timing view is
written with only that corner loaded, so the fast view carries the fast
clock-to-output, and without a driving cell on the clock port. The tile's
views are delivered with the column's, so that the chip can time the column
flat.

Known limits
------------

- The SRAM has a typical view only (0.7 V, 25 C). Timing through the banks at
  SS and FF, and the tiles' abstract timing that contains it, are estimates
  with a 10% derate.
- The outline and every figure in this note rest on planning cell counts until
  the first synthesis. Nothing here has been measured on a layout yet.
- A remote gather gives one load port at most ``LOAD_FIFO_DEPTH``/13 words
  per cycle (0.62 at 8 entries), a tile's gather port at most one request per cycle, and a
  fill port one access per cycle, so indirect loads slow down where many
  tiles read one tile.
- The network port moves at most one beat every two cycles, because each beat
  is two word accesses through one crossbar input.
- The ring takes one command at a time.
- The column's locked limits carry no power entry for the tiles, so the
  column's drop check depends on the tiles' own power runs.
