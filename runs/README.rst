Runs
====

Every run that reached a stage worth recording is listed here, newest last.
Slack, TNS and hold are in ps at the SS corner with 5% OCV and the required
uncertainty, from estimated parasitics and ideal clocks, so they are
estimates until the clock tree is built and the level is routed. The SRAM
has a typical view only. Overflow is the placer's final density overflow.
No run has been routed yet, so no DRC count exists.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
   * - `001 <001-tile-threshold-mix.rst>`_ RVT mix
     - tile
     - global placement
     - +37.5
     - 0
     - +6.3
     - 0.10
     - not routed
     - die 92.7 x 102.0 um, cells and macros 5,122 um2
   * - `001 <001-tile-threshold-mix.rst>`_ LVT default
     - tile
     - global placement
     - +162.7
     - 0
     - +5.1
     - 0.10
     - not routed
     - die 92.7 x 102.0 um
   * - `002 <002-load-fifo-depth.rst>`_
     - tile
     - synthesis at four depths
     - see record
     -
     -
     -
     -
     -
   * - 003 port buffers, pin-side halo
     - tile
     - global placement
     - +260.2
     - 0
     - +1.2
     - 0.10
     - not routed
     - die 92.7 x 102.0 um, 13,023 cells of 2,322 um2
   * - `004 <004-column-crossbar-region.rst>`_ first
     - column
     - global placement
     - -1168.6
     - -19,592
     - +15.1
     - 0.10
     - not routed
     - die 108.3 x 907.8 um
   * - `004 <004-column-crossbar-region.rst>`_ crossbar region
     - column
     - global placement (check failed)
     - -1182.7
     - -2,100
     - +25.8
     - 0.10
     - not routed
     - die 108.3 x 907.8 um, 22,893 cells of 3,281 um2

Pictures of the latest placements are ``tile_place.png`` and
``column_place.png``, with supply wires and nets hidden.
