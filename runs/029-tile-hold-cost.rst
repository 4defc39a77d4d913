029: the hold cost of the gated input registers
===============================================

Release 1.3 left the tile at 56.08% of its frozen core (5,333.8 um2), 7.4 um2
over 56.0%. Of its 184 hold buffers, 112 sat at the data inputs of the
registers that capture ``fill_req``, ``gather_rsp`` and ``arr_st``. This run
finds the cause at the tree, tries the fixes that the review of run 027
proposed, and rebuilds both levels. The tile's figures below are from commit
bb28fe6, the column's and flat timing's from commit eede613, unless a step
names another.

Cause
-----

The three groups of registers hang behind 14 clock gates (4 for
``gather_rsp``, 5 for ``fill_req``, 5 for ``arr_st``), which the tree hangs on
leaf buffers of their own. Their input budgets count from the reference
register, the one nearest the mean arrival. At FF on the tree of release
1.3 the reference is clocked at 110.1 ps, the ``fill_req`` registers at
122.0 ps, the ``gather_rsp`` registers at 125.0 ps, and the ``arr_st``
registers at 109.5 ps against an input minimum of only 5 ps::

  30.0  123.6   input external delay
   8.7  133.2 v input113/Y (BUFx3_ASAP7_75t_SL)
        133.3 v u_fill.write_data[3]$_DFFE_PP_/D
  39.9   97.5 ^ clkbuf_leaf_8_clk/Y (BUFx8_ASAP7_75t_L)
  23.4  121.0 ^ clockgate$_42/GCLK (ICGx3_ASAP7_75t_SL)
         -3.8   slack (VIOLATED)

At the tree's stage, before repair, 204 input ends were under the 5 ps
margin and 170 missed hold, the worst ``arr_st_data[33]`` at -14.2 ps. The
repair closed each with an HB3xp67 at the register, 0.09 um2 apiece.

Attempts
--------

