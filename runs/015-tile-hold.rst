015: tile hold repair at its cause
==================================

The tile of run 013 carries 2,365 hold buffers (183 um2), 1,965 of them
from the tree's stage and 400 from the route stage. They are most of the
difference between 56.0% at the floorplan and 60.2% once routed. The hold
endpoints were sorted by cause before any repair, the causes were fixed, and
the tile was rebuilt to GDS and through sign-off. The figures come from
commit ba808de with uncommitted changes to the flow, the tile constraints
and ``signoff/tile.toml``.

Hold classes
------------

The tree's stage now keeps its database from before setup and hold repair
(``5_cts_tree.odb``), and ``flow/hold_classes.tcl`` sorts every endpoint
under the 5 ps repair margin on it, at FF with placement estimates, one
mode to a session. An endpoint goes to the first class that fits: a path
from an input port, a path from or to a bank, a scan path into SI, a
register pair behind different clock gates, on different leaves, or any
other. The clock column is the mean of the capture clock (late) minus the
launch clock (early) or the input's arrival.

.. list-table:: Before, run 013's flow
   :header-rows: 1

   * - class
     - under 5 ps
     - failing
     - worst (ps)
     - clock (ps)
   * - inputs with a minimum delay of 0
     - 165
     - 143
     - -25.0
     - +17.9
   * - scan Q to SI
     - 1,171
     - 254
     - -9.9
     - +18.5
   * - bank pins
     - 10
     - 3
     - -2.4
     - +22.4
   * - registers on different leaves
     - 1
     - 1
     - -0.2
     - +18.9
   * - registers behind different clock gates, others
     - 0
     - 0
     -
     -

Func and shift give the same table. The scan flop's view has one hold check
on SI without a condition on SE, so SI paths are timed in func as well, and
no functional D path is under the margin in either mode. Of the scan
endpoints, 1,151 cross from one clock gate's branch to another and 20 from
one leaf to another; none launches and captures on one leaf. Of the inputs,
163 are data ports and 2 are ``scan_in``.

Causes
------

