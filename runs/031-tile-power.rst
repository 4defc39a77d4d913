031: the tile's power outside its banks
=======================================

Release 1.4 (run 030) signs off the tile at 24.03 mW on the sign-off's
workload at TT. Its four banks count 22.22 mW of that, their Liberty power
and the 3 mW each that the IR drop target assumes, so 1.815 mW lies outside
them. This run cuts that part by more than the 10% asked for. The RTL change
is commit f8a46a6. Tree-stage figures are from ``make power-tree-tile``, and
routed figures from the sign-off's power, size, placement, slack, clocks and
electrical checks on the routed tile of each attempt.

Cause
-----

The power report of release 1.4 (``runs/030-tile-power.rpt``) splits the
1.815 mW as follows::

  class                     mW  % of total  % without macros
  clock tree            0.7485        3.11             41.25
  register clock pins   0.8421        3.50             46.40
  sequential            0.0561        0.23              3.09
  combinational         0.1363        0.57              7.51
  leakage               0.0317        0.13              1.75

Of the 4,180 registers, 3,436 sit behind clock gates, whose open shares on
the workload lie between 0 and 18%. The other 744 are clocked in every
cycle, and 733 of them change in at most 10% of cycles. They draw 0.722 mW,
0.708 mW of it at their clock pins, and they load the clock tree's leaves
as well. The largest groups:

.. list-table::
   :header-rows: 1

   * - register group
     - bits
     - mW
     - most changed %
   * - ``u_gather.queue[*][*]``
     - 120
     - 0.137
     - 0.00
   * - ``u_control.u_target.response_held[*]``, ``command_data[*]``
     - 64
     - 0.073
     - 0.04
   * - the three generators' ``issued[*]``
     - 94
     - 0.107
     - 8.62
   * - the three generators' ``next_address[*]`` and level origins
     - 95
     - 0.108
     - 9.01
   * - ``u_control.u_regs.applied[*]``
     - 16
     - 0.018
     - 0.10
   * - ``u_gather.req_address[*]``
     - 13
     - 0.015
     - 0.00

Synthesis gates a set of registers only where 16 bits or more share one
enable. Each order queue entry has an enable of its own (5 bits), the
generators' address registers load under three different conditions, and the
issue counts clear on ``start``, which synthesis does not take into a gate.
The crossing words of ``u_control.u_target`` load on a synchronized strobe
that synthesis counts as untimed.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 30 10 18 18 24

   * - attempt
     - synthesis um2
     - tree stage
     - routed
     - verdict
   * - release 1.4 (run 030)
     - 4,856.4
     - 55.98%, 1.828 mW
     - 55.99%, 1.815 mW, setup +57.4, hold +8.4 / +2.3
     -
   * - 1. gates on the enables that the registers have: the gather port's
       request address and queue on a spent credit, each generator's
       addresses and issue count on any term that loads them, reset
       included
     - 4,856.7
     - 56.02% (1.8 um2 over), 1.387 mW
     - 56.03%, 1.380 mW (-24.0%)
     - rejected, over 56.0%
   * - 2. as 1, with the order queue shifting by one entry on each request
       and the request address loaded on every edge of its gated clock
     - 4,833.4
     - 55.74%, 1.379 mW
     - 55.80%, 1.365 mW (-24.8%), setup +40.3, hold +6.1 / +2.1
     - kept
   * - synthesis alone, with the gate threshold at 8 or 4 bits
     - 4,859.2 and 4,856.7
     - not built
     - not built
     -

Hold is at SS and FF, in ps. Utilization counts cells, taps and macros over
the frozen core, as the targets check does.

The first attempt met the power target at once, since the registers behind
the new gates now see a clock edge only when they load. But each of its four
gates came with the hold multiplexers that its registers still need inside
it, so the tile rose by 3.3 um2 at the tree and ended 1.8 um2 over its
limit. In the second, the order queue shifts on each request, so that the
newest entry always lies at index 0 and the oldest at ``queue_count`` - 1.
No entry then needs an enable of its own, and the push and pop indices
go, since the count alone finds the oldest entry. The
request address drops its enable too, since the gate already opens only on
a spent credit. That took 120 hold multiplexers, 10 registers and the write
decoder out, 23 um2 at synthesis and 17.5 um2 once routed. Under heavy
gathers the shifting queue clocks all 120 bits on each request, as every
cycle did before.

Lowering the synthesis threshold alone was judged at synthesis and not
built. At 4 bits it gates the queue with 24 gates, each clocked in every
cycle, and it leaves the issue counts ungated. The crossing words were left
alone, because a gate there would sit inside the ring crossing. Leakage is
1.7% of the power outside the banks at TT, so threshold swaps were not
tried. The tree itself was not changed.

Checks of the change
--------------------

- The placed tile is proved equal to the RTL from reset (``make
  equiv-tile``).
- ``make equiv-generator-previous`` proves the new address generator equal
  to release 1.4's from a reset of two cycles, with the clock gate read as
  the enable of its flops, so the issue count clears in reset as before. A
  copy whose gate leaves the reset out fails it on ``issued[10]``.
- The same proof of the gather port against release 1.4's was undecided
  after 511 s, because the shifting queue holds its entries in other
  registers. With the pending count bounded at 24 in a wrapper and
  ``write_slot`` compared only under a write, the search found no relation
  between the registers. The gather port rests on the tile's own proof, the
  bench's gather runs and the mutants.
- The bench, its coverage and mutants pass at both levels. The tile's
  mutants, drawn anew over the changed RTL, reach 26 of 30 and 20 of 20 on
  control.

Not done
--------

The column's own registers that are clocked in every cycle and rarely load
(3,482 of them, 3.8 mW, mostly crossbar and network port buffers) were not
touched, since this run's target is the tile.
