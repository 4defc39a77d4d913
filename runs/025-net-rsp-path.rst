025: one output path, two timers
================================

The worst setup path of flat timing in ``func`` runs from
``u_net_port.read_sel[0]`` to ``net_rsp_data[104]``, entirely in the
column's own logic. On the release 1.1 layouts (run 022, commit 5871b2c)
flat timing gives it +9.7 ps, while the column's sign-off gives +69.4 ps,
its worst setup slack. Release 1.0 showed a gap of about 51 ps on the same
kind of path. The path was timed both ways, and then once more with the
sign-off's timer on the flat netlists, to separate what each side reads
from how each side computes.

What each side reads
--------------------

.. list-table::
   :header-rows: 1

   * -
     - column sign-off (run 022)
     - flat timing (run 022 layouts)
   * - timer
     - the sign-off's timer, one corner a session
     - the layout tool's timer, one corner a session
   * - netlist
     - the column's routed netlist, tiles by their SS timing view
     - the column's and the tile's routed netlists
   * - parasitics
     - extracted afresh by the sign-off at SS
     - the flow's extraction at SS, ``8_final.spef`` of both levels
   * - constraints
     - ``constraints/column_func.sdc``
     - ``constraints/column_func.sdc``, the tiles' registers left out of
       the mean
   * - derates
     - 0.95 early, 1.05 late, cells and nets
     - 0.95 early, 1.05 late, cells and nets
   * - reference register (``at_mean_arrival clk``)
     - ``u_crossbar.g_response[5].u_select.rsp_data[28]``
     - ``u_control.u_target.command_data[12]``
   * - registers averaged
     - the column's own clk registers (tiles are macros there)
     - the column's own 3,282 clk registers, mean 435.6 ps at SS

