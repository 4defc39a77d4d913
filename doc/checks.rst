Wastwater-MC project checks
===========================

Sign-off judges function, timing, layout and power at each level, but it
does not shift the scan chains, does not look for unknown values after reset,
and does not measure some of the targets in the specification. Short checks
of the project cover those. Each is a make target, writes only under
``build/checks``, and fails when it cannot run: a missing netlist, DEF or
report, a parse error, a crash or a missing pass line is a failure, never a
pass or a skip.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - target
     - reads
     - passes when
   * - ``xcheck``
     - the column RTL
     - every control output of the column is 0 or 1 in every sampled cycle
   * - ``xcheck-tile``, ``xcheck-tile-netlist``
     - the tile RTL, or the placed tile netlist (``TILE_NETLIST``)
     - the same for the tile's control outputs
   * - ``xcheck-column-netlist``
     - the column netlist (``COLUMN_NETLIST``) with the tile netlist in its
       eight places
     - the same as ``xcheck``
   * - ``scan-tile``, ``scan-column``
     - the placed, scan-stitched tile netlist, and for the column its
       netlist with the tile's, and its final DEF where ``SCAN_COLUMN_DEF``
       names it
     - every chain is whole, on its planned clock and no longer than planned,
       the ``clk`` chains are balanced, every chain delivers the pattern
       after exactly its traced length, with its traced inversion, and every
       column ``scan_out`` pin lies beside its chain's last register
   * - ``bank-shift-tile``
     - the tile netlist (``TILE_NETLIST``), traced as for ``scan-tile``
     - every bank written through the fill port keeps its words through one
       random scan load, and no macro sees ``ce_in`` or ``we_in`` other
       than 0 at a shift edge
   * - ``bank-shift-base``
     - release 1.5's final tile netlist, from ``build/base``
     - the same run fails, because release 1.5 does not hold its banks
   * - ``bench-bound``, ``scan-hold-base``
     - the RTL and the bench with checks bound to every macro, gather port,
       load FIFO and crossing source; release 1.5's ``bank.sv`` and
       ``tile.sv`` for the second
     - every run of the bench's list passes with the bound checks, and the
       ``scan_hold`` run fails on release 1.5's RTL both at the ports and at
       the bound check
   * - ``eco-compare``, ``eco-pair-compare``
     - release 1.5's final tile DEF and release 1.6's, or release 1.6's and
       the final one, the ECO's list and the cells' LEFs
     - no instance is added, moved, resized or removed and no net's wiring
       changes unless the list names it; fillers are matched by place and
       master
   * - ``eco-slack``
     - both tiles' final netlists and their own extraction
     - all eight ``ce_in`` and ``we_in`` pins are timed for setup and hold
       at SS and FF on both; writes the table of slack before and after
   * - ``scan-en-timing``
     - the final netlists of both levels, the sign-off's parasitics, the
       tile's views and the ``scan_en`` mode's constraints
     - no negative setup or hold slack on any path from ``scan_en`` at the
       tile, the column and flat, at SS and FF, every endpoint that
       ``scan_en`` reaches is timed, and the flat run keeps every row of
       revision 2
   * - ``scan-en-tree``
     - the final column netlist, the parasitics and tile views of
       ``scan-en-timing`` and the ``scan_en`` mode's constraints
     - every tile's ``scan_en`` pin is reached from the port at SS and FF,
       and every line of the timer's paths is read; writes the insertion
       table
   * - ``floorplan-final-tile``, ``floorplan-final-column``
     - each level's final DEF, and the tile's abstract for the column
     - the floorplan, pin and layer targets of the placement check hold on
       the routed layout
   * - ``targets-tile``, ``targets-column``
     - the newest DEF of the level that is not older than its placement, the
       flow's settings and each level's sign-off report
     - utilization, SLVT share, channels, routing layers and the IR split
       are all within their targets
   * - ``flat-timing``
     - the final netlists and parasitics of both levels
     - no negative setup or hold slack across the hierarchy in either mode;
       writes the budget report
   * - ``clocks-tile``, ``clocks-column``
     - the final database and extraction of each level, each corner's
       libraries and views
     - no clock-tree pin over its slew limit at any corner and mode
   * - ``liberty-check-tile``, ``liberty-check-column``
     - each level's timing views at every corner with its final database
       and SPEF, and at the column the tile's hand-off views
     - every port arc of a view is within the specification's tolerance of
       the level's own timing
   * - ``area-tile``
     - the tile's synthesized netlist and each stage database
     - every cell has a class and every change between stages a known
       cause; writes the area tables
   * - ``power-idle-tile``, ``power-shift-tile``, ``power-idle-column``,
       ``power-shift-column``
     - each level's final netlist and database, the sign-off's typical
       extraction, the mode's constraints, and at the column the tile's
       typical view and its report of the same window
     - the window's bench passes, the run's clocks have the constraints'
       periods, and 95% or more of the pins are annotated; writes the
       window's power report
   * - ``power-tile``, ``power-column``
     - each level's sign-off report, power table and activity, its final
       netlist and database, each corner's libraries, and at the column the
       tile's leakage files of the same build
     - every class rebuilt within 0.1% of the sign-off's figure and every
       instance of the netlist found in the table; writes the power report
   * - ``power-tree-tile``
     - the tile's tree-stage DEF and the sign-off's workload activity of
       its netlist
     - every activity name matches a pin; writes the estimate of the power
       outside the banks
   * - ``tools-names``
     - every tracked file outside ``tools/``
     - no file names one of the four design tools or holds one of their own
       commands, options or message ids
   * - ``checks``
     - all of the above but flat timing and the name search
     -
   * - ``checks-cases``
     - the bad inputs in ``tests/cases``
     - every check fails on its bad input, for the reason it was written for

