035: release 1.7
================

One ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of commit
20d073d, with an empty build folder, rebuilt release 1.5 from commit
fb42a64, applied the tile's ECO, built the column from its own flow on that
tile and signed off both levels with the release bars. It ran in 3,219 s
(54 minutes). Every one of the 26 steps passed, among them the new ones
``tile_release``, ``scan_en_tree``, ``scan_en_budget_row``,
``liberty_scan_en`` and ``lef_compare``.

::

  === tile_release: PASS
  tile release: PASS, build/tile/8_final.def matches release 1.6's tile in flow/tile_release.sha256
  SIGNOFF PASS tile: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS column: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  sign-off: 0 steps failed outside the pending list

CI passed in 666 s in a fresh clone of commit 986b994, and the commits
after it change documents only. The tile is release 1.6's byte for byte, so its figures
are run 033's. The
column was built as run 034's last build, and its final DEF equals that
build's.

The column against release 1.6
------------------------------

Release 1.6's column is release 1.5's layout (run 032), signed off in run
033 beside release 1.6's tile. Slack is from the sign-off, flat figures from
flat timing over the eight contexts with both levels' extraction.

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - figure
     - release 1.6 (run 033)
     - release 1.7 (run 035)
   * - cells, besides tiles and physical cells
     - 25,448 (3,459.8 um2)
     - 26,063 (3,512.5 um2)
   * - hold buffers, tree stage and final
     - 1,796 and 1,819 (159.1 um2)
     - 360 and 753 (60.4 um2)
   * - port and tile-input buffers made hold cells
     - none
     - 713 (+12.4 um2 over their buffers), and 2 hold cells for hold at SS
   * - tree buffers: ``clk``, ``ring_clk``, tile clocks
     - 306, 82, 8
     - 297, 62, 3
   * - setup, SS / TT / FF, outputs included
     - +62.0 / +184.7 / +238.0
     - +91.2 / +195.5 / +254.7
   * - SLVT share
     - 10.1% (2,582 cells)
     - 14.6% (3,804 of 26,063 cells)
   * - hold, SS / FF
     - +19.9 / +6.8
     - +23.6 / +8.2
   * - flat, func setup / hold SS / hold FF
     - +49.8 / +20.0 / +5.0
     - +73.1 / +22.0 / +5.0
   * - flat, shift and ``scan_en`` setup
     - +4,206.9 and +3,099.2
     - +4,158.9 and +3,709.5
   * - budget rows over in revision 2, func / shift / ``scan_en``
     - 0 of 121 / 0 of 124 / 0 of 124
     - 0 of 121 / 0 of 124 / 0 of 124
   * - smallest budget margin
     - 6.0 ps, ``gather_rsp_data`` hold at FF
     - 3.8 ps, ``gather_rsp_data`` hold at FF (``u_tile3``)
   * - clock slew, SS / TT (limits 65 and 60 ps)
     - 59.0 / 42.5
     - 60.3 / 42.0
   * - ``scan_en`` insertion at the tiles' pins, SS / FF
     - 83.6 to 1,364.2 / 50.8 to 874.6 ps
     - 182.9 to 747.9 / 102.4 to 506.0 ps
   * - power, total / outside the tiles
     - 195.45 / 6.80 mW
     - 195.25 / 6.59 mW

Hold
----

The cause and its fixes are run 034's. The tiles' array inputs and the
column's registers behind the ``net_req`` and ring ports missed hold by 10
to 30 ps at FF, because each sees only a port buffer after its port. The
tile's view asks for about 75 ps of hold behind a tile's ``clk`` pin, and
the tile clock buffers of release 1.5 delayed that pin further. The buffer
that alone drives such a port or tile input is now a hold cell, the tiles'
clocks are aimed at 10 ps ahead of the column's registers by one buffer or
two alike (three tiles took one), and the column repairs hold to 10 ps. Two
scan hops short of 25 ps at SS on the global route took a hold cell each.

The worst hold paths by group, on the sign-off's extraction in a timer
session of the column with the tile's views (ps)::

  SS clk       u_crossbar.g_tile_buffer[6].u_buffer.entry[0][4]/SI         +23.65
  SS ring_clk  u_control.u_ring_reset.align_stage[1]/D                     +30.90
  FF clk       u_crossbar.g_response[0].u_select.pending_target[2][1]/D    +8.21
  FF ring_clk  u_control.u_ring_reset.align_stage[1]/D                     +12.58

The ``clk`` paths at SS are scan hops inside the crossbar, and at FF a
response select's pending target, both inside the column.

Clock trees
-----------

From ``make clocks-column`` in func, earliest to latest register of the
column and its tiles from the column's pin, and the tree power of each
clock at TT from the sign-off's power table (run 033 for release 1.6).

