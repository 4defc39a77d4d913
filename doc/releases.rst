Wastwater-MC releases
=====================

A release of Wastwater-MC is the tile and the column signed off together.
Each one was built by a single ``make signoff SIGNOFF_ARGS=--release`` in a
fresh clone of its commit, with an empty build folder, and gave SIGNOFF PASS
at both levels with the release bars. Every release stays buildable from its
commit. The figures below are copied from the record of each release run,
named in every table.

.. list-table::
   :header-rows: 1
   :widths: 8 10 10 46 26

   * - release
     - commit
     - run record
     - content
     - release run
   * - 1.0
     - 66a872d
     - 020
     - Both levels signed off, with the tile routed from M2. The tile's
       utilization of 58.5% was listed after three attempts.
     - 45.6 minutes, CI 592 s
   * - 1.1
     - 5871b2c
     - 022
     - The tile's area recovery (run 021), flat hold at SS, the check of the
       column's timing views, the pending list beside the locked bench and
       the design tools' names kept in ``tools/``. Flat timing was listed,
       with five output minima of revision 2 exceeded at SS.
     - 48 minutes, CI 539 s
   * - 1.2
     - 7b90be0
     - 026
     - The tile at 56.0% or less (run 023), revision 2 with hold minima for
       SS and FF (run 024) and the network response pins beside their logic
       (run 025).
     - 37 minutes, CI 521 s
   * - 1.3
     - 5c2ef25
     - 028
     - 17 scan chains in place of one ``clk`` chain (run 027) and hold cells
       in front of every tile's ring and scan inputs. The tile's utilization
       of 56.08% was listed.
     - 50 minutes, CI 928 s beside the release run
   * - 1.4
     - e5a0eab
     - 030
     - The tile back within 56.0% (run 029), port buffers made into hold
       cells, each tile clocked against the column's registers and each
       ``scan_out`` pin placed beside its chain's end.
     - 48 minutes, CI 627 s beside the release run
   * - 1.5
     - fb42a64
     - 032
     - The tile's power outside its banks cut from 1.815 to 1.365 mW (run
       031), power by class, unit and window at both levels, and the column
       rebuilt on the new tile.
     - 49 minutes, CI 553 s beside the release run
   * - 1.6
     - 3846524
     - 033
     - The banks held in scan shift, by an ECO of twelve cells on release
       1.5's routed tile, with release 1.5's column layout kept and
       ``scan_en`` timed in a mode of its own.
     - 48 minutes, CI not given in the record
   * - 1.7
     - 20d073d
     - 035
     - The column built again from its own flow on release 1.6's tile, with
       its hold repair and clock trees fixed at their cause (run 034), a
       planned ``scan_en`` tree and timing views of the ``scan_en`` mode at
       both levels.
     - 54 minutes, CI 666 s at commit 986b994
   * - 1.8
     - b533938
     - 036
     - A fill beat caught by ``rst_n`` lands whole or not at all: the
       crossbar keeps a beat's two word writes together, and the column and
       the tile finish a pair that has started. The tile took it as a second
       ECO of three cells on release 1.6's routed tile, and the column was
       built again from its own flow.
     - 56 minutes, CI 675 s at commit d56b1d7

RTL freeze was declared at commit 206bc4d (run 014). Release 1.3 changed the
RTL for test time (``SCAN_CHAINS`` = 17, commit f486c43, run 027), release
1.5 for power (commit f8a46a6, run 031), and release 1.6 holds the banks in
scan shift (commit bf54dd7, run 033). Release 1.7 keeps the RTL of release
1.6, and release 1.8 changes the crossbar and the fill port so that a fill
beat caught by ``rst_n`` lands whole (commit c36c16c, run 036).

Figures by release
------------------

