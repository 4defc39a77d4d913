021: tile area recovery in the frozen outline
=============================================

Release 1.0 left the tile at 58.5% of its frozen core against the
specification's 56% +/- 1. The outline stays as frozen, so the cells had to
shrink. ``make area-tile`` (``scripts/area_tables.tcl``) now writes the
area tables, and the changes below address what they show. The tables of
release 1.0 are ``021-tile-area-before.rpt`` and those of this run
``021-tile-area.rpt``. The figures come from the working tree at commit
456925a, whose layout inputs are those of the release commit named in
*Wastwater-MC releases*.

Where the area went
-------------------

The outline was sized at 56.0% from the synthesized cells at their scan
size, so everything that the layout adds lands above the target. Release
1.0, from the first table::

  taps and row ends                        3_scan                                   +33.9   +0.36       56.34%
  port buffers                             4_place 5_cts 7_route                    +38.4   +0.40       56.75%
  repair_design buffers                    4_place 5_cts 7_route                    +72.1   +0.76       57.51%
  clock tree buffers                       5_cts_tree                               +38.5   +0.41       57.96%
  clock gates, resized                     5_cts_tree                               +18.4   +0.19       58.16%
  hold buffers                             5_cts 7_route                            +29.7   +0.31       58.47%

- Of the 1,161 taps, 752 were end caps at both ends of every row piece. The
  kit needs none, and the checkerboard put up to two more in each row.
- The repair buffers at placement came from the timing-driven placer's own
  repair passes, which ran while the cells were still spread (its log:
  68.4 um2 in the first pass). ``repair_design`` on the final placement then
  had nothing left to do. ``scan_en`` took 22.3 um2 of them, the rest went
  to 267 nets of select and enable logic.
- 35 of the 48 clock gates grew from ICGx1 to ICGx8DC (0.70 um2), which
  then drove six or seven leaf buffers each.
- The synthesized netlist holds 1,390 registers with an enable and no
  gate, each with a hold multiplexer (AO/OA cells are 721 um2 of the
  2,213 um2 of logic and registers). Synthesis for area alone had not
  changed that (run 015).

Changes
-------

- Synthesis gates registers that share an enable over 16 bits or more, in
  place of their hold multiplexers. Trial syntheses put the least area at
  16 bits (4,868.3 um2 against 4,879.2 at 8 bits, 4,878.1 at 32 and
  4,965.0 without). The scan stage joins each new gate's test enable to
  ``scan_en``.
- Registers that take the store port's data, drive the banks' write data
  or the fill response stay ungated (see attempt 1).
- Each tap row piece gets its own evenly spaced taps within 28.5 um of every
  site, under the kit's 30 um, and no end caps.
- The tile's timing-driven placement keeps none of its repair passes'
  buffers. Slew and capacitance are repaired once, on the final placement.
- Hold repair may take the library's hold buffers (HB1xp67 to HB4xp67).
- The tile bars the DC clock gates, so the tree sizes a gate up to ICGx5.
- The floorplan keeps the frozen core instead of sizing it from the
  netlist, which now asks for 92.0 um of width.

Every function, ``LOAD_FIFO_DEPTH`` 12, the latencies and the RTL are as
released. Each attempt was built from synthesis to GDS with ``make
final-tile`` (about a minute and a half on four threads) and judged with
``make targets-tile``.

.. list-table::
   :header-rows: 1

   * - attempt
     - utilization
     - cells and taps (um2)
     - hold buffers
     - setup SS / hold, flow's final (ps)
   * - release 1.0 (run 020)
     - 58.5%
     - 2,752
     - 393, 29.7 um2
     - +47.1 / +11.0
   * - 1: gates over 16 bits (78 gates, 1,003 bits), own taps, no DC gates
     - 57.4%
     - 2,649
     - 826, 67.6 um2
     - +42.2 / -0.4
   * - 2: store, bank and fill data ungated (64 gates, 802 bits), hold
       buffers
     - 57.2%
     - 2,635
     - 313, 20.5 um2
     - +36.4 / +1.8
   * - 3: no placement repair on spread cells (run 021)
     - 56.8%
     - 2,591
     - 288, 19.9 um2
     - +38.8 / +9.3

Attempt 1 lost most of its gain in hold buffers. Sorted by cause on the
tree's database at FF (``flow/hold_classes.tcl``), the inputs' class went
from 21 to 65 failing endpoints and the banks' write data from 0 to 17::

  input           96        65      -16.3        5.1  arr_st_data[29] -> u_st_port.word_data[29]$_DFFE_PP_/D
  sram            55        17       -4.9       32.7  u_store_engine.access_data[41]$_DFFE_PP_/QN -> g_bank[3].u_bank.u_ram/wd_in[41]
  other           72        64      -10.1       13.9  u_fill.rsp_data[4]$_DFFE_PP_/QN -> fill_rsp_data[4]

A gated register's clock passes the gate, so the store port's data
registers captured ``arr_st_data`` about 11 ps later than before, and the
store engine's write data reached the banks' 50 ps hold window from a later
launch as well. Attempt 2 leaves those three groups ungated and lets hold
repair take the hold buffers, which cut the hold buffers from 67.6 to 20.5
um2. Attempt 3 removed 47 um2 of repair buffers at placement: ``repair_design``
on the final placement inserted 420 buffers (37.2 um2), 11.4 um2 of them on
``scan_en`` against 22.3 before.

After
-----

From the second table::

  taps and row ends                        3_scan                                   +12.6   +0.13       55.32%
  port buffers                             4_place 5_cts 7_route                    +38.2   +0.40       55.72%
  repair_design buffers                    4_place 7_route                          +37.2   +0.39       56.12%
  clock tree buffers                       5_cts_tree                               +37.7   +0.40       56.53%
  clock gates, resized                     5_cts_tree                                +3.8   +0.04       56.57%
  hold buffers                             5_cts 7_route                            +19.9   +0.21       56.78%

