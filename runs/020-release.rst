020: the tile routed from M2, both levels signed off, and the release run
=========================================================================

Run 019's column sign-off found one marker of ``V0.M1.AUX.3`` inside
``u_tile2``, as 019a's tile sign-off had found one in the tile: the router's
M1 stubs across a cell's pin, between two of its own M1-M2 vias, widened the
pin over the cell's own V0. Stock blocks route from M2 and have none. The
tile's routes now start on M2 (``tile_route_signal_layers`` in
``flow/settings.tcl``, read by the global and detailed route stages); M1 is
left to the cells' pins. The requirements' range for the tile stays M1 to
M6, and the targets check reads the routed wires on M2 to M6.

Both levels were rebuilt with ``make final-tile`` and ``make final-column``
in the working tree and signed off with ``signoff run signoff/NAME.toml
--record`` (layout inputs equal to the release commit named below).

Tile
----

The tile routed with no violation in 14 s of detailed routing. Sign-off::

  PASS  slack        42 of 42 items passed, 166 s
  PASS  drc          3 of 3 items passed, 633 s
  PASS  ir           2 of 2 items passed, 981 s
  SIGNOFF PASS tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +50.0 / +91.8 / +113.7 ps at SS / TT / FF, hold +13.6 / +7.0 /
+4.9 ps, IR drop 0.22%, 25.5 mW, 15,242 cells, utilization 58.5%. Setup is
lower than run 018's +194.4 ps because revision 2's wider maxima of run 019
are paid from the tile's port paths (worst: ``fill_req_valid`` into
``u_fill.write_data``).

Column
------

The column took 12 minutes to GDS on eight threads. The ECO stage found 1
pin over a slew limit on the routed wires and left none::

  eco: 1 pins over a slew or capacitance limit on the routed wires
  eco: 0 pins over a limit after the repair

Sign-off::

  PASS  electrical   13 of 13 items passed, 201 s
  PASS  slack        42 of 42 items passed, 202 s
  PASS  drc          3 of 3 items passed, 1157 s
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF PASS column: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +80.1 / +181.5 / +236.2 ps, hold +18.3 / +9.7 / +5.3 ps (run 018:
+0.9 ps at FF), IR drop 0.92%, 210.3 mW, 25,242 cells of 3,430 um2, die
102,983 um2.

Flat timing
-----------

::

  flat timing: setup 29.2 ps (SS), hold 5.6 ps (FF), 0 of 78 port budgets exceeded in revision 2, 28 in revision 1
  flat timing: setup 4163.4 ps (SS), hold 5.6 ps (FF), 0 of 78 port budgets exceeded in revision 2, 22 in revision 1

Every row of revision 2 is within budget in both modes on these layouts,
the second build under the revision of run 019
(``020-flat-budget-func.rpt``, ``020-flat-budget-shift.rpt``).

Release run
-----------

One ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of commit
66a872d, with an empty build folder and the locked limits beside it, ran
both levels to GDS, ``signoff run signoff/tile.toml --release`` and
``signoff run signoff/column.toml --release`` (the release bars, in the same
pass as the sign-off), and the project's own checks. It took 2,735 s
(45.6 minutes) on eight threads at most, and rebuilt the tile and the
column byte for byte as the working tree's build above (DEF, netlist,
timing view and GDS of each)::

  === layout-tile: PASS
  === layout-column: PASS
  === signoff-tile: PASS
  === signoff-column: PASS
  === xcheck: PASS
  === scan: PASS
  === clocks: PASS
  === check_targets.tile: OPEN, every failing item listed in signoff/pending
  === check_targets.column: PASS
  === flat_timing: PASS
  === liberty: PASS
  sign-off: 0 steps failed outside the pending list

  SIGNOFF PASS tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS column: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The one line that failed::

  FAIL utilization      58.5% of a 93.690 x 101.520 um core (cells, taps and macros 5561 um2), target 56% +/- 1

Own checks
~~~~~~~~~~

- Targets: tile utilization 58.5% (listed), SLVT 0.6% of the tile's cells,
  14.0% of the column's own and 2.9% overall, tile signal wires on M2 to
  M6 and the column's on M2 to M7, the widest channel 11.52 um, IR drop
  0.22% in the tile and 0.92% in the column (1.14% of 3.0% together).
- Flat timing: as above, 0 of 78 revision 2 rows over in either mode.
- Clock trees: worst tree pin 59.1 ps in the tile and 62.9 ps in the column
  at SS against 65 ps, 43.6 ps at TT against 60 ps; the column's ``clk``
  insertion 381.5 to 460.7 ps at SS and 227.8 to 284.3 ps at FF.
- Liberty views of the tile: 2,064 arcs at each corner within 0.64 ps of
  the tile's own timing (5 ps allowed).
- Scan: the tile's chains shift through 4,039 and 119 flops, the column's
  through 35,584 and 1,198, at 10 ns.
- Four-state checks of the RTL and of both netlists passed.
- ``make handoff`` in the same clone, after the run, wrote the 24 files of
  both levels and their manifest in 48 s.

CI passed at commit 66a872d in a fresh clone with an empty home folder in
592 s.

Release 1.0 is declared on this run: both levels signed off with the
release bars, and the one target missed is listed after its three attempts.
