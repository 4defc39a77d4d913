023: tile at 56.0% in the frozen outline
=========================================

Run 021 left the tile at 56.78% of its frozen core, 5,400.2 um2 of cells,
taps and macros against the 5,326.4 um2 that 56.0% allows. The targets
check passed it within a band of one point, which it gave to the rounding
of the outline to the track grid. That reason does not hold. Half a
0.576 um step on each side moves the figure by a third of a point at most,
and that rounding was spent when the outline was frozen at 56.0% from the
synthesized cells at their scan size. What stood above 56.0% was what the
layout adds after the floorplan. The check now passes a tile at or below
56.0% and has no lower bound (*Wastwater-MC project checks*, Targets).

Each attempt was built with ``make final-tile`` on four threads and judged
with ``make targets-tile`` and ``make area-tile``, attempts 1a to 10 on
commit 3efc24a and the later ones on commit 556b77f, whose budget revision
2 adds minima for SS while the FF values that the flow reads stay as they
were. The final attempt was built again on commit 825f0e8, and its DEF came
out byte for byte the same. Its tables are ``023-tile-area.rpt``.

Where the area went
-------------------

Run 021's additions after the floorplan were 138.6 um2, against 64.8 um2
of room between the scan-sized netlist with its taps and 56.0%. Each cause
was read in the area tables and in the stage logs.

- Hold repair on the tree's stage padded ends that met the 5 ps margin as
  well as those that missed it. On run 021's tree database, after its setup
  repair, it inserted 279 buffers where a repair of the missed ends alone
  took 101. Of the 267 hold buffers of run 021's tree stage, 141 sat on
  SRAM write data (``wd_in``), where 33 pins were under the margin at FF.
- Each bank's clock buffer hung beside a register leaf, so the bank was
  clocked with the registers whose write data it takes. Setup into the
  banks had over 400 ps at SS, and hold at FF was the tight side.
- 115 of the 420 repair buffers (11.4 um2) split ``scan_en`` into groups of
  32 pins behind BUFx3 cells, to meet the slew limit on 4,270 pins.
- The taps stood in every row, 432 of them, although rows alternate N and FS
  and every well is shared by two rows.
- Leaves of the tree were limited by their 24 um diameter. Most held 12 to
  16 sinks where the slew allowed 24.
- At the route stage, setup repair on the global route's wires aims a little
  past zero. Where the worst slack was under that aim (6.6 ps in attempt 4)
  it inserted about 100 buffers that left the worst slack where sizing alone
  took it. In attempt 7 it also took out 39 port buffers.
- Setup repair ran at placement, on the tree and on the global route
  whatever the slack. On a placement that met the clock by 89 ps it resized
  446 cells (2.2 um2), and on a tree that met it about 700 cells
  (attempt 8), for slack that the later stages did not need. The sizes it
  chose then cost hold buffers on the tree's stage.
- Synthesis at medium effort, with the store data, bank write data and fill
  response registers kept off clock gates, gave 4,945.9 um2 of cells and
  macros.

Changes
-------

- The tree's stage repairs hold only at ends that miss the margin (the
  layout tool's own option, in its hook for the stage). The route stage did
  so already.
- Each bank's clock buffer hangs one level above the leaf buffer next to it,
  so the bank is clocked one stage ahead of the registers around it. No
  hold buffer is left on the banks' pins.
- ``scan_en`` gets a tree at placement. Its pins are halved along the
  longer side of their box down to groups of at most 160, each behind a
  BUFx8, with one BUFx8 at the port (33 buffers, 5.8 um2).
- Taps go into the even rows, and an odd row piece gets its own only where
  the even pieces above and below do not line it over its whole span (two
  pieces). The placement stage's reach check now follows each of a cell's
  two wells into the row that shares it. An early sign-off run on a placed
  DEF with the odd rows' taps taken out passed its tap rule.
- The tile's tree clusters sinks over 36 um (``tile_clock_cluster_diameter``).
  The column keeps 24 um.
