016: the west spine at 11.52 um
===============================

The outline frozen at RTL freeze allows the column at most 112.224 um of
width, a 12 um spine beside the 96.192 um tile and the 4.032 um east strip.
Run 012 had widened the spine to 23.04 um. This run went back to the
11.52 um spine (20 steps of the 0.576 um grid) and tried the arrangements
below, each judged at the global route of its placement with the router's
own measure of what detailed routing can fill. The experiments ran from the
synthesized column of commit ba808de, four threads a run, on the routed
tile's timing view of run 013. Attempts B1 to B5 read a copy of the tile's abstract whose M6 cover
was cut as a tile with a west band would have it, before such a tile was
built. Each line of the congestion maps is a gcell edge over its capacity,
horizontal in red and vertical in blue, drawn by ``scripts/congestion_map.py``
from the router's congestion report.

Where the overflow was
----------------------

At 11.52 um with the crossbar placed freely (A0), 22,026 gcell edges were
short of tracks. The map (``016-a0-congestion.png``) shows the overflow as
horizontal demand over tiles 2 to 5, within 24 um of their west edge, and
only 517 tracks of vertical overflow in the spine itself. The router sends
lanes up M7 over the tiles, where the column has vertical tracks to spare,
but a tile blocks M1 to M6 over its whole outline, so a lane can reach M7
over a tile only from a channel. The horizontal hops that it needs beside
the spine have no track.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 8 40 22 15 15

   * - run
     - arrangement
     - gcell edges short, worst area
     - tracks over 115%
     - WNS at global route
   * - A0
     - crossbar placed freely, rows in the east strip
     - 22,026, 568%
     - 87,878
     - -146.0 ps
   * - A1
     - the crossbar's 8,367 cells (1,359 um2) held to the channels 2-3, 3-4
       and 4-5
     - 52,813, 824%
     - 157,730
     - -218.0 ps
   * - A2
     - A1, and a repeater on every lane of tiles 0, 1, 6 and 7, held in the
       channel next to its tile at a band of x of its own, so that the lane
       runs straight on M7 over the tiles
     - 53,339, 981%
     - 157,343
     - -304.6 ps
   * - A3
     - the crossbar split by tile: each tile's input buffer, arbiter, fill
       request registers, response station and response select held in the
       spine beside it (6,050 cells), shared gates free
     - 122,382, 2925%
     - 367,991
     - -735.3 ps
   * - B1
     - the tile leaves M6 free over a band of 18.5 um along its west edge,
       outside the corridor of its west pins
     - 1,046, 179%
     - 39,576
     - -92.7 ps
   * - B2
     - band 24 um
     - 113, 178%
     - 29,231
     - -83.5 ps
   * - B3
     - band 36 um, 100 rounds as in the route stage
     - 0, 150%
     - 6,453
     - -81.8 ps
   * - B4
     - band 24 um, and no column M7 straps over it
     - 248, 186%
     - 17,321
     - -47.0 ps
   * - B5
     - band 36 um on M6 and 18.5 um on M5
     - 0, 150%
     - 6,679
     - -126.8 ps
   * - B6
     - A3 on the bands of B5
     - 15,115, 340%
     - 108,995
     - -538.1 ps

- A1 and A2 moved the overflow to the mouths of the three channels. Every
  lane had to turn east into one of them, and a channel is 11.52 um tall, so
  it has about 400 horizontal tracks on M4 and M6 for some 1,300 lanes.
- A3 puts a full-height bus into the spine: the eight response stations feed
  all nine response selects (512 wires), and the nine heads feed all eight
  arbiters. That is about 780 wires at every height against about 650
  vertical tracks, and worse, each slice taps the whole bus.
- B1 to B3 give the lanes what A0's map asked for. Over the west banks the
  tile has no logic and uses M6 only to cross them (1,149 um of its
  21,559 um of M6 wire lay in the first 24 um outside the pin corridor). With
  M6 free there, the column hops from the spine onto M7 over the tile at any
  height. The last overflow sat at the east edge of each band, so the band
  grew to 36 um, where the tile gives up 1,752 um more of M6 over its west
  logic.