The synthesized cells and macros fell from 5,022.1 to 4,945.9 um2. What
stays above 56.0% is the port buffers that the sign-off asks for at every
port, the clock trees, the repair buffers of ``scan_en`` and the select
nets, and the hold buffers, 0.78 points together.

Hold buffers by the registers or macros that each first reaches, from the
two tables (the tree's stage and the route stage together):

.. list-table::
   :header-rows: 1

   * - endpoints
     - release 1.0
     - run 021
   * - bank pins
     - 148, 11.1 um2
     - 201, 14.1 um2
   * - ``fill_rsp_data`` and ``fill_rsp_valid`` outputs
     - 127, 9.3 um2
     - 34, 2.5 um2
   * - ``u_st_port`` registers
     - 56, 4.1 um2
     - 8, 0.7 um2
   * - ``u_store_engine`` registers
     - 24, 2.0 um2
     - 11, 0.6 um2
   * - others
     - 38, 2.8 um2
     - 34, 2.0 um2
   * - all
     - 393, 29.7 um2
     - 288, 19.9 um2

The bank pins take 53 more buffers than in release 1.0. They were not
sorted by cause.

Sign-off of the tile
--------------------

``signoff run signoff/tile.toml --record`` on the final tile::

  PASS  electrical   13 of 13 items passed, 132 s
  PASS  slack        42 of 42 items passed, 136 s
  PASS  clocks       16 of 16 items passed, 358 s
  PASS  drc          3 of 3 items passed, 619 s
  PASS  ir           2 of 2 items passed, 824 s
  SIGNOFF PASS tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run 020)
     - run 021
   * - setup SS / TT / FF (ps)
     - +50.0 / +91.8 / +113.7
     - +53.6 / +97.4 / +119.0
   * - hold SS / TT / FF (ps)
     - +13.6 / +7.0 / +4.9
     - +8.9 / +8.5 / +6.3
   * - cells placed, cell area
     - 15,242, 2,718 um2
     - 14,204, 2,579 um2
   * - utilization
     - 58.5%
     - 56.8%
   * - power, IR drop
     - 25.5 mW, 0.22%
     - 24.4 mW, 0.31%
   * - worst clock tree pin at SS (own check, limit 65 ps)
     - 59.1 ps
     - 59.9 ps

``make scan-tile`` shifted both chains (4,039 and 119 flops) through the
new gates, ``make xcheck-tile-netlist`` passed, and the equivalence proof of
the placed tile passed in 8 s.

Column and flat timing
----------------------

The column was rebuilt on the new tile's views (``make final-column``, 5.5
minutes on eight threads). The ECO stage found no pin over a limit. Its
sign-off::

  PASS  slack        42 of 42 items passed, 408 s
  PASS  ir           2 of 2 items passed, 884 s
  PASS  drc          3 of 3 items passed, 1316 s
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF PASS column: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +69.4 / +199.5 / +265.7 ps, hold +21.3 / +13.6 / +7.4 ps, IR drop
0.88%, 201.3 mW, 24,962 cells. Flat timing now times hold at SS as well
(``021-flat-budget-func.rpt`` and ``021-flat-budget-shift.rpt``)::

  flat timing: setup 9.7 ps (SS), hold 7.2 ps (FF), hold 18.3 ps (SS), 5 of 117 port budgets exceeded in revision 2, 47 in revision 1
  flat timing: setup 4188.9 ps (SS), hold 7.2 ps (FF), hold 18.3 ps (SS), 5 of 117 port budgets exceeded in revision 2, 38 in revision 1

Slack is met in all eight contexts at both corners in both modes. The worst
setup path is the column's own, from ``u_net_port.read_sel[0]`` to
``net_rsp_data[104]``. The five rows over budget are output minima at SS::

  fill_rsp_data[63:0]      hold at SS    -23.2
  arr_ld1_data[63:0]       hold at SS     -7.9
  arr_ld0_data[63:0]       hold at SS     -5.7
  ring_out_addr[5:0]       hold at SS     -1.7
  gather_req_addr[12:0]    hold at SS     -1.6

Revision 2 derived its minima from FF, the only hold corner that flat
timing read then, and on the release 1.0 layouts ``fill_rsp_data`` was
already 6.3 ps over at SS. The rows have flat hold slack of +36.5 to
+81.0 ps, so no path fails. The budgets are the contract with the column
and stay fixed in this job, so ``flat_timing`` is listed in the pending list
with these figures. The generator now takes a hold budget from the smaller
of the SS and FF figures, for the next revision.

Review
------

The change was reviewed from the requirements and the specification alone.
Its seven findings are 17 to 23 of *Wastwater-MC design review*. The scan
stage now stops on a clock gate without a test enable, on a gate left off
``scan_en`` and on a gate in front of a synchronizer flop. The first and
the last were seen to fail on databases modified by hand (one test enable
removed, one synchronizer flop moved behind a gate); the count was not seen failing
on its own, and none of these cases is committed.

What was not checked
--------------------

- The clock gates of synthesis sit outside the RTL's clock gate wrapper, so
  the RTL still reads as before. The sign-off's ``rtl`` and ``equiv``
  checks and the equivalence proof of the placed tile pair every register
  through them.
- Attempts 1 and 2 were not signed off. Attempt 3 was signed off twice,
  once in a work copy and once as run 021, byte for byte the same layout.
- The hold buffers that attempt 1 added were sorted by cause on the tree's
  database at FF only.
- Smaller port buffers, a planned ``scan_en`` tree and other clock tree
  settings, which the second table puts at 38, 11 and 38 um2, were not
  tried.
