028: release 1.3
================

Release 1.3 carries the 17 scan chains of run 027: 16 on ``clk`` of 2,220
to 2,228 flops and one on ``ring_clk`` of 1,198, in place of one ``clk``
chain of 35,584 flops. It also carries the hold cells in front of every
tile's ring and scan inputs, the rows that budget revision 2 gained for the
new scan ports, the long stream run and the tap-reach check's failing case.
The RTL changes only in the width of the scan ports.

Release run
-----------

One ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of commit
5c2ef25, with an empty build folder and the locked limits beside it, ran
both levels to GDS, ``signoff run signoff/tile.toml --release`` and
``signoff run signoff/column.toml --release``, and the project's own checks.
It took 3,017 s (50 minutes, with a CI run beside it) and exited 0. It
rebuilt both levels byte for byte as the working tree of run 027 had them
(DEF, netlist and SPEF of the tile and the column)::

  === layout-tile: PASS
  === layout-column: PASS
  === signoff-tile: PASS
  === signoff-column: PASS
  === xcheck: PASS
  === scan: PASS
  === clocks: PASS
  === check_targets.tile: OPEN, every failing item listed in tb/pending
  === check_targets.column: PASS
  === flat_timing: PASS
  === liberty: PASS
  sign-off: 0 steps failed outside the pending list

  SIGNOFF PASS tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS column: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The one line that failed is the tile's utilization::

  FAIL utilization      56.08% of a 93.690 x 101.520 um core (cells, taps and macros 5333.8 um2), at most 56.0% (5326.4 um2)

It stands in ``tb/pending`` with its cause (run 027). Flat timing, in both
modes::

  flat timing: setup 48.6 ps (SS), hold 3.3 ps (FF), hold 17.4 ps (SS), 0 of 121 port budgets exceeded in revision 2, 41 in revision 1
  flat timing: setup 4203.2 ps (SS), hold 3.3 ps (FF), hold 17.4 ps (SS), 0 of 121 port budgets exceeded in revision 2, 33 in revision 1

``make handoff`` then wrote the 24 hand-off files from that run's
databases.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (run 026)
     - release 1.3 (run 028)
   * - tile setup, SS / TT / FF
     - +63.6 / +99.9 / +121.5 ps
     - +59.6 / +105.5 / +127.5 ps
   * - tile hold, SS / FF
     - +6.4 / +5.6 ps
     - +13.3 / +4.1 ps
   * - column setup, SS / TT / FF
     - +85.2 / +212.7 / +278.4 ps
     - +78.1 / +202.2 / +268.3 ps
   * - column hold, SS / FF
     - +21.3 / +6.4 ps
     - +19.8 / +2.4 ps
   * - flat timing, func
     - setup +25.7 ps, hold +17.8 (SS), +5.9 (FF)
     - setup +48.6 ps, hold +17.4 (SS), +3.3 (FF)
   * - tile utilization
     - 55.94% (5,320.3 um2)
     - 56.08% (5,333.8 um2), listed
   * - scan chains, longest
     - 35,584 flops, 356 us a load
     - 2,228 flops, 22.3 us a load
   * - clock tree slew, SS
     - tile 59.4 ps, column 55.0 ps
     - tile 59.8 ps, column 58.5 ps
   * - column ``clk`` insertion, SS
     - 359.8 to 469.6 ps
     - 397.6 to 518.6 ps
   * - IR drop
     - tile 0.42% at 24.0 mW, column 0.87% at 198.8 mW
     - tile 0.43% at 24.0 mW, column 0.87% at 198.9 mW
   * - SLVT share
     - tile 6.5%, overall 7.2%
     - tile 7.0%, overall 7.9%
   * - timing views, worst arc
     - tile 0.39 ps, column 1.32 ps
     - tile 0.50 ps, column 1.31 ps

CI passed at commit 5c2ef25 in a fresh clone with an empty home folder in
928 s, beside the release run.

Not checked
-----------

- The DRC deck reads a sample of windows at each level, as in every run.
- The column's hold at FF is +2.4 ps, against +6.4 ps in release 1.2, and
  flat hold at FF +3.3 ps (a store port input of ``u_tile5``); both pass.
- The sign-off still lists the mutant at bit 20 of ``ISSUED`` among its
  survivors, since the long stream run is not one of its twelve runs; the
  run is made by ``make long-stream-mutant``, in CI.