- In the tile, setup is repaired at placement, on the tree and on the
  global route only where a path fails. The route stage sizes first, and
  buffers only if a path still misses. It never removes buffers.
- Synthesis runs at its highest effort, and every shared enable of 16 bits
  or more gets a clock gate (78 gates, 1,003 bits).

The RTL, the outline and ``LOAD_FIFO_DEPTH`` 12 are as released, and the
constraints are those of each attempt's commit.

Attempts
--------

Every attempt was built from synthesis to the final stage. Utilization and
area are those of the final database, cells and taps without the four banks
(2,809.0 um2). Slack is the flow's final report at SS. FF hold was measured
on the final database with its SPEF in a session of FF libraries alone,
only for the attempts marked. The worst clock tree pin at SS (``make
clocks-tile``) was measured on run 021 and on attempts 11 and 20.

.. list-table::
   :header-rows: 1

   * - attempt
     - utilization
     - cells and taps (um2)
     - hold buffers
     - setup / hold SS (ps)
     - hold FF, own (ps)
     - clock slew SS (ps)
   * - run 021
     - 56.78%
     - 2,591.2
     - 288, 19.9 um2
     - +38.8 / +9.3
     - -2.6
     - 59.9
   * - 1a: HB1 port buffers, ``scan_en`` tree, bank clock up a level, hold
       repair of missed ends
     - 56.98%
     - 2,610.9
     - 336, 22.9 um2
     - +26.8 / +9.0
     -
     - -
   * - 1b: as 1a with BUFx2 port buffers
     - 56.78%
     - 2,591.1
     - 157, 11.6 um2
     - +24.7 / +9.6
     -
     - -
   * - 2: hold repair of missed ends alone
     - 56.69%
     - 2,582.5
     - 118, 8.9 um2
     - +33.8 / +5.2
     -
     - -
   * - 3: 2 with the ``scan_en`` tree and the bank clock
     - 56.63%
     - 2,577.7
     - 128, 9.9 um2
     - +17.4 / +5.3
     -
     - -
   * - 4: 3 with synthesis at its highest effort
     - 56.47%
     - 2,562.3
     - 94, 7.5 um2
     - +18.3 / +6.5
     -
     - -
   * - 5: 3 with every shared enable gated
     - 56.35%
     - 2,550.8
     - 138, 10.4 um2
     - +36.7 / +2.6
     - +1.4
     - -
   * - 6: 5 with highest effort and route setup by sizing first
     - 56.08%
     - 2,525.0
     - 128, 9.7 um2
     - +27.8 / +1.9
     -
     - -
   * - 7: 6 with taps in every other row
     - 56.24%
     - 2,540.2
     - 265, 18.1 um2
     - +26.8 / +16.3
     -
     - -
   * - 8: 7 with leaves of 36 um
     - 56.02%
     - 2,519.6
     - 133, 9.5 um2
     - +42.7 / +8.3
     -
     - -
   * - 9: 8 with no buffer removal at the route stage
     - 56.02%
     - 2,519.6
     - 133, 9.5 um2
     - +42.7 / +8.3
     -
     - -
   * - 10: 9 with HB1 output port buffers
     - 56.10%
     - 2,527.2
     - 124, 9.0 um2
     - +13.8 / +4.8
     -
     - -
   * - 11: 9 with setup repair on the tree's stage only on a miss
     - 55.97%
     - 2,514.3
     - 73, 5.0 um2
     - +44.4 / +9.8
     - -1.3
     - 59.0
   * - 12: 11 with leaves of 48 um
     - 55.99%
     - 2,516.6
     - 118, 9.0 um2
     - +45.5 / +10.5
     -
     - -
   * - 13: 11 with BUFx2 output port buffers
     - 56.02%
     - 2,519.3
     - 113, 8.6 um2
     - +38.8 / +4.7
     -
     - -
   * - 14: 13 with leaves of 48 um
     - 56.07%
     - 2,524.2
     - 232, 14.9 um2
     - +44.2 / +10.1
     -
     - -
   * - 15: 11 with gates on enables of 32 bits or more
     - 56.08%
     - 2,524.5
     - 100, 7.7 um2
     - +37.4 / +0.9
     -
     - -
   * - 16: 11 with four synthesis tries
     - 56.14%
     - 2,530.8
     - 150, 11.8 um2
     - +38.4 / +7.4
     -
     - -
   * - 17: 11 with single-load port buffers made BUFx2 after repair
     - 55.98%
     - 2,515.9
     - 228, 16.1 um2
     - +34.3 / +14.3
     - -0.1
     - -
   * - 18: 17 with HB1 at single-load inputs
     - 56.04%
     - 2,520.7
     - 124, 8.7 um2
     - +27.7 / +10.2
     - +4.0
     - -
   * - 19: 11 with single-load output buffers made BUFx2
     - 55.95%
     - 2,512.5
     - 118, 9.1 um2
     - +34.2 / -0.7
     -
     - -
   * - 20: 11 with setup repair at placement and on the global route only
       on a miss (this run)
     - 55.88%
     - 2,505.9
     - 35, 2.9 um2
     - +51.6 / +9.8
     - +5.0
     - 58.1

