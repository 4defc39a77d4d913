032: release 1.5
================

Release 1.5 cuts the tile's power outside its banks from 1.815 to 1.365 mW
on the sign-off's workload (run 031). The gather port's request address and
order queue and each address generator's addresses and issue count take
clocks that are gated on the events that load them, and the order queue
shifts by one entry on each request. Power is now reported by class and unit
at both levels, and in idle and scan shift windows. The column is rebuilt on
the new tile, and the scan check holds the column's ``scan_out`` pins in the
order of their chains' ends. The bench is the locked one.

Release run
-----------

One ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of commit
fb42a64, with an empty build folder and the locked limits beside it, ran
both levels to GDS, ``signoff run signoff/tile.toml --release`` and
``signoff run signoff/column.toml --release``, and the project's own checks.
It took 2,956 s (49 minutes, with a CI run beside it) and exited 0. It
rebuilt both levels byte for byte as the working layouts of run 031 had them
(the final DEF of the tile and of the column)::

  === layout-tile: PASS
  === layout-column: PASS
  === signoff-tile: PASS
  === signoff-column: PASS
  === xcheck: PASS
  === scan: PASS
  === clocks: PASS
  === check_targets.tile: PASS
  === check_targets.column: PASS
  === check_floorplan.tile: PASS
  === check_floorplan.column: PASS
  === flat_timing: PASS
  === liberty: PASS
  === power_windows: PASS
  === power_report: PASS

  SIGNOFF PASS tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS column: 30 passed; not applicable: frozen, antenna, rebuilt, faults

No line failed. The targets and flat timing::

  PASS utilization      55.80% of a 93.690 x 101.520 um core (cells, taps and macros 5307.8 um2), at most 56.0% (5326.4 um2)
  PASS ir_split         tile 0.40% of 2.0%; column 0.85% of 1.0%; together 1.26% of 3.0%
  flat timing: setup 49.8 ps (SS), hold 5.0 ps (FF), hold 20.0 ps (SS), 0 of 121 port budgets exceeded in revision 2, 41 in revision 1
  flat timing: setup 4206.9 ps (SS), hold 5.0 ps (FF), hold 20.0 ps (SS), 0 of 121 port budgets exceeded in revision 2, 32 in revision 1

The scan check traced and shifted all 17 chains of both levels::

  scan pins: 17 scan_out pins on the west edge beside their chains' last registers and in their order, the farthest scan_out[4] at 5.913 um, within 25 um
  scan chains: PASS, 17 chains, 36702 flops

The mutants were drawn anew over the changed RTL. The tile reaches 26 of
30 and 20 of 20 on control, the column 26 of 30 and 19 of 20, and each
survivor is listed in ``tb/pending`` with its reason. ``make handoff`` then
wrote the 24 hand-off files from that run's databases.

Power
-----

At TT on the sign-off's workload (14,825.7 ns), from ``make power-tile``
and ``make power-column`` (``runs/032-tile-power.rpt``,
``runs/032-column-power.rpt``) and ``make power-windows``
(``runs/032-power-windows.rpt``), in mW:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (run 030)
     - release 1.5 (run 032)
   * - tile, sign-off power
     - 24.032
     - 23.582
   * - tile, outside the banks
     - 1.815
     - 1.365 (-24.8%)
   * - tile clock tree
     - 0.749
     - 0.648
   * - tile register clock pins
     - 0.842
     - 0.493
   * - tile registers clocked in every cycle
     - 744 of 4,180
     - 409 of 4,170
   * - tile idle, scan shift
     - 23.580, 15.236
     - 23.137, 15.222
   * - column, sign-off power
     - 198.744
     - 195.450
   * - column, outside the tiles
     - 6.490
     - 6.795
   * - column idle, scan shift
     - 194.400, 125.299
     - 191.140, 125.274
   * - tile leakage at SS, TT, FF (uW)
     - 775.3, 547.3, 534.1
     - 776.2, 547.1, 533.8

