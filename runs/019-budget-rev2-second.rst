019: budget revision 2 derived again, and an ECO stage for the column
=====================================================================

Run 018 left 14 func and 16 shift rows of budget revision 2 over on the
final column, all with positive flat slack. Revision 2 had been derived on
the column of run 016, and the final column's hold repair and restitched
chains had moved the legs since. This run derives it again on the final
layouts, rebuilds both levels under it and signs them off. Every build below
ran the whole flow with ``make final-tile`` and ``make final-column`` in the
working tree (the tile on four threads, the column on eight); flat timing
ran with ``make flat-timing`` on the final databases of each build.

Why the rows moved
------------------

The column's flow repairs its legs against the tile's timing views, not
against the budgets. A leg with slack at the tile's view is left as the
placer and router make it, so it moves from build to build, and a leg that
misses hold is padded only up to the view's need. Between the columns of
runs 016 and 018 the long legs moved by up to 173 ps (``ring_out_data``,
on ``ring_clk``) and 120 ps (``fill_req_valid``, on ``clk``), and the hold
figures at the tile's outputs by up to 38 ps. The first derivation's margins
(25 ps for setup, 10 ps for hold) were smaller than those moves.

Builds
------

.. list-table::
   :header-rows: 1

   * - build
     - revision 2
     - tile
     - column and flat timing
   * - 019a
     - run 018's flat figures alone; setup margin a tenth of the functional
       period (111.1 ps on ``clk``, 500 ps on ``ring_clk``), hold margin
       15, 10 and then 5 ps
     - hold buffers at the tree's stage: 675 at 15 ps, 496 at 10 ps, 327 at
       5 ps; the route stage padded 391 more whenever its worst end on the
       global route fell under the 5 ps margin (2.4 to 4.9 ps), until its
       hold repair padded only the ends that miss the margin (2 buffers).
       Sign-off: one DRC marker of a class that stock blocks don't break
       (``V0.M1.AUX.3`` at 59.86, 27.68 um, on an M1 jog of the router's
       pin access to an OAI22x1)
     - 5 input-hold rows under their new minima, by 0.8 to 7.7 ps
       (``gather_rsp_data`` 42.3 ps against 50 ps): the tile, held to
       higher input minima, had padded its inputs less, and the column
       padded its legs only to the view's need
   * - 019b
     - the same rule over the figures of run 018 and then of 019a, now
       keeping each earlier budget where it is wider
     - 15,246 cells, 397 hold buffers, utilization 58.5%; sign-off passed
       every check but the record (setup moved from +194.4 to +53.1 ps)
     - flat timing: 0 of 78 rows over in each mode; the column's sign-off
       failed ``electrical`` on 8 pins over the 320 ps slew limit (482 ps
       at worst)
   * - 019c
     - as 019b
     - as 019b
     - a second slew repair after setup repair in the route stage: 14 pins
       over, worse; taken back
   * - 019d
     - as 019b
     - as 019b
     - the route stage as in 019b, then the new ECO stage: 8 pins over on
       the routed wires, 0 after it; flat timing as in 019b

The slew misses
---------------

All 8 pins were ``B1`` or ``B2`` of AO32x1 gates beside the
``u_crossbar.g_tile_buffer[4]`` registers in the east strip, at the channel
between ``u_tile3`` and ``u_tile4``, driven by BUFx12f repeaters that setup
repair had put in the spine. Those nets span 81 um, but the detailed router
took them up to 100 um north over ``u_tile4`` on M7 and back, round the
crowded channel: ``net11210`` has 349 um of wire. Its slew at ``_17661_/B1``
read 482 ps on the extracted wires, 84 ps on the placement's estimate and
77 ps on the global route's, so no repair before detailed routing sees it::

  rcx _17661_/B1 slew 481.6
  placement _17661_/B1 slew 84.4
  groute _17661_/B1 slew 76.9

