008: tile clock tree and route
==============================

The tile's clock trees are built after placement (``make cts-tile``), the
tile is routed globally (``make groute-tile``) and, since that showed no
overflow and met timing, in detail (``make route-tile``), at commit ca06e9c
with uncommitted flow changes. Each stage takes about 15 s on four threads.

Tree
----

- Clock wires are estimated on M5 (19 ohm/um) rather than with the
  platform's 51 ohm/um, and routed on M4 to M6.
- The tree is built from BUFx4f to BUFx12f (BUFx12f at the root), for 60 ps
  at the register pins at SS, clusters of 24 sinks within 24 um, and a skew
  limit of 30 ps.
- The four banks' clock pins leave the net while the tree is built. Each bank
  then gets a BUFx6f of its own beside its pin, driven from the net that
  drives the nearest ungated register leaf, so it is clocked with the
  registers around it. Hung straight on a leaf, bank 3 sat 43 um from its
  driver and that leaf reached 95 ps of slew at the typical corner. A BUFx4f
  of its own gave 57.8 ps at the bank, too near the limit.
- The constraints are read again once the tree stands, so that port budgets
  count from the mean arrival, and the tree is evened out before setup and
  hold repair. Hold is repaired at SS and FF together with a margin of 5 ps
  over the 8 ps uncertainty.

``flow/clock_report.tcl`` measures every pin of both trees in a session of
its own at each corner, from the port through buffers and clock gates to the
register and bank pins, and fails when a pin is over 60 ps at the typical
corner::

  clock     corner    sinks  min (ps)  max (ps)    skew slew (ps)  worst slew pin
  clk       typical    4053     123.2     142.1    18.8      48.0  u_control.u_regs.engine\[0\].level_register\[1\].value\[12\]$_DFF_P_/CLK
  ring_clk  typical     131      69.6      70.8     1.2      48.5  clkbuf_0_ring_clk/A

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` insertion (ps)
     - skew (ps)
     - worst slew (ps)
     - setup (ps)
     - hold (ps)
   * - slow
     - 170.8 to 194.7
     - 23.9
     - 61.1
     - +198.9
     - +13.0
   * - typical
     - 123.2 to 142.1
     - 18.8
     - 48.0
     - +279.0
     - +6.7
   * - fast
     - 97.2 to 112.8
     - 15.5
     - 45.9
     - +303.9
     - +2.0

Skew here is the spread of all sinks of a clock, which is wider than the
skew between registers that a path joins. The tree has 275 buffers on
``clk``, 7 on ``ring_clk`` and 4 beside the banks.

Hold repair at both corners added 1,569 buffers (2,429 with a margin of
10 ps), and the cell area rose from 2,705 to 2,880 um2, or 59.5% of the
core. With SS alone it added 309 buffers, and FF hold was then -5.8 ps.

Global route
------------

Global routing on M1 to M6 ends without overflow. The first routes were
4,593 tracks over on 556 gcell edges, which the rip-up rounds cleared. The
router's totals show a demand of 247,299 of 1,403,995 tracks (17.61%) and
no gcell edge over (``tools/logs/008-tile-clock-tree.txt``), and the stage
read::

  global route: worst setup slack 189.7 ps, total negative slack 0.0 ps, worst hold slack 9.0 ps

The fullest gcell, at (75.2, 52.4) um, is at 98% of what detailed routing
can fill, at the mouth of the band between the east banks, and no part of
the die is over. Setup is met by 190 ps at SS on the global route's wires, and the
worst paths are still the engines' ``issued`` counters.

Detailed route
--------------

The first detailed route, straight from the tree's database, ended with no
violation by the router's own rules, but a session at FF found hold missed
by 1.6 ps on three port registers (``u_st_port.word_data[56]``,
``u_gather.write_data[20]`` and ``[25]``), whose inputs have a minimum delay
of 0. The route stage now repairs setup and hold again on the global route's
wires, at SS and FF, before the detailed route. That added 411 hold buffers,
most of them on scan inputs, whose hold counts in shift.

.. list-table::
   :header-rows: 1

   * - route
     - cells
     - setup SS (ps)
     - hold SS (ps)
     - hold FF (ps)
     - router violations
   * - without repair
     - 16,619
     - +191.9
     - +6.5
     - -1.6
     - 0
   * - with repair on the global route
     - 17,030
     - +222.7
     - +17.1
     - +2.6
     - 0

The router starts from 2,276 violations and ends after six rounds with none,
with 143,000 um of wire. Cells take 2,920 um2, 59.9% of the core with the
banks. Timing is on wires extracted with the platform's rules, one corner to
a session.

What is not checked
-------------------

No sign-off check has run on the routed tile: there are no fill cells, no
GDS, no DRC by the kit's deck, no LVS and no IR drop. Hold was repaired on
the global route's wires, and the routed FF figure leaves 2.6 ps, less than
the 4 to 6 ps that flat timing is known to lose inside a block. The banks' clock arrival uses their
typical view only, and the column's views still come from the placed tile
with ideal clocks.
