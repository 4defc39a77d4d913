Wastwater-MC flow
=================

Both levels are built by make from this checkout and the installed tools.
Each level is synthesized, then taken through the layout's Tcl stages in
``flow/``: floorplan, power grid, scan, placement, clock tree, global route,
detailed route and the final stage. The column also repairs slew and
capacitance on its routed wires (``7_eco``). Each stage writes its database
under ``build/LEVEL/`` (``1_floorplan.odb`` to ``8_final.odb``), and the
final stage also writes the DEF, netlist, constraints and parasitics. The GDS
is streamed from the final DEF with the kit's cells, and at the column with
the tile's GDS merged in place of its abstract.

Every stage depends on a hash of its inputs' contents and of the tools'
versions, so a fresh checkout redoes only what its sources change. The
tile's stages run on four threads and the column's on eight, and both repeat
exactly at those counts. The tool that runs each step is listed in
*Tools*, under ``tools/``. A build needs the kit and the flow scripts'
platform::

  export FLOW_HOME=/opt/orfs/flow PDK_ROOT=/opt/pdk

Building each level
-------------------

The column is built around the routed tile's abstract and timing views, so
the tile comes first. Two variables choose where each level's final layout
comes from.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - variable
     - value
     - final layout
   * - ``TILE_IMPLEMENTATION``
     - ``eco`` (default)
     - release 1.5's routed tile with the ECO of ``flow/tile/eco.tcl``
       (``7_eco.odb``, finished as release 1.6 in ``build/tile16``) and the
       ECO of ``flow/tile/eco_pair.tcl`` on that (``7_eco_pair.odb``)
   * -
     - ``flow``
     - this tree's own route of the tile (``7_route.odb``), as in CI
   * - ``COLUMN_IMPLEMENTATION``
     - ``flow`` (default)
     - this tree's own column flow, on the tile's views
   * -
     - ``base``
     - release 1.5's final column, copied from the rebuilt base, as in
       release 1.6

``make base`` rebuilds release 1.5 from commit fb42a64 under ``build/base``.
It extracts that commit's tree by ``git archive``, so the commit must be in
the checkout's history, and runs that tree's own make. The rebuilt final
DEFs of both levels must match the checksums in ``flow/base.sha256``, or the
target fails.

Make targets
------------

