017: tile port budgets, revision 2
==================================

Revision 2 of the tile's port budgets is derived from flat timing of the
column of run 016 (11.52 um spine, array port buffers beside the tiles'
pins) and its eight tiles, each with its own parasitics, at commit 0f3b86c.
The tile underneath was built with the west band and revision 1 in force.
``make flat-timing`` ran both modes with revisions 1 and 2, and
``make budget-rev2 BUDGET_RUN=017`` wrote ``constraints/tile_budget_rev2.sdc``
and ``constraints/tile_shift_budget_rev2.sdc``. The reports of this run are
``017-flat-budget-func.rpt`` and ``017-flat-budget-shift.rpt``.

Reference
---------

Until now flat timing counted a budget from the mean clock arrival at each
instance's registers, early for setup at outputs and late for hold. The
tile's sign-off counts from one register of each clock, the one whose
arrival midway between early and late lies nearest the mean over the
tile's registers (macros and clock gates left out), and takes its late
arrival for every maximum delay and its early arrival for every minimum
delay. The tile's own timer showed it: the required time at
``arr_tile_ready`` was 1111 + 168.8 - 30 - 460 = 789.8 ps, with the late
arrival. The old count understated every output's need by the spread
between late and early, about 60 ps at SS and 36 ps at FF. Flat timing now
picks the register in each instance by the sign-off's rule, and in all
eight instances it lies within 1.5 ps of the one that the tile's sign-off
picks.

Rule
----

- One budget serves each port group (an interface and a direction, each
  scan port on its own clock) in all eight placements.
- The maximum delay is the largest outside delay that any instance needs
  at SS, plus 25 ps. That is one repeater stage on a column leg at SS
  (a port buffer takes 23 to 33 ps there) and covers the 6 ps spread of the
  tiles' clock arrival between instances.
- The minimum delay is the smallest outside delay that any instance sees at
  FF, less 10 ps, under one stage at FF (about 15 ps), because column repair
  adds delay to a leg far more often than it removes it.
- Both are rounded outward to 5 ps. Shift has its own pair of revisions by
  the same rule.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - revision 1
     - revision 2
   * - func rows over budget
     - 29 of 78
     - 0 of 78
   * - shift rows over budget
     - 22 of 78
     - 0 of 78
   * - flat setup, func, SS
     - +96.0 ps
     - +96.0 ps
   * - flat hold, func, FF
     - +6.0 ps
     - +6.0 ps
   * - flat setup, shift, SS
     - +4,137.2 ps
     - +4,137.2 ps

Revision 1's largest overruns on this layout::

  tile port                dir    clock      rev 1   rev 2    flat
  fill_req_data[63:0]      input  clk          600     740   710.5
  gather_rsp_data[63:0]    input  clk          600     740   711.1
  arr_st_data[63:0]        input  clk          460     570   540.9
  scan_in[0]               input  clk          555     710   683.1

- The ``arr_`` ports still need 467 to 541 ps at the tile's pins, although
  each column buffer now sits beside its tile pin. The column's 390 ps
  counts from the column's own reference register, and a tile's registers
  are clocked ahead of it, so the same edge leaves less of the cycle at the
  tile.
- The ring budgets fall from 2.5 ns to 0.285 ns in and 1.36 ns out, which
  gives the tile's ring logic more of the 5 ns period.
- The input minima rise from 0 to 5 to 40 ps, so the tile no longer repairs
  hold against arrivals that the column cannot produce. The ``arr_``,
  ``gather_`` and ``fill_`` output minima are negative (-15 to -30 ps),
  because the column's capture registers need those outputs held a little
  past the reference register's early arrival.
- In shift the ``arr_`` outputs' maximum (5.5 ns) is set by paths from
  ``rst_n``, which the shift mode's bypassed synchronizers let through, and
  which flat timing counts as if clocked. It is tighter than the clocked
  paths need by about 300 ps, and the tile has over 4 ns of shift slack.

Not checked: hold at SS is not timed flat, and the minima come from FF
only. The tile and column built under revision 2 are signed off in run 018.