Attempt 1a lost what the HB1 port buffers saved (6.4 um2) to repair. The
route stage's setup repair added 117 buffers behind the weak input buffers,
and ``repair_design`` sized three inverters up to CKINVDCx20. Sizing first
at the route stage changed nothing on attempt 5, whose route stage had
nothing to buffer. Attempt 7 saved 6.2 um2 of taps at placement, but its
tree left 11.2 ps of setup, the route stage's repair took out 39 port
buffers to gain setup, and hold on the global route fell to -11.9 ps, which
cost 130 hold buffers. Attempt 9 bars buffer removal there. Attempts 10, 13, 14, 17 and 18 saved 2 to 7 um2 of
port buffers, and each time the tree and hold repair moved as much the
other way. Attempt 19 reached 55.95% but missed hold at SS by 0.7 ps in the
final report. From attempt 8 on, neighbouring attempts differ by up to
11 um2 in clock tree and hold buffers alone. Attempt 20 carries the reason
of attempt 11 to the other two stages. It keeps every cell at the size that
synthesis chose, and hold repair then needed 35 buffers.

After
-----

From the area tables of attempt 20::

  synthesized cells and macros             synth                                   4911.4               51.64%
  scan flop swap                           3_scan                                  +303.1   +3.19       54.82%
  taps and row ends                        3_scan                                    +6.4   +0.07       54.89%
  port buffers                             4_place 5_cts 7_route                    +41.4   +0.43       55.33%
  scan enable buffers                      4_place                                   +5.8   +0.06       55.39%
  repair_design buffers                    4_place                                  +13.2   +0.14       55.53%
  synthesized cells, resized               4_place 5_cts                             +0.5   +0.01       55.53%
  clock tree buffers                       5_cts_tree                               +25.4   +0.27       55.81%
  clock gates, resized                     5_cts_tree                                +3.6   +0.04       55.85%
  hold buffers                             5_cts 7_route                             +2.9   +0.03       55.88%
  over the sizing target                                                            -11.5   -0.12

The port buffers grew by 3.2 um2, because no setup repair sizes them down
now. Every other cause fell or stayed. 28 of the 35 hold buffers sit in
front of the store port's registers, which are gated now.

.. list-table::
   :header-rows: 1

   * - cause (um2)
     - run 021
     - attempt 20
   * - synthesized cells and macros
     - 4,945.9
     - 4,911.4
   * - taps
     - 12.6
     - 6.4
   * - port and scan port buffers
     - 38.4
     - 41.6
   * - ``scan_en`` buffers
     - 11.4 (repair)
     - 5.8 (tree)
   * - other repair buffers
     - 25.8
     - 13.2
   * - cells resized by repair
     - 0.5
     - 0.5
   * - clock tree and SRAM clock buffers
     - 38.7
     - 26.4
   * - clock gates resized
     - 3.8
     - 3.6
   * - hold buffers
     - 19.9
     - 2.9
   * - utilization
     - 56.78%
     - 55.88%