Four-state simulation
---------------------

The bench instantiates ``column`` (``tb/xcheck_tb.sv``) or ``tile``
(``tb/xcheck_tile_tb.sv``) and starts every register at X. Both resets
assert at time 0 and are released after their minimum lengths from the
interface specification (80 ns for ``rst_n``, 40 ns for ``ring_rst_n``).
After 100 idle ``clk`` cycles, ``rst_n`` is asserted alone for 80 ns, then
``ring_rst_n`` alone for 40 ns, each followed by 100 idle cycles. Inputs are
held at known idle values: no request, no credit, no ring frame, scan off,
``arr_array_ready`` and ``net_rsp_ready`` high.

The control outputs are every one-bit output and every valid, ready and
credit pin, all ``ring_out_*`` pins and ``scan_out``. They are sampled on the
falling edge of their own clock. A reset reaches the functional logic two
edges after it asserts and a register takes its reset value on the third, so
each output is judged from the fourth edge of its clock after the first reset
asserts, and in every cycle after that, including the later resets.

The netlist runs on the kit's cell models with their specify blocks off. The
kit ships RVT models only, so the check writes renamed copies for the LVT and
SLVT cells into ``build/checks/models``. The SRAM is the project's own model,
the same as the testbench uses.

Scan shift simulation
---------------------

``scripts/scan_chains.py`` reads the netlist and follows each chain from
``scan_in[c]`` to ``scan_out[c]``. It passes through buffers and inverters,
counts the scan flops, enters a hardened tile at its ``scan_in[c]`` pin and
leaves at its ``scan_out[c]`` pin, and keeps the parity of the chain from the
inverted flop outputs and the inverters. Each tile chain is traced once and
counted in all eight instances. The clock pin of every scan flop is followed
back through buffers, inverters, the ``CLK`` pin of clock gates and the
tile's clock pins to a port of the top module.

The number of chains is read from the package (``SCAN_CHAINS``) and the plan
is given to the tracer in ``mk/checks.mk``:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - rule
     - tile
     - column
   * - clock
     - chains 0 to 15 on ``clk``, chain 16 on ``ring_clk``
     - the same
   * - balance of the ``clk`` chains
     - at most one flop between the longest and the shortest
     - the longest at most 1% longer than the shortest
   * - ceiling
     - none
     - 2,240 flops a chain

The tracer fails when a chain breaks, branches or loops, when it reaches
another chain's ``scan_out`` pin or enters a tile at another chain's
``scan_in`` pin, when it holds no flop, and when a scan flop of the top
module or of the tile is on no chain. It also fails when a chain has flops
on more than one clock, when its clock is not the planned one, when a clock
path stops at a cell that is not a buffer, inverter or clock gate, and on
any rule of the table above. Every failure is printed, and the chain file
for the bench is written only when there is none.

``tb/scan_tb.sv`` then holds ``scan_en`` and ``scan_mode`` at 1 and the
resets inactive, and shifts every chain at 100 MHz, with ``clk`` and
``ring_clk`` driven by the same bench clock. It drives 0011 repeated for
the chain's length plus 16 cycles, then a single one followed by zeros for
as long again. Every sample from the chain's length on must equal the bit
driven that many cycles earlier, inverted where the parity says so, and the
single one must come out after exactly the traced length. A chain that runs
from ``clk`` flops into ``ring_clk`` flops shifts clean on the single bench
clock, so only the tracer's clock rule finds it.

The column chains run through the tile netlist eight times, so both netlists
are read together. The run is zero-delay, which judges connection and clock
gating in shift, not shift timing. Sign-off's shift mode covers the timing.

With ``SCAN_COLUMN_DEF`` set, which ``make signoff`` sets to the final
layout, the tracer also reads the column's DEF. It follows each
``scan_out`` net back through buffers and inverters to the scan flop that
drives it, and fails when that flop is not the chain's traced last register,
when a pin is missing, unplaced or off the west edge, when a pin lies more
than 25 um from its register's height, on a DEF line that it cannot read,
and on a missing DEF. It also fails when two pins lie along the west edge in
the reverse order of their chains' last registers, so that chains whose ends
lie within 25 um of each other cannot trade their pins' places (chains 11
and 12 of release 1.4 end 1.08 um apart). Registers on one row set no order.
A trade of the pins' nets is caught by the trace from ``scan_in[c]`` to
``scan_out[c]``. The bound is derived in the specification's Scan section.

The floorplan check reads a routed DEF's wiring by the DEF syntax. A wire
between two points counts on its layer and a patch (``RECT``) on its own,
and a via counts on its upper metal only, because after a via the path
continues on the via's other layer. Read as a routed layer, the lower metal
of the column's single V1 landings on its cells' M1 pins had failed the
column's layer rule (79,120 such statements in release 1.3), while the
targets check, which counts wires with two points only, passed.

Banks in scan shift
-------------------

While ``scan_en`` is high no bank may be enabled or written, so a scan load
must leave every bank as it was. ``make bank-shift-tile`` shows this on the
tile's netlist (``TILE_NETLIST``, the final one in ``make signoff``). It
traces the chains as the scan check does and runs ``tb/bank_shift_tb.sv``
on the kit's cell models and the project's SRAM model. One 100 MHz bench
clock drives ``clk`` and ``ring_clk`` throughout, as in the scan check.

- Both resets are held for 100 cycles with ``scan_en`` and ``scan_mode``
  low and every other input idle, and released 16 cycles before the fill.
