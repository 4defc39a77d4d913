007: column placement with the new tile views
=============================================

The column was placed around the tile of run 005 with its slow view, at
commit 5452898 with uncommitted flow changes (the RTL is the same at
ca06e9c). The first placement stopped on the tile's reset pins, which run
006 resolved, and missed on reset paths and on the crossbar.

Ring pins
---------

``ring_clk`` and ``ring_rst_n`` sat with the ring ports at the column's
south end, because the floorplan took them with ``ring_*``. The reset then
ran about 850 um up the spine to ``u_tile7`` through 23 buffers (949 ps).
Both pins now sit in the middle of the west edge beside ``clk`` and
``rst_n``, and ``u_tile7/ring_rst_n`` went from -160.4 ps to +362.7 ps.

Crossbar
--------

With the ring pins moved the crossbar's arbitration missed instead::

  u_crossbar.g_tile_buffer[5].u_buffer.read_sel[0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1016.66 1232.69 -216.03 (VIOLATED)
    from g_tile_buffer[4].read_sel[0], 20 levels through the target arbiters,
    an INVx1 with 268 ps of slew into six loads, three repeaters on 190 ps of wire

The path crosses the crossbar region once and its cells kept the sizes of
synthesis, because the placement stage repaired only slew and load. The
stage now also runs ``repair_timing -setup`` on the estimated wires (run
005). It resized 6,309 cells, and the column ended with 2,604 fewer cells
than without it.

.. list-table::
   :header-rows: 1

   * - run
     - cells
     - WNS (ps)
     - TNS (ps)
     - worst on ``clk`` (ps)
   * - 004, crossbar region, old RTL
     - 22,893
     - -1182.7
     - -2,100
     - +48.7
   * - new RTL, ring pins at the south end
     - 22,823
     - -160.4
     - -653.5
     - +3.4
   * - ring pins in the middle, no setup repair
     - 25,681
     - -216.0
     - -3,155.5
     - -216.0
   * - with setup repair
     - 23,077
     - +102.4
     - 0
     - +102.4

The worst path is now the network port's output ``net_rsp_data[6]`` (419 ps
of 521 ps), and the worst between registers is the crossbar's
``g_tile_buffer[6].u_buffer.credit`` at +193.2 ps. Hold is +25.6 ps at SS
with ideal clocks. The die is 112.320 x 921.600 um and the crossbar region
holds 2,362 cells. Column synthesis takes about 25 s, and the layout stages
about 50 s on four threads.

Checks
------

- ``make place-column`` passes its own checks: no unconstrained endpoint
  (the 16 tile reset pins are timed under the reset ports' bound, +200.3 ps
  at the worst), no constraint that matches nothing, macros fixed and legal,
  every supply pin connected.
- ``scripts/check_placed`` passes in both modes.
- ``signoff run signoff/column.toml --early`` on the placed DEF gives SIGNOFF
  PARTIAL, with the tile's three views. Its pending row for derates on a
  tile with only a slow view is removed.
- The floorplan check's ``scan_chains`` fails on the column: the hop from
  ``u_tile7``'s north edge to the first column flop in the crossbar region
  takes six repeaters, more than the four that the check follows.

What is not checked
-------------------

Every figure rests on the tile's placed abstract and slow view, with ideal
clocks and estimated wires, so all are estimates. The column has no clock
tree yet, and flat timing across both levels has not been run.