Each idea was built from the same placement (that of release 1.3) and judged
at the tree's stage: utilization, hold buffers, worst setup at SS, and the
clock slew that the clock report estimates there (placement wires; release
1.3's own tree reads 67.8 ps at SS there and 59.8 ps at sign-off). The
candidates that came near 56.0% were then routed. Utilization counts cells,
taps and macros as the targets check does.

.. list-table::
   :header-rows: 1
   :widths: 34 11 12 9 9 11 14

   * - attempt
     - tree stage
     - hold buffers
     - setup
     - slew SS / FF
     - routed
     - hold buffers routed
   * - none (release 1.3)
     - 56.08%
     - 156, 12.8 um2
     - +44.7
     - 67.8 / 53.0
     - 56.08%
     - 184, 14.5 um2
   * - 1a. the 14 gates on a buffer of their own for each group, placed among
       them, from the root's net
     - 55.98%
     - 52, 3.2 um2
     - +31.3
     - 68.1 / 53.2
     - 55.99%
     - 70, 4.3 um2
   * - 1b. the same from the level below the root
     - 56.02%
     - 87, 6.8 um2
     - +43.8
     - 68.7 / 56.6
     - 56.02%
     - 109, 8.1 um2
   * - 2a. a missing port's buffer becomes the smallest hold cell that meets
       the margin
     - 55.95%
     - 30, 1.8 um2
     - +58.4
     - 67.8 / 53.0
     - 55.99%
     - 106, 7.1 um2
   * - 2b. a missing port's buffer becomes the largest hold cell no larger
       than the buffer, a larger one only where that falls short
     - 55.98%
     - 36, 2.2 um2
     - +45.3
     - 67.8 / 53.0
     - 55.98%
     - 60, 3.6 um2
   * - 3a. hold repair with HB1xp67 and HB2xp67 only
     - 56.19%
     - 362, 23.0 um2
     - +44.7
     - 67.8 / 53.0
     - not routed
     -
   * - 3b. hold margin of 3 ps in place of 5 ps
     - 56.08%
     - 150, 12.4 um2
     - +31.7
     - 67.8 / 53.0
     - 56.07%
     - 175, 13.9 um2
   * - 4. drivers of nets with 32 loads or more sized up before slew repair,
       to 200 ps at SS
     - 55.98%
     - 134, 9.6 um2
     - +37.4
     - 71.6 / 55.0
     - not routed
     -
   * - 4 with 2a
     - 55.92%
     - 86, 5.2 um2
     - +33.7
     - 71.6 / 55.0
     - 56.02%
     - 239, 14.9 um2
   * - 4 with 2b
     - 55.95%
     - 82, 4.9 um2
     - +55.6
     - 71.6 / 55.0
     - 56.02%
     - 190, 11.5 um2
   * - 1a with 2b
     - 55.99%
     - 46, 2.9 um2
     - +31.3
     - 68.1 / 53.2
     - 56.00%
     - 62, 3.8 um2
   * - 1b with 2b
     - 55.99%
     - 34, 2.0 um2
     - +38.7
     - 68.7 / 56.6
     - 55.99%
     - 58, 3.5 um2

- 1a brings the gated registers level, and past it. At FF the ``fill_req``
  and ``gather_rsp`` registers came to 95.3 ps against the reference's
  116.9 ps, since the root's net carries three more loads and the whole tree
  moved 6 ps later. Every input end met hold, but the gates' enables lost
  setup (``fill_req_valid`` to ``clockgate$_44/ENA`` at +31.3 ps), and the
  registers now launch early into their neighbours: 23 ends between gates
  and 19 scan ends came under the margin. Its route stage added only 18
  hold buffers, since its global route met hold by +1.2 ps.
- 1b gained nothing, because a buffer of its own from that level arrives
  where the old leaf buffer did. ``arr_st`` still missed by 17.8 ps.
- 2a and 2b cost no new cell for the 286 ports that missed hold, and 2a even
  saved 2.6 um2, since a hold cell can be smaller than the BUFx3. But 2a
  sizes each port to meet the margin on placement wires, and on the global
  route's wires hold fell to -12.5 ps, so the route stage added 76 hold
  buffers. 2b gives each port the most delay that its buffer's area allows,
  and the route stage added 24.
- 3a shows why the repair takes HB3xp67: with small cells only, it strings
  them. 3b hardly moved the count, since the misses are 9 to 19 ps deep.
- 4 took 6.0 um2 off the placement (111 fewer slew buffers), but the larger
  drivers made those nets fast, and the route stage then paid it back in
  hold buffers on the same loads (``g_load`` and ``u_fill`` data, 28 at one
  engine's registers at the tree's stage alone).

Only 2b was kept. After the port swaps 60 ends remain under the margin at
the tree's stage, in place of 346:

.. list-table::
   :header-rows: 1

   * - class (FF, under 5 ps)
     - before repair, release 1.3
     - after the port swaps
   * - input
     - 204 (170 missing, worst -14.2)
     - 0
   * - scan
     - 18 (3)
     - 18 (3)
   * - gate
     - 5 (0)
     - 5 (0)
   * - other (outputs)
     - 119 (86, worst -13.0)
     - 37 (9, worst -2.6)

Slew at the route stage
-----------------------

The first tile built with 2b failed sign-off's electrical check at SS
(``_13158_/A3 0.3212 ns (at most 0.32)``), and the flow's own final report
read 332.9 ps there. The net is an INVx1 that carries
``u_fill.write_data[26]`` to the write-data multiplexers of all four banks,
65 um of wire and 24.6 fF. Slew repair at placement had left it narrowly
under the limit, and the route of this tile, with other hold cells, took it
over. Repair of slew at 5% margin on the global route's wires took 114
buffers (8.8 um2, 56.08%). The route stage now sizes up every driver within
5% of the limit on those wires instead, within its own family (25 drivers,
+0.4 um2), and the final report and sign-off show no pin over.

Tile result
-----------

::

  area: 55.99% after 8_final, -0.01 points over the sizing target
  hold buffers                             5_cts 7_route                             +3.9   +0.04       55.99%
  SIGNOFF PASS tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (run 028)
     - run 029
   * - utilization
     - 56.08% (5,333.8 um2)
     - 55.99% (5,325.3 um2)
   * - hold buffers
     - 184 (14.5 um2)
     - 65 (3.9 um2)
   * - port buffers that are hold cells
     - none at the tree's stage
     - 287 of 515
   * - setup, SS
     - +59.6
     - +57.4
   * - hold, SS / FF
     - +13.3 / +4.1
     - +8.4 / +2.3 (``arr_st_data[61]`` into ``u_st_port``)
   * - worst signal slew, SS
     - 312.4 ps
     - 287.1 ps

The area tables are ``029-tile-area.rpt``.

Column
------

The column rebuilt on the new tile signed off, but flat timing found 12
rows of revision 2 over, all tile outputs into the column at hold: worst
``gather_req_addr`` at -9.4 ps at SS, ``arr_*`` and ``fill_rsp_data`` at -3
to -5 ps, and up to -1.3 ps at FF. The legs themselves had not changed. The
column's own registers had come out 28.9 ps after the tiles' reference
registers on average at SS, where the builds before had them 5.7 to 18.9 ps
after and revision 2 was derived at 16.6 ps (run 022). The tree builder
balances the tiles' insertion delay against the column's registers only
within its skew bound.

Two fixes were tried on that column:

- Hold repair against the budgets, reading for each tile output a hold view
  whose clock-to-output was cut to the budget's minimum. It took 3,069 hold
  buffers at the tree's stage against 929, one on nearly every leg, and was
  not routed.
- Clocking the tiles against the column's registers. The tile's abstract
  stage now writes the latency of its reference register. Once the tree
  stands, each tile whose reference is more than 14 ps ahead of the
  column's registers gets a clock buffer in front of its ``clk`` pin, of
  the size that brings it nearest 10 ps.

The second was kept::

  tile clocks: u_tile0 reference 20.0 ps ahead of the column's registers, 5.2 ps with BUFx12f_ASAP7_75t_L
  tile clocks: u_tile4 reference 18.7 ps ahead of the column's registers, 1.5 ps with BUFx12f_ASAP7_75t_L
  tile clocks: u_tile6 reference 29.0 ps ahead of the column's registers, 10.0 ps with BUFx8_ASAP7_75t_L

On the routed column the tiles came out +3.2 to +16.5 ps (mean +12.4)
against the column's registers. The tree's stage then adds 1,432 hold
buffers against 929, on the legs into the tiles, which are now later.

The column's own sign-off on that column (before the scan pins below were
moved) passed every timing item, with setup +68.8 ps at SS and hold +6.0 ps
at FF, where release 1.3 had +2.4 ps. The worst hold path is a scan hop
inside the crossbar, ``u_crossbar.fill_req_addr[69]`` to
``u_crossbar.u_net_buffer.entry[3][0]/SI``. It failed two items that the
run could not meet: ``levels``, because the tile's report was not in its
place, and ``record``, because the wire length had moved 5.3% from its
record. The sizes were recorded again (``runs/signoff.csv``).

