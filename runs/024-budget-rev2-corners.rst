024: budget revision 2 with hold minima for each corner
=======================================================

On the layouts of release 1.1 (run 022, commit 5871b2c) flat timing met
every slack, but five output minima of budget revision 2 were exceeded at
SS in both modes. Revision 2 had taken its minima from FF alone, while the
tile's sign-off times hold at SS and at FF. This run corrects those minima
at SS and leaves every other budget of both revisions as it was. Flat
timing ran with ``make flat-timing`` on the final databases of run 022, in a
copy of the working tree, and ``make budget-rev2 BUDGET_RUN=022`` wrote the
new files from those figures. The reports are ``024-flat-budget-func.rpt``
and ``024-flat-budget-shift.rpt``.

Cause
-----

The rows over budget, from ``021-flat-budget-func.rpt`` (shift gives the
same five)::

  Hold at the slow corner
  arr_ld0_data[63:0]       output clk   0  -40  -45.7  -45.7   -5.7 FAIL   u_tile6/arr_ld0_data[24]
  arr_ld1_data[63:0]       output clk   0  -40  -47.9  -47.9   -7.9 FAIL   u_tile6/arr_ld1_data[49]
  fill_rsp_data[63:0]      output clk   0  -45  -68.2  -68.2  -23.2 FAIL   u_tile4/fill_rsp_data[27]
  gather_req_addr[12:0]    output clk   0  -25  -26.6  -26.6   -1.6 FAIL   u_tile5/gather_req_addr[0]
  ring_out_addr[5:0]       output ring_clk 0 -15 -16.7 -16.7   -1.7 FAIL   u_tile1/ring_out_addr[0]

The worst one runs from ``u_tile4/u_fill.rsp_data[27]`` to the crossbar's
``u_crossbar.station_data[283]`` in the spine. At SS the launch register's
clock arrives at 375.6 ps and its data at the capture pin at 515.7 ps,
while the capture register's late arrival is 469.2 ps, with 28.9 ps of
pessimism removed. The budget counts from the tile's reference register,
whose early arrival in ``u_tile4`` is 380.5 ps. From the SS session::

    375.6 ^ u_tile4/u_fill.rsp_data[27]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
    515.7 v u_crossbar.station_data[283]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
    469.2 ^ u_crossbar.station_data[283]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   -28.9  448.3   clock reconvergence pessimism
           57.9   slack (MET)

- At SS the column's registers are clocked later than the tiles': 435.6 ps
  on average against 411.5 to 423.5 ps over the eight instances.
- The 5% OCV of an insertion delay of about 440 ps adds about 62 ps between
  late and early arrivals at SS, and a hold check at a column register
  meets its late arrival while the budget counts from the tile's early one.
- At FF both shrink (the same row reads -37.6 ps there), so minima taken at
  FF miss at SS.

The ``arr_`` outputs end at the column's output ports, whose ``-min 0``
counts from the column's reference register (late 466.8 ps, early 404.5 ps
at SS) against the tile's (``u_tile6`` early 384.2 ps). ``gather_req_addr``
ends on ``u_crossbar.g_tile_buffer[5]``, and ``ring_out_addr`` on the ring
node of ``u_tile2``, whose ring registers are clocked 11 ps after those of
``u_tile1`` at SS. Flat hold slack on all five rows is +36.5 ps or more, so
no path fails. The budgets were broken as a contract.

Choices
-------

Three fixes were weighed, and the area of each was counted.

- Move every clock in the column. A shift of the tiles' clocks against the
  column's moves the input minima at FF one for one, and several input rows
  have 7 to 10 ps of margin there (``arr_array_ready`` 7.3 ps,
  ``arr_st_data`` 7.7, ``arr_st_valid`` 8.1, ``scan_in[0]`` 9.4,
  ``gather_rsp_data`` 10.3), so no shift covers 23.2 ps.
- Repair each leg in the column against the budget. Per-bit figures of the
  SS session show 210 legs over the FF minima in one column (bits over
  budget by instance, and the worst shortfall in ps)::

    bus                tile0 tile1 tile2 tile3 tile4 tile5 tile6 tile7 total worst
    arr_ld0_data           0     0     0     0     0     0     9     1    10   5.7
    arr_ld1_data           0     0     0     0     0     3    31    15    49   7.9
    fill_rsp_data          0     0    24    48    20    50     2     0   144  23.2
    gather_req_addr        0     0     0     0     0     6     0     0     6   1.6
    ring_out_addr          0     1     0     0     0     0     0     0     1   1.7

  One hold buffer a leg is 12.2 um2 a column with HB1xp67 (0.058 um2) or
  15.3 um2 with BUFx2 (0.073 um2), 49 to 61 um2 on the accelerator's four
  columns. Seven legs are short by more than 20 ps, about what one HB1xp67
  gives at SS. The column's flow repairs against the tile's views, not the
  budgets, so it would need a repair step of its own, and its legs move from
  build to build.
- One minimum for both corners, the SS one. The tile was rebuilt from its
  placed database (``4_place``) with the SS minima in force for the flow, in
  a copy of the tree, and its area tables (``make area-tile``) were compared
  with the same rebuild under the new constraints. The latter gave a layout
  byte for byte equal to release 1.1.