Slack is in ps at SS, 0.63 V, 100 C with 5% OCV and the required
uncertainty, with hold also at FF. Power is at TT on the sign-off's
workload. The SRAM has a typical view only, so every slack through a bank
is an estimate, and each bank counts at 3 mW at full activity on top of its
Liberty power. The column of release 1.6 is release 1.5's layout, so its
figures are release 1.5's. Release 1.7 keeps release 1.6's tile, equal by
checksum, and builds the column again from its own flow. The record of run
035 sets that column beside release 1.6's, with its hold buffers, clock
trees and ``scan_en`` insertion. Release 1.8's tile is release 1.6's with a
second ECO of three cells, and its column is built again; the record of run
036 sets that column beside release 1.7's.

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - figure
     - 1.0 (run 020)
     - 1.1 (run 022)
     - 1.2 (run 026)
     - 1.3 (run 028)
     - 1.4 (run 030)
     - 1.5 (run 032)
     - 1.6 (run 033)
     - 1.7 (run 035)
     - 1.8 (run 036)
   * - tile setup, SS / TT / FF
     - +50.0 / +91.8 / +113.7
     - +53.6 / +97.4 / +119.0
     - +63.6 / +99.9 / +121.5
     - +59.6 / +105.5 / +127.5
     - +57.4 / +105.2 / +125.4
     - +40.3 / +101.6 / +122.3
     - +40.5 / +101.5 / +122.4
     - +40.5 / +101.5 / +122.4
     - +40.4 / +100.3 / +121.7
   * - tile hold, SS / FF
     - +13.6 / +4.9
     - +8.9 / +6.3
     - +6.4 / +5.6
     - +13.3 / +4.1
     - +8.4 / +2.3
     - +6.1 / +2.1
     - +5.9 / +2.2
     - +5.9 / +2.2
     - +5.9 / +2.2
   * - column setup, SS / TT / FF
     - +80.1 / +181.5 / +236.2
     - +69.4 / +199.5 / +265.7
     - +85.2 / +212.7 / +278.4
     - +78.1 / +202.2 / +268.3
     - +86.8 / +208.1 / +266.8
     - +62.0 / +184.7 / +238.0
     - +62.0 / +184.7 / +238.0
     - +91.2 / +195.5 / +254.7
     - +119.3 / +226.8 / +274.7
   * - column hold, SS / FF
     - +18.3 / +5.3
     - +21.3 / +7.4
     - +21.3 / +6.4
     - +19.8 / +2.4
     - +19.6 / +6.5
     - +19.9 / +6.8
     - +19.9 / +6.8
     - +23.6 / +8.2
     - +24.6 / +8.8
   * - flat, func setup / hold SS / hold FF
     - +29.2 / not timed / +5.6
     - +9.7 / +18.3 / +7.2
     - +25.7 / +17.8 / +5.9
     - +48.6 / +17.4 / +3.3
     - +42.9 / +17.4 / +4.7
     - +49.8 / +20.0 / +5.0
     - +49.8 / +20.0 / +5.0
     - +73.1 / +22.0 / +5.0
     - +73.1 / +22.0 / +5.0
   * - flat, shift setup
     - +4,163.4
     - not given
     - +4,304.2
     - +4,203.2
     - +4,186.0
     - +4,206.9
     - +4,206.9
     - +4,158.9
     - +4,142.3
   * - revision 2 rows over
     - 0 of 78 (SS hold not judged)
     - 5 of 117 in each mode, output minima at SS
     - 0 of 117
     - 0 of 121
     - 0 of 121, smallest margin 6.5 ps
     - 0 of 121, smallest margin 6.7 ps
     - 0 of 121 in func and 0 of 124 in shift, smallest margin 6.0 ps
     - 0 of 121 in func and 0 of 124 in shift and in ``scan_en``,
       smallest margin 3.8 ps
     - 0 of 121 in func and 0 of 124 in shift and in ``scan_en``,
       smallest margin 4.2 ps
   * - tile utilization, cells
     - 58.5%, 15,242
     - 56.8%, 14,204
     - 55.94%, 13,320
     - 56.08%, 13,516
     - 55.99%, 13,397
     - 55.80%, 13,253
     - 55.81%, 13,265
     - 55.81%, 13,265
     - 55.82%, 13,268
   * - clock tree slew at SS, tile / column
     - 59.1 / 62.9 ps
     - 59.9 / 60.1 ps
     - 59.4 / 55.0 ps
     - 59.8 / 58.5 ps
     - 63.9 / 59.4 ps
     - 59.6 / 59.0 ps
     - 59.6 / 59.0 ps
     - 59.6 / 60.3 ps
     - 59.6 / 56.0 ps
   * - IR drop and power, tile
     - 0.22% at 25.5 mW
     - 0.31% at 24.4 mW
     - 0.42% at 24.0 mW
     - 0.43% at 24.0 mW
     - 0.43% at 24.0 mW
     - 0.40% at 23.6 mW
     - 0.40% at 23.6 mW
     - 0.40% at 23.6 mW
     - 0.40% at 23.6 mW
   * - IR drop and power, column
     - 0.92% at 210.3 mW
     - 0.88% at 201.3 mW
     - 0.87% at 198.8 mW
     - 0.87% at 198.9 mW
     - 0.87% at 198.7 mW
     - 0.85% at 195.5 mW
     - 0.85% at 195.5 mW
     - 0.85% at 195.2 mW
     - 0.85% at 195.3 mW
   * - SLVT share, tile / column / overall
     - 0.6% / 14.0% / 2.9%
     - 2.0% / 12.3% / 3.9%
     - 6.5% / 10.6% / 7.2%
     - 7.0% / not given / 7.9%
     - 7.4% / 10.3% / 7.9%
     - 8.0% / 10.1% / 8.4%
     - 8.0% / 10.1% / 8.4%
     - 8.0% / 14.6% / 9.3%
     - 8.0% / 12.3% / 8.8%
   * - timing views, worst arc, tile / column
     - 0.64 ps / not checked
     - 0.37 / 1.37 ps
     - 0.39 / 1.32 ps
     - 0.50 / 1.31 ps
     - 0.50 / 1.28 ps
     - 0.67 / 1.37 ps
     - 0.67 / 1.37 ps
     - 0.67 / 1.27 ps
     - 0.66 / 1.20 ps
   * - longest scan chain
     - 35,584 flops, 356 us a load
     - 35,584 flops
     - 35,584 flops
     - 2,228 flops, 22.3 us a load
     - 2,228 flops, 22.3 us a load
     - 2,221 flops, 22.2 us a load
     - 2,221 flops, 22.2 us a load
     - 2,221 flops, 22.2 us a load
     - 2,221 flops, 22.2 us a load