Flat timing, on the final column of this run::

  flat timing: setup 42.9 ps (SS), hold 4.7 ps (FF), hold 17.4 ps (SS), 0 of 121 port budgets exceeded in revision 2, 40 in revision 1
  flat timing: setup 4186.0 ps (SS), hold 4.7 ps (FF), hold 17.4 ps (SS), 0 of 121 port budgets exceeded in revision 2, 33 in revision 1

The smallest margin of any row is 6.5 ps. Setup's worst path is
``net_req_ready``, which the column drives from its reset alignment flop
through a buffer tree, and hold's worst lies inside ``u_tile5``. The budget
reports are ``029-flat-budget-func.rpt`` and ``029-flat-budget-shift.rpt``.

Scan pins
---------

The new scan pin check failed the first column of this run::

  scan chains: FAIL: scan_out[6] lies 29.853 um from the height of u_crossbar.g_response[5].u_select.pending_valid[3]$_SDFF_PP0_, the last register of chain 6, more than 25 um

The second stitch, along the finished tree, cuts the pieces anew and ends
each chain on the flop with a reset value nearest the pin, but it left the
pin where the first stitch had put it. It now moves the pin beside the
chosen end. The farthest pin is 4.6 um from its register, and the tile,
which the stitch also runs on, came out byte for byte the same.

Not done or not checked
-----------------------

- Fix 1a was not taken further, for example with a slower buffer from the
  root's net. With 2b alone under 56.0%, its setup was not traded for it.
- The tile is at 55.99%, 1.1 um2 under the limit. A later tree that costs
  more hold at ends other than the ports can take it over again.
- The tile's hold at FF is +2.3 ps, at an input whose port cell met the
  margin on the global route's wires.
- The tile alignment is judged on the tree's estimate, and routing moved
  each tile by +1 to +10 ps from it. A tile can only be made later.
- The full sign-off of both levels on these layouts is the release run
  (run 030).