Each level also has a target for each stage (``synth-tile``,
``place-tile``, ``cts-tile``, ``groute-tile``, ``route-tile``, and the same
for ``column``, with ``eco-column``). ``make pictures`` draws the placed and
routed layouts of both levels into ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - command
     - what it does
   * - ``make ci``
     - the CI checks below
   * - ``make base``
     - release 1.5's tile and column rebuilt from commit fb42a64 under
       ``build/base``, checked against ``flow/base.sha256``
   * - ``make eco-tile``, ``make eco-compare``, ``make eco-slack``
     - the first ECO on release 1.5's routed tile, its compare with the
       base, and the slack into the banks before and after
   * - ``make build/tile/7_eco_pair.odb``, ``make eco-pair-compare``
     - the fill pair's ECO on release 1.6's final tile, and its compare with
       that tile
   * - ``make final-tile``, ``make views-tile``
     - the tile to GDS (release 1.5's with both ECOs, or from this tree's flow
       with ``TILE_IMPLEMENTATION=flow``), and its LEF and corner views
   * - ``make final-column``
     - the column to GDS from this tree's flow (or release 1.5's layout
       with ``COLUMN_IMPLEMENTATION=base``), with the tile's GDS merged
   * - ``make signoff``
     - release 1.5's base, the ECOs, the column's flow, the sign-off
       command on each level, and the project's own checks (outside CI,
       about an hour)
   * - ``make scan-en-tree``, ``make lef-compare``, ``make tile-release``
     - the column's ``scan_en`` insertion at each tile at SS and FF, its
       abstract against release 1.6's, and release 1.6's tile, as rebuilt
       in ``build/tile16``, against its checksum
   * - ``make model``
     - the two Murphi models (needs the Debian package rumur)
   * - ``make checks``
     - the project's own checks: four-state, scan shift, banks in scan
       shift, targets
   * - ``make bank-shift-tile``, ``make bank-shift-base``
     - one random scan load on the final tile netlist, which must hold every
       bank, and on release 1.5's, which must fail
   * - ``make scan-en-timing``
     - ``scan_en`` timed at the tile, the column and flat, at SS and FF
   * - ``make bench-bound``, ``make scan-hold-base``
     - every run of the bench with the checks bound inside the design, and
       the ``scan_hold`` run on release 1.5's RTL, which must fail
   * - ``make flat-timing``, ``make clocks-tile``, ``make clocks-column``
     - flat timing with the budget report, and the clock-tree check, on the
       final layouts
   * - ``make budget-rev2``
     - revision 2 of the tile's port budgets from the latest flat run of
       each mode
   * - ``make liberty-check-tile``, ``make liberty-check-column``
     - each level's timing views against its own timing, at each corner
   * - ``make area-tile``
     - the tile's area tables by unit, class, stage and cause
   * - ``make power-tile``, ``make power-column``
     - each level's power by class and unit, with leakage at SS, TT and FF,
       from the sign-off's power figures
   * - ``make power-windows``
     - idle and scan shift power of both levels at TT
   * - ``make power-tree-tile``
     - the tile's power outside its banks estimated at the tree stage
   * - ``make equiv-generator-previous``
     - the address generator proved equal to release 1.4's from reset
   * - ``make tools-names``
     - the search for design tool names outside ``tools/``
   * - ``make handoff``
     - the hand-off views of both levels under ``build/handoff/``, from the
       final layouts

What each check reads and when it passes is given in *Wastwater-MC project
checks*, and the bench's runs in *Wastwater-MC verification*.

Continuous integration
----------------------

``make ci`` is the test command, and ``.ci/run`` runs it as four lanes side
by side after installing what a new machine lacks (make, Tcl and Python).
CI cannot build release 1.5 for the ECO, so ``.ci/run`` sets
``TILE_IMPLEMENTATION=flow`` and the tile is finished from this tree's own
flow wherever a check needs its views. ``CI_MUTANTS=0`` leaves the mutants
out while working.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - lane
     - steps
   * - function, tile
     - the sign-off command's lock, design, bench, coverage and mutant
       checks on the tile
   * - function, column
     - the same on the column
   * - layout
     - ``signoff lock``, the tile's flow through global placement, the
       placed tile's check for unconstrained endpoints, constraints that
       match nothing, illegal macros and open supplies, the equivalence
       proof of the placed netlist against the RTL, the early sign-off
       checks of both levels, and the floorplan check of the placed tile
   * - cases
     - ``make -k ci-cases``: the tool name search and the case groups below
       that run in CI, the bench with its bound checks, and the long stream
       run with its mutant

CI passes when all ten steps pass.

Case groups
-----------

Every check that the project writes has a group of cases in
``tests/cases/``, in which it must fail on each bad input and pass on the
good one. The list ``CI_CASES`` in ``mk/ci.mk`` holds the groups that need no
layout. Two groups read routed layouts and run only in ``make signoff``. The
cases are listed one by one under Bad inputs in *Wastwater-MC project
checks*, and the bound checks' cases under Bound checks in *Wastwater-MC
verification*.