- Every word of the four banks is written once through the fill port, one
  request a cycle, with random data. The bench counts the writes seen at
  each macro's pins, which must be exactly 256, and compares each macro's
  array with the written words (tile address a lies in bank a[1:0] at row
  a[9:2]). The banks are written through the ports and not loaded from the
  bench, so this also shows that the bench watches the pins that write the
  arrays.
- ``scan_mode`` and ``scan_en`` rise together, and every chain takes random
  bits for as many cycles as the longest traced chain holds flops (252 in
  release 1.5). Chain 16 shifts on ``ring_clk`` for the same cycles, more
  than its length.
- At every rising edge of a macro's clock while ``scan_en`` is high, its
  ``ce_in`` and ``we_in`` are sampled as they stood before the edge and must
  be 0. X or Z fails too, because the model leaves out an access with an
  unknown enable where the silicon may make it. Every macro must see a clock
  edge in every shift cycle, so that a stopped clock cannot pass unchecked.
- After the last shift edge, with ``scan_en`` still high, every array is
  compared with the written words again. The next edge with ``scan_en`` low
  is a capture, which makes the access that the loaded registers request,
  so it is not part of the run.

The bench finds the macros by their instance names in the flat netlist
(``g_bank[b].u_bank.u_ram``), so a netlist that renames them stops the run.
On release 1.5's final netlist the run fails. In shift, 915 of its 1,008
macro edges had ``ce_in`` or ``we_in`` high or unknown, and 100 of the
1,024 words changed.

``make bank-shift-cases`` runs the same bench on three small tile netlists
in a few seconds. Their fill registers are the only scan flops, on the scan
cases' three chains, and they shift 64 cycles because the chains are short.
The gated case must pass, and the two ungated cases must fail (see the
table of bad inputs below).

The run does not cover these:

- The timing of ``scan_en`` to the gates that hold the banks. The run is
  zero-delay.
- Capture and the first edge after a load.
- The column. Its tiles are instances of the same netlist.
- More than one random load. The load comes from the simulator's fixed
  seed.

Targets
-------

- Tile utilization is the area of every cell, tap and macro over the core.
  The core is the box of the rows and the macros. Filler and decap cells are
  not counted. It passes at or below 56.0% (5,326.4 um2 of the frozen core).
  The outline was frozen at 56.0% from the synthesized cells at their scan
  size, so all that the layout adds after the floorplan has to fit within
  that figure. Rounding the outline to the 0.576 um grid was spent when it
  was frozen. There is no lower bound, because the outline is frozen and a
  lower figure only leaves more of the same die to fill.
- The SLVT share counts standard cells without taps, fillers, decaps and
  macros. It must be at most 25% in the tile, in the column's own logic and
  in the whole column (the column's cells plus eight times the tile's).
- Channels are measured between the placed tiles in the column's DEF: the
  seven channels between tiles, the spine to the west edge, the strip to the
  east edge and the two end strips. Each must be at most 12 um wide.
- Routing layers. Once a level is routed, every signal wire and signal pin
  must lie on M1 to M6 in the tile and on M2 to M7 in the column, and supply
  wires may reach M6 in the tile and M9 in the column. Before routing, the
  flow's own layer setting of the level is checked instead, with the supply
  wires that the DEF already holds.
- IR split. The static drop of the tile's sign-off run must be at most 2.0%
  and the column's at most 1.0%, and together at most 3%. The figure is
  ``ir_drop_pct`` in each level's sign-off report. Without a sign-off power
  run the check fails with "no IR figure".

Flat timing
-----------

``make flat-timing`` reads the column's and the tile's final netlists and
parasitics (``FLAT_COLUMN_NETLIST``, ``FLAT_TILE_NETLIST``,
``FLAT_COLUMN_SPEF``, ``FLAT_TILE_SPEF``), annotates the tile's parasitics on
each of the eight instances, and times each mode with propagated clocks
(``scripts/flat_timing.tcl``). Each corner runs in a session of its own, SS
for setup and hold and FF for hold, and the FF session checks that its
libraries and clock arrivals differ from the SS ones. The tile's own exceptions (the
crossing bounds, false hold paths and the SRAM derate) are replayed in every
instance.

For every tile port, bus bits grouped where they share a budget, the report
``build/checks/flat/MODE/flat_budget.rpt`` gives the budgets of revisions 1
and 2 from the tile's SDC of that mode, the outside delay that the worst of
the eight instances leaves at the tile pin, the margin to each revision, the
arrival or required time behind it, the worst flat slack and the instances
they come from, with hold at SS and at FF in tables of their own. The
outside delay is counted from the register that the
tile's sign-off counts a budget from (the one nearest the mean clock arrival
over the tile's registers, late for a maximum and early for a minimum), in
each instance. Each session reads the tile's SDC with ``budget_corner`` set
to its own corner, so the SS rows are judged against the SS hold budgets and
the FF rows against the FF ones, and the report shows the value that it
judged.

``make budget-rev2`` writes revision 2 from the latest run of each mode
(``scripts/budget_rev2.tcl``). A budget of the file that it replaces stays
unless the flat figure of its corner breaks it, and a broken budget is
derived again at that corner alone, so a group can get one hold budget for
SS and another for FF. ``BUDGET_FRESH=1`` starts anew, from the FF hold
figures, with an SS value of its own only where the SS figure breaks the FF
one. The generator stops on a line of the previous file that it cannot
read, and on a run without SS hold figures. ``make budget-rev2-cases``,
which CI runs, holds it to these rules. With ``BUDGET_ADD_ONLY=1`` every row
of the previous file stays as it stands, and only ports without a row gain
one, by the same rule. A kept row that its flat figure breaks is then
reported and the generator fails; it was seen to do so on the layouts of run
027, on ``gather_*`` outputs 0.5 ps over at SS.

