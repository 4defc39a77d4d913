033: release 1.6
================

Release 1.6 holds the banks in scan shift. In release 1.5 each bank's chip
enable and write enable followed the shifting registers, so every scan load
wrote the banks at random. Each ``bank`` wrapper now drives its macro's
``ce_in`` and ``we_in`` low while ``scan_en`` is high (RTL commit bf54dd7).
Both levels were signed off, so the layout took the change as an ECO on
release 1.5's routed tile, with every other instance and wire kept, and the
column keeps release 1.5's layout. ``scan_en`` is now timed in a mode of its
own, the bench has tests for the change and for release 1.5's surviving
mutants, and CI runs the checks' failing cases.

Release run
-----------

One ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of commit
3846524, with an empty build folder and the locked limits beside it, rebuilt
release 1.5 from commit fb42a64 under ``build/base``, applied the ECO,
signed off both levels with the release bars and ran the project's own
checks. It took 2,879 s (48 minutes), of which 260 s rebuilt release 1.5,
and exited 0. The rebuilt base matched the committed checksums of
release 1.5's final DEFs (``flow/base.sha256``)::

  === base: PASS
  === layout-tile: PASS
  === eco_compare: PASS
  === eco_slack: PASS
  === layout-column: PASS
  === signoff-tile: PASS
  === signoff-column: PASS
  === xcheck: PASS
  === scan: PASS
  === bank_shift: PASS
  === bench_bound: PASS
  === scan_en_timing: PASS
  === clocks: PASS
  === check_targets.tile: PASS
  === check_targets.column: PASS
  === check_floorplan.tile: PASS
  === check_floorplan.column: PASS
  === flat_timing: PASS
  === liberty: PASS
  === power_windows: PASS
  === power_report: PASS

No step failed. Both levels gave SIGNOFF PASS, and the tile's sign-off now
includes the frozen check against release 1.5's final DEF::

  SIGNOFF PASS tile: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS column: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The targets and flat timing::

  PASS utilization      55.81% of a 93.690 x 101.520 um core (cells, taps and macros 5308.6 um2), at most 56.0% (5326.4 um2)
  PASS slvt_share       1059 of 13265 cells SLVT, 8.0%, at most 25%
  PASS ir_split         tile 0.40% of 2.0%; column 0.85% of 1.0%; together 1.26% of 3.0%
  flat timing: setup 49.8 ps (SS), hold 5.0 ps (FF), hold 20.0 ps (SS), 0 of 121 port budgets exceeded in revision 2, 41 in revision 1
  flat timing: setup 4206.9 ps (SS), hold 5.0 ps (FF), hold 20.0 ps (SS), 0 of 124 port budgets exceeded in revision 2, 32 in revision 1

The smallest margin of revision 2 fell from 6.7 to 6.0 ps, at
``gather_rsp_data`` in both modes. The shift report has 124 rows, three of
them the new ``scan_en`` rows, which the shift mode holds constant. The
tile's clock slew at SS is 59.6 ps and at TT 42.5 ps, the column's 59.0 and
40.5 ps, as in release 1.5. The tile's views are within 0.67 ps of its own
timing and the column's within 1.37 ps. ``make handoff`` then wrote the
26 hand-off files from the run's databases, two more than in release 1.5:
the constraints of the ``scan_en`` mode at each level.

.. list-table:: Tile, release 1.5 and release 1.6 (sign-off)
   :header-rows: 1

   * - figure
     - release 1.5 (run 032)
     - release 1.6 (run 033)
   * - setup, func, SS / TT / FF
     - +40.3 / +101.6 / +122.3 ps
     - +40.5 / +101.5 / +122.4 ps
   * - hold, SS / FF
     - +6.1 / +2.1 ps
     - +5.9 / +2.2 ps
   * - setup, shift, SS
     - +4,108.1 ps
     - +4,108.3 ps
   * - cells, cell area
     - 13,253, 2,492.4 um2
     - 13,265, 2,493.3 um2
   * - utilization
     - 55.80%
     - 55.81%
   * - wire
     - 136,091 um
     - 136,152 um
   * - timed endpoints
     - 18,048
     - 18,040
   * - power, outside the banks
     - 23.58 mW, 1.365 mW
     - 23.58 mW, 1.365 mW
   * - scan shift window
     - 15.222 mW
     - 15.217 mW
   * - IR drop
     - 0.40%
     - 0.40%

