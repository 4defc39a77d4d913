010: column clock trees and global route
========================================

The column is placed again around the routed tile's abstract and views, given
its clock trees and port buffers (``make cts-column``) and routed globally
(``make groute-column``), at commit 1041cb1 with uncommitted flow changes.
The global route overflows and misses setup, so the column is not routed in
detail. Every figure here rests on the tile's views and on estimated or
globally routed wires.

Placement
---------

The ring master's ready is now gated by the aligned ring reset (commit
1041cb1). Placement then stopped at -1,401.7 ps on one path, from
``ring_rst_n`` through the synchronizer's scan bypass to ``ring_in_ready``,
under the reset ports' bound of one core period and the ring port's output
delay of 2.2 ns::

  ring_rst_n (in)
  _13499_/Y (OA222x2_ASAP7_75t_SL)
  _13501_/Y (AND2x4_ASAP7_75t_SL)
  ring_in_ready (out)            -1401.71   slack (VIOLATED)

The path runs through the same redundant term as the tile's crossing item in
run 009, which no reset edge passes while ``scan_mode`` is 0.
``constraints/column_func.sdc`` now has a false path from ``ring_rst_n`` to
``ring_in_ready`` with that reason. The path from the aligned reset register
stays timed. Placement then ends at +74.1 ps.

Trees
-----

The tree builder takes each tile's ``clk`` and ``ring_clk`` pins as sinks
with the insertion delay of the tile's view, so the trunk reaches a tile pin earlier than the column's own
registers by about that delay. Setup and hold are repaired at SS and FF,
with the tile's fast view for hold. ``flow/column/cts.tcl`` then buffers
every port that has no buffer of its own (``net_rsp_ready``, whose buffer
timing repair had taken out, and ``scan_en`` and ``scan_mode``, which are
held by case analysis in func, so placement does not buffer them). An output
buffer drives the port alone, because the net behind it may also feed logic
inside, as the last flop of scan chain 1 does. The scan stitch builds the
column's ``scan_out`` buffers the same way.

.. list-table::
   :header-rows: 1

   * - at SS, placement wires
     - ``clk``
     - ``ring_clk``
   * - buffers
     - 189
     - 35
   * - arrival at the tile pins (ps)
     - 228.5 to 240.3
     - 245.8 to 252.9
   * - the tile's own insertion, from its slow view (ps)
     - 153 to 198
     - 53 to 102
   * - latest column register (ps)
     - 412.7
     - 325.3

A tile's ``clk`` registers are therefore clocked at about 382 to 438 ps,
against up to 413 ps for the column's, and its ``ring_clk`` registers at 299
to 355 ps against 325 ps, which is as close as the views' spread allows.
After repair the tree stage reads +98.6 ps of setup and +7.0 ps of hold.

Global route
------------

Global routing on M2 to M7 ends with 20,672 tracks of overflow and 12.5% of
the die over what detailed routing can fill. The router's totals show a
demand of 22.90% of the tracks, with at most 13 tracks over on a horizontal
gcell edge and 3 on a vertical one, and its tightest area, from (11.4,
508.4) to (13.7, 510.7) um, asks for 871% of what detailed routing can fill
(``tools/logs/010-column-clock-tree.txt``). The stage read::

  global route: worst setup slack -267.3 ps, total negative slack -17315.3 ps,
  worst hold slack -64.9 ps

Sorted by place, about two thirds of the overflow is horizontal over the
tiles within 30 um of the spine, beside tiles 3 and 4 (y 400 to 550 um),
where the column has only vertical M7. Most of the rest lies in the gcells
at the tiles' west edge, where the 230 ``gather_`` and ``fill_`` pins sit
in a band about 22 um tall on M4 at every second track, and in the spine
itself (about 3,100 vertical). The crossbar's lanes cannot all turn into
their pins in the spine, and the router spills them over the tiles. The
worst setup paths are the crossbar's legs to ``u_tile7``'s ``fill_req``
pins (-267 ps) and from ``u_tile0``'s ``gather_rsp`` pins (-201 ps), on
detoured wires.

Pins spread along the edge
--------------------------

As a trial, the 228 west pins of a copy of the tile's abstract were spread
from 6 to 97 um up the edge at 0.40 um, still on M4, and the column was
placed, given its trees and routed globally from it in a scratch folder. The
tile itself was not changed. Both rows below come from the tree stage as it
stood before the port buffers moved behind timing repair, so they differ a
little from the figures above.

.. list-table::
   :header-rows: 1

   * - west pins
     - overflow (tracks)
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
   * - in a 22 um band
     - 22,009
     - -314.2
     - -11,661.4
     - -95.6
   * - spread over 91 um
     - 17,326
     - -256.6
     - -8,900.0
     - -45.4

The spread takes a fifth off the overflow, and the tightest gcell still
sits at a tile's west edge beside the crossbar (631%). Pins alone will not
clear it.

What follows
------------

- Spread each tile's west pins along the whole edge and over M4 and M6, so
  that the lanes turn into them over about 100 um instead of 22.
- Recount the spine's free horizontal tracks beside the crossbar channel
  net of straps, and widen the crossbar's region along the spine if the
  pins alone do not clear the overflow.
- Detailed route, extraction and the column's sign-off wait for a global
  route without overflow.
