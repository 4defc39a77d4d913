026: release 1.2
================

Release 1.2 carries the tile at 56.0% or less (run 023), budget revision 2
with hold minima for SS and FF (run 024), the network response pins beside
their logic (run 025), and what the first builds of those three together
showed. The RTL is that of release 1.1 but for one comment, and the bench
is unchanged.

On the way
----------

The tile of run 023 and the column of run 025 had not been built together
before. These faults came out of that, in order, each with its fix:

- Flat timing found ``scan_out[0]`` 0.2 ps over its output minimum at SS in
  ``func`` (``u_tile3`` to ``u_tile4``). Each tile's ``scan_out[0]`` drives
  the next tile's ``scan_in[0]`` over a bare wire, so that hop's hold rests
  on the skew between two tiles alone. The column now puts a BUFx2 on each
  of the seven hops after its tree.
- The column's detailed router left 58 violations beside ``u_tile4`` where
  their count stopped falling; a second call from its wires closed them.
  The route stage now calls the router again, up to three times, while
  violations remain.
- The first release run stopped in the tile's sign-off. Each ``scan_en``
  group buffer and its net had one name, which a Verilog netlist cannot
  hold, so the sign-off's netlist reader stopped and the group nets had no
  parasitics. Renamed, one group of about 134 pins read 323 ps of slew at SS
  against 320 ps. The group buffers are now BUFx12, and the tile is at
  55.94%.
- On that tile the column's first detailed route stayed between 150 and 230
  violations for 19 minutes, 95% of them in the channel above ``u_tile4``
  between x 36 and 54 um, where the network port's response logic meets
  the end of the tiles' west band. A global route reserve of 45% over that
  corner, and of 50% over a wider one, still had 156 and 228 violations in
  the same place after seven minutes, when both were stopped. A soft
  placement blockage that holds the stretch to 30% cell density let the
  column route clean in one call. A run at 50% was stopped unfinished once
  the 30% run had passed.
- The sign-off's DEF reader refused that blockage, which is soft and
  partial at once. It serves global placement alone, so the final stage now
  removes soft blockages; the tile has none.
- The figures that moved were recorded with the sign-off's own ``--record``
  on the placement, size, routing, power, timing and constraint checks of
  each level. The column's power stays at the recorded 201.3 mW, which
  counts the tiles from their own whole run, because a run of the column's
  checks alone counts only the column's own 6.4 mW.

Release run
-----------

One ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of commit
7b90be0, with an empty build folder and the locked limits and bench beside
it, ran both levels to GDS, ``signoff run signoff/tile.toml --release`` and
``signoff run signoff/column.toml --release``, and the project's own checks.
It took 2,201 s (37 minutes) and exited 0. It rebuilt the tile and the
column byte for byte as the working tree had (DEF, netlist and SPEF of both
levels)::

  === layout-tile: PASS
  === layout-column: PASS
  === signoff-tile: PASS
  === signoff-column: PASS
  === xcheck: PASS
  === scan: PASS
  === clocks: PASS
  === check_targets.tile: PASS
  === check_targets.column: PASS
  === flat_timing: PASS
  === liberty: PASS
  sign-off: 0 steps failed outside the pending list

  SIGNOFF PASS tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS column: 30 passed; not applicable: frozen, antenna, rebuilt, faults

No line failed. Flat timing, in both modes::

  flat timing: setup 25.7 ps (SS), hold 5.9 ps (FF), hold 17.8 ps (SS), 0 of 117 port budgets exceeded in revision 2, 48 in revision 1
  flat timing: setup 4304.2 ps (SS), hold 5.9 ps (FF), hold 17.8 ps (SS), 0 of 117 port budgets exceeded in revision 2, 40 in revision 1

The one row of ``tb/pending`` is the sign-off timer's reading of an
output's reference (run 025), which no step fails on. ``make handoff`` in
the same clone, after the run, wrote the 24 files of both levels and their
manifest.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run 022)
     - release 1.2 (run 026)
   * - tile setup SS / TT / FF (ps)
     - +53.6 / +97.4 / +119.0
     - +63.6 / +99.9 / +121.5
   * - tile hold SS / TT / FF (ps)
     - +8.9 / +8.5 / +6.3
     - +6.4 / +6.2 / +5.6
   * - column setup SS / TT / FF (ps)
     - +69.4 / +199.5 / +265.7
     - +85.2 / +212.7 / +278.4
   * - column hold SS / TT / FF (ps)
     - +21.3 / +13.6 / +7.4
     - +21.3 / +12.9 / +6.4
   * - tile utilization, placed cells
     - 56.8%, 14,204
     - 55.94%, 13,320
   * - column placed cells
     - 24,962
     - 23,929
   * - flat setup func SS, hold SS, hold FF (ps)
     - +9.7, +18.3, +7.2
     - +25.7, +17.8, +5.9
   * - revision 2 rows over, func and shift
     - 5 of 117 each, output minima at SS
     - 0 of 117 each
   * - worst clock tree pin at SS, tile and column (ps)
     - 59.9, 60.1
     - 59.4, 55.0
   * - column ``clk`` insertion at SS / TT / FF (ps)
     - 377.4-476.1 / 284.0-357.5 / 229.5-290.2
     - 359.8-469.6 / 269.9-350.4 / 217.8-285.5
   * - timing views, worst arc
     - tile 0.37 ps, column 1.37 ps
     - tile 0.39 ps, column 1.32 ps
   * - IR drop, power
     - tile 0.31% at 24.4 mW, column 0.88% at 201.3 mW
     - tile 0.42% at 24.0 mW, column 0.87% at 198.8 mW
   * - SLVT share
     - tile 2.0%, column 12.3%, overall 3.9%
     - tile 6.5%, column 10.6%, overall 7.2%

Own checks
~~~~~~~~~~

- Targets: tile utilization 55.94% (5,320.3 um2 of cells, taps and macros
  against 5,326.4 um2 at 56.0%), channels 11.52 um, signal wires on M2 to M6
  in the tile and M2 to M7 in the column, IR split 1.29% of 3.0%.
- Clock trees: ``ring_clk`` insertion 323.9 to 394.1 ps at SS in the
  column; the tile's worst tree pin 59.4 ps at SS and 49.4 ps at TT.
- Scan: the tile's chains shift through 4,039 and 119 flops, the column's
  through 35,584 and 1,198, at 10 ns.
- Four-state checks of the RTL and of both netlists passed.
- Timing views: every port arc of both levels within 5 ps of the level's
  own timing at each corner (2,064 and 7,868 arcs).

CI passed at commit 7b90be0 in a fresh clone with an empty home folder in
521 s, its ten steps with the scan stage's cases among them.

Not checked
-----------

- The DRC deck reads a sample of windows at each level, as in every run.
- The release run does not run the area tables; ``make area-tile`` on the
  working tree gave 55.94% (``026-tile-area.rpt``): 6.1 um2 under 56.0%, with port buffers at 42.1 um2, the clock tree at 27.8, the repair buffers at 12.9, the ``scan_en`` tree at 7.7, taps at 6.4 and hold buffers at 3.5.
- The path of run 025 was not timed again by the sign-off and flat timing
  side by side; the gap between the two readings of an output stays listed.
