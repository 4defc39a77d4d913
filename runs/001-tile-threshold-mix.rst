001: threshold mix of the tile
==============================

The first synthesis of the full tile RTL read the SS Liberty of LVT, SLVT and
RVT cells, because the clock gate wrapper instantiates an RVT ICG. Synthesis
weighs leakage, so it took RVT wherever timing allowed, and the plan asks for
LVT by default with SLVT only where timing needs it. Synthesis reported
12,188 cells, 3,576 of them registers, and 4,705.7 um2 of area (its log line
is kept in ``tools/logs/001-tile-threshold-mix.txt``), and the placed tile
read::

  placed: worst setup slack 37.5 ps, total negative slack 0.0 ps, worst hold slack 6.3 ps

Synthesis now reads the LVT and SLVT libraries in full and only the RVT
sequential view, and bars its flops, so the only RVT cells left are the clock
gates that the RTL names. The layout stages bar RVT flops as well, because
the resizer had swapped about 3,300 scan flops of the column to RVT.

.. list-table::
   :header-rows: 1

   * - libraries
     - cells
     - LVT
     - SLVT
     - RVT
     - placed WNS (ps)
   * - LVT, SLVT, RVT
     - 12,188
     - 881
     - 581
     - 10,722
     - +37.5
   * - LVT, SLVT, RVT clock gates only
     - 12,235
     - 11,432
     - 759 (6.2%)
     - 40
     - +162.7

The worst placed paths after the change are the engines' issue counters
(``g_load[0].u_engine.u_generator.issued[30]``, 895 ps of 1,058 ps). SLVT
stays far under the 25% limit. Leakage was not compared.