.. list-table::
   :header-rows: 1
   :widths: 30 55 15

   * - case group
     - the check must fail on
     - runs in
   * - ``floorplan-cases``
     - a bad tile or column floorplan, an M1 wire or M8 via in a routed
       column, a placed tile with unmatched constraints, an illegal macro or
       open supplies
     - CI
   * - ``xcheck-cases``
     - a reset synchronizer that never asserts
     - CI
   * - ``scan-cases``, ``scan-swap-cases``, ``scan-pin-cases``
     - a broken, joined, swapped, unbalanced or gated chain, a gate without
       a test enable on ``scan_en``, a ``scan_out`` pin away from or out of
       its chain's order
     - CI
   * - ``tap-reach-cases``
     - four cells out of tap reach
     - CI
   * - ``targets-cases``
     - SLVT share, layers, IR split, a wide channel, a tile at 56.1%
     - CI
   * - ``flat-timing-cases``, ``budget-rev2-cases``
     - negative slack, a revision 2 budget exceeded, missing parasitics or
       revisions, constraints that match nothing
     - CI
   * - ``clocks-cases``
     - slew over the limit, a net without parasitics, a tree without sinks,
       mixed corners
     - CI
   * - ``liberty-check-cases``
     - a moved arc in a small view, a missing view
     - CI
   * - ``area-cases``
     - an unclassified buffer, a missing database, a cell of no class
     - CI
   * - ``power-cases``, ``power-windows-cases``, ``power-tree-cases``
     - a missing or short table, an unread activity line, a wrong scope, too
       few pins annotated
     - CI
   * - ``eco-compare-cases``
     - one cell moved, one net rewired, a filler removed but not listed, an
       unreadable DEF
     - CI
   * - ``bank-shift-cases``
     - a bank's ``we_in``, or its ``ce_in`` and ``we_in``, left ungated in
       shift
     - CI
   * - ``scan-en-cases``
     - ``scan_en`` too late for setup or too early for hold, held by case
       analysis, an unclocked flop, an unmatched constraint, an open net, a
       missing file
     - CI
   * - ``scan-en-tree-cases``
     - a tile whose ``scan_en`` pin has no path, a line of the timer's paths
       that cannot be read
     - CI
   * - ``liberty-check-scan-en-cases``
     - a ``scan_en`` setup or hold arc moved by 6 ps, a functional view read
       in place of the ``scan_en`` view
     - CI
   * - ``scan-en-budget-row-cases``
     - a committed ``scan_en`` row short of the flat figure, a run without
       ``scan_en``, no ``scan_en`` run, runs of different layouts
     - CI
   * - ``tile-release-cases``
     - a tile DEF with one byte changed, a missing DEF, a checksum file
       without a checksum
     - CI
   * - ``lef-compare-cases``
     - a moved, missing or redirected pin, an unreadable or missing LEF
     - CI
   * - ``order-queue-case``, ``scan-hold-cases``,
       ``interface-checks-case``
     - 25 requests to the gather port, a bank with an enable ungated, a pop
       with nothing sent, a start while the crossing is busy
     - CI
   * - ``fill-pair-cases``
     - a crossbar and fill port that let a core reset split the two word
       writes of a fill beat
     - CI
   * - ``tools-names-case``, ``long-stream-mutant``
     - a tool's name or own words, an address counter that drops bit 20
     - CI
   * - ``liberty-check-tile-cases``
     - the routed tile's slow view with its insertion 15 ps early, the
       typical view read as slow
     - ``make signoff``
   * - ``liberty-check-column-cases``
     - the column's slow view with its insertion 8 ps late, the typical
       view read as slow
     - ``make signoff``

Folders
-------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - folder
     - contents
   * - ``rtl/``
     - SystemVerilog, one module per file
   * - ``tb/``
     - column testbench, reference model, SRAM model, check benches,
       pending list
   * - ``model/``
     - Murphi models of the ordering and credit rules
   * - ``constraints/``
     - SDC by level and mode
   * - ``flow/``
     - the layout's Tcl stages
   * - ``tools/``
     - everything that names a tool
   * - ``signoff/``
     - sign-off configurations and locked limits
   * - ``scripts/``
     - the project's own checks
   * - ``mk/``
     - make rules of the checks, the base, the ECO and CI
   * - ``tests/``
     - the checks' bad and good inputs (``cases/``) and the equivalence
       proofs' inputs (``equiv/``)
   * - ``runs/``
     - run table, run records and pictures
   * - ``doc/``
     - specification, interface, integration notes, review table, checks,
       verification, flow and releases