The eight endpoints that the tile's timing lost are the banks' ``ce_in`` and
``we_in`` in shift, which ``scan_en`` now holds constant there. The column's
sign-off figures are release 1.5's to the last digit but for its
synthesized netlist (12,593 cells against 12,589), which is synthesized
again from the current RTL against the changed tile's view. The banks'
Liberty charges every clock edge whether or not the bank is enabled, so
holding them in shift barely changed the shift window's power (15.217
against 15.222 mW at the tile, 125.23 against 125.27 mW at the column).

A first release run at commit 8130046 stopped at the tile's sign-off, on
the equivalence, size and gate-level checks, because nothing built the
resynthesized RTL that the sign-off compares the final netlist with. In the
working build it had been built by hand. Commit 3846524 makes the layout
steps of ``make signoff`` build both levels' synthesized netlists.

The ECO
-------

``flow/tile/eco.tcl`` runs on release 1.5's ``8_final.odb`` and finds each
bank's nets from the macro's ``ce_in`` and ``we_in`` pins. It walks the
``scan_en`` buffer tree from the port to its 32 leaf nets and gives each
bank the leaf whose nearest sink lies closest to its ``ce_in`` pin. No
ASAP7 cell gives A AND NOT B in one stage (the truth tables of all 171 LVT
cells of the AO, OA, SIMPLE and INVBUF groups were read), so each bank gets
an inverter on its leaf and two AND2 gates, one for each pin. One inverter
shared by the four banks would save three cells, but would take
``scan_en`` far from three of the banks.

.. list-table::
   :header-rows: 1

   * - bank
     - ``scan_en`` leaf
     - its nearest sink from ``ce_in``
     - new cells at (um)
   * - 0
     - ``scan_en_net_3``
     - 4.82 um
     - x 20.088, y 42.120 to 42.660
   * - 1
     - ``scan_en_net_22``
     - 18.95 um
     - x 19.926 to 20.088, y 101.790 to 102.060
   * - 2
     - ``scan_en_net_14``
     - 3.53 um
     - x 75.222 to 75.708, y 42.390 to 42.660
   * - 3
     - ``scan_en_net_31``
     - 34.12 um
     - x 75.438 to 75.762, y 101.790 to 102.060

