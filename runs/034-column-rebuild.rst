034: the column built again on release 1.6's tile
=================================================

Release 1.6 kept release 1.5's column. This run built the column from its
own flow on release 1.6's tile (from commit 0a49693, with each change below
in turn), eight threads a build, and judged every build through route and
flat timing over the eight contexts on the flow's own extraction. Release
1.5's column is the rebuilt base of commit fb42a64.

Cause
-----

The unchanged flow on release 1.6's tile put 2,007 hold buffers into the
tree stage and 2,432 into the final layout (209.8 um2), against 1,796 and
1,819 in release 1.5. Of the tree stage's buffers, 1,249 fed a tile's
``arr_st_data`` pins and 492 fed column registers behind the ``net_req`` and
ring ports. Each of these ends sees only a port buffer between the port and
its load. At FF the column's registers are clocked at 294.5 ps and a tile's
``clk`` pin at 243.8 ps, and the view asks for 75.2 ps of hold behind that
pin, so the data missed by some 22 ps::

  clkbuf_tile_u_tile3/Y (BUFx6f_ASAP7_75t_L)   12.93  242.70
  u_tile3/clk (tile)                            1.14  243.84
  library hold time                            75.17  327.01
  input132/Y (BUFx2_ASAP7_75t_L)               10.67  306.22   before the three hold buffers

The tiles' clock buffers made this worse. The rule of 1.5 brought a tile's
reference register to 10 ps ahead of the column's registers wherever it
led by more than 14 ps, which delays the tile's ``clk`` pin by a buffer
(13 ps at FF) and takes that from every input's hold. The same build left
seven budget rows of revision 2 over, and ``u_tile1`` could not be brought
under 28.9 ps by one buffer.

Fixes
-----

- The buffer that alone drives a port or a tile input becomes a hold cell
  where the end misses hold, as the tile's port step does (664 to 735 ports
  a build, 5 to 19 um2). A swap may not take a port's setup below 100 ps.
- The tiles' clocks. Without their buffers the tiles led by 31 to 48 ps at
  SS, and 13 output rows went over their hold budgets. The outputs' budgets
  bound the lead from above and the inputs' hold requirement from below,
  and with the current view the two do not meet: the array inputs would need
  a lead of some 90 ps at FF. So the inputs take hold cells, and each tile
  is brought nearest the 10 ps aim by one buffer or two alike.
- Hold is repaired to 10 ps in the column. With 5 ps the flow's own timing
  read +4.6 ps at ``u_tile3/arr_st_valid`` at FF where flat timing read
  -0.4 ps.
- Leaves of 36 um, as in the tile.

Placement
---------

The placed registers by unit (``column_units.png``) show the crossbar in
the channels above ``u_tile2`` to ``u_tile5`` and in the spine beside them,
``u_control``'s node, registers and crossing in the channel above
``u_tile1``, and the network port's response slots over the channels above
``u_tile3`` to ``u_tile5``, with about 40 of them in the east strip. Three
regions were tried, each from the data flow of its unit, and none was kept.

- ``u_control`` held to the spine's south end, beside the ring ports. Its
  registers left the channel, and ``ring_clk``'s tree fell from 100 to 92
  buffers, but ``clk``'s grew from 327 to 375 because the core-side
  registers moved away from the root, and the ring hop from ``u_tile7``'s
  ``scan_out[16]`` to the column's first ``ring_clk`` scan flop grew to
  843.6 ps against its budget of 800 ps.
- Each tile's fill response stations held to the spine beside that tile.
  Every response select then gathers from all eight rows, and placement
  read -1,760 ps on ``u_crossbar.g_response[8].u_select.rsp_data[20]``.
- The network port's registers held to the spine between the middles of
  ``u_tile3`` and ``u_tile5`` and to the west halves of the two channels
  there. The trees fell to 358 buffers, but the global router's estimate
  of the worst 1% of the die rose from 1.5 to 3.6 times its capacity and
  detailed routing ended with 96,497 violations, as the crossbar region of
  run 012 did.

Results
-------

.. list-table:: The column on release 1.6's tile, routed, flat timing on the flow's extraction
   :header-rows: 1

   * - build
     - tree buffers (clk, ring_clk, tiles)
     - hold buffers, tree stage and final
     - budget rows over, func
     - flat setup, hold at FF (ps)
   * - release 1.5's column (run 033)
     - 399 (306, 82, 8)
     - 1,796 and 1,819 (159.1 um2)
     - 0
     - +49.8, +5.0
   * - unchanged flow
     - 439 (327, 100, 8)
     - 2,007 and 2,432 (209.8 um2)
     - 7
     - +17.3, +5.0
   * - hold cells, no tile clock buffers
     - 431 (327, 100, 0)
     - 270
     - 13
     - +65.9, +5.0
   * - hold cells, tile clocks, 24 um
     - 437 (327, 100, 10)
     - 294
     - 2
     - +44.5, +4.7
   * - same, 36 um
     - 382 (317, 62, 3)
     - 238 and 250 (21.8 um2)
     - 0
     - +39.2, -0.4
   * - hold margin 10 ps, 24 um
     - 437 (327, 100, 10)
     - 479
     - 2
     - +73.1, +4.5
   * - hold margin 10 ps, 36 um
     - 382 (317, 62, 3)
     - 422 and 587 (45.9 um2)
     - 0, and 0 of 124 in shift
     - +59.3, +5.0
   * - with the planned ``scan_en`` tree
     - 366 (297, 62, 3)
     - 360 and 752 (60.4 um2)
     - 0 in each mode
     - +34.7, +5.0
   * - setup repaired to 50 ps at the global route
     - 366 (297, 62, 3)
     - 360 and 753 (60.4 um2)
     - 0 in each mode
     - +73.1, +5.0
   * - hold at SS held to 25 ps at the global route
     - 366 (297, 62, 3)
     - 360 and 753 (60.4 um2), and 2 hold cells
     - 0 in each mode
     - +73.1, +5.0

Each count of tree buffers also holds four buffers behind clock gates. The
build with hold margin 10 ps and 36 um leaves has the settings of commit
8e7356e. With the planned ``scan_en`` tree of commit 7816026 the placement
changed, and one network port output (``net_rsp_data[87]``) kept +27.0 ps to
the end of the flow, so the route stage now repairs setup to 50 ps on the
global route. Flat hold at SS then fell to +17.0 ps at one scan hop between
two units, ``u_crossbar.g_tile_buffer[0]`` to ``u_control.u_regs``, under
release 1.6's +20.0 ps, because the hold repair aims at each end's worse
corner, FF for nearly all. Each end short of 25 ps at SS on the global route
now takes a hold cell in front of it (2 ends), and flat hold at SS is
+22.0 ps. The last build is the flow of the release run. At 24 um the two rows over were
``u_tile5``'s ``fill_rsp_data`` and ``gather_req_addr`` hold at SS (-5.2 and
-6.6 ps), and at 36 um the tree put every tile 17 to 25 ps ahead, so only
three tiles took a clock buffer.

What was not checked
--------------------

- Every figure here is from the flow's extraction. The sign-off's own
  figures are those of the release run.
- Flat timing in the ``scan_en`` mode, the clock checks and power were run
  on the release run's layout only.
- The region builds were routed once each. The station regions were judged
  at placement and at the tree stage, not routed.
