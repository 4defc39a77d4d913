036: fill beats whole across rst_n, release 1.8
===============================================

A network fill beat is two word writes, and a core reset that fell between
them left the even word new and the odd word old. The fix keeps the two
writes together in the crossbar and lets the last register of each level
finish a pair that has started. The tile took it as a second ECO on release
1.6's routed tile, and the column was built again from its own flow.
One ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of commit
b533938, with an empty build folder, ran in 3,377 s (56 minutes). Both
levels gave SIGNOFF PASS with the release bars, and every one of the 27
steps passed, the new ``eco_pair_compare`` among them::

  === tile_release: PASS
  === eco_pair_compare: PASS
  SIGNOFF PASS tile: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  SIGNOFF PASS column: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  sign-off: 0 steps failed outside the pending list

The clone had no lock folder beside it, so its lock check had nothing to
compare. ``signoff lock`` passed in the working tree's sign-off runs of the
same layouts, whose final DEFs equal the release run's byte for byte. CI
passed in 675 s in a fresh clone of commit d56b1d7, and the commits after it
change documents only.

Cause
-----

``net_port`` splits a beat into two word requests on its crossbar lane,
even word first. Each word wins its target on its own turn of the round
robin, so other requesters' reads can come between the two, and each is
written through the tile's fill-port input register one cycle after it
reaches the tile. The aligned core reset clears the crossbar buffers, the
``fill_req_valid`` registers and the fill port's input register at one edge.
When that edge fell after the even word's bank write and before the odd
word's, only the even word landed. The column and each tile also enter reset
through their own synchronizers, so in silicon the two levels can clear a
cycle apart.

Fix
---

- The crossbar lets the network port's even write compete at its target only
  once its odd word waits behind it in the input buffer or enters the buffer
  in that cycle, and its grant masks every other requester at that target in
  the next cycle (``pair_hold``). The two writes reach the tile in
  consecutive cycles and count as one turn of the round robin. The network
  port sends the odd word in the cycle after the even one whenever it holds
  a credit, so fills still move one beat every two cycles.
- The crossbar's ``fill_req_valid`` register sends the odd word of a pair in
  the cycle in which the column's core enters reset.
- The fill port takes the word that follows an even write in the cycle in
  which the tile's core enters reset (``pair_open``).
- Both hold only with ``scan_mode`` low, so a reset in scan mode still
  clears every register on its first edge.

With the column and the tile entering reset in any order a cycle apart, the
even word is either not taken by the tile, and the odd word then finds the
tile in reset with no pair open, or taken, and the odd word is then sent and
taken whatever the reset does.

The tile's ECO
--------------

``flow/tile/eco_pair.tcl`` works on release 1.6's final tile, which is now
finished in ``build/tile16`` and checked against release 1.6's checksum
before the ECO runs. It adds three cells beside ``u_fill.valid_q`` and
leaves every other instance where it was::

  eco: u_fill.valid_q$_SDFF_PP0_ next value from _18104_, request net144
  eco: 9 nets routed, 0 other nets moved by the router
  eco: eco_fill_pair_keep_gate setup 771.7 ps, hold 46.2 ps
  eco: eco_fill_pair_next_gate setup 59.1 ps, hold 27.5 ps
  eco compare: 3 cells added, 0 listed cells moved or resized, 20 fillers removed, 12 fillers put back, 3 new nets, 6 nets rerouted (0 of them moved by the router)
  eco compare: PASS, nothing outside the list changed

The cells are an inverter on ``scan_mode``, an AND4 of the valid, write and
inverted address-bit-0 registers with that inverter (the open pair), and an
AO21 that gives the valid register its new next value from the old AND of
the pin and the reset. The equivalence proof of the sign-off holds the final
netlist to the new RTL. ``runs/tile_eco.png`` marks both ECOs' cells; the
fill pair's are the group at the west edge.

The new path from ``fill_req_valid`` through the AO21 is the setup limit of
the valid register (+59.1 ps at SS on the flow's extraction). The AO21 is
one more load on the pin's buffer, whose other paths end at clock-gate
enables, so the tile's setup fell from +40.5 to +40.4 ps at SS (an output),
from +101.5 to +100.3 ps at TT and from +122.4 to +121.7 ps at FF. Hold is
unchanged (+5.9 ps at SS, +2.2 ps at FF), and so are the tile's area within
0.2 um2, its power and its IR drop. The one view that moved is the
``scan_en`` mode's for ``fill_req_valid``: with ``scan_mode`` free in that
mode, the view's hold requirement on the falling edge lies 4.45 ps above
the tile's own timing (within the 5 ps of the Liberty check, and on the
safe side). The functional views stay within 0.66 ps.

The column built again
----------------------