Release 1.6 beside release 1.5
------------------------------

The rows below complete the table above for releases 1.5 and 1.6. Every
row was met in release 1.6, and the power rows are recorded only.

.. list-table::
   :header-rows: 1
   :widths: 16 20 32 32

   * - target
     - required
     - release 1.5 (run 032, fb42a64)
     - release 1.6 (run 033, 3846524)
   * - banks in scan shift
     - no bank enabled or written while ``scan_en`` is high
     - every bank written at random: 915 of 1,008 macro edges with
       ``ce_in`` or ``we_in`` not low and 100 of 1,024 words changed in one
       load (bank shift run on its final netlist)
     - ``ce_in`` and ``we_in`` low at all 1,008 macro edges, 1,024 words
       unchanged
   * - the tile's ECO
     - release 1.5's layout, nothing outside the ECO's list changed
     -
     - 12 cells added (4 inverters, 8 AND2), 0 moved, resized or removed;
       12 new nets, 12 nets rerouted and 1 moved by the router; 13,476 other
       instances and 13,937 other nets unchanged
   * - the column
     - release 1.5's layout
     -
     - final DEF equal to release 1.5's by checksum, with the changed tile's
       GDS merged
   * - ``scan_en`` timing
     - setup and hold at SS and FF, tile, column and flat
     - not timed (run 033 found no violation on release 1.5)
     - worst setup +3,032.2 ps tile, +3,392.6 ps column, +3,099.2 ps flat;
       worst hold +105.2 ps tile, +19.0 ps column and flat, at FF
   * - tile power outside the banks
     - at least 10% under release 1.4's 1.815 mW
     - 1.365 mW (-24.8%)
     - 1.365 mW (-24.8%)
   * - tile power
     - recorded
     - 23.58 mW, 22.22 mW of it the banks
     - 23.58 mW, 22.22 mW of it the banks
   * - column power
     - recorded
     - 195.45 mW, 6.80 mW of it outside the tiles
     - 195.45 mW
   * - outline
     - tile 9,973.2 um2; column 103,426 um2
     - tile 96.192 x 103.680 um; column 111.744 x 921.600 um, 102,983 um2
     - the same
   * - tile utilization
     - 56% of the frozen core (5,326.4 um2)
     - 55.80% (5,307.8 um2; 13,253 cells)
     - 55.81% (5,308.7 um2; 13,265 cells)
   * - channels
     - at most 12 um
     - 11.52 um between tiles and for the west spine
     - the same
   * - scan chains
     - shift at 100 MHz, every chain traced
     - 17 chains; 2,221 cycles a load (22.2 us); every column ``scan_out``
       pin within 5.9 um of its chain's last register and in the chains'
       order
     - the same
   * - scan shift
     - 100 MHz
     - +4,108.1 ps tile, +4,482.0 ps column setup at SS
     - +4,108.3 ps tile, +4,482.0 ps column
   * - stream throughput
     - at least 2.97 words per tile per cycle
     - 3.000
     - 3.000
   * - bilateral filter throughput
     - measured
     - 2.547 words per tile per cycle
     - 2.547
   * - gather latency
     - at most 7 in a tile, 16 across
     - 4 and 11 cycles
     - 4 and 11 cycles
   * - registered pop to issue logic
     - one cycle
     - one cycle (credit at t, word at the pins at t+5)
     - the same
   * - layers
     - tile M1-M6, column M2-M7, M8-M9 power
     - tile signal wires on M2 to M6, column on M2 to M7
     - the same, and the floorplan check agrees on both final layouts
   * - clock-tree slew at TT
     - 60 ps
     - 42.5 ps
     - the same
   * - DRC, LVS
     - no class beyond a stock block's
     - 0 extra markers on the deck's windows, LVS clean, at both levels
     - the same
   * - coverage
     - 90% of lines and branches
     - 100% and 100% at both levels
     - 100% and 100%
   * - mutants
     - 26 of 30 and 14 of 20
     - tile 26 of 30 and 20 of 20, column 26 of 30 and 19 of 20
     - drawn anew: the same shares; every survivor listed in ``tb/pending``
       with its reason

Release 1.5's row for scan shift once read +4,292.3 ps at the tile and
+4,511.0 ps at the column, which no report of run 032 gives. Its sign-off
reports +4,108.1 and +4,482.0 ps, which the table above gives.
