004: crossbar region in the column
==================================

The first column placement left the crossbar's cells free to spread over the
spine and all seven channels. Its arbitration paths then crossed most of the
column.

::

  u_crossbar.g_tile_buffer[5].u_buffer.popped$_DFF_P_/D  1016.19 1337.27 -321.09 (VIOLATED)
  20 levels from read_sel[3] through the target arbiter, with five repeaters on long wires

The plan puts the crossbar in the channel between ``u_tile3`` and
``u_tile4`` and in the spine beside it. The floorplan now makes an inclusive
region of that channel and of the spine 120 um either side of it, and puts
the 2,371 ``u_crossbar`` cells in it.

.. list-table::
   :header-rows: 1

   * - run
     - worst register to register (ps)
     - worst on clk (ps)
     - WNS (ps)
     - TNS (ps)
   * - free placement
     - -321.1
     - -321.1
     - -1168.6
     - -19,592
   * - crossbar region
     - +84.1
     - +48.7
     - -1182.7
     - -2,100

The crossbar now meets at placement. What is left misses on reset paths under
``set_max_delay``, which need the constraints or the RTL, not the floorplan:

- ``ring_rst_n`` to ``ring_in_ready`` (-1182.7 ps). The reset bound of one
  core period is taken from the port together with the ring output delay of
  2.2 ns, so the required time is -1089 ps.
- ``rst_n`` through ``u_tile0`` to its array outputs, such as
  ``arr_st_credit[0]`` (-146.8 ps). The tile's view has an arc from
  ``rst_n`` to these outputs through its reset synchronizer's clear.
- ``ring_rst_n`` to ``u_tile7/ring_rst_n`` (-91.7 ps), 450 um of wire from
  the west pin.

The placement stage also stops on 16 unconstrained endpoints: ``rst_n`` and
``ring_rst_n`` of every tile, where the tile's timing view has no check. The
placement is kept as ``4_place_unchecked.odb`` and ``4_place.def``, and the
stage's database is not written until that is resolved.

The timing-driven placement and repairs took the column from 12,300
synthesized cells to 22,893 placed cells, of which 1,967 are port buffers
and most of the rest repeaters on wires that run the length of the column.
The tile's view is written from its placed database, so every column figure
here is an estimate.