.. list-table::
   :header-rows: 1

   * - clock
     - buffers
     - insertion at SS (ps)
     - skew at SS (ps)
     - slew SS / TT (ps)
     - tree power at TT (mW)
   * - ``clk``, release 1.6
     - 306
     - 385.4 to 492.7
     - 107.3
     - 59.0 / 40.5
     - 2.308
   * - ``clk``, release 1.7
     - 297
     - 375.4 to 494.7
     - 119.3
     - 60.3 / 42.0
     - 2.149
   * - ``ring_clk``, release 1.6
     - 82
     - 329.3 to 408.1
     - 78.8
     - 39.2 / 31.0
     - 0.129
   * - ``ring_clk``, release 1.7
     - 62
     - 310.1 to 380.8
     - 70.7
     - 38.2 / 29.7
     - 0.118
   * - tile clock buffers, release 1.6
     - 8
     -
     -
     -
     - 0.067
   * - tile clock buffers, release 1.7
     - 3 (``u_tile0``, ``u_tile1``, ``u_tile2``)
     -
     -
     -
     - 0.027

Four more buffers sit behind clock gates in both releases. The skew is the
spread of every register's arrival, the tiles' own registers included, and
the sign-off's clock checks passed in both. The slew limits are 65 ps at
SS and 60 ps at TT.

Leaves of 36 um fill closer to the 24 sinks that the slew allows, which
took the trees from 437 to 382 buffers before the ``scan_en`` tree changed
the placement (run 034). No region was kept: the three tried are in run
034's record, with the cost of each.

``scan_en``
-----------

The placer's repair buffers on ``scan_en`` (161) are taken out at
placement, and a root at the port drives a trunk down the spine with a tap
for each tile, a hold cell in front of each tile's pin and 68 group buffers
for the column's own 3,520 scan flops and clock gates by region (152
buffers). ``make scan-en-tree`` on the sign-off's extraction::

  tile      buffers    SS late   SS early    FF late   FF early
  u_tile0         4      182.9      143.4      104.0       85.3
  u_tile3         8      429.5      351.8      289.1      232.6
  u_tile7        16      747.9      611.8      506.0      410.1
  spread                 565.0      468.4      403.6      326.3

In release 1.6 the chain reached ``u_tile3`` at 1,364.2 ps at SS, and the
spread was 1,280.6 ps at SS and 823.8 ps at FF
(``runs/035-scan-en-insertion.rpt`` holds every tile).

The ``scan_en`` mode's timing meets every path. The column reads the
tile's ``scan_en`` views, which now give ``scan_en`` its arcs::

  scan_en timing: column, slow corner, setup +3701.3 ps at u_tile7/scan_en, 3528 endpoints
  scan_en timing: column, fast corner, hold +56.9 ps at u_control.u_regs.scratch[19]$_SDFF_PP0_/SE, 3528 endpoints
  scan_en timing: flat, fast corner, hold +56.9 ps at u_control.u_regs.scratch[19]$_SDFF_PP0_/SE, 37808 endpoints

The smallest hold, +19.0 ps at FF at ``u_control.u_master.ring_out_valid``
in release 1.6, is now +56.9 ps, because no column scan flop hangs on the
port's first buffer any more. The views of the ``scan_en`` mode at SS, TT
and FF passed the Liberty check at both levels (2,188 arcs a corner for the
tile, worst 0.48 ps, and 7,964 for the column, worst 1.27 ps), and the
hand-off lists them (32 files). Revision 2's ``scan_en`` row, derived again by the budget
generator from this run, gave the committed row.

The column's abstract
---------------------

``make lef-compare`` against release 1.6's column abstract, written from
the rebuilt base the same way::

  old macro column: CLASS BLOCK, SIZE 111.744 BY 921.6, 2003 pins, 15 OBS shapes
  new macro column: CLASS BLOCK, SIZE 111.744 BY 921.6, 2003 pins, 15 OBS shapes
  moved, allowed: scan_out[0]: M4 RECT 0 710.76 0.384 710.784 -> M4 RECT 0 698.088 0.384 698.112
  lef compare: PASS, 1987 of 2003 pins unchanged, 16 allowed pins moved

Every ``scan_out`` pin but ``scan_out[4]`` moved along the west edge with
its chain's last register, by 0.3 to 79.7 um (``runs/035-lef-compare.txt``).
No other pin, the outline and the obstructions are unchanged.

What failed or went unchecked
-----------------------------

- ``tool:`` output reference, tried again on this run's layouts. The
  column's sign-off reads ``net_rsp_data[106]`` at +118.2 ps at SS, and
  flat timing, which takes the reference as a capture clock, +86.4 ps, so
  the item stays open and flat timing stands in.
- The smallest budget margin of revision 2 fell from 6.0 to 3.8 ps
  (``gather_rsp_data`` hold at FF). Every row holds, but the margin rests on
  the column's placement, which no rule of the flow holds to the budgets.
- No region of the floorplan was kept (run 034). The column's registers out
  of the spine are as many as before.
- Flat timing reads both levels' flow extraction, not the sign-off's.
- The column's SLVT share rose from 10.1% to 14.6%, within the 25% of the
  requirements. Run 034's builds gave 12.6 to 13.2% before the route stage
  repaired setup to 50 ps, which added two points.
- The reports of the run are committed: ``035-flat-budget-func.rpt``,
  ``-shift.rpt`` and ``-scan-en.rpt`` (``make flat-timing`` and
  ``make scan-en-budget``), ``035-column-power.rpt``
  (``make power-column``), ``035-scan-en-insertion.rpt``
  (``make scan-en-tree``) and ``035-lef-compare.txt``
  (``make lef-compare``), with the pictures ``column_place.png``,
  ``column_route.png``, ``column_units.png`` and ``column_scan_en.png``.