Every tile port must have a budget of each side in some revision, but for
the clock ports, the ports that case analysis holds and the ports that a
maximum delay bounds from them (the resets and ``tile_id``). A port that only
another revision covers is timed on that revision's clock, and its row
fails for want of a budget in the revision in force, so that the generator
can still derive it from the run. Rows that a revision gained after its
derivation carry a comment line that starts ``# Added in run``, and the
report names their ports under its header.

It fails on negative setup slack or hold slack at either corner, on a port over its budget in the
revision in force (revision 2), on a tile pin that the tile's SDC constrains
but flat timing leaves untimed, on a net without parasitics, on a constraint
that matches nothing, on a tile constraint that it does not read, on tile
constraints that never read the revision variable or give no budget at the
session's corner, on a port that no revision covers or that the revision in
force leaves without a budget, and on a missing input.

Liberty views
-------------

``make liberty-check-tile`` compares every port arc of the tile's Liberty
view at each corner with the tile's own timing on its final database and
parasitics, one session a corner (``scripts/liberty_check.tcl``): clock to
output, setup and hold at the registered ports, and the insertion delay at
``clk`` and ``ring_clk``. ``make liberty-check-column`` does the same for the
column's hand-off views on the column's final database and SPEF, with the
eight tiles read as blocks through the tile's hand-off view of the same
corner. It writes those views first where they are missing or older than
the final layouts. At the column the insertion delay is the extreme over the
column's own registers and, for each tile, the arrival at its clock pin plus
its view's clock tree path at that pin's slew.

Either check fails on a difference over 5 ps, on a timed port that the view
has no arc for, on an arc type that it does not compare, on a library or
block view named for another corner and on a missing file. Each corner's
report (``build/checks/liberty/LEVEL/liberty_CORNER.txt``) lists every arc
with the view's figure, the own figure and the difference. ``make handoff``
runs the check on the hand-off views of both levels, and the ``liberty``
step of ``make signoff`` runs both targets.

Views of the ``scan_en`` mode
-----------------------------

The functional views hold ``scan_en`` at 0, so they give it no arc. Each
level therefore also has a view at SS, TT and FF written in the ``scan_en``
mode, from that mode's constraints and without port drivers, one session a
corner, on the same database and parasitics as its functional views. The
tile's own are ``build/tile/tile_scan_en_CORNER.lib`` (``make views-tile``).
The hand-off holds ``tile_scan_en_CORNER.lib`` and
``column_scan_en_CORNER.lib``, and the column's view of each corner is
written with the tiles read through the tile's ``scan_en`` view of that
corner.

``make liberty-check-tile-scan-en`` and ``make liberty-check-column-scan-en``
compare these views with each level's own timing in the ``scan_en`` mode, as
the functional check does, within the same 5 ps. Both run in the
``liberty_scan_en`` step of ``make signoff``, and ``make handoff`` runs the
same check on the hand-off's views with its own SPEF. A view fails as well when ``scan_en`` has no setup
arc or no hold arc in it, which is what a functional view read in its place
gives. Two things differ from the functional views:

- ``scan_en`` reaches registers of both clocks, and the view has checks to
  each. The own figure of each clock is taken from the worst path to that
  clock's endpoints, because the port's own required time is the worst over
  both.
- With ``scan_mode`` high the reset synchronizers are bypassed, so ``rst_n``
  reaches four tile outputs through logic alone and the view has
  combinational arcs from it. They are listed apart, as the arcs of
  ``rst_n`` itself are, because a maximum delay bounds it. An output that
  such an arc reaches takes its clock-to-output from the clock's own paths.

The column's ``scan_en`` run (``make scan-en-column``) reads the tile's
``scan_en`` views, so the eight tile pins are timed endpoints with the
tile's own setup and hold behind them. A tile pin without a check fails the
run. ``make scan-en-column-case``, part of ``make scan-en-timing``, reads the
functional views in their place and must fail on all eight pins.

The budget generator derives the ``scan_en`` row of the shift budgets by a
group of its own, from the flat run of the ``scan_en`` mode (``make
scan-en-budget``), which alone times ``scan_en``. Every other group of the
shift budgets takes the worse figure of the shift and ``scan_en`` runs,
since both modes read these budgets, and the two runs must come from the
same layouts. A row of bits that spans two groups gives its worst figure to
both, as the joined hold row of chains 0 to 15 does in shift. The generator
prints the ``scan_en`` row against the file's own, and the reason for each
budget that moved. ``make scan-en-budget-row``, the ``scan_en_budget_row``
step of ``make signoff``, runs it on a copy of the committed shift budgets
and fails unless the row comes out as committed.

.. list-table::
   :header-rows: 1
   :widths: 35 20 45

   * - case
     - target
     - fails because
   * - ``liberty_scan_en_case.def`` and its view in the ``scan_en`` mode,
       written at run time, moved with ``liberty_shift_arc.tcl``
     - ``liberty-check-scan-en-cases``
     - must pass with four ``scan_en`` arcs. Its setup 6 ps longer or its
       hold 6 ps shorter fails on that arc alone, and the view written with
       ``liberty_scan_en_case_func.sdc`` fails for want of ``scan_en``'s
       arcs
   * - the generator's case figures with the input renamed ``scan_en`` in
       the ``scan_en`` run
     - ``scan-en-budget-row-cases``
     - the derived row (-max 210, -min 35) must pass the row check. A
       committed -max of 90, which the figure of 96.1 ps breaks, fails it
       and is reported with its reason. A ``scan_en`` run without
       ``scan_en``, a shift derivation without a ``scan_en`` run and runs of
       two layouts stop the generator
   * - the column's final netlist with the tile's functional views
     - ``scan-en-column-case``
     - all eight tile pins have no check

