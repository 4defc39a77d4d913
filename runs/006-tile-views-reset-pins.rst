006: tile timing views and the column's reset pins
==================================================

The column places the tile from its abstract and times it with its views.
The tile's Liberty is now written for each corner (slow, typical and fast)
in a layout session of its own, from the placed database and the tile's
func constraints without the ports' driving cells, so that no view takes the
slow clock-to-output and no arc counts a driver. Only the slow session
writes the LEF. The three views take about 10 s each.

Reset pins
----------

The column's placement stopped on 16 unconstrained endpoints, ``rst_n`` and
``ring_rst_n`` of every tile. With the new RTL the views no longer have an
arc through the synchronizers' clear, but they have setup checks on both
reset pins and arcs from ``rst_n`` to four array outputs::

  u_tile7/ring_rst_n (tile)             788.37  948.80 -160.43 (VIOLATED)
  arr_ld0_valid[0] (output)             721.00  810.20  -89.20 (VIOLATED)
    -323 library setup time of u_tile7/ring_rst_n, 397 ps from u_tile0/rst_n to arr_ld0_valid

Both come from the scan bypass of the tile's reset synchronizers
(``reset_n = scan_mode ? rst_n : align_stage[1]``). Synthesis builds it as
an AO222 with a redundant term ``rst_n & align_stage[1]``, so ``rst_n`` keeps
a structural path to every synchronous reset and to the gated outputs while
``scan_mode`` is 0. No edge of ``rst_n`` can pass that term in func, but the
timer and the view see it. The same shape gives the column's own
``rst_n`` to ``net_req_ready`` path (+166 ps under its bound). The path from
``ring_rst_n`` to ``ring_in_ready`` of run 004 is gone.

Changes:

- ``constraints/column_func.sdc`` disables the four view arcs from ``rst_n``
  to ``arr_tile_ready``, ``arr_ld0_valid``, ``arr_ld1_valid`` and
  ``arr_st_credit`` on the eight tiles, with that reason. The view's setup
  checks stay, so the reset wires now have 1,111 ps less the tile's setup
  time, tighter than the reset ports' own bound.
- A set_max_delay to the tile's reset pins was tried first. Neither OpenSTA
  nor the layout stages' timer counts such a pin as constrained when only an unclocked input
  reaches it, with or without the view's checks, so it was not kept. The
  sign-off's own check passes the column without it.
- The placement stage's check and ``scripts/check_placed`` now take a pin
  that check_setup lists as unconstrained but that a set_max_delay path
  reaches as timed, print it with its slack, and fail on any other. With the
  reset ports' bound taken away (a false path from ``ring_rst_n``) the stage
  still stops on the eight ``ring_rst_n`` pins.
- The column's floorplan put ``ring_clk`` and ``ring_rst_n`` with the ring
  ports at the south end, because ``ring_*`` matched them. They are now in
  the middle of the west edge beside ``clk`` and ``rst_n``, which took about
  500 ps off the wire to ``u_tile7/ring_rst_n``.

.. list-table::
   :header-rows: 1

   * - reset pin
     - slack before (ps)
     - slack after (ps)
   * - ``u_tile7/ring_rst_n``
     - -160.4
     - +362.7
   * - ``u_tile0/rst_n``
     - unconstrained
     - +213.2
   * - ``u_tile0`` array outputs from ``rst_n``
     - -89.2
     - disabled

The proper fix is in the RTL: a bypass whose cells cannot join ``rst_n``
while ``scan_mode`` is 0 (a mux cell behind a wrapper, as for the clock
gates) removes the arcs and the checks from the view. Until then the view's
setup checks on the reset pins are false and too tight, but safe.

What is not checked
-------------------

The views come from the placed tile with estimated wires and ideal clocks,
so every column figure that rests on them is an estimate. The SRAM has a
typical view only, which all three tile views use.