Both references lie within 2.3 ps of the mean (midway between early and
late, 437.9 and 435.6 ps in flat timing's own figures).

The two reports
---------------

Launch and data, sign-off (ns)::

    0.0482    0.0009    0.4597 ^ u_net_port.read_sel[0]$_SDFFE_PP1P_/CLK (SDFHx4_ASAP7_75t_SL)
    0.0508    0.0670    0.5267 ^ u_net_port.read_sel[0]$_SDFFE_PP1P_/QN (SDFHx4_ASAP7_75t_SL)
    0.0508    0.0412    0.5680 ^ rebuffer16722/Y (BUFx3_ASAP7_75t_SL)
    0.0500    0.0500    0.6180 ^ _14277_/Y (OA22x2_ASAP7_75t_L)
    0.0812    0.0817    0.6997 ^ _14278_/Y (OA331x2_ASAP7_75t_L)
    0.0576    0.0516    0.7514 ^ rebuffer11707/Y (BUFx2_ASAP7_75t_SL)
    0.1374    0.0689    0.8203 ^ rebuffer19577/Y (BUFx3_ASAP7_75t_L)
    0.0389    0.0561    0.8763 v _14279_/Y (INVx1_ASAP7_75t_L)
    0.0302    0.0421    0.9184 v rebuffer7938/Y (BUFx2_ASAP7_75t_L)
    0.0302    0.0007    0.9191 v net_rsp_data[104] (out)

The same in flat timing (ps)::

    51.4077    0.8797  461.1306 ^ u_net_port.read_sel[0]$_SDFFE_PP1P_/CLK (SDFHx4_ASAP7_75t_SL)
    50.4407   67.6082  528.7388 ^ u_net_port.read_sel[0]$_SDFFE_PP1P_/QN (SDFHx4_ASAP7_75t_SL)
    52.2552   41.8687  570.6075 ^ rebuffer16722/Y (BUFx3_ASAP7_75t_SL)
    46.3846   49.3686  619.9761 ^ _14277_/Y (OA22x2_ASAP7_75t_L)
    80.2018   79.6548  699.6309 ^ _14278_/Y (OA331x2_ASAP7_75t_L)
    59.7535   52.3573  751.9882 ^ rebuffer11707/Y (BUFx2_ASAP7_75t_SL)
   137.2077   72.0206  824.0088 ^ rebuffer19577/Y (BUFx3_ASAP7_75t_L)
    38.4725   53.3580  877.3668 v _14279_/Y (INVx1_ASAP7_75t_L)
    30.5708   42.0952  919.4620 v rebuffer7938/Y (BUFx2_ASAP7_75t_L)
    30.6228    0.7595  920.2215 v net_rsp_data[104] (out)

The launch clock arrives within 1.4 ps and the data within 1.1 ps, stage by
stage within 3 ps. The difference lies wholly in the capture side.

Capture, sign-off::

    0.0515    0.0014    1.5785 ^ u_crossbar.g_response[5].u_select.rsp_data[28]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
             -0.0300    1.5485   clock uncertainty
              0.0000    1.5485   clock reconvergence pessimism
             -0.5600    0.9885   output external delay
                        0.0694   slack (MET)

Capture, flat timing::

   47.8975    1.9329 1515.4918 ^ u_control.u_target.command_data[12]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
            -30.0000 1485.4918   clock uncertainty
              4.4293 1489.9211   clock reconvergence pessimism
           -560.0000  929.9211   output external delay
                        9.6994   slack (MET)

The sign-off's capture edge is the reference register's late clock
arrival (467.5 ps after the edge, the trunk buffers at the same delays as
on the launch side). Flat timing takes the reference's early arrival
(404.5 ps) and gives back the common trunk's pessimism (4.4 ps).

The same timer on the flat netlists
-----------------------------------

To rule out the tile's views and the two extractions, the sign-off's timer
read the flat netlists and parasitics of flat timing, with the output's
reference set by hand to flat timing's register
(``set_output_delay -reference_pin u_control.u_target.command_data[12]$_DFFE_PP_/CLK``,
in a scratch session outside the project). It gave::

    setup: 1577.9115 ^ u_control.u_target.command_data[12]$_DFFE_PP_/CLK   slack  67.5 ps
    hold:   404.6184 ^ u_control.u_target.command_data[12]$_DFFE_PP_/CLK   slack 313.2 ps

The data arrived at 920.4 ps, as in flat timing, and the slack came out
57.8 ps above flat timing's on the same register, which is the
reference's early-to-late spread (62.3 ps) less the common path credit
(4.4 ps). The layout tool's timer, on the same hold check, takes the late
arrival (466.8 ps) with 4.4 ps of credit.

Cause
-----

The two timers read the same constraint differently. An output's
``-reference_pin`` stands for the clock of the register outside that
captures the output. The sign-off's timer takes the reference's arrival
at the side of the check: late for setup, early for hold. For an input,
where the reference launches, that is the pessimistic reading. For an
output, where the reference captures, it is the optimistic one on both
sides. The layout tool's timer, and so flat timing, treats the reference
of an output as a capture clock: early for setup and late for hold, with
the common path credited. That is the usual reading, and it is the one
that protects the block that receives the output.

So the column's sign-off is optimistic at every output of the column, by
up to the reference register's spread between early and late arrival
(62 ps at SS on the column's 435 ps tree), in setup and in hold. The
tile's sign-off reads its outputs the same way, over the tile's own
shorter tree. Flat timing is not pessimistic, and it stays as it is.

What follows
------------

- The sign-off command is not ours to change, and its reading is not a
  property of our constraints: the reference register is the one that the
  sign-off's own helper chooses, and its timer decides which arrival to
  take. A constraint that made the timer take the capture side would have
  to replace the helper's reference, for example by a generated clock on
  the reference register's clock pin, which changes that register's clock
  and what the budget counts from. That was not tried. The item is listed
  in ``tb/pending`` with a reason starting with 'tool:'.
- Flat timing stands in as the project's own check of every column output,
  in all eight contexts, at SS for setup and hold and at FF for hold. It
  already fails on any negative slack (case ``flat_bad`` in
  ``make flat-timing-cases``). Its worst setup path remains this one.
- The layout flow's own timing already reads the outputs as flat timing
  does, so the column's repair sees this path at about +10 ps and left it
  there because it meets.

Improving the path
------------------

The path spans about 80 um east and 100 um south. The network port's 512
response slot registers, ``read_sel`` and the first multiplexer stages sit
in the channel between ``u_tile4`` and ``u_tile5`` (y 571 to 593 um), while
the ``net_rsp_`` pins shared the middle of the west edge with the request
pins (``net_rsp_data[104]`` at y 472 um). Its wire there, through two
repeaters, takes about 180 ps at SS.

- Attempt 1 placed the ``net_rsp_`` pins centred on that channel (576.0 um)
  and left the request pins where they were. The flow's routed timing read
  ``net_rsp_data`` at +119.0 ps against +37.3 ps before, but the ECO stage
  stopped on one ring clock pin at 65.36 ps of slew at SS
  (``clkbuf_2_1_0_ring_clk/A``, at the end of a 57 um trunk segment), against
  the 65 ps limit.
- Attempt 2 added trunk buffers at most 50 um apart (60 before). The column
  reached its final stage, and flat timing on it, with the release 1.1 tile,
  gave:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 column
     - attempt 2
   * - flat setup at SS, func
     - +9.7 ps, ``net_rsp_data[104]``
     - +70.1 ps, ``net_req_ready``
   * - flat hold at SS / FF, func
     - +18.3 / +7.2 ps
     - +18.3 / +6.4 ps
   * - flat setup at SS, shift
     - +4,188.9 ps
     - +4,260.6 ps
   * - revision 2 rows over, func and shift
     - 0 of 117 (run 024)
     - 0 of 117
   * - flow's routed setup / hold
     - +37.3 / +7.3 ps
     - +72.1 / +6.3 ps

The router left no violation. The column's sign-off on that database, run
alone in a copy of the tree, passed every check but two that need the rest
of a release run: ``levels`` (no tile run of its own beside it) and
``record`` (its setup slack of +117.4 ps and its power without the tiles'
differ from the recorded figures). The response path is no longer the
column's worst, and both changes are in the release flow. The sign-off's figure for it stays above flat timing's by
the reference spread, for the reason above.

Not run
-------

- The sign-off's own report of the path is run 022's
  (``build/signoff/column/timing/func/SS/setup.rpt``); the sign-off was
  not run again for this record.
- The scratch sessions were run on the release 1.1 databases in the
  working tree's build folder, outside ``make``.