CI runs the first two. The third needs the routed layouts.

Area tables
-----------

``make area-tile`` reads the tile's synthesized netlist and each stage
database (``3_scan`` to ``8_final``) in a session of its own
(``scripts/area_tables.tcl``) and writes ``build/checks/area/tile_area.rpt``.
The first tables give the synthesized cells by unit and by cell class and
the registers by unit with their widest buses. Synthesis names about a third
of the cells for their unit, and each other cell goes to the unit of the
nearest named cell, which can misplace a shared multiplexer by a unit. For
every stage it lists the cells added, removed and resized against the stage
before, by cause (taps, port buffers, repair buffers with the nets they
serve, clock tree buffers, clock gate sizes, hold buffers), in um2 and in
points of the core, with the utilization after the stage as the targets
check counts it. A cell of no class, a change of no known cause or a missing
database stops it.

Tool names
----------

``make tools-names`` searches every tracked file outside ``tools/`` for the
names of the design tools, their own commands and options, and their
message ids, and lists each line that holds one. Its patterns stand in
``tools/checks.mk``. CI runs it with ``tools-names-case``, in which a file
written at run time must fail on each of its lines.

Clock trees
-----------

``make clocks-tile`` and ``make clocks-column`` read the final database with
its extraction (``scripts/clock_check.tcl``), one corner and mode a session,
and walk every clock tree from its port to the register, SRAM and tile clock
pins. For each clock they report sinks, insertion delay, skew and the worst
slew with its pin, and at the column they add each tile's insertion from
the same corner's timing view. A run fails where a tree pin is over the
kit's 60 ps at the typical corner or over the mode's clock-path limit
(65 ps at every corner, ``set_max_transition -clock_path``), where a tree
has no sinks, where a tree net has no parasitics, or where
its sinks or latency disagree with the timer's. Skew here is the latest late
arrival less the earliest early one, with the derates, so it is reported and
not judged. Every tree pin (buffers and inverters, clock gates, muxes, and
the clock pins of registers, SRAMs and tiles) is written with its cell, role,
slews and limits to ``clocks_LEVEL_CORNER_MODE_pins.txt``, worst first, and
every pin over its limit is listed in the run's report.

Scan enable insertion
---------------------

``make scan-en-tree`` gives the insertion delay of ``scan_en`` from the
column's port to each tile's ``scan_en`` pin on the final column, at SS and
FF, and its spread over the eight tiles. Each corner runs in a session of
its own (``scripts/scan_en_insertion.tcl``) in the ``scan_en`` mode, with
the tiles as their timing views of that corner. The timer writes the latest
and the earliest path of each edge to every tile pin, each under a line
that names it, and ``scripts/scan_en_insertion.py`` reads every line of
both files. Insertion counts from the time at the port to the time at the
tile's pin, so the tester's input delay and the clock latency that it
counts from are left out. The report ``build/checks/scan_en_tree/insertion.rpt``
gives for each tile the buffers on its latest path and the latest and
earliest insertion at both corners, with the spread of each column.

The check fails when a tile's pin has no path, when a path to it does not
start at ``scan_en``, and on any line that is not a heading, a line of the
timer's path report or blank. ``make runs/column_scan_en.png`` draws the
final column with the cells and wires of the ``scan_en`` tree highlighted
and no other wires.

Release 1.6's tile and column abstract
--------------------------------------

The tile is built on release 1.6's tile and the column keeps release 1.6's
floorplan and pins, so two checks hold the build to release 1.6.

Release 1.6's tile is rebuilt from release 1.5's base with the first ECO and
finished in ``build/tile16``. ``flow/tile_release.sha256`` holds the checksum
of the final tile DEF of release 1.6's release run (commit 3846524). With
``TILE_IMPLEMENTATION=eco`` the fill pair's ECO and every view of the tile
wait for ``build/tile16/8_final.def`` to be checked against it, so a make
that would change the tile stops when the DEF differs. ``make tile-release``
runs the same check, as the ``tile_release`` step of ``make signoff`` does
right after the tile is built. ``TILE_RELEASE_DEF`` and ``TILE_RELEASE_SUM``
point it at other files.

The column's abstract may change only at the ``scan_out`` pins, which the
second stitch places by their chains' ends. ``make base-column-lef`` writes
release 1.6's column abstract from the base build's column database, as the
hand-off writes the column's and with the tile's abstract, to
``build/base/abstract/column.lef``. Written this way it is byte for byte the
``column.lef`` of release 1.6's hand-off. ``make lef-compare`` reads it and
the hand-off's ``column.lef`` (``LEF_COMPARE_OLD`` and ``LEF_COMPARE_NEW``
name others) with ``scripts/lef_compare.py``, which compares:

- the units and header, and each macro's name, class, size, origin and
  foreign statement,
- the set of pins,
- each pin's direction, use and other statements, and the layer and
  rectangle, polygon or via of every shape in each of its ports,
- the obstructions, shape by shape.

Every difference fails, except new shapes at a pin whose name matches
``scan_out*``, which the report lists with the old and new shapes. A pin
missing on either side fails whatever its name, and so does a ``scan_out``
pin whose direction or use changes. A missing file, a statement that the
reader does not know, a number it cannot read or a file without
``END LIBRARY`` fails as unreadable. The report goes to
``build/checks/lef_compare/report.txt``. The ``lef_compare`` step of
``make signoff`` runs it after the hand-off views are written.

