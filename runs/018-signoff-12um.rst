018: both levels signed off inside the frozen outline
=====================================================

The tile was built with budget revision 2 in force, the west band of run 016
and the leaf-by-leaf scan stitch of run 015, and the column on the 11.52 um
spine around it. Both were built with ``make final-column`` in the working
tree and signed off with ``signoff run signoff/NAME.toml --record``, the
tile at commit c439046 and the column at commit 27af68a, whose layout
inputs equal those of commit 4ca52de. The project's own checks ran on the
same layouts.

Tile
----

::

  PASS  slack        42 of 42 items passed, 197 s
  PASS  drc          3 of 3 items passed, 827 s
  PASS  ir           2 of 2 items passed
  SIGNOFF PASS tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The first sign-off run of this tile read a GDS streamed before the tile was
rebuilt, and failed ``drc`` and ``lvs`` on 390,524 missing wires. The GDS is
streamed by the column's rule, which had not run yet. Streamed again, the
second run passed.

Column
------

With the tile of revision 2, the column's route stage at first stalled in
detailed routing near 260 violations beside the crossbar. Its setup repair
had taken out the 1,172 hold buffers of the tree's stage, and hold repair
then padded again with 3,129 buffers. The violations that stayed lay at
the band's east edge in the channel between ``u_tile3`` and ``u_tile4``,
where the crossbar sits. In the route stage's log, the repair removed 1,119
buffers, then found 612 ends with hold violations and inserted 3,129 hold
buffers (``tools/logs/018-signoff-12um.txt``).

Holding the tile's inputs to revision 2's minimum delays (5 to 40 ps) had
moved that padding from the tiles to the column. The column's setup repair
now keeps buffers, hold repair pads only the ends that miss the margin, and
the column's chains are stitched again along the clock leaves, as the
tile's are. The route stage then added 1,006 hold buffers, and detailed
routing converged to no violation in 40 iterations (29 minutes on eight
threads).

::

  PASS  slack        42 of 42 items passed, 237 s
  PASS  routing      6 of 6 items passed, 454 s
  PASS  lvs          7 of 7 items passed, 576 s
  PASS  ir           2 of 2 items passed, 932 s
  PASS  drc          3 of 3 items passed, 1321 s
  PASS  goals        2 of 2 items passed, 0 s
  SIGNOFF PASS column: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - tile, run 013
     - tile, run 018
     - column, run 013
     - column, run 018
   * - die
     - 9,973 um2
     - 9,973 um2
     - 113,600 um2
     - 102,983 um2
   * - setup SS / TT / FF
     - +222.1 / +296.2 / +317.0 ps
     - +194.4 / +237.3 / +256.2 ps
     - +155.9 / +259.5 / +316.3 ps
     - +88.4 / +210.7 / +260.6 ps
   * - hold SS / TT / FF
     - +17.8 / - / +5.4 ps
     - +19.3 / +9.5 / +4.8 ps
     - +23.9 / - / +7.0 ps
     - +19.9 / +8.8 / +0.9 ps
   * - IR drop
     - 0.33%
     - 0.38%
     - 0.93%
     - 0.92%
   * - power
     - 25.5 mW
     - 25.5 mW
     - 210.0 mW
     - 210.8 mW
   * - cells placed
     - 17,268
     - 14,999
     - 3,325 um2 of cells
     - 26,180 cells, 3,442 um2
   * - utilization
     - 60.2%
     - 58.4%
     -
     -

Own checks
----------

- Flat timing: setup +37.6 ps at SS and hold +4.4 ps at FF in func,
  +4,126.0 ps and +4.4 ps in shift, and no tile pin untimed. 14 of the 78
  func rows and 16 of the 78 shift rows of revision 2 are over budget
  (``018-flat-budget-func.rpt``, ``018-flat-budget-shift.rpt``), because the
  column's new hold repair and chains moved the legs that revision 2 was
  derived on (run 017)::

    tile port                dir    clock      rev 1   rev 2    flat margin 1 margin 2 result
    fill_req_data[63:0]      input  clk          600     740   774.2   -174.2    -34.2 FAIL
    ring_out_data[31:0]      output ring_clk    2500    1360  1503.5    996.5   -143.5 FAIL
    scan_out[0] (hold)       output clk            0     -10   -37.1    -37.1    -27.1 FAIL

  Every such row has positive flat slack. A second derivation needs another
  build of both levels and is listed as open.
- Clock trees: every tree pin within 65 ps at every corner and mode, and
  within 60 ps at TT. The worst pin is 56.8 ps at SS in the tile and
  57.7 ps in the column; the column's ``clk`` insertion is 410.8 to
  514.2 ps at SS and 245.0 to 304.4 ps at FF.
- Liberty views of the tile: 2,064 arcs at each corner within 0.37 ps of
  the tile's own timing.
- ``make handoff`` wrote the 24 files of both levels in 74 s at commit
  7d392ce, and its check of the tile's hand-off views passed at every
  corner with the same figures.
- Scan: chain 0 shifts through 35,584 flops and chain 1 through 1,198 in
  the column's netlist with the tile's eight times.
- Targets: the tile at 58.4% utilization (listed), everything else within
  its target, the spine at 11.52 um.

Clean checkout
--------------

``make signoff`` in a fresh clone of commit 4ca52de, with an empty build
folder, took 55 minutes and 37 seconds on eight threads at most. It rebuilt
the tile and the column byte for byte as above (DEF, netlist, LEF, timing
view and GDS), and its detailed route of the column took 17 minutes::

  === signoff-tile: PASS
  === signoff-column: PASS
  === xcheck: PASS
  === scan: PASS
  === clocks: PASS
  === check_targets.tile: OPEN, every failing item listed in signoff/pending
  === check_targets.column: PASS
  === flat_timing: OPEN, listed in signoff/pending
  === liberty: PASS
  sign-off: 0 steps failed outside the pending list

Its flat timing step stopped after the func mode failed on the budget rows,
so the shift figures above come from the working tree's run on the same
layouts. The step now runs every target of a step even when one fails.

Release bars
------------

In the same clone, ``signoff run signoff/tile.toml --release`` and
``signoff run signoff/column.toml --release`` both gave SIGNOFF PASS (29
and 30 checks passed, the record within its bounds)::

  SIGNOFF PASS tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS column: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The sign-off command does not run the project's own checks, so release 1.0
is not declared: the budget rows of revision 2 on the final layouts are
still open and have had one derivation, not the three attempts after which
a release may go on with a listed miss.