- A scan path has no logic. On one leaf, clock to QN at FF (29 to 30 ps)
  covers the SI hold time (7 ps) and the 8 ps uncertainty with about 14 ps
  to spare. The chains were stitched by location before the tree, and every
  FIFO slot has its own clock gate, so most links crossed branches. There
  the launch clock takes the early derate and the capture clock the late
  one over 60 to 75 ps of unshared tree, on top of leaves that lie 96 to
  112 ps from the port at FF::

    83.00 ^ u_store_fifo.g_slot[5].word[5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   113.12 v u_store_engine.access_data[33]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
   111.25 ^ u_store_engine.access_data[33]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
   122.99   data required time
    -9.87   slack (VIOLATED)

- An input with a minimum delay of 0 arrives with the register that the
  budget counts from, and its capture register is clocked 18 ps later on
  average, so any input path shorter than that plus the hold time missed.
- The banks' data pins have a 50 ps hold time, and the registers that
  drive them sit on leaves up to 22 ps earlier than the bank's own buffer.
- One reset synchronizer pair spans two leaves.

Fixes
-----

- The tree's stage stitches the chains again once the tree is evened out.
  ``flow/scan_stitch.tcl`` then groups the flops by the net on their clock
  pin, orders these leaves in serpentine bands of 10.8 um by their centres,
  and the flops of a leaf by position. The chain ends stay as they were.
  Stitched before the tree was evened out, which moves registers between
  leaves, 50 endpoints remained. Stitched after it, 25 did.
- Every input of both modes gets a provisional minimum delay of 30 ps until
  budget revision 2. It lies under the earliest arrival at any tile input
  that flat timing found at FF in run 013 (32.5 ps at ``scan_in[0]``, 35.8
  ps at the ``arr_`` inputs), and the first value of each ``input_ns`` in
  ``signoff/tile.toml`` is raised to 0.030 to match. With the leaf stitch
  and a minimum of 0, the tree's stage inserted 468 hold buffers; with 30
  ps it inserted 98, so the input class costs about 370 buffers (28 um2,
  0.3 points).
- The route stage repairs hold on the global route's wires only if an end
  has fallen under the 5 ps margin. A hold repair also pads the ends that
  meet the margin narrowly: with every end at 5.5 ps or more it inserted
  322 buffers at a margin of 5 ps and 307 at a margin of 0.

.. list-table:: After, from the same report on the final build
   :header-rows: 1

   * - class
     - under 5 ps
     - failing
     - worst (ps)
   * - inputs
     - 0
     - 0
     -
   * - scan Q to SI (18 across clock gates, 1 across leaves)
     - 19
     - 1
     - -0.0
   * - bank pins
     - 12
     - 0
     - +0.5
   * - registers on different leaves
     - 1
     - 1
     - -1.7

Port buffer at scan_in
----------------------

The first sign-off run of attempt 2 failed one item::

  FAIL  electrical   12 of 13 items passed, 228 s
        fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[1]

The tile's ``scan_in`` ports have no load when the port buffers are
inserted, because the chains are stitched after the first placement. Until
now a hold buffer on each ``scan_in`` path stood in for the port buffer.
With the minimum input delay, ``scan_in[1]`` needs none. The stitch now puts
a buffer at each ``scan_in`` as it already did at ``scan_out``, and the
second stitch keeps it. The placement changes with it, and with it the
tree, which leaves 32 endpoints under the margin instead of 24 and 147
hold buffers instead of 98.

Attempts
--------

Setup and hold below are the flow's own, on extracted wires with the
tile's constraints. Cells exclude taps and banks, utilization is
``make targets-tile`` on ``7_route.def``.

.. list-table::
   :header-rows: 1

   * - tile
     - hold buffers
     - cells
     - utilization
     - setup SS (ps)
     - hold FF (ps)
   * - run 013
     - 2,365 (1,965 + 400)
     - 17,268
     - 60.2%
     - +218.1
     - +5.8
   * - 1: leaf stitch, input minimum 30 ps
     - 420 (98 + 322)
     - 15,372
     - 58.6%
     - +210.4
     - +10.9
   * - 2: no hold repair on the global route unless an end misses the margin
     - 98 (98 + 0)
     - 15,050
     - 58.4%
     - +210.1
     - +5.0
   * - 2 with buffers at scan_in, signed off below
     - 147 (147 + 0)
     - 15,105
     - 58.4%
     - +220.6
     - +4.3
   * - 3: area, not taken
     - see below
     -
     -
     -
     -

Setup stays led by the 32-bit ``issued`` counter of the store engine,
whose ripple carry is logic alone. The tree of the final build has 47.3 ps
of worst slew at the typical corner in the tree's stage (55.4 ps before),
and 7 of its pins are over 60 ps at SS (11 before). The routed wire grew
from 140,828 to 147,054 um, because the chains now jump from leaf to leaf.

What stays above 56%
--------------------

The floorplan's 56.0% counts the synthesized cells with their scan twins
and the banks (5,324 um2). Against it the final tile adds 235 um2:

.. list-table::
   :header-rows: 1

   * - cells
     - um2
     - points
   * - taps, which the floorplan figure leaves out
     - 33.9
     - 0.36
   * - port buffers, one at each port that switches
     - 39.2
     - 0.41
   * - buffers of high-fanout nets (FIFO selects, the synchronized resets,
       ``scan_en`` with 21 um2)
     - 89.9
     - 0.95
   * - clock tree buffers and larger clock gates
     - 58.3
     - 0.61
   * - hold buffers
     - 11.5
     - 0.12

Sizing and rebuilt logic make up the last 2.0 um2. Three ways to recover
area were measured and not taken:

- Synthesis for area gave the same 4,962.7 um2, synthesis at a looser
  period 4,963.6 um2, and with the period left free 5,010.4 um2. The
  netlist is already built from the smallest cells, and its area is mostly
  registers.
- Power recovery (``repair_timing -recover_power 100``) on the tree's
  database saved 5.8 um2 and took 106 ps of setup.
- Ordering the leaves of each band by clock arrival left the same 14 scan
  endpoints under the margin, and was taken back.

So 56% +/- 1 is not reached inside the frozen outline, and the row in
``signoff/pending`` stays, at 58.4%. The port buffers, the tree and the
buffers of high-fanout nets alone take 2.0 points after the floorplan.

Sign-off
--------

``signoff run signoff/tile.toml`` ran whole on the final build in 18
minutes. Every check passed but ``record``, which holds the figures to those
that run 011 recorded in ``runs/signoff.csv``::

  FAIL  record       19 of 21 items passed, 0 s
        fail cell_area_um2: 2716, recorded as 2880.2 (within 57.6)
        fail wire_length_um: 1.4705e+05, recorded as 1.4083e+05 (within 2.82e+03)
  SIGNOFF FAIL tile (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Both moves are the ones this run made: 164 um2 fewer cells, and the
chains' longer wires. The figures are not recorded yet.

.. list-table::
   :header-rows: 1

   * - figure
     - run 011
     - run 015
   * - setup, func SS / TT / FF (ps)
     - +222.1 / +296.2 / +317.0
     - +235.8 / +286.5 / +311.2
   * - hold, func SS / TT / FF (ps)
     - +17.8 / +11.5 / +5.4
     - +17.0 / +9.9 / +4.6
   * - clock skew, worst clock-pin slew
     - 15.1 ps, 37.6 ps
     - 16.5 ps, 38.1 ps
   * - static IR drop (limit 2.0%)
     - 0.33%
     - 0.34% VDD, 0.33% VSS
   * - power
     - 25.5 mW
     - 25.5 mW
   * - cells placed, utilization
     - 17,268, 60.2%
     - 15,105, 58.4%

The first sign-off run, on the build of attempt 2 before the ``scan_in``
buffers, failed ``electrical`` as told above and ``record`` on the same two
figures, and passed the rest with +212.4 ps setup and +4.7 ps hold at FF.

What was not checked
--------------------

- The column was not rebuilt with the new tile views, so flat timing and
  the budget report were not run. The fast view now asks for more hold
  time at the tile's inputs, which the column's repair has to give.
- The 30 ps minimum input delay is provisional and holds only if every
  context keeps the arrivals of run 013. Budget revision 2 replaces it.
- ``make scan-tile`` and ``make xcheck-tile-netlist`` passed on the final
  netlist as well as on the placed one (``SCAN PASS: 2 chains shifted at
  10.0 ns``, ``XCHECK PASS: 579 samples``), and the equivalence proof
  (``make equiv-tile``) proved the placed netlist with its ``scan_in``
  buffers equal to the RTL.
- Hold at FF is met by 4.6 ps at sign-off, against 5.4 ps in run 011, on
  a scan path across two clock gates
  (``g_load_port[0].u_fifo.g_slot[4].word[21]`` to
  ``g_load_port[1].u_fifo.g_slot[2].word[19]/SI``).

Afterwards
----------

These builds ran in a separate work area from commit ba808de, before the
west band of run 016 and budget revision 2 (run 017). In the project the
provisional 30 ps minimum was not taken: revision 2 sets each input group's
minimum from flat timing (5 to 40 ps), and the tile of run 018 is built with
it, the west band and the leaf stitch together.