A second slew repair after setup repair (019c) added 2 buffers on the
global route's estimate and left 14 pins over after detailed routing. The
new stage ``7_eco`` (``flow/column/eco.tcl``) judges slew and capacitance on
the extracted wires of the routed column and, where a pin is over, runs the
layout tool's repair on the routed database (``tools/hooks/column_eco.tcl``),
which places repeaters where the wires went round, routes those nets again
and extracts again. It fails if any pin is left over::

  eco: 8 pins over a slew or capacitance limit on the routed wires
  eco: 0 pins over a limit after the repair
  eco: worst setup slack 57.4 ps, total negative slack 0.0 ps, worst hold slack 21.6 ps

It placed 8 repeaters in two rounds, in 44 s on eight threads. Its hold
figure is at SS only.

Revision 2 as derived
---------------------

The generator now reads the previous file of each mode and keeps its
``-max`` where that is larger and its ``-min`` where that is smaller; a line
that it cannot read stops it (run by hand once, on a file with a line added:
``cannot read the line 'set_input_delay garbage'``, exit 1). Revision 2 thus
rests on three contexts: the column of run 016, the final column of run 018
and the column of 019a. The specification gives the table with the figure
and instance behind each budget.

Results (019d)
--------------

Tile, ``signoff run signoff/tile.toml`` on the tile of 019b (inputs equal to
commit d12feb6)::

  PASS  slack        42 of 42 items passed, 110 s
  PASS  drc          3 of 3 items passed, 457 s
  PASS  ir           2 of 2 items passed, 710 s
  FAIL  record       20 of 21 items passed, 0 s
          fail setup_slack_ns: 0.053134, recorded as 0.19438 (within 0.0222)

Setup +53.1 / +94.4 / +114.8 ps at SS / TT / FF, hold +12.3 / +6.5 /
+3.7 ps, IR drop 0.22%, 25.5 mW, 15,246 cells, utilization 58.5%. The
record is renewed with ``--record`` below.

Flat timing on 019d::

  flat timing: setup 49.3 ps (SS), hold 5.4 ps (FF), 0 of 78 port budgets exceeded in revision 2, 31 in revision 1
  flat timing: setup 4041.0 ps (SS), hold 5.4 ps (FF), 0 of 78 port budgets exceeded in revision 2, 24 in revision 1

The budget reports of both revisions are ``019-flat-budget-func.rpt`` and
``019-flat-budget-shift.rpt``.

Column, ``signoff run signoff/column.toml`` on 019d (inputs equal to commit
d12feb6)::

  PASS  electrical   13 of 13 items passed, 286 s
  PASS  slack        42 of 42 items passed, 289 s
  FAIL  drc          3 of 4 items passed, 1659 s
          fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the direction perpendicular to the M1 length' at (46.20, 285.16) in column; stock blocks have none
  FAIL  levels       0 of 1 items passed, 0 s
          fail tile: build/signoff/tile/report.json says FAIL
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF FAIL column (not signed off): 28 passed; failed: drc, levels

The marker lies inside ``u_tile2``, at 34.68, 49.01 um in the tile, on the
same kind of M1 stub as in 019a: net ``_05486_`` runs M1 from (34.677,
48.987) to (34.677, 49.023) between two of the router's M1-M2 vias, across a
cell's pin over its own V0. The tile's own sign-off reads 36 of its 110
windows and had not seen it. Run 020 routes the tile from M2. ``levels``
failed only because the tile's report then still failed on its record.

Not done
--------

- The DRC deck reads a sample of windows at each level (36 of the tile's
  110), so a marker can pass one level's sign-off and show at another's;
  the cause of both markers seen here is taken out in run 020.
- The generator's new rule has no case of its own in the checks' cases;
  its refusal of an unreadable previous file was run by hand only.
- The column's flow still repairs against the views, not the budgets, so a
  later build can move its legs again; the wider margins and the rule that
  only widens are meant to absorb that, and were seen to on one build.
