011: reset bypass in fixed cells, tile signed off
=================================================

Run 009 left the tile's crossings check open. The scan bypass of each reset
synchronizer was written as ``scan_mode ? rst_n : align_stage[1]``, and
synthesis built it as an AO222 with the consensus term
``rst_n & align_stage[1]``. That term joins the raw reset to the
synchronized one whatever ``scan_mode`` holds, so ``ring_rst_n`` kept a
structural path to the data pins of ``u_control.u_node.act``,
``frame_taken`` and ``frame_tile[0]``, which the check read as
synchronizer first stages::

  fail reset/rst_n: ring_rst_n reaches data pins outside its synchronizers

The bypass is now a wrapper of its own (``rtl/reset_bypass.sv``) that
instantiates the kit's inverter and AO22, so synthesis keeps the select as
written. The bench passes unchanged, and the placed netlist is still proved
equal to the RTL. The same term had given the column's timing views arcs from
``rst_n`` to four array outputs and a path from ``ring_rst_n`` to
``ring_in_ready``. Both exceptions that covered them would now match
nothing and were removed; the column places at +74.9 ps setup and +26.1 ps
hold without them.

The tile was rebuilt from synthesis to GDS (``make final-tile``, two
minutes) at commit 3725f76, and ``signoff run signoff/tile.toml --record``
ran whole in 16 minutes::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 38 s
  PASS  size         2 of 2 items passed, 47 s
  PASS  structure    6 of 6 items passed, 48 s
  PASS  grid         7 of 7 items passed, 49 s
  PASS  macros       7 of 7 items passed, 62 s
  PASS  design       14 of 14 items passed, 89 s
  PASS  crossings    7 of 7 items passed, 95 s
  PASS  equiv        6 of 6 items passed, 98 s
  PASS  parasitics   3 of 3 items passed, 142 s
  PASS  electrical   13 of 13 items passed, 143 s
  PASS  slack        42 of 42 items passed, 147 s
  PASS  corners      11 of 11 items passed, 150 s
  PASS  routing      6 of 6 items passed, 181 s
  PASS  lvs          7 of 7 items passed, 181 s
  PASS  rtl          6 of 6 items passed, 327 s
  PASS  exceptions   3 of 3 items passed, 495 s
  PASS  clocks       16 of 16 items passed, 496 s
  PASS  constrained  19 of 19 items passed, 496 s
  PASS  sdc          21 of 21 items passed, 497 s
  PASS  bench        16 of 16 items passed, 545 s
  PASS  coverage     3 of 3 items passed, 553 s
  PASS  drc          3 of 3 items passed, 631 s
  PASS  gatesim      24 of 24 items passed, 692 s
  PASS  power        4 of 4 items passed, 739 s
  PASS  mutants      2 of 2 items passed, 778 s
  PASS  ir           2 of 2 items passed, 800 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   goals        no [[goal]] has a bound
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS tile: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 009
     - run 011
   * - crossings
     - open (reset/rst_n)
     - pass
   * - setup, func SS / TT / FF (ps)
     - +234.2 / +298.5 / +323.2
     - +222.1 / +296.2 / +317.0
   * - hold, func SS / TT / FF (ps)
     - +13.2 / +6.0 / +0.6
     - +17.8 / +11.5 / +5.4
   * - clock skew, worst clock-pin slew
     - 24.1 ps, 38 ps
     - 15.1 ps, 37.6 ps
   * - power, of which banks
     - 25.4 mW, 22.2 mW
     - 25.5 mW, 22.2 mW
   * - static IR drop (limit 2.0%)
     - 0.24%
     - 0.33%
   * - DRC markers beyond the stock blocks', LVS
     - 0, 7 of 7
     - 0, 7 of 7
   * - coverage lines / branches, mutants all / control
     - as 011
     - 100% / 100%, 86.7% / 95%
   * - cells placed, utilization
     - 17,162, 59.9%
     - 17,268, 60.2% (taps counted)

The tile is signed off. Its utilization stays over the 56% at which the
outline was sized, and is listed in ``signoff/pending`` as a project row.
The SRAM has a typical view only, so every slack through a bank is an
estimate. The fakeram has no drawing in the kit, so the banks are black boxes
in DRC and LVS.
