022: release 1.1
================

Release 1.1 carries the tile area recovery of run 021, flat hold at SS, the
check of the column's timing views, the pending list in ``tb/`` beside the
locked bench, and the design tools' names kept in ``tools/``. The RTL and
the bench are those of release 1.0.

Release run
-----------

One ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of commit
5871b2c, with an empty build folder and the locked limits and bench beside
it, ran both levels to GDS, ``signoff run signoff/tile.toml --release`` and
``signoff run signoff/column.toml --release``, and the project's own checks.
It took 2,880 s (48 minutes) on eight threads at most, and rebuilt the tile
and the column byte for byte as the working tree's run 021 (DEF, netlist,
SPEF, timing view and GDS). The sign-off reports agree with run 021's in
every figure but the RTL simulation time::

  === layout-tile: PASS
  === layout-column: PASS
  === signoff-tile: PASS
  === signoff-column: PASS
  === xcheck: PASS
  === scan: PASS
  === clocks: PASS
  === check_targets.tile: PASS
  === check_targets.column: PASS
  === flat_timing: OPEN, listed in tb/pending
  === liberty: PASS
  sign-off: 0 steps failed outside the pending list

  SIGNOFF PASS tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS column: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lines that failed, in both modes::

  flat timing: setup 9.7 ps (SS), hold 7.2 ps (FF), hold 18.3 ps (SS), 5 of 117 port budgets exceeded in revision 2, 47 in revision 1
  flat timing: FAIL, 5 port budgets of revision 2 exceeded

The five rows are output minima at SS, as in run 021 (``fill_rsp_data``
-23.2 ps, ``arr_ld1_data`` -7.9, ``arr_ld0_data`` -5.7, ``ring_out_addr``
-1.7, ``gather_req_addr`` -1.6). Revision 2 derived its minima at FF alone
and is held fixed, so the step is listed. Every slack is met.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run 020)
     - release 1.1 (run 022)
   * - tile setup SS / TT / FF (ps)
     - +50.0 / +91.8 / +113.7
     - +53.6 / +97.4 / +119.0
   * - tile hold SS / TT / FF (ps)
     - +13.6 / +7.0 / +4.9
     - +8.9 / +8.5 / +6.3
   * - column setup SS / TT / FF (ps)
     - +80.1 / +181.5 / +236.2
     - +69.4 / +199.5 / +265.7
   * - column hold SS / TT / FF (ps)
     - +18.3 / +9.7 / +5.3
     - +21.3 / +13.6 / +7.4
   * - tile utilization, cells
     - 58.5%, 15,242
     - 56.8%, 14,204
   * - column cells
     - 25,242
     - 24,962
   * - flat setup func SS, hold SS, hold FF (ps)
     - +29.2, not timed, +5.6
     - +9.7, +18.3, +7.2
   * - revision 2 rows over
     - 0 of 78 (SS hold not judged)
     - 5 of 117, all output minima at SS
   * - worst clock tree pin at SS, tile and column (ps)
     - 59.1, 62.9
     - 59.9, 60.1
   * - timing views, worst arc
     - tile 0.64 ps, column not checked
     - tile 0.37 ps, column 1.37 ps
   * - IR drop, power
     - tile 0.22% at 25.5 mW, column 0.92% at 210.3 mW
     - tile 0.31% at 24.4 mW, column 0.88% at 201.3 mW
   * - SLVT share
     - tile 0.6%, column 14.0%, overall 2.9%
     - tile 2.0%, column 12.3%, overall 3.9%

Own checks
~~~~~~~~~~

- Targets: tile utilization 56.8% (5,400 um2 of cells, taps and macros in
  the 93.690 x 101.520 um core), channels 11.52 um, tile signal wires on M2
  to M6 and the column's on M2 to M7, IR split 1.19% of 3.0%.
- Clock trees: the column's ``clk`` insertion 377.4 to 476.1 ps at SS,
  284.0 to 357.5 ps at TT and 229.5 to 290.2 ps at FF; ``ring_clk`` 318.4
  to 382.4 ps at SS.
- Scan: the tile's chains shift through 4,039 and 119 flops, the column's
  through 35,584 and 1,198, at 10 ns.
- Four-state checks of the RTL and of both netlists passed.
- ``make handoff`` in the same clone, after the run, wrote the 24 files of
  both levels and their manifest in 25 s, and checked the column's views
  again within 1.37 ps.

CI passed at commit 5871b2c in a fresh clone with an empty home folder in
539 s, its ten steps with the tool name search and the budget generator's
cases among them.

Not checked
-----------

- The DRC deck reads a sample of windows at each level, as in every run.
- The release run does not run the area tables; ``make area-tile`` on the
  working tree gave 56.78% (``021-tile-area.rpt``).
