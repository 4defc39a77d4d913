027: sixteen scan chains on clk
===============================

Release 1.2 had one scan chain per clock. The ``clk`` chain ran 35,584 flops
through the eight tiles and the column's own registers, so one scan load
took 35,584 shift cycles, 356 us at 100 MHz, and the ``ring_clk`` chain of
1,198 flops did not matter to test time. The plan now splits the ``clk``
chain into chains 0 to 15 and moves the ``ring_clk`` chain to bit 16
(``SCAN_CHAINS`` = 17). The change was reviewed from the requirements and
the changed plan before the RTL changed (findings 28 to 32 of the review
table). Figures below are from commit aaac391 and the runs after it, unless
a step names another.

Chains
------

The RTL widens the tile's ``scan_in`` and ``scan_out`` to 17 bits. The scan
stitch takes the chains per clock from ``scan_chains`` in the flow settings.

- In the tile each chain's last flop is taken first, the flop with a reset
  value nearest its ``scan_out`` pin, so that ``scan_out`` is known after
  reset. The first stitch cut the ``clk`` flops into strips by location and
  ended each strip on the nearest such flop inside it, and chain 10 had
  none (``scan chain 10: no flop on clk has a reset value``). The flops with
  a reset value lie in the configuration registers in the middle of the
  tile, so the ends are now chosen before the strips are cut.
- The other flops of each clock are cut into 16 strips of equal count from
  west to east, a leaf that straddles two strips split by the x of its
  flops, and each strip runs north leaf by leaf in serpentine bands.
- In the column the chains come out of ``u_tile7`` and run south through
  the column's own flops, cut into 16 pieces along one southward path. A
  piece with no flop of a reset value swaps its last flop for the next such
  flop along the path (chain 3 had none on the first try). The first stitch
  puts each ``scan_out`` pin on the west edge beside its chain's last
  register. The tile's longer segments are chains 0 to 6, so the column's
  longer pieces go to chains 8 to 15.
- A net left with a port's name after the stitch moved the port to a new
  net was written as ``net_scan_out_12_`` in the netlist and as
  ``scan_out[12]`` in the parasitics, so flat timing stopped on three nets
  without parasitics. Such a net is now renamed.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - each tile
     - column's own
     - in all
   * - 0 to 6
     - ``clk``
     - 253
     - 204
     - 2,228
   * - 7
     - ``clk``
     - 252
     - 204
     - 2,220
   * - 8 to 15
     - ``clk``
     - 252
     - 205
     - 2,221
   * - 16
     - ``ring_clk``
     - 119
     - 246
     - 1,198

The ``clk`` chains differ by 8 flops (0.36%), and a load takes 2,228 shift
cycles (22.3 us at 100 MHz) against 35,584. ``make scan-tile`` and ``make
scan-column`` traced the 17 chains, each on its planned clock, and shifted a
pattern and a walking one through each at 10 ns.

Scan wire, pin to pin along each chain (``make scan-wire``):

.. list-table::
   :header-rows: 1

   * - level
     - release 1.2 (run 026)
     - run 027
   * - tile, inside
     - 16,053.6 um, 2 chains
     - 17,382.6 um, 17 chains
   * - column's own, outside the tiles
     - 12,171.0 um, 2 chains
     - 24,317.7 um, 17 chains
   * - column with eight tiles
     - 140,600 um
     - 163,378 um

The column's figure doubles because 16 chains each run down the spine from
``u_tile7`` to their pieces, where two did before. The tile's rises by 8%,
mostly the runs from each strip to its end in the configuration registers.

Hops between tiles
------------------

The plan's budget table has no scan rows (review finding 28). The new ports
took the values of chain 0 in both revisions for the first build, and flat
timing then showed where each hop stands:

::

  ring_out_addr[5:0]  output ring_clk  0  -25  -31.6  -31.6  -6.6 FAIL  u_tile2/ring_out_addr[0]
  scan_out[16]        output ring_clk  0  -10  -22.4  -22.4 -12.4 FAIL  u_tile2/scan_out[16]
  scan_in[15:0]       input  clk       0   35   31.7   31.7  -3.3 FAIL  u_tile0/scan_in[5]

A tile's ``ring_out`` and ``scan_out`` pins drive the next tile's inputs
over a bare wire, so the hold of each hop rests on the skew between two
tiles alone, and it moved by 10 to 20 ps between builds of the column. The
column now puts a hold cell (HB4xp67, about 30 ps at FF and 60 ps at SS) in
front of every ``ring_in`` and ``scan_in`` pin of every tile, 488 of them,
most in its channels. The hop cells on the ``clk`` chains, in place since
the first build of this run, also made the new ``scan_out`` minimum of
revision 2 positive at FF (+2.6 ps), so the tile pads none of its scan
outputs.

Budget revision 2
-----------------

Revision 2 stays frozen as run 024 wrote it. The generator's new
``BUDGET_ADD_ONLY=1`` keeps every row as it stands and derives only the
groups that have no row, from the worst of the eight contexts of this run
at SS and FF:

.. list-table::
   :header-rows: 1

   * - ports
     - input max / min
     - output max / min
   * - ``scan_in[1]`` to ``[15]``, ``scan_out[1]`` to ``[15]``
     - 815 / 35 ps (shift 5,260 / 35)
     - 750 / -5 ps
   * - ``scan_in[16]``, ``scan_out[16]``
     - 3,075 / 25 ps (shift 5,575 / 25)
     - 800 / -10 ps

On the column of the first build the generator reported one kept row broken
(``gather_*`` outputs at SS, -35.5 ps against -35 ps) and failed, as it
should. Flat timing now fails on a port that no revision covers and on a row
that the revision in force leaves without a budget, and has cases for both.

The budget report now names the rows that revision 2 gained and why
(``Revision 2 gained the rows of scan_in[15:1] in run 027, for ports that
its rows before did not cover.``). The final layouts of this run, with the
hop cells, meet every row (``027-flat-budget-func.rpt`` and
``027-flat-budget-shift.rpt``):

::

  flat timing: setup 48.6 ps (SS), hold 3.3 ps (FF), hold 17.4 ps (SS), 0 of 121 port budgets exceeded in revision 2, 41 in revision 1
  flat timing: setup 4203.2 ps (SS), hold 3.3 ps (FF), hold 17.4 ps (SS), 0 of 121 port budgets exceeded in revision 2, 33 in revision 1

Tile utilization
----------------

The tile ended at 56.08% (5,333.8 um2), 7.4 um2 over the 56.0% of its
frozen core. Against release 1.2:

.. list-table::
   :header-rows: 1

   * - cause
     - run 026
     - run 027
   * - synthesized cells and macros (17 tied scan outputs)
     - 4,911.4
     - 4,913.5
   * - scan port buffers (BUFx2, 17 inputs)
     - 0.2
     - 1.2
   * - repair buffers
     - 12.9
     - 13.9
   * - clock tree buffers
     - 27.8
     - 26.5
   * - hold buffers
     - 3.5
     - 14.5

The new ports cost 3.1 um2 of the 6.1 um2 that release 1.2 left. The rest is
hold repair. Of the 184 hold buffers, 112 (9.8 um2) sit at the data inputs
of the registers that capture ``fill_req``, ``gather_rsp`` and ``arr_st``.
Those registers hang behind clock gates, so they are clocked a gate's delay
after the reference register, against input minima of 30, 35 and 5 ps. How
many of them miss before repair moves with each tree: in release 1.2 only
the 33 at ``arr_st`` took buffers, and in the first tile of this run 77 were
taken at the tree's stage where the last took 156.

Three fixes at the cause were built and rejected:

.. list-table::
   :header-rows: 1

   * - attempt
     - utilization
     - result
   * - every clock gate whose registers all capture input ports hangs on the
       net above its leaf buffer, after the tree's repair
     - 55.99%
     - 17 tree pins over the 65 ps slew limit, 70.1 ps at a gate at FF
   * - the same gates on a buffer of their own from the net above
     - not judged
     - one buffer drove gates across the tile: 68.6 ps of slew and 84 hold
       buffers
   * - the same as the first, before the tree's repair
     - 55.98%
     - the repair did not mend the slew: 31 pins over, 83.7 ps at SS
   * - a clock buffer behind each gate whose registers all drive output
       ports (``fill_rsp``)
     - 56.07%
     - the buffer took the gate's load, so the registers moved only 6 ps
       later, and ``fill_rsp_data`` still took 55 hold buffers

The tile is listed in ``tb/pending`` at 56.08%. Its area tables are
``027-tile-area.rpt``.

Sign-off
--------

The tile's sign-off on this run's layout (``signoff run signoff/tile.toml``,
not yet with the release bars) passed::

  SIGNOFF PASS tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup +59.6 ps at SS, hold +4.1 ps at FF, clock slew within the limit at
every corner, equivalence with the RTL with ``scan_en`` at 0, and 26 of 30
mutants killed (19 of 20 in control), the survivor at bit 20 of a load
engine's ``ISSUED`` among the four.

The column's sign-off on the final layout passed 28 checks, with setup
+78.1 ps at SS and hold +2.4 ps at FF, and failed two::

  FAIL  levels       fail tile: .../report.json says PASS, but changed since: rtl/wwmc_pkg.sv
  FAIL  record       fail cell_area_um2: 3420.6, recorded as 3497.9 (within 70)
                     fail wire_length_um: 7.2172e+05, recorded as 6.927e+05 (within 1.39e+04)

The package's comment had changed after the tile's run, and the release run
signs off both levels from one checkout. The 488 hop cells and the longer
scan wires moved the column's cell area and wire length, which were
recorded again from the size, placement and routing checks.

Not checked
-----------

- The column's own scan ends are placed after the first stitch and the
  second stitch ends each chain on the flop nearest its pin; no check holds
  the pin to the chain's last register.
- The floorplan check, run by hand on the column's final DEF (it runs in CI
  on its cases alone), reports a signal layer of M1 there, as it does on
  release 1.2's column; the targets check, which reads the routed wires,
  passes both. It is left as found.
- The sign-off's reading of outputs (listed with a 'tool:' reason) was
  tried again with sign-off 1.6d on these layouts: it reads
  ``net_rsp_data[107]`` at +98.8 ps of setup at SS, where flat timing reads
  +48.6 ps, so the row stays.