Each gate sits just outside the macro's pin halo, level with its pin and
after the gate that ended the old net. The 168 fillers within 0.6 um of the
new cells' start points were taken out, only the new cells were legalized
(every other instance locked), and 141 fillers were put back. The nets that
lost a macro pin lost their wires and were routed again by incremental
global and detailed route. The four leaf nets only gained the inverter's
pin and kept their wires, because destroying their wires (some 134 sinks
each) made the router move 100 other nets, and extending them moved one
(``_05129_``, bank 0's ``wd_in[60]``). That net is on the list as moved, which
``runs/033-eco-list.txt`` gives in full. The
router left no violation. No timing repair was needed, so the list holds
only the stage's own changes: 12 instances, 24 nets, one net moved by the
router and the fillers taken out.

``make eco-compare`` compares release 1.5's final DEF with the changed one::

  eco compare: 12 cells added, 0 listed cells moved or resized, 46 fillers removed, 19 fillers put back, 12 new nets, 13 nets rerouted (1 of them moved by the router)
  eco compare: 13476 other instances, 131453 fillers and 13937 other nets unchanged
  eco compare: PASS, nothing outside the list changed

It matches fillers by place and master, so those put back on their old
sites count as unchanged. It fails on its cases with one cell moved, one net
rewired, a filler removed but not listed and an unreadable input, and these
run in CI. The sign-off's own ``frozen`` check, with release 1.5's final DEF
as its start, holds placement, pins, outline and clock tree, and counts
``cells_added`` 12, ``cells_moved`` 0, ``cells_removed`` 0,
``cells_resized`` 0 and ``nets_rerouted`` 25.

The tile's LEF abstract, written from the changed layout, is byte for byte
release 1.5's: no pin or obstruction moved, since the new wires stay inside
the tile's own layers and away from its west band.

Slack into the banks
--------------------

``make eco-slack`` times every ``ce_in`` and ``we_in`` on release 1.5's
final netlist and on the changed one, each with its own layout's
extraction, at SS and FF (ps):

.. list-table::
   :header-rows: 1

   * - pin
     - setup SS, 1.5 / 1.6
     - hold SS, 1.5 / 1.6
     - setup FF, 1.5 / 1.6
     - hold FF, 1.5 / 1.6
   * - bank 0 ``ce_in``
     - +597.6 / +598.8
     - +119.9 / +133.6
     - +787.4 / +787.0
     - +35.5 / +43.3
   * - bank 0 ``we_in``
     - +582.7 / +569.2
     - +159.8 / +176.6
     - +791.8 / +784.1
     - +53.5 / +59.9
   * - bank 1 ``ce_in``
     - +523.6 / +510.5
     - +167.4 / +193.2
     - +754.8 / +749.7
     - +56.0 / +68.6
   * - bank 1 ``we_in``
     - +579.7 / +562.1
     - +171.3 / +191.2
     - +779.2 / +771.7
     - +59.0 / +65.0
   * - bank 2 ``ce_in``
     - +526.8 / +522.2
     - +182.9 / +191.0
     - +765.9 / +762.2
     - +64.6 / +70.4
   * - bank 2 ``we_in``
     - +587.7 / +556.3
     - +172.7 / +197.3
     - +791.7 / +776.9
     - +60.4 / +69.1
   * - bank 3 ``ce_in``
     - +466.8 / +443.4
     - +199.1 / +226.9
     - +734.5 / +724.4
     - +71.4 / +84.9
   * - bank 3 ``we_in``
     - +590.1 / +555.2
     - +166.2 / +197.4
     - +796.0 / +778.6
     - +57.2 / +67.9

Setup changed by -34.9 to +1.2 ps and hold rose by 5.8 to 31.2 ps, since
each path now ends in an AND gate. The worst setup into a bank pin is
+443.4 ps at SS, at bank 3's ``ce_in``, and the worst hold +43.3 ps at FF,
at bank 0's ``ce_in``. The
sign-off's own extraction of the working layouts gave the same picture
(bank 3's ``ce_in`` from +471.1 to +446.9 ps at SS, bank 0's ``ce_in`` hold
at FF from +33.8 to +41.6 ps).

Banks in scan shift
-------------------

``make bank-shift-tile`` fills every word of the four banks through the
fill port, shifts one random load through all 17 chains of the final tile
netlist and watches each macro's ``ce_in`` and ``we_in`` at every shift
edge. ``make bank-shift-base`` runs the same on release 1.5's final netlist,
which must fail. Both ran as a step of the release run::

  BANKS PASS: 4148 flops on 17 chains shifted 252 cycles, ce_in and we_in low at 1008 macro edges, 1024 words unchanged
  build/checks/bank_shift/base/shift.log fails as it should: BANKS FAIL: 915 macro edges with ce_in or we_in not low, 100 of 1024 words changed, 0 macros without a clock edge in every shift cycle

In release 1.5's load, ``ce_in`` was high or unknown at 233, 228, 230 and
224 of the 252 edges of banks 0 to 3, and 24, 26, 25 and 25 words changed.
Seeds 2 and 3 gave 906 and 894 edges, 100 and 97 words, on release 1.5 and
a pass on release 1.6. The equivalence proofs of both levels hold
``scan_en`` at 0, so they cover functional mode only and cannot see the
change. The run is zero-delay and covers one load, not capture.

Timing of ``scan_en``
---------------------

``make scan-en-timing`` times every path from ``scan_en`` with only
``scan_mode`` held, at 10 ns, one corner a session, with the sign-off's
parasitics. At the column the tiles are their timing views, whose
``scan_en`` pins have no check (written in ``func``), so the flat run times
``scan_en`` into the tiles. Slack in ps:

.. list-table::
   :header-rows: 1

   * - level
     - endpoints
     - setup SS
     - setup FF
     - hold SS
     - hold FF
   * - tile
     - 4,286
     - +3,032.2 (bank 1 ``we_in``)
     - +3,155.1
     - +130.5
     - +105.2 (``u_crossbar.return_data[90]``)
   * - column
     - 3,520
     - +3,392.6
     - +3,969.4
     - +35.2
     - +19.0 (``u_control.u_master.ring_out_valid``)
   * - flat
     - 37,808
     - +3,098.4 (``u_tile3``, bank 1 ``we_in``)
     - +3,726.1
     - +35.2
     - +19.0

The same run on release 1.5's layouts (run by hand before the ECO) found no
violation: +3,055.0 ps setup and +105.2 ps hold at FF at the tile, and
+3,124.0 and +19.0 ps flat. That is release 1.5's figure. The new gates'
``scan_en`` inputs hold by +211.4 ps at SS and +123.8 ps at FF at the tile.
Both shift revisions gained a ``scan_en`` row by their own rule (revision 2:
6.480 ns from 6,364.3 ps at ``u_tile3``, 0.040 ns from 45.4 ps at
``u_tile1`` at FF), and flat timing in the ``scan_en`` mode keeps all 124
rows within revision 2, the ``scan_en`` row with 4.7 ps at FF. The smallest
hold, at a column ``ring_clk`` register, holds only if the tester runs both
clocks from one source.

Bench
-----

The sign-off takes at most 12 runs, so the two new tests follow existing
runs in the same simulation (``+test=network +then=scan_hold`` and
``+test=ring_reset +then=reset_alone``). The sign-off also refuses a bench
that reaches inside the design, so the four bound checks run in ``make
bench-bound``, with every run of the list, in CI and in ``make signoff``.

- ``scan_hold`` raises ``scan_en`` for 160 cycles while load engines and
  network fills reach every bank of every tile, then asserts both resets,
  lowers ``scan_en`` and drains every word. On release 1.5's RTL it fails
  with 120 errors at the ports (``word 00000002 holds 5cf00002609eaf92,
  written while scan_en was high``), and the check bound to the macros
  fails 162 times; ``make scan-hold-base`` repeats both in the release run.
  It passed in the sign-off's gate-level runs on both netlists.
- ``reset_alone`` applies ``rst_n`` alone for 80 ns at each of the nine
  targets and ``ring_rst_n`` alone for 40 ns during a write to each tile,
  in mid-traffic, and checks ``RING_STATUS``, the target's registers and
  the next write against *Wastwater-MC interface*, section Resets.
- The bound checks and their failing cases: the order queue never holds more
  than 24 entries (``order-queue-case``, 25 requests), no macro access while
  ``scan_en`` is high (``scan-hold-cases``), no load FIFO pop with nothing
  sent and no crossing start while busy (``interface-checks-case``).

Coverage stays at 100% of lines and branches at both levels. The mutants,
drawn anew over the changed RTL, reach 26 of 30 and 20 of 20 at the tile
and 26 of 30 and 19 of 20 at the column, as in release 1.5. No mutant on the
new terms survives: the tile's 19 (``write & !scan_en`` stuck at 0) and the
column's 26 and 91 are caught, and one more was set aside by the sign-off's
rule and redrawn. The survivors are release 1.5's, at the same sites,
renumbered at the column (26 is now 27, 109 now 110):

- The four reset survivors (tile 2 and 22, column 27 and 29) survive the
  new test. By reading the RTL, not by a run, none is visible at the ports
  under the interface: the crossing target is back in reset 13 ns into an
  80 ns core reset, a write in flight at a ring reset may be applied or
  dropped, and ``RING_STATUS[0]`` has no stated number of cycles.
- ``behind_last`` (column 16) changes only the order of grants, which the
  interface leaves free ("order between requesters free").
- ``sent[2]`` (tile 4) and ``idle`` (tile 21, column 110) change only
  conditions that the array load ports and the ring rule out. The bound
  checks now assert that those conditions never occur.

The column's clock tree in release 1.5
--------------------------------------

Release 1.5's column tree grew from 342 to 399 buffers (2.25 to 2.50 mW),
its hold buffers at the tree stage from 1,421 to 1,786, and its setup at SS
fell from +86.8 to +62.0 ps, on a tile with the same abstract. The column
was not rebuilt in release 1.6. Its tree stage was rebuilt from commit
fb42a64 with each release's tile views and placement swapped, on 2 threads.
With release 1.4's views the flow of commit fb42a64 rebuilt release 1.4's
``synth.v`` and ``5_cts.def`` byte for byte, and with release 1.5's views
release 1.5's ``5_cts.def``. So the only input that differs is the tile's
timing view (``tile_slow.lib``, ``tile_fast.lib`` and the reference file),
and neither the scan stitch change nor the tile's RTL plays a part.

The new view differs in three ways. The reference register moved from
``u_gather.queue[11][2]`` (161.3 ps at SS), now behind the gather port's
gate, to ``u_control.u_regs.engine[2].level_register[2].value[0]``
(154.2 ps). The mean hold requirement of ``arr_st_data`` rose from 105.1 to
115.1 ps at SS and from 70.4 to 74.8 ps at FF. Output delays at SS grew by
up to 133 ps. The view is read by the column's synthesis, its timing-driven
placement and its tree stage.

.. list-table:: The column's tree stage with each release's inputs
   :header-rows: 1

   * - netlist and placement
     - view at the tree
     - tree buffers (clk, ring_clk, tiles)
     - hold buffers
     - of which at ``arr_st_data``
   * - 1.4, placed with the 1.4 view
     - 1.4
     - 342 (269, 65, 8)
     - 1,421
     - 622
   * - 1.4, placed with the 1.4 view
     - 1.5
     - 338
     - 1,491
     - 823
   * - 1.4, placed with the 1.5 view
     - 1.5
     - 361
     - 1,702
     - 936
   * - 1.5, placed with the 1.5 view
     - 1.4
     - 370
     - 1,326
     - 678
   * - 1.5, placed with the 1.5 view
     - 1.5
     - 399 (309, 82, 8)
     - 1,786
     - 953

About half of the tree's growth comes from the placement and half from the
new view on that placement. In release 1.5's placement 265 of the column's
3,542 registers left the spine for the channels beside tiles 1, 2, 5 and 6
and the east strip, where leaves fill poorly: 50 full leaves of 24 sinks
against 111, 178 leaves against 157, and 144 clock buffers outside the
spine against 101. Most of the hold growth is at the tiles' ``arr_st_data``
inputs (+331), because each tile is clocked 10 ps ahead of the column's
registers by its reference register, which is now 7 ps earlier, while the
pins' hold requirement rose. The setup loss is on the path from
``net_rsp_ready`` to ``u_net_port.ready_q`` in both releases, which no tile
is on: ``u_net_port`` was placed further east and the input's data path grew
from 349.9 to 377.6 ps.

Two fixes are listed for the column's next build, both tried at the tree
stage only. Hold cells at the column's ports, as the tile's own port step makes
them, left 191 hold buffers in place of 1,786 (17.2 um2 against 157.4 um2)
with 728 port buffers swapped. Leaf clusters of 36 um, as the tile uses,
left 331 tree buffers in place of 399, but setup at the tree stage fell from
-23.7 to -38.1 ps. Routing, sign-off and clock slew with either fix were
not checked.

Reports and the open tool item
------------------------------

The run's reports are committed as ``runs/033-flat-budget-func.rpt``,
``033-flat-budget-shift.rpt``, ``033-flat-budget-scan-en.rpt`` (flat timing
in the ``scan_en`` mode against both revisions), ``033-tile-power.rpt``,
``033-column-power.rpt``, ``033-power-windows.rpt`` and the ECO's list
``033-eco-list.txt``. The pictures ``tile_route.png`` and ``tile_eco.png``
come from the run's final tile. The column's pictures are unchanged, since
its layout and the tile's abstract are.

The pending item on the sign-off's reference for outputs (``tool:``) was
tried again on this run's layouts with sign-off 1.6d. The column's
sign-off reads ``net_rsp_data[13]`` at +86.0 ps at SS, and flat timing,
which takes the reference as a capture clock, reads +49.8 ps, so the item
stays open and flat timing still stands in.

What failed or went unchecked
-----------------------------

- The bound checks do not run in the sign-off's own bench runs, only in
  ``make bench-bound`` with the same run list.
- The gate-level bank shift run covers one random load at zero delay on the
  tile's netlist, not the column, capture or the first edge after a load.
- ``scan_en`` is timed at 10 ns only. No at-speed capture is specified, and
  TT is not timed. The flat run does not replay the tile's own exceptions,
  none of which lies on a path from ``scan_en`` by reading.
- The hand-off views carry no ``scan_en`` timing, so a chip timer cannot
  time ``scan_en`` into the column from them.
- The reset and arbitration survivors rest on reading. The interface gives
  no bound on when the core side stops applying a transfer after
  ``ring_rst_n`` asserts, no cycle count for ``RING_STATUS[0]`` and no
  arbitration pointer rule, so no port test can kill those mutants.
- The column's tree fixes were tried at the tree stage only.
- The eco-slack step times both layouts with the flow's own extraction; the
  sign-off's extraction of release 1.5 exists only in the working runs.
