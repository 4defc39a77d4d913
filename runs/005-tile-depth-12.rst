005: tile at load FIFO depth 12
===============================

The RTL now sets ``LOAD_FIFO_DEPTH`` to 12. The tile was rebuilt from an
empty ``build/tile`` through placement (``make ci-flow``), at commit
5452898 with uncommitted flow changes (the RTL is the same at ca06e9c).

Synthesis gives 13,582 cells, 4,180 of them registers, and 4,995 um2 with
the banks::

  tile: cells 2547.3 um2, macros 2809.0 um2, die 96.768 x 103.680 um, core 94.230 x 101.520 um, utilization 0.560
  scan swap: 4158 flops swapped, 22 synchronizer flops and 0 other flops without a scan twin kept plain
  placed: worst setup slack 212.4 ps, total negative slack 0.0 ps, worst hold slack 1.3 ps

Synchronizer flops
------------------

The crossing check of the sign-off wants the first stage of a synchronizer
to feed its second stage and nothing else, and three first stages
(``u_core_seen``, ``u_acknowledge_sync``, ``u_request_sync``) had been
swapped to scan flops and stitched. The swap now leaves every flop of the
``sync_cell`` and ``reset_sync`` wrappers plain (22 in a tile: 8 with an
asynchronous clear, 8 aligning stages and 6 synchronizer stages), found by
their register names, and stops if it finds none. The stitch no longer
needs to move a first stage away from a chain's end. The floorplan check's
``sync_off_chains`` passes and its row is off the pending list. The chains
hold 4,039 flops on ``clk`` and 119 on ``ring_clk``.

Setup repair at placement
-------------------------

The placement stage ran only ``repair_design``, so gates kept the sizes that
synthesis chose without wires. It now also runs ``repair_timing -setup`` on
the estimated wires. In the tile this resized 124 cells. In the column it
decided the result (run 007).

.. list-table::
   :header-rows: 1

   * - run
     - cells
     - cell area (um2)
     - WNS (ps)
     - hold (ps)
   * - 003, depth 8
     - 13,023
     - 2,322
     - +260.2
     - +1.2
   * - depth 12
     - 14,760
     - 2,668
     - +173.3
     - +1.3
   * - depth 12, setup repair
     - 14,755
     - 2,671
     - +212.4
     - +1.3

The worst paths are still the engines' 32-bit ``issued`` counters
(``g_load[1].u_engine.u_generator.issued[30]``, 837 ps of 1,049 ps). The
floorplan check reads 57.6% of a 94.2 x 101.5 um core (2,705 um2 of cells,
2,809 um2 of banks). SLVT cells are 29 of 14,755. Synthesis takes about 10 s
and the layout stages about 20 s on four threads.

``signoff run signoff/tile.toml --early`` on the placed DEF gives SIGNOFF
PARTIAL with lock, placement, constrained (19 items), exceptions and sdc
passed.

What is not checked
-------------------

Slack and hold are from estimated wires and ideal clocks at SS. The hold
figure at FF and every routed figure are still missing.

The equivalence proof of the placed tile (``make equiv-tile``) ended with
no answer (exit 2) when its 900 s budget ran out, after 12.5 minutes on four
threads. It found no relation for 2,055 registers of the RTL and named the
port ``arr_ld0_valid`` and the register ``u_ld0_port.valid_q`` among its
suspects. A second try, with both resets held for 8 cycles, ended the same
way and was not kept. Whether the depth, the setup repair at placement or
the plain synchronizer flops moved the proof out of reach was not found, so
it stays on the pending list.