.. list-table::
   :header-rows: 1
   :widths: 35 20 45

   * - case
     - target
     - fails because
   * - ``eco_changed.def`` with ``tile_release_case.sha256``, the same DEF
       with one byte changed (written at run time), a DEF that does not
       exist, and ``eco_list.txt`` read as the checksum file
     - ``tile-release-cases``
     - the first must pass. The changed byte fails as a different tile, and
       the other two fail on the missing DEF and on a file without a
       checksum
   * - ``lef_column_good.lef``, cut from release 1.6's column abstract, and
       ``lef_column_scan_out_good.lef``, with ``scan_out[0]`` moved
     - ``lef-compare-cases``
     - both must pass against the first, and the second must list the move
   * - ``lef_column_moved_bad.lef``, ``lef_column_missing_bad.lef`` (read as
       old and as new), ``lef_column_direction_bad.lef``,
       ``lef_column_unparsed_bad.lef`` and ``lef_column_absent.lef``, which
       does not exist
     - ``lef-compare-cases``
     - ``scan_in[0]`` moved, ``arr_ld0_valid[0]`` missing on either side,
       ``scan_out[1]`` turned into an input, a rectangle of three numbers
       and the missing file each fail on their own message

CI runs both case groups.

``make signoff``
----------------

``make signoff`` builds both levels to GDS, runs the sign-off command on the
tile and then on the column, and then every check above on the final
layouts. It prints each step's verdict and fails unless every failing step,
or every failing item of the targets check, is listed in
the pending list ``tb/pending``, which the sign-off command reads as well.
It runs outside CI.

Bad inputs
----------

