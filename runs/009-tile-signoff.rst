009: tile to GDS and its first sign-off run
===========================================

The tile is taken from detailed route to GDS and its hand-off views, and the
sign-off command is run on it whole for the first time (``make final-tile``,
then ``signoff run signoff/tile.toml``). The figures come from the RTL of
commit 1041cb1 with uncommitted flow changes.

.. image:: tile_route.png
   :alt: routed tile, fill hidden

Scan chain ends
---------------

The four-state check of the placed netlist (``make xcheck-tile-netlist``)
found both scan outputs unknown after reset::

  XCHECK unknown scan_out[0] = x at 4.448 ns
  XCHECK unknown scan_out[0] = x at 5.560 ns

Each chain ended on the flop nearest its north pin, and both of those flops
had no reset (``u_store_engine.u_generator.remaining0[12]`` and
``u_control.u_source.held_data[5]``). The stitch now finds the flops that take
a reset value by query. With ``scan_mode`` high both resets reach the logic
unsynchronized, so holding ``rst_n`` and ``ring_rst_n`` low by case analysis
leaves a constant on the data pin of every flop with a synchronous reset (671
of 4,158 in the tile). The chain then ends on the one of these nearest its
``scan_out`` pin. The case analysis is taken back before placement goes on.

Synthesis drives each tied ``scan_out`` through a buffer from a shared
tie cell. The old stitch left that buffer and the tie behind, unloaded. The
buffer now takes the chain's last flop and serves as the port buffer, and the
tie goes once nothing reads it.

.. list-table::
   :header-rows: 1

   * - chain
     - last flop before
     - last flop after
   * - 0 (``clk``)
     - ``u_store_engine.u_generator.remaining0[12]``, no reset
     - ``u_control.u_regs.engine[2].level_register[0].value[3]``, reset 0
   * - 1 (``ring_clk``)
     - ``u_control.u_source.held_data[5]``, no reset
     - ``u_control.u_node.frame_tile[1]``, reset 0

Both ``make xcheck-tile-netlist`` and ``make scan-tile`` pass on the placed
and on the final netlist (``XCHECK PASS: 579 samples``, ``SCAN PASS: 2 chains
shifted at 10.0 ns``, 4,039 and 119 flops).

Final stage and GDS
-------------------

- ``flow/final.tcl`` fills every row with the fillers of all three
  thresholds (119,442 cells; the placer wants SLVT fill beside SLVT cells),
  checks that no site is left open and writes the database, DEF, netlist and
  SDC before extraction, then the SPEF and a timing report. Decap cells are
  not used, since placed after routing they can break spacing to the wires.
- ``flow/stream.py`` streams ``8_final.def`` in KLayout with the platform's
  layer map (pins on datatype 251, labels on 2) and replaces every cell by
  the kit's own drawing, so cells stay instances. The kit ships no drawing of
  ``fakeram_256x64`` (its GDS folder holds the standard cells only), so the
  bank cell stays empty and sign-off takes it as a black box from its LEF.
- Both stop on a bad input. Without fill the row check reports 233,501
  open sites, and with the SLVT and RVT drawings left out the stream stops
  on 41 cells without a drawing.
- The tile's abstract and its three Liberty views are now written from the
  routed tile with extracted wires and built trees, one corner to a session,
  from the constraints without driving cells.

Sign-off
--------

The run takes 20 minutes. The first run also failed the bench, coverage,
mutants and gate simulation on the ring master's ready during reset::

  fail run/test=ring_reset,seed=1: BENCH FAIL: 1 errors in test ring_reset,
    after: ERROR 3964.583 ns cycle 3568: ring_in_ready high in the cycle the
    ring logic enters reset

The RTL of commit 1041cb1 mends that. The second run, on the same layout,
passes every check but one, and its figures are in ``runs/signoff.csv``::

  SIGNOFF OPEN tile (not signed off): 26 passed; open: crossings; not
    applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figures
   * - slack
     - pass
     - setup +234.2 (SS), +298.5 (TT), +323.2 (FF); hold +13.2 (SS),
       +6.0 (TT), +0.6 (FF) ps, func; shift setup +4,587 ps, hold as func
   * - clocks
     - pass
     - ``clk`` insertion 152 ps at SS, skew 24.1 ps, worst tree slew
       38.0 ps at TT, port skew 10.6 ps
   * - power, ir
     - pass
     - 25.4 mW (banks 22.2 mW); drop 0.24% on VDD (1.70 mV), 0.21% on VSS,
       against 2.0%
   * - drc
     - pass
     - no rule beyond the stock blocks' (18,633 stock markers)
   * - lvs
     - pass
     - 7 of 7, the banks as black boxes
   * - routing, placement
     - pass
     - no router violation, 142,181 um of wire, 59.9% utilization
   * - crossings
     - open
     - see below

The crossing check reads three ring registers as first stages of a
synchronizer on ``ring_rst_n``::

  fail reset/rst_n: ring_rst_n to u_control.u_node.act: stage 1 of 2
    (u_control.u_node.act) must feed one flip-flop of its own clock and
    nothing else, and feeds ring_out_taken, u_control.u_node.act, ...

The path runs through the scan bypass of the ring reset synchronizer, which
synthesis builds as an OA222 with the redundant term ``rst_n &
align_stage[1]``, as run 006 found::

  ring_rst_n (in)
  load_slew1401/Y (BUFx3_ASAP7_75t_L)
  _16178_/Y (INVx2_ASAP7_75t_L)
  _15280_/Y (OA222x2_ASAP7_75t_L)
  _21439_/Y (INVx2_ASAP7_75t_L)
  _21440_/Y (AND2x2_ASAP7_75t_L)
  u_control.u_node.frame_tile[0]$_DFF_P_/D

No edge of the reset passes that term while ``scan_mode`` is 0. A trial
synthesis with the synchronizers under ``set_dont_touch`` kept the same
cell, so the fix stays in the RTL (a bypass mux cell behind a wrapper). The
item is listed in ``signoff/pending``.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - tile
     - setup SS (ps)
     - hold SS (ps)
     - hold FF (ps)
     - cells
     - checked by
   * - run 008, detailed route
     - +222.7
     - +17.1
     - +2.6
     - 17,030
     - the flow's own timer
   * - run 009, final
     - +234.2
     - +13.2
     - +0.6
     - 17,162
     - sign-off

What failed or was not checked
------------------------------

- Hold at FF is met by 0.6 ps, on the gather response inputs
  (``gather_rsp_data[17]`` to ``u_gather.write_data[17]``), whose input delay
  is 0. Flat timing inside the column is known to lose a few ps there.
- Utilization is 59.9% against the 56% target (``make targets-tile``). The
  hold buffers and the trees added the difference after the floorplan was
  sized.
- ``make targets-tile`` also fails its IR item, because it does not read
  the figure as the sign-off report nests it, although the report gives
  0.24%.
- The banks have no drawing, so DRC and LVS see them as their LEF pins, and
  their power is the 3 mW per bank of the limits, not a measured figure.