``make targets-tile`` on the routed tile (the IR figure is run 021's, since
no power run was made)::

  PASS utilization      55.88% of a 93.690 x 101.520 um core (cells, taps and macros 5314.9 um2), at most 56.0% (5326.4 um2)
  PASS slvt_share       874 of 13317 cells SLVT, 6.6%, at most 25%
  PASS routing_layers   signal M1 to M6, supply up to M6; routed signal wires on M2, M3, M4, M5, M6; nothing outside

The same check on run 021's routed DEF::

  FAIL utilization      56.78% of a 93.690 x 101.520 um core (cells, taps and macros 5400.2 um2), at most 56.0% (5326.4 um2)

``make clocks-tile`` passed all six corners and modes. The worst tree pin is
58.1 ps at SS (limit 65) and 45.6 ps at the typical corner (limit 60), the
latter at the input of a bank's clock buffer. The banks' clock pins now
arrive first, 116.4 ps at SS against 187.4 ps for the latest register::

  tile    slow     func   clk         4053      0    116.4    187.4    71.0    58.1 65           0  g_load_port[0].u_fifo.g_slot[0].word[47]$_DFF_P_/CLK

``signoff run signoff/tile.toml --only slack,electrical`` on the final tile::

  PASS  electrical   13 of 13 items passed, 80 s
  PASS  slack        42 of 42 items passed, 80 s
  figures: period_ns=1.111 setup_slack_ns=0.059922 hold_slack_ns=0.004606

Setup is +59.9 / +97.7 / +119.3 ps at SS, TT and FF, hold +10.2 / +8.7 /
+4.6 ps. Hold at FF is 1.7 ps thinner than in release 1.1. Attempt 11 gave
+65.5 / +100.8 / +122.2 and +11.0 / +10.0 / +3.9 ps in the same checks.

``make scan-tile`` shifted both chains (4,039 and 119 flops) through the
``scan_en`` tree, ``make targets-cases`` passed, and the equivalence proof
of the placed tile (``make equiv-tile-proof``) found the netlist equivalent
to the RTL. The floorplan check of CI passed on the placed tile (55.6%), as
did the sign-off's early run.

The placement stage's tap check, which now follows each cell's wells into
the neighbouring rows, was seen to fail by hand: on the final ``4_place``
database with the 67 taps between y 40 and 60 um removed, it stopped with
``tap reach: 4918 cells without a tap within 30.0 um along one of their
wells``, and it passed the database as built. No case of it is committed.

Afterwards
----------

The whole sign-off of the release run found two faults in attempt 20 (run
026). Each ``scan_en`` group buffer and its net had one name, which a
Verilog netlist cannot hold, so the sign-off's netlist reader stopped and
the 32 group nets had no parasitics. With names of their own, one group of
about 134 pins read 323 ps of slew at SS on its extracted wires against the
320 ps limit. The groups now have BUFx12 buffers, which leaves the tile at
55.94% (5,320.3 um2), 6.1 um2 under 56.0%, with setup +63.6 ps and hold
+5.6 ps in the sign-off's slack check.

What was not checked
--------------------

- The whole sign-off was not run. Its slack and electrical checks ran on
  the final tile, and its early run (taps, constraints) passed on the final
  placement and on a placed DEF of attempt 6 with the odd rows' taps
  removed. DRC, LVS, the power and IR checks, the sign-off's clock check and
  the bench checks are open, and the IR figure in the targets check is run
  021's.
- The column was not rebuilt on the new tile, and flat timing was not run.
  The tile's views changed, so both are needed before release.
- Attempt 20 keeps 11.5 um2 under 56.0%. Any change of the tile's inputs,
  the constraints included, redraws the tree and the hold buffers, which
  moved the total by up to 11 um2 between neighbouring attempts.
- The FF hold figures marked "own" come from a timing session outside the
  sign-off, with the flow's SPEF. On run 021 it read 8.9 ps below the
  sign-off's figure, so it was used only to compare attempts.
