013: column to GDS and through sign-off, flat timing
====================================================

The column was built from synthesis to GDS with ``make final-column`` on the
23.04 um spine of run 012 and signed off whole with
``signoff run signoff/column.toml --record`` at commit e229944. The tile
underneath is the one signed off in run 011. Its rebuild under the changed
flow settings gave byte-identical DEF, netlist, SPEF, LEF and timing views,
and ``signoff run signoff/tile.toml`` passed again at commit 1bf3ada.

First pass
----------

The first layout with the 23.04 um spine routed in detail in 22 seconds with
no violations. A sign-off run without bench, mutants and DRC (commit 6424393)
failed two checks::

  FAIL  crossings    5 of 6 items passed
        fail reset/rst_n: ring_rst_n reaches u_tile0.ring_rst_n, which is no flip-flop, ...
  FAIL  ir           0 of 2 items passed
        fail drop/VDD: 1.4649 % (at most 1), 10.3 mV at u_tile0 (70.965, 56.76)
        fail drop/VSS: 1.3717 % (at most 1), 9.6 mV at u_tile7 (70.965, 862.776)

and the project's clock check found 21 pins of the ``clk`` tree and 18 of the
``ring_clk`` tree over the 60 ps slew limit at TT (95 ps at the inputs of
trunk buffers, whose nets ran up to 280 um).

- Crossings. The column's raw resets go straight to each tile's reset pins,
  and each tile releases them through its own synchronizers, which the
  tile's crossings check passes. The check does not look inside a macro, so
  ``signoff/column.toml`` now names those sixteen pins with that reason.
- IR. The drop was the same at every tile, so it came from each tile's own
  feed, not from the length of the column. The current file showed the
  largest currents in the vias between the M8 and M9 straps above each tile.
  M8 and M9 straps are now 1.6 um wide and 1 um apart (the spacing table asks
  1 um beside straps over 1 um wide; 0.5 um left 91 spacing violations on
  M8), with full via arrays at a cut pitch of 0.114 um, and M7 straps are
  0.544 um wide.
- Clock slew. The tree builder keeps trunk buffers at most 60 um apart.

Sign-off
--------

The second layout passed every check::

  PASS  crossings    7 of 7 items passed, 117 s
  PASS  bench        16 of 16 items passed, 184 s
  PASS  coverage     3 of 3 items passed, 398 s
  PASS  electrical   13 of 13 items passed, 547 s
  PASS  slack        42 of 42 items passed, 549 s
  PASS  lvs          7 of 7 items passed, 722 s
  PASS  routing      6 of 6 items passed, 765 s
  PASS  clocks       16 of 16 items passed, 1034 s
  PASS  ir           2 of 2 items passed, 1102 s
  PASS  mutants      2 of 2 items passed, 1209 s
  PASS  drc          3 of 3 items passed, 1416 s
  SIGNOFF PASS column: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - first pass
     - signed off
   * - setup, func SS / TT / FF (ps)
     - +140.4 / not read / not read
     - +155.9 / +259.5 / +316.3
   * - hold, func SS / TT / FF (ps)
     - +7.8 at FF
     - +23.9 / +13.1 / +7.0
   * - IR drop VDD / VSS
     - 1.46% / 1.37%
     - 0.93% / 0.82%
   * - worst clock-tree pin slew at TT (project check)
     - 95.0 ps
     - 36.9 ps
   * - power
     - 209.9 mW
     - 210.0 mW (eight tiles at 25.5 mW each)
   * - cell area besides macros
     - 3,378 um2
     - 3,325 um2

The worst hold path at FF is a scan shift path between two column
registers (``drain_beats[5]`` to ``scratch[23]/SI``), and the worst setup path
runs from ``net_req_valid`` into the network port. Port skew at the column's
port registers is 5.4 ps against 55.6 ps.

Own checks on the final layouts
-------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make flat-timing``, func
     - setup +122.0 ps at SS, hold +5.8 ps at FF over the eight tile
       contexts; 18 of 78 port rows over their revision 1 budget
   * - ``make flat-timing``, shift
     - setup +4,028.5 ps, hold +5.8 ps; 14 of 78 rows over budget
   * - ``make clocks-tile``, ``clocks-column``
     - all 12 runs pass; worst tree-pin slew at TT 50.7 ps in the tile and
       36.9 ps in the column
   * - ``make scan-tile``, ``scan-column`` on the final netlists
     - both chains shift at 10 ns: 4,039 and 119 flops in the tile, 35,584
       and 1,198 through the column and its tiles
   * - ``make xcheck-tile-netlist`` on the final tile netlist
     - every control output 0 or 1 in 579 samples
   * - ``make targets-tile``, ``targets-column``
     - SLVT 0.8% at both levels, layers within M1 to M6 and M2 to M7, IR
       split 0.33% of 2% and 0.93% of 1%; tile utilization 60.2% and the
       23.04 um spine stay listed misses

The budget reports of revision 1 are committed beside this record as
``013-flat-budget-func.rpt`` and ``013-flat-budget-shift.rpt``, as written by
``make flat-timing``. They show where the tile's budgets differ from its worst context. Every flat
slack is positive, but the column uses more than the tile's budget on the
``arr_`` ports (up to 99 ps on ``arr_ld0_data``, from ``u_tile7``), on the
long legs to the end tiles (``gather_rsp_data`` 96 ps at ``u_tile0``,
``fill_req_data`` 68 ps, ``fill_req_addr`` 46 ps) and on ``scan_in``. The
``arr_`` overrun has not yet been split into the column's port buffers and
wire and the clock offset between the column's and the tiles' registers.
The second revision is not written yet.

Not checked here: the tile's clock view reads its insertion about 10 to
20 ps early against the tile's own extraction (the clock check's note), so
the column's latency at the tiles' registers may read that much early.

Rebuild from a clean checkout
-----------------------------

``make signoff`` in a fresh clone of commit 81ea378, with the locked limits
beside it, rebuilt the tile and the column byte-identically (DEF, netlist,
SPEF and LEF compared with the layouts above) and ran both sign-off runs and
the project's checks in 48 minutes, partly beside a CI run::

  === signoff-tile: PASS
  === signoff-column: PASS
  === xcheck: PASS
  === scan: PASS
  === clocks: PASS
  === check_targets.tile: OPEN, every failing item listed in signoff/pending
  === check_targets.column: OPEN, every failing item listed in signoff/pending
  === flat_timing: PASS
  sign-off: 0 steps failed outside the pending list