The RTL change touches the crossbar, so the column was synthesized and laid
out again from its own flow, unchanged, on the new tile. The build differs
from release 1.7's everywhere, as any new synthesis does.

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - figure
     - release 1.7 (run 035)
     - release 1.8 (run 036)
   * - cell area, besides tiles and physical cells
     - 3,512.5 um2
     - 3,412.1 um2
   * - SLVT share of the column's cells
     - 14.6%
     - 12.3% (2,977 of 24,288)
   * - setup, SS / TT / FF, outputs included
     - +91.2 / +195.5 / +254.7
     - +119.3 / +226.8 / +274.7
   * - hold, SS / FF
     - +23.6 / +8.2
     - +24.6 / +8.8
   * - flat, func setup / hold SS / hold FF
     - +73.1 / +22.0 / +5.0
     - +73.1 / +22.0 / +5.0
   * - flat, shift and ``scan_en`` setup
     - +4,158.9 and +3,709.5
     - +4,142.3 and +3,710.0
   * - budget rows over in revision 2, func / shift / ``scan_en``
     - 0 of 121 / 0 of 124 / 0 of 124
     - 0 of 121 / 0 of 124 / 0 of 124
   * - smallest budget margin
     - 3.8 ps, ``gather_rsp_data`` hold at FF (``u_tile3``)
     - 4.2 ps, ``gather_rsp_data`` hold at FF (``u_tile3``)
   * - ``clk`` tree at SS: insertion, skew, slew
     - 375.4 to 494.7, 119.3, 60.3 ps
     - 387.4 to 494.2, 106.7, 56.0 ps
   * - ``scan_en`` insertion at the tiles' pins, SS
     - 182.9 to 747.9 ps
     - 189.6 to 764.4 ps
   * - smallest ``scan_en`` hold at FF, column and flat
     - +56.9 ps
     - +70.3 ps
   * - IR drop, column (limit 1.0%)
     - 0.85%
     - 0.85%
   * - power, total / outside the tiles
     - 195.25 / 6.59 mW
     - 195.26 / 6.60 mW

The flat worst paths lie inside the tiles, which did not change, so the flat
setup and hold figures are release 1.7's. The column's abstract kept its
outline, obstructions and every pin but the 17 ``scan_out`` pins, which
follow their chains' ends (``make lef-compare``).

Tests
-----

- ``fill_reset_low`` and ``fill_reset_high`` (after ``core_reset`` and
  ``both_reset``): each tile in turn is the target of eight beats, with
  ``rst_n`` in each of 20 cycles after the fourth beat's accept, then in each
  of 12 cycles while the seven other tiles gather from it. Every beat is
  drained and must be whole. The issue's beat 0x34b is the fourth in tile 1.
  The first form of the test (tiles 0 and 1 only) failed with 31 half beats
  on the RTL before the fix, the issue's case among them::

    ERROR 52625.292 ns cycle 47367: fill_reset: rst_n in cycle 3 after beat 34b was accepted, without contention: beat 34b drained as f1c706976e551ca0f2020696f35981b4, old f1c706976e551ca0f1c70696f09c8271, new f20206976d901f65f2020696f35981b4

- ``make fill-pair-cases`` (in CI) runs the network port, the crossbar and
  the eight fill ports with each tile's reset a cycle before, with or after
  the column's: 90 resets caught 278 beats, none half. The crossbar and fill
  port before the fix, kept in ``tests/cases``, leave 60 half beats.
- ``fairness`` (after ``latency``), for the crossbar issue: every requester
  at every target gets one n-th of the grants within 3 words in 480 cycles.

The column's mutant draw has new entries in the changed RTL, each in one
instance. Three survived the first forms of the tests: ``u_tile4``'s open
pair inverted, one requester at target 7 left unmasked during a pair
(``gather_crossbar.sv:112``), and target 3's round-robin pointer held in
reset. The tests were widened until each failed, first by hand in a copy of
the RTL, then in the sign-off's own draw. The column now catches 27 of 30
and 19 of 20; the survivors are the four listed in ``tb/pending``.

The release run's reports are kept beside this record: the flat budgets of
each mode (``036-flat-budget-func.rpt``, ``-shift``, ``-scan-en``), the
column's power (``036-column-power.rpt``), the ``scan_en`` insertion
(``036-scan-en-insertion.rpt``), the column's abstract against release 1.6's
(``036-lef-compare.txt``) and the second ECO's list
(``036-eco-pair-list.txt``).

What failed or went unchecked
-----------------------------

- ``tool:`` output reference, tried again on this column. The sign-off
  reads ``net_rsp_data[58]`` at +164.8 ps at SS, and flat timing, which
  takes the reference as a capture clock, +121.7 ps. The item stays open.
- The bench's own tests hold ``scan_mode`` at 0, so the hold through reset
  is not simulated in scan mode. The fill-pair bench found the crossbar's
  rule that makes an even word wait for its odd word never acting, because
  the network port always sends the odd word in time; no test shows it.
- The column and a tile a cycle apart are simulated only in the unit bench
  of the fill path, not at the column's pins, since every synchronizer of
  the RTL sees the same edges.
- The smallest budget margin, 4.2 ps, still rests on placement.
- Flat timing reads both levels' flow extraction, not the sign-off's.