.. list-table::
   :header-rows: 1
   :widths: 35 20 45

   * - case
     - target
     - fails because
   * - ``scan_swap_open_bad.v``, ``scan_swap_off_bad.v``,
       ``scan_swap_sync_bad.v``
     - ``scan-swap-cases``
     - the scan stage stops on a clock gate without a test enable, on one
       whose test enable is on ``scan_mode``, and on a synchronizer flop
       behind a gate; ``scan_swap_good.v``, ``scan_swap_tie_good.v`` (a
       tie cell that drives only a gate) and ``scan_swap_enable_good.v``
       (a gate enabled by ``scan_en``) must pass, and the last two stopped
       the stage before release 1.2
   * - ``tap_reach_bad.def``, ``tap_reach_good.def``
     - ``tap-reach-cases``
     - the placement stage's tap check stops on exactly four cells: one
       30.024 um from its taps, one with a tap below it only, one in the top
       row and one whose tap above lies across a cut in both rows. The good
       DEF, the same with five more taps, must pass. Eight of its cells are
       served only through the rows above and below, three of them past a
       row cut that the tap's or the cell's own row piece spans
   * - ``floorplan_column_m1_wire_bad.def``,
       ``floorplan_column_m8_via_bad.def``
     - ``floorplan-cases``
     - the floorplan check fails the layer item alone, on an M1 wire, and on
       an M1 patch with a via up to M8; ``floorplan_column_routed_good.def``,
       with single V1 landings on M1 pins, vias from its own ``VIAS``
       section and wires up to M7, must pass, and failed before release 1.4
   * - ``scan_pins_far_bad.def``, ``scan_pins_swapped_bad.def``,
       ``scan_pins_stale_bad.def``, ``scan_pins_missing_bad.def``,
       ``scan_pins_garbled_bad.def`` and a DEF that does not exist, with
       ``scan_pins_column.v``
     - ``scan-pin-cases``
     - the scan check fails on a pin 61.4 um from its chain's end, on two
       pins traded in place, on a port buffer left on an older last
       register, on a missing pin, on a routing line it cannot read and on
       the missing file, each on its own message; ``scan_pins_good.def``
       must pass
   * - ``scan_pins_near_places_bad.def``, ``scan_pins_near_nets_bad.def``
       and ``scan_pins_near_both_bad.def``, with
       ``scan_pins_column_traded_bad.v`` or ``scan_pins_column.v``
     - ``scan-pin-cases``
     - two chains whose ends lie 8.1 um apart trade their pins' places,
       their nets, or both; the places fail on the pin order alone, which
       passed before release 1.5, and the nets on the trace;
       ``scan_pins_near_good.def`` must pass
   * - a missing table, ``power_report_nocolumn_bad.tsv``,
       ``power_report_short_bad.tsv``, ``power_report_stray_bad.tsv``,
       ``power_report_unparsed_bad.tcl``, ``power_report_total_bad.json``
     - ``power-cases``
     - the table is missing, has no leakage column, lacks an instance of
       the netlist or has a row for none, an activity line cannot be read,
       and the classes miss the report's total by 1 uW;
       ``power_report_case.v`` with its report, table, activity, register
       split and leakage files must pass
   * - ``power_tree_unmatched_bad.tcl``
     - ``power-tree-cases``
     - an activity name matches no pin of the small clock design;
       ``power_tree_good.tcl`` must pass
   * - ``power_scope_bad.saif``, the nets' record of ``power_case.saif``
       read as it is, and a SPEF that does not exist
     - ``power-windows-cases``
     - the power window stops on a record without the design's scope (in
       the pin step and in the timer), at 57.69% of pins annotated, and on
       the missing extraction; ``power_case.saif`` given to every pin must
       pass
   * - ``xcheck_reset_open.sv``, in place of the reset synchronizer
     - ``xcheck-cases``
     - the aligned reset never asserts, so valid, credit and ready outputs
       stay unknown
   * - ``gather_crossbar_unpaired.sv`` and ``fill_port_unpaired.sv``, in
       place of the crossbar and fill port
     - ``fill-pair-cases``
     - the two word writes of a beat are sent apart and each is cleared at
       the first reset edge, so the resets leave half beats at every skew,
       with the target free and contended
   * - ``scan_good.v``, ``scan_column_good.v``
     - ``scan-cases``
     - must trace and shift clean with three chains (0 and 1 on ``clk``, 2 on
       ``ring_clk``). The tile has three and two flops on ``clk`` (one behind
       a clock gate, one after an inverter, two behind a clock buffer) and
       two on ``ring_clk``. The column holds two such tiles and flops of its
       own, seven flops on each ``clk`` chain
   * - ``scan_gated_bad.v``
     - ``scan-cases``
     - its clock gate is shut in shift, so the pattern never arrives
   * - ``scan_open_bad.v``
     - ``scan-cases``
     - a scan input is tied low, so tracing stops with "chain breaks"
   * - ``scan_joined_bad.v``
     - ``scan-cases``
     - a ``ring_clk`` flop ends ``clk`` chain 1, so the tracer fails with
       "chain 1 has flops on more than one clock"
   * - ``scan_swapped_bad.v``
     - ``scan-cases``
     - ``scan_out[0]`` and ``scan_out[1]`` are swapped, so the tracer fails
       with "tile chain 0 reaches scan_out[1] instead of scan_out[0]"
   * - ``scan_unbalanced_bad.v``
     - ``scan-cases``
     - the ``clk`` chains hold four flops and one, which fails the rule of
       one flop and the rule of 1%
   * - ``scan_good.v`` with chain 1 planned on ``ring_clk``,
       ``scan_column_good.v`` with a ceiling of six flops
     - ``scan-cases``
     - "chain 1 is on clk, the plan puts it on ring_clk", and "chain 0
       holds 7 flops, more than the ceiling of 6"
   * - ``bank_shift_pin_bad.v``, ``bank_shift_write_bad.v``, with
       ``bank_shift_register.sv``
     - ``bank-shift-cases``
     - bank 2's ``we_in`` follows its register in shift, which the pin
       watch finds although no word changes, and bank 1's ``ce_in`` and
       ``we_in`` both follow theirs, so a word changes too;
       ``bank_shift_good.v``, with every pin held by ``scan_en``, must pass
   * - ``targets_tile_bad.def`` with ``targets_ir_bad.json``
     - ``targets-cases``
     - half the cells SLVT, a signal wire on M7 and a tile drop of 2.4%. Its
       0.9% utilization passes
   * - ``targets_tile_limit.def``, ``targets_tile_full.def``
     - ``targets-cases``
     - the first, at 56.00% of its core, must pass on utilization, and the
       second, one site fuller at 56.10%, must fail on it
   * - ``targets_column_bad.def`` with ``targets_tile_abstract.lef``
     - ``targets-cases``
     - a 14.4 um channel, a signal wire on M8, too many SLVT cells in the
       whole column and no IR figure
   * - ``flat_bad.v`` with ``flat_bad_column.spef``, ``flat_bad_tile.spef``
       and ``flat_bad.sdc``
     - ``flat-timing-cases``
     - forty inverters inside each tile miss a 300 ps clock from a column
       register
   * - ``flat_budget.sdc`` with ``flat_budget_tile.sdc``
     - ``flat-timing-cases``
     - must pass, with ``data_in`` alone flagged over its 20 ps budget
   * - ``flat_open_tile.spef``, ``flat_untimed.sdc``,
       ``flat_unread_tile.sdc``, ``flat_nomatch.sdc``,
       ``flat_nomatch_tile.sdc`` and a missing SPEF
     - ``flat-timing-cases``
     - nets without parasitics, a constrained tile pin left untimed, a tile
       constraint flat timing does not read, a constraint that matches
       nothing at either level, a missing file
   * - ``clock_case.def`` with ``clock_good.spef``
     - ``clocks-cases``
     - must pass, with the block's insertion added
   * - ``clock_slow.spef``, ``clock_open.spef``, ``clock_tight.sdc``,
       ``clock_stray.sdc``, a library of another corner, a missing SPEF
     - ``clocks-cases``
     - a heavy leaf net over the slew limit, a tree net without parasitics,
       a 5 ps clock-path limit, a clock with no sinks, mixed corners, a
       missing file

   * - ``clock_corner.sdc``
     - ``clocks-cases``
     - a 26 ps clock-path limit, met at the typical corner beside a 5 ps
       data-path limit on the same clock, and missed at the slow corner by
       the gated leaf alone
   * - ``flat_revision_tile.sdc``, ``flat_revision_over_tile.sdc``
     - ``flat-timing-cases``
     - the first must pass with revision 1 over and revision 2 within
       budget; in the second, revision 2 is over
   * - ``flat_uncovered_tile.sdc``, ``flat_added_tile.sdc``
     - ``flat-timing-cases``
     - in the first no revision budgets ``data_out``, and the run stops; in
       the second only revision 1 does, and the three rows of ``data_out``
       fail for want of a budget in revision 2
   * - ``flat_shift_tile.sdc`` with its two revisions
     - ``flat-timing-cases``
     - revision 2 of the shift budgets is 6 ps short of the launch
   * - ``flat_hold_slow.sdc``
     - ``flat-timing-cases``
     - an input delay that holds at FF and misses hold at SS by 12.1 ps
       fails on hold at SS alone
   * - ``flat_corner_tile.sdc``, ``flat_corner_fixed_tile.sdc``,
       ``flat_corner_unread_tile.sdc``
     - ``flat-timing-cases``
     - an output minimum of -35 ps at SS and -15 ps at FF must pass, since
       the output needs -25.4 ps at SS; the copy that takes -15 ps at every
       corner fails at SS, and the one without an SS value stops the slow
       session
   * - ``budget_previous.sdc``, ``budget_previous_bad.sdc``
     - ``budget-rev2-cases``
     - without a previous file only the output minimum gets a value for
       each corner; a previous budget that covers its figure stays and one
       that its figure breaks moves at that corner alone; the generator
       keeps every value of its own file; a line that cannot be read stops
       it and leaves the file as it was; ``BUDGET_FRESH=1`` ignores the
       previous file
   * - ``liberty_case.def`` and its view, written at run time, with
       ``liberty_shift_arc.tcl``
     - ``liberty-check-cases``
     - must pass as written; a clock-to-output moved by 8 ps, a setup moved
       by 6 ps and a missing view fail
   * - the tile's slow view, copied with ``liberty_shift_arc.tcl``
     - ``liberty-check-tile-cases``
     - its latest ``clk`` insertion 15 ps early fails on that arc alone, and
       the typical view read as the slow one fails; a clock-to-output 4 ps
       late must pass
   * - the column's slow hand-off view, copied with
       ``liberty_shift_arc.tcl``
     - ``liberty-check-column-cases``
     - its earliest ``clk`` insertion, which the tiles' clock tree paths
       set, 8 ps late fails on that arc alone, and the typical view read as
       the slow one fails; a clock-to-output through a tile 4 ps late must
       pass
   * - ``area_stage.def`` with ``area_good.list`` or ``area_bad.list``,
       ``area_bad.v`` and a missing database
     - ``area-cases``
     - a buffer whose name no rule knows, a missing database and a netlist
       cell of no class each stop the tables; the same stage passes after
       the good list
   * - a file written at run time with tool-own lines
     - ``tools-names-case``
     - each line that names a tool or holds its command, option or message
       id is listed, and a plain OpenROAD line is not
   * - ``scan_en_tree_slow.rpt``, ``scan_en_tree_fast.rpt``,
       ``scan_en_tree_unreached_bad.rpt``, ``scan_en_tree_garbled_bad.rpt``
     - ``scan-en-tree-cases``
     - the paths of a routed column at SS and FF must pass; the FF paths
       with ``u_tile5`` left without a path and the SS paths with one line
       that is not the timer's each fail on their own message