- B4 keeps the band at 24 um and takes the column's M7 straps off it. It
  was worse than B3, and it would take six of the seventeen strap pairs that
  feed each tile's M6 grid, with the column's drop at 0.93% of its 1%.
- B5 adds M5 over the banks and changed nothing that matters, so the tile
  keeps its M5.

Detailed routing
----------------

The router's measure still had 6,453 tracks over 115% in B3, and detailed
routing confirmed it. On a tile built with a 24 um band the column's
detailed route stopped at 84,630 violations, and on B3 it rose from 76,040
to 210,546 in two iterations, most of them shorts on M7 in the spine and the
band beside ``u_tile4``. With every layer's capacity cut by 15% in the global
route (B3b), the lanes spread over the band and detailed routing fell from
17,785 to 644 violations in seven iterations, with setup at +35.0 ps and
hold at +7.0 ps. The 644 lay in the spine beside ``u_tile4``'s west pins,
where the router reported more nets than tracks in its three worst windows,
with counts of 24, 22 and 20, at (10.1, 508.6), (3.0, 521.4) and (1.6,
527.2) um (``tools/logs/016-column-spine-12um.txt``).

Two last steps decided it, both on a tile built with the band:

- Holding the spine beside each tile's west pins to 30% cell density
  pushed the crossbar to the ends of those stretches, and detailed routing
  ended at 87,479 violations, most of them at the stretches' ends. That was
  taken out again.
- The band had kept a corridor for the tile's west pins, 1 um beyond the
  outer pins, where the tile kept its M6. The pins are on M4, and the tile
  routes them to its logic on M4 and below, so the band now runs along the
  whole west edge. A lane then drops from M7 to the height of its pin over
  the band, and the spine beside the pins carries only the last hop. The
  tile still routed with no violation (setup +227.4 ps, hold +6.0 ps in the
  flow), and the column's detailed route fell from 7,644 violations to none
  in five iterations, with setup at +78.3 ps and hold at +7.5 ps.

.. list-table:: Column, before and after
   :header-rows: 1

   * - figure
     - run 013
     - this run
   * - die
     - 123.264 x 921.600 um, 113,600 um2
     - 111.744 x 921.600 um, 102,983 um2
   * - west spine
     - 23.04 um
     - 11.52 um
   * - global route, tracks over 115%
     - none
     - 3,898, up to 136% beside ``u_tile4``
   * - detailed route
     - 0 violations
     - 0 violations
   * - setup, hold in the route stage
     - +155.9 ps, +7.0 ps (sign-off)
     - +78.3 ps, +7.5 ps
   * - array port buffers from their tile pin
     - 48.4 um mean
     - 0.2 um mean

Fix
---

- The tile keeps M6 off a band 36 um wide along its whole west edge, over
  its west banks and the first 18 um of its logic. The band is a routing
  obstruction made after the power grid, and the tile's abstract has its M6
  cover cut back to it (``flow/tile/band_cover.tcl``). The tile's M6 power
  straps cross the band and stay in the abstract as pins.
- The spine is 11.52 um and the die 111.744 x 921.600 um, inside the
  frozen outline.
- The column's global route cuts every layer's capacity by 15%, so the
  lanes spread over the band before detailed routing.
- Rows of the east strip are kept, so the array port buffers sit beside
  the tiles' pins (mean distance 0.2 um, against 48.4 um in run 013).

Pictures: ``016-a0-congestion.png``, ``016-a1-congestion.png``,
``016-a3-congestion.png`` and ``016-b2-congestion.png`` are the maps of A0,
A1, A3 and B2. B3 and the final column had no gcell edge over.

Not done here: a change of the crossbar's RTL or pipeline, and the column's
sign-off on this layout, which follows in run 018 with the tile of budget
revision 2.
