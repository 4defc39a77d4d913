012: column spine width, crossbar placement and clock layers
============================================================

Run 010 left the column's global route with 20,672 tracks of overflow. The
congestion report was read by region and the global route's guides net by
net, and the floorplans below were tried from the placed column of commit
135907d, each routed globally without its clock trees. Every figure here is
from estimated or globally routed wires, and rests on the signed-off tile's
views.

Cause
-----

Most of the overflow was horizontal demand over tiles 3 and 4 (17,745 of
21,991 tracks), where the column has no horizontal layer, and the rest was
vertical demand in the spine beside them. The guides showed why: the spine's
vertical tracks beside tiles 3 and 4 were full, so the global router ran
wires up M7 just inside the tiles' west edge and jogged them over the tiles
on M6. The nets that did so were mostly the crossbar's own logic (1,673
nets of flattened response selects and arbiters, 283 more behind
repeaters), which sat in the spine next to the tiles' lanes.

The crossbar region of run 004 never held anything. The floorplan added the
crossbar's cells to the region itself rather than to a group of it, and the
placer reported no region. Held as a group, it made things worse.

.. list-table::
   :header-rows: 1

   * - floorplan (placed, no trees)
     - overflow (tracks)
     - WNS at global route (ps)
   * - spine 11.52 um, as run 010
     - 21,991
     - -22.9
   * - 11.52 um, crossbar held to its channel and 120 um of spine
     - 53,223
     - -374.9
   * - 11.52 um, crossbar held to the channels 2-3, 3-4 and 4-5
     - 66,795
     - -103.1
   * - 11.52 um, placement density 0.45
     - 23,595
     - -192.3
   * - spine 14.40 um
     - 1,271
     - -3.1
   * - spine 15.55 um
     - 21
     - -3.6
   * - spine 17.28 um
     - 2
     - +28.1
   * - spine 23.04 um
     - 0
     - +205.4

Fix
---

- The spine is 23.04 um wide (40 steps of the 0.576 um grid). The first
  width tried was 17.28 um, the narrowest that left single tracks of overflow
  once the clock trees were in, but its global route still had 8% of the
  die asking for more than the detailed router can fill (up to 137% beside
  tiles 3 and 4, by the global router's warning), and after twelve minutes
  and six iterations the detailed router had 10,315 violations left, 96% of
  them shorts and spacing in the spine between 400 and 550 um. At 23.04 um
  the global route of the placement had no such area. The channels between
  tiles stay 11.52 um. The die is 123.3 x 921.6 um, against 114 x 922 um
  in the plan. The west spine is wider than the 12 um that the project's
  checks hold every top channel to, so this is listed in
  ``signoff/pending`` as a miss.
- The crossbar region is gone, and the placer puts the crossbar around the
  channel between tiles 3 and 4 on its own.
- Column clock nets route on M5 to M7. On all layers, the global route read
  the trunk to a tile's ``clk`` pin 200 ps later than the tree's estimate.
- The column's route stage gives the global route 100 rounds, which leave
  one gcell over at a tile pin on the tile's edge (the detailed router
  reaches it), and repairs slew, setup and hold on the global route.
- The layout tool's cures for wires over hardened blocks are turned off by
  a hook in ``tools/hooks``. With them, repair on the global route added
  16,309 buffers on 11,172 nets that cross the tiles on M7, which no limit
  of the sign-off asks for. Without them it added 97.

Not done here: a spine between 17.28 and 23.04 um was not tried, and the
crossbar was not rearranged in the RTL.