Power by class and unit
-----------------------

``make power-tile`` and ``make power-column`` split the power that sign-off
reports for a level by class and by unit of the RTL, and write
``build/checks/power/LEVEL_power.rpt``. Three sessions of the timer read the
final database with each corner's libraries and the workload's activity
(``scripts/power_corners.tcl``) and sum leakage by threshold at SS, TT and
FF. The TT session also reads the typical extraction and takes each
register's power twice, the second time with every pin but its clock held
still, which gives the power of its clock pin. ``scripts/power_report.py``
then joins the sign-off's report, its power table and activity with the
final netlist. It traces the clock network from the clock ports, and gives
every cell a unit by its name or by the cone that its output reaches. The
classes must add up to the sign-off's total within 0.1%, and each class of
the sign-off must be rebuilt within 0.1% from the same rows. At the column,
each tile counts with its own run's power, so ``make power-tile`` must run
first. The check fails on a missing file, column or figure, on a line it
cannot read, on an instance of the netlist that the table lacks or a row
that the netlist lacks, on a register whose split disagrees with the table,
and on power that reads as zero. ``POWER_BUILD`` and ``POWER_RUN`` point it
at another build, such as a release's.

``make power-tree-tile`` estimates the tile's power outside its banks before
routing. The sign-off's power check runs the workload on the tree-stage
netlist and then stops for want of routed parasitics, and the estimate reads
that run's activity with placement parasitics. On release 1.4 it read
1.828 mW at the tree, against 1.815 mW from the sign-off on the routed tile.

Power windows
-------------

Each level's power is measured in two windows besides the sign-off's
workload, at TT and from the same inputs as the sign-off's power figure. In
the idle window both resets are held for their minimum lengths and no
configuration is written. Every input then stays idle, with the array's
ready high. The window runs 4,000 ``clk`` cycles from 500 ns, after the
store credits that a tile hands out after reset. In the shift window both
clocks run at 10 ns with ``scan_en``, ``scan_mode`` and the resets high, and
every chain takes the scan check's 0011 pattern. The window starts once the
longest chain holds the pattern and lasts as long again, so every scan flop
toggles once in two cycles. The simulator records nets, so each net's
activity is given to every pin on it before the timer reads the file. Pins
of the clock tree ahead of any gate take their clock's activity, so the
run's periods must match the constraints. The SRAMs count with their Liberty
power plus 3 mW each, and the report also gives the figure without them. At
the column each tile counts with its own run in the same window.

What the checks do not cover
----------------------------

- The four-state run holds the inputs idle. It does not look for unknown
  values during traffic, and it judges only the pins, not internal state.
- Netlist runs are zero-delay. Races in a netlist with a clock tree are not
  modelled, and neither are setup and hold in shift.
- The scan check shifts only. Capture, the reset bypass in ``scan_mode`` and
  fault coverage are not tested.
- The utilization, SLVT and channel figures read the newest DEF, which may
  be placed rather than routed. Channels are the space between tiles, not the
  room that the router found in them.
- The IR split reads the figure that sign-off reports for each level. It does
  not check the drop per rail or the current density.
- The column's own timing reads the tile's views, so an error in a tile view
  reaches the column's view and its own timing alike and is not seen there.
  The tile's check covers those views.
- A view and the own timing it is compared with come from the same timer,
  so the Liberty check finds what the view writer leaves out or moves, not
  an error of the timer itself.
- The power windows count no glitches, only the steady half of the scan
  load, and each tile of the column with its own window rather than with
  the activity that it sees inside the column.
- The power report's clock pin split and its units for unnamed cells come
  from the timer and a rule of its own. Leakage at SS and FF uses the
  workload's activity and is compared with no sign-off figure, and the SRAM
  has a typical model only.
