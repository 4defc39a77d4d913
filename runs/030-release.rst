030: release 1.4
================

Release 1.4 brings the tile back within 56.0% of its frozen core with its
17 scan chains (run 029). Where a port misses hold once the tree stands,
its port buffer becomes a hold cell, so the hold cost of the registers
behind the input clock gates no longer takes new cells. The column clocks
each tile against its own registers, the second scan stitch moves each
``scan_out`` pin beside its chain's end, the floorplan check reads routed
wiring correctly and runs on both final layouts, and the scan check holds
each column ``scan_out`` pin to its chain's last register. The RTL changes
only in a comment, and the bench is the locked one.

Release run
-----------

One ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of commit
e5a0eab, with an empty build folder and the locked limits beside it, ran
both levels to GDS, ``signoff run signoff/tile.toml --release`` and
``signoff run signoff/column.toml --release``, and the project's own checks.
It took 2,901 s (48 minutes, with a CI run beside it) and exited 0. It
rebuilt both levels byte for byte as the working tree of run 029 had them
(DEF and SPEF of the tile and the column)::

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
  sign-off: 0 steps failed outside the pending list

  SIGNOFF PASS tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS column: 30 passed; not applicable: frozen, antenna, rebuilt, faults

No line failed. The tile's utilization now passes::

  PASS utilization      55.99% of a 93.690 x 101.520 um core (cells, taps and macros 5325.2 um2), at most 56.0% (5326.4 um2)

Flat timing, in both modes::

  flat timing: setup 42.9 ps (SS), hold 4.7 ps (FF), hold 17.4 ps (SS), 0 of 121 port budgets exceeded in revision 2, 40 in revision 1
  flat timing: setup 4186.0 ps (SS), hold 4.7 ps (FF), hold 17.4 ps (SS), 0 of 121 port budgets exceeded in revision 2, 33 in revision 1

The scan check traced and shifted all 17 chains, and found every column
``scan_out`` pin within 4.6 um of its chain's last register. The only
pending row is the sign-off's reading of output references (``tool:``),
which flat timing stands in for. ``make handoff`` then wrote the 24
hand-off files from that run's databases.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (run 028)
     - release 1.4 (run 030)
   * - tile setup, SS / TT / FF
     - +59.6 / +105.5 / +127.5 ps
     - +57.4 / +105.2 / +125.4 ps
   * - tile hold, SS / FF
     - +13.3 / +4.1 ps
     - +8.4 / +2.3 ps
   * - column setup, SS / TT / FF
     - +78.1 / +202.2 / +268.3 ps
     - +86.8 / +208.1 / +266.8 ps
   * - column hold, SS / FF
     - +19.8 / +2.4 ps
     - +19.6 / +6.5 ps
   * - flat timing, func
     - setup +48.6 ps, hold +17.4 (SS), +3.3 (FF)
     - setup +42.9 ps, hold +17.4 (SS), +4.7 (FF)
   * - budget rows of revision 2 over, func and shift
     - 0 of 121
     - 0 of 121, smallest margin 6.5 ps
   * - tile utilization
     - 56.08% (5,333.8 um2), listed
     - 55.99% (5,325.2 um2)
   * - tile cells, hold buffers
     - 13,516, 184
     - 13,397, 65
   * - clock tree slew, SS
     - tile 59.8 ps, column 58.5 ps
     - tile 63.9 ps, column 59.4 ps
   * - clock tree slew, TT
     - 48.0 ps
     - tile 46.3 ps, column 41.5 ps
   * - column ``clk`` insertion, SS
     - 397.6 to 518.6 ps
     - 406.4 to 533.1 ps
   * - IR drop
     - tile 0.43% at 24.0 mW, column 0.87% at 198.9 mW
     - tile 0.43% at 24.0 mW, column 0.87% at 198.7 mW
   * - SLVT share
     - tile 7.0%, overall 7.9%
     - tile 7.4%, column 10.3%, overall 7.9%
   * - timing views, worst arc
     - tile 0.50 ps, column 1.31 ps
     - tile 0.50 ps, column 1.28 ps
   * - scan chains, longest
     - 2,228 flops, 22.3 us a load
     - the same

The column's hold at FF ends at +6.5 ps, on the path from the column's
``arr_st_data[232]`` port into ``u_tile3/arr_st_data[40]``, where release
1.3 had +2.4 ps on a scan hop. Its hold at SS is +19.6 ps, on a scan hop in
the ring target.

CI passed at commit e5a0eab in a fresh clone with an empty home folder in
627 s, beside the release run.

Not checked
-----------

- The DRC deck reads a sample of windows at each level, as in every run.
- The tile's hold at FF is +2.3 ps, on ``arr_st_data[61]``, an input whose
  port buffer is now a hold cell. Flat hold at FF is +4.7 ps, inside
  ``u_tile5``. Both pass.
- The tile's clock slew at SS is 63.9 ps, against 59.8 ps in release 1.3
  and a limit of 65 ps, at the input of a leaf buffer behind a clock gate.
- The tile is 1.2 um2 under its limit, so a later tree can take it over
  again.
- The sign-off still lists the mutant at bit 20 of ``ISSUED`` among its
  survivors, since the long stream run is not one of its twelve runs; the
  run is made by ``make long-stream-mutant``, in CI.