Neither level draws more in shift than on the workload, so the static drop
was not run at the shift power. The column's own power rose by 0.31 mW,
because its clock tree grew from 342 to 399 buffers (2.25 to 2.50 mW) on
the new tile. The cause was not traced.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (run 030)
     - release 1.5 (run 032)
   * - tile setup, SS / TT / FF
     - +57.4 / +105.2 / +125.4 ps
     - +40.3 / +101.6 / +122.3 ps
   * - tile hold, SS / FF
     - +8.4 / +2.3 ps
     - +6.1 / +2.1 ps
   * - column setup, SS / TT / FF
     - +86.8 / +208.1 / +266.8 ps
     - +62.0 / +184.7 / +238.0 ps
   * - column hold, SS / FF
     - +19.6 / +6.5 ps
     - +19.9 / +6.8 ps
   * - flat timing, func
     - setup +42.9 ps, hold +17.4 (SS), +4.7 (FF)
     - setup +49.8 ps, hold +20.0 (SS), +5.0 (FF)
   * - budget rows of revision 2 over, func and shift
     - 0 of 121, smallest margin 6.5 ps
     - 0 of 121, smallest margin 6.7 ps
   * - tile utilization
     - 55.99% (5,325.2 um2)
     - 55.80% (5,307.8 um2)
   * - tile cells, registers, hold buffers, port hold cells
     - 13,397, 4,180, 65, 287
     - 13,253, 4,170, 109, 309
   * - clock tree slew, SS
     - tile 63.9 ps, column 59.4 ps
     - tile 59.6 ps, column 59.0 ps
   * - clock tree slew, TT
     - tile 46.3 ps, column 41.5 ps
     - tile 42.5 ps, column 40.5 ps
   * - column ``clk`` insertion, SS
     - 406.4 to 533.1 ps
     - 385.4 to 492.7 ps
   * - IR drop
     - tile 0.43% at 24.0 mW, column 0.87% at 198.7 mW
     - tile 0.40% at 23.6 mW, column 0.85% at 195.5 mW
   * - SLVT share
     - tile 7.4%, column 10.3%, overall 7.9%
     - tile 8.0%, column 10.1%, overall 8.4%
   * - timing views, worst arc
     - tile 0.50 ps, column 1.28 ps
     - tile 0.67 ps, column 1.37 ps
   * - scan chains, longest
     - 2,228 flops, 22.3 us a load
     - 2,221 flops, 22.2 us a load

The tile's worst setup at SS is now an output, ``fill_rsp_data[59]`` from
``u_fill.rsp_data[59]``, at +40.3 ps as the sign-off reads it, and its
worst register path +64.4 ps (``fill_req_valid`` into a clock gate's
enable). The sign-off reads outputs too high (the ``tool:`` row), and flat
timing, which times them with the reference as a capture clock, finds no
path of the column under +49.8 ps.

Thin figures
------------

The figures that release 1.4 left closest to their limits:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (run 030)
     - release 1.5 (run 032)
   * - tile hold at FF
     - +2.3 ps, ``arr_st_data[61]`` into ``u_st_port.word_data[61]``
     - +2.1 ps, ``arr_st_data[63]`` into ``u_st_port.word_data[63]``
   * - tile clock slew at SS
     - 63.9 ps, at ``clkbuf_bank_3/A``
     - 59.6 ps, at ``clkbuf_leaf_32_clk/A``
   * - tile area margin
     - 1.2 um2 under 5,326.4 um2
     - 18.6 um2 under
   * - column hold at FF
     - +6.5 ps, ``arr_st_data[232]`` into ``u_tile3/arr_st_data[40]``
     - +6.8 ps, the scan hop from ``u_crossbar.fill_req_addr[34]`` to
       ``fill_req_addr[44]``

The tile's hold at FF stays thin, on the same input group, whose port cells
met the margin on the global route's wires.

Not run
-------

The static drop at the shift power (not needed). The gather port's proof
against release 1.4's RTL, which was undecided (run 031).

CI passed at commit fb42a64 in a fresh clone with an empty home folder in
553 s, beside the release run.