.. list-table::
   :header-rows: 1

   * - tile build from 4_place
     - hold buffers
     - hold buffer um2
     - at the ``fill_`` and ``arr_`` outputs
     - utilization
     - flow's final setup / hold
   * - new constraints (the release 1.1 layout)
     - 288
     - 19.9
     - 40
     - 56.78%
     - +38.8 / +9.3 ps
   * - SS minima at every corner
     - 508
     - 37.6
     - 258
     - 57.15%
     - +5.1 / +9.8 ps

The second build spends 17.7 um2 more on hold buffers and 35 um2 more in
all (repair and sizing came with them), which is 566 and 1,126 um2 over the
32 tiles of the accelerator. It also takes the tile from 56.78% to 57.15%,
further above the specification's 56%, and it holds the fill response 30 ps
longer at FF than the column needs there.

Fix
---

Revision 2 gives the four output groups that SS breaks a minimum for each
corner. The tile's mode constraints select it by the Tcl variable
``budget_corner``: a session that sets it keeps its own value, the sign-off
sets ``SIGNOFF_ROLE`` to ``slow`` at its slow corner, and every other
session takes the FF values, the flow's included, which is where hold is
repaired. Flat timing sets ``budget_corner`` in the interpreter that reads
the tile constraints, to ``slow`` in its SS session and ``fast`` in its FF
session, so each hold table is judged against its own corner's value and
shows it. A budget with no value at the session's corner stops the run.

The generator now moves a budget only where the flat figure of its corner
breaks it. A broken hold minimum becomes that corner's earliest flat arrival
less 5 ps, rounded outward to 5 ps, and a broken maximum is derived as
before. A group gets two minima only where they differ. Without a previous
file the SS minimum is the FF one unless the SS figure breaks it.

The minima that moved, in both modes (the FF values and all other budgets
are unchanged):

.. list-table::
   :header-rows: 1

   * - group
     - minimum at SS
     - SS figure
     - minimum at FF
     - FF figure
   * - ``arr_`` outputs
     - -40 to -55 ps
     - -47.9 ps ``u_tile6/arr_ld1_data[49]``
     - -40 ps
     - -25.5 ps
   * - ``gather_`` outputs
     - -25 to -35 ps
     - -26.6 ps ``u_tile5/gather_req_addr[0]``
     - -25 ps
     - -9.3 ps
   * - ``fill_`` outputs
     - -45 to -75 ps
     - -68.2 ps ``u_tile4/fill_rsp_data[27]``
     - -45 ps
     - -37.6 ps
   * - ``ring_out_`` outputs
     - -15 to -25 ps
     - -16.7 ps ``u_tile1/ring_out_addr[0]``
     - -15 ps
     - -6.9 ps

A diff of the values alone (comments left out) against the files of
release 1.1 shows these four ``-min`` lines in each mode and nothing else.
The sign-off bounds of ``signoff/tile.toml`` hold every corner's minimum
under the FF value and are unchanged.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before (run 021 reports)
     - after
   * - func rows over revision 2
     - 5 of 117
     - 0 of 117
   * - shift rows over revision 2
     - 5 of 117
     - 0 of 117
   * - smallest hold margin at SS
     - -23.2 ps (``fill_rsp_data``)
     - +6.8 ps (``fill_rsp_data``)
   * - smallest hold margin at FF
     - +7.3 ps (``arr_array_ready``)
     - the same
   * - flat slack, setup SS / hold SS / hold FF
     - +9.7 / +18.3 / +7.2 ps
     - the same

::

  flat timing: setup 9.7 ps (SS), hold 7.2 ps (FF), hold 18.3 ps (SS), 0 of 117 port budgets exceeded in revision 2, 47 in revision 1
  flat timing: setup 4188.9 ps (SS), hold 7.2 ps (FF), hold 18.3 ps (SS), 0 of 117 port budgets exceeded in revision 2, 38 in revision 1

The tile's layout, its views and its synthesized netlist are byte for byte
those of release 1.1 under the new constraints. ``signoff run
signoff/tile.toml --only slack`` on that layout passed 42 of 42 items with
the same figures as release 1.1 (setup +53.6 ps at SS, hold +8.9 ps at SS
and +6.3 ps at FF). The constraints that it read at SS hold
``fill_rsp_data`` at -0.075 ns, and those at TT and FF at -0.045 ns. The
tile's output hold at SS is +33.7 ps against the new minimum
(``fill_rsp_data[3]``). ``--only sdc,constrained,exceptions,record``
passed as well.

``make flat-timing-cases`` and ``make budget-rev2-cases`` pass. The new
corner case passes, its copy that takes the FF value at every corner fails
on ``data_out`` at SS (-10.4 ps), and the copy without an SS value stops
the slow session. The flat timing of the previous commit fails the corner
case, and its generator fails the new generator cases.

Not run
-------

- The tile built with one minimum for both corners was taken to its final
  database only, not to GDS, views or sign-off, and in ``func`` only.
- The column was neither rebuilt nor signed off. It does not read the
  tile's constraints, and its layout is that of release 1.1.
- The leg counts come from the func SS session. The count of buffers for
  the column's legs is one a leg, as an estimate, not a repair.
- No whole ``make signoff`` was run.
