# Wastwater-MC

Wastwater-MC is the stream memory column of a reconfigurable accelerator: eight
identical hardened tiles, each with four 256x64 SRAM banks, three stream
engines and their FIFOs, and a flat top level with a 9-by-8 gather crossbar, a
128-bit network fill and drain port and the configuration ring master. It is
built in ASAP7 at 900 MHz, as the hardened `tile` placed eight times and the
top level `column`.

<img src="runs/tile_route.png" width="400" alt="Routed tile, 96.2 x 103.7 um">

The routed tile: banks in the corners with their pins facing the centre,
array ports on the east edge, crossbar lanes on the west, and the band along
the west edge where the tile leaves M6 to the column. The routed column
(111.7 x 921.6 um, eight tiles from south to north with the 11.52 um spine
on the west) is in `runs/column_route.png`.

## Targets and results

Release 1.2 is signed off by the sign-off command at both levels. In run
026, the release run, one `make signoff` from a clean checkout of commit
7b90be0 ran `signoff run signoff/tile.toml --release` and `signoff run
signoff/column.toml --release`, and both gave SIGNOFF PASS with the release
bars. The bench in `tb/` is the released one, unchanged, and `signoff lock`
passes. Every one of the project's own checks passed, flat timing with every
budget row of revision 2 within budget at SS and FF. One item stays in the
pending list `tb/pending`, with a reason that starts with 'tool:' (see
State). The figures of release 1.2 come from run 026 (record
`runs/026-release.rst`), those of release 1.1 from run 022
(`runs/022-release.rst`, commit 5871b2c) and those of release 1.0 from run
020 (`runs/020-release.rst`, commit 66a872d); both earlier releases stay
buildable from their commits. Slack is at SS, 0.63 V, 100 C with 5% OCV and
the required uncertainty; the SRAM has a typical view only, so every slack
through a bank is an estimate.

| target | required | release 1.1 (run 022, 5871b2c) | release 1.2 (run 026, 7b90be0) | state in 1.2 |
|---|---|---|---|---|
| tile setup, func | 1.111 ns at SS | +53.6 ps SS, +97.4 ps TT, +119.0 ps FF | +63.6 ps SS, +99.9 ps TT, +121.5 ps FF | signed off |
| tile hold | 8 ps uncertainty, SS and FF | +8.9 ps SS, +6.3 ps FF | +6.4 ps SS, +5.6 ps FF | signed off |
| column setup, func | 1.111 ns at SS | +69.4 ps SS, +199.5 ps TT, +265.7 ps FF | +85.2 ps SS, +212.7 ps TT, +278.4 ps FF | signed off; outputs read too high by the sign-off's timer, see State |
| column hold | 8 ps uncertainty, SS and FF | +21.3 ps SS, +7.4 ps FF | +21.3 ps SS, +6.4 ps FF | signed off |
| tile utilization | 56% of the frozen core (5,326.4 um2) | 56.8% (14,204 cells, 432 taps); judged then against 56% +/- 1 | 55.94% (5,320.3 um2; 13,320 cells, 219 taps, 43 hold buffers) | met |
| outline | tile 9,973.2 um2; column 103,426 um2 | tile 96.192 x 103.680 um; column 111.744 x 921.600 um, 102,983 um2 | the same | signed off |
| channels | at most 12 um | 11.52 um between tiles and for the west spine | the same | met |
| scan shift | 100 MHz | +4,067.9 ps tile, +4,427.5 ps column setup at SS; both chains shift | +4,013.9 ps tile, +4,477.2 ps column; both chains shift (35,584 and 1,198 flops) | met |
| flat timing over eight contexts | every target, SS and FF | func setup +9.7 ps, hold +18.3 ps SS and +7.2 ps FF | func setup +25.7 ps, hold +17.8 ps SS and +5.9 ps FF; shift +4,304.2 ps | met |
| port budgets, revision 2 | every row within budget | 5 of 117 rows over at SS in each mode (output minima) | 0 of 117 rows over in func and in shift, at SS and FF | met |
| stream throughput | at least 2.97 words per tile per cycle | 3.000 | 3.000 | met |
| bilateral filter throughput | measured | 2.547 words per tile per cycle | 2.547 | recorded |
| gather latency | at most 7 in a tile, 16 across | 4 and 11 cycles | 4 and 11 cycles | met |
| registered pop to issue logic | one cycle | one cycle (credit at t, word at the pins at t+5) | the same, RTL unchanged | met |
| SLVT share | at most 25% | 2.0% tile, 12.3% column, 3.9% overall | 6.5% tile, 10.6% column, 7.2% overall | met |
| layers | tile M1-M6, column M2-M7, M8-M9 power | tile signal wires on M2 to M6, column on M2 to M7 | the same | met |
| clock-tree slew | 65 ps at every corner, 60 ps at TT | 59.9 ps tile, 60.1 ps column at SS; 44.8 ps at TT | 59.4 ps tile, 55.0 ps column at SS; 49.4 ps at TT | met |
| timing views | within 5 ps of each level's own timing | tile 2,064 arcs within 0.37 ps; column 7,868 arcs within 1.37 ps | tile within 0.39 ps; column within 1.32 ps | met |
| static IR drop | 3% per rail; tile 2.0%, column 1.0% | tile 0.31% at 24.4 mW; column 0.88% at 201.3 mW | tile 0.42% at 24.0 mW; column 0.87% at 198.8 mW | met |
| DRC, LVS | no class beyond a stock block's | 0 extra markers on the deck's windows, LVS clean, at both levels | the same | met |
| coverage | 90% of lines and branches | 100% and 100% at both levels | 100% and 100% | met |
| mutants | 26 of 30 and 14 of 20 | 26 of 30 and 19 of 20 at both levels | 26 of 30 and 19 of 20 | met |

## State

RTL freeze is declared at commit 206bc4d (run 014). The RTL is unchanged
since, but for one comment in `rtl/tile.sv` (release 1.2), which leaves the
synthesized netlist byte for byte the same. The bench is unchanged.

Closed in release 1.2:

- Budget revision 2 gives the `arr_`, `gather_`, `fill_` and `ring_out_`
  output minima one value for SS and one for FF, each from its own corner's
  flat figures (run 024). The tile's constraints select them by
  `budget_corner`. Revision 2 is frozen as run 024 wrote it, and the release
  layouts meet every one of its 117 rows in both modes at SS and FF.
- Tile utilization 55.94% against the 56% of the requirements, in the
  outline frozen at 56.0% (runs 023 and 026). The targets check now judges the tile
  against 56.0% with no band. Hold repair pads only the ends that miss, the
  banks are clocked one stage ahead, `scan_en` has a planned tree, taps
  stand in every other row, tree leaves are 36 um wide, setup repair runs
  only where a path fails, and synthesis runs at its highest effort with
  every shared enable gated. The area tables of the release tile are
  `runs/026-tile-area.rpt`.
- The worst flat path, from the network port's read select to
  `net_rsp_data`, was timed by the sign-off and by flat timing side by side
  (run 025). The column's `net_rsp_` pins now face the channel above
  `u_tile4`, where the response slots are placed, and that stretch of the
  channel is held to 30% cell density so that it routes. The path is no
  longer the worst: flat setup is +25.7 ps, on `net_req_ready`, against
  +9.7 ps in release 1.1.
- The scan stage's clock gate checks have failing cases in CI, and a crash
  of that stage on a tie cell that drives only gates is fixed.
- The column puts a buffer on each scan hop between tiles, and its route
  stage calls the detailed router again while violations remain.

Open, listed in `tb/pending`:

- tool: the sign-off's timer takes the reference register of an output's
  budget at its late clock arrival for setup and its early one for hold,
  the reverse of a capture clock, so the sign-off reads every output's slack
  too high by up to that register's early-to-late spread (62.3 ps at SS in
  the column, less 4.4 ps of common path). On `net_rsp_data[104]` of the
  release 1.1 layouts it read +69.4 ps where flat timing reads +9.7 ps
  (run 025). The two figures for that path therefore do not agree within
  5 ps, and the record gives the cause. Flat timing times every column
  output with the reference as a capture clock and stands in for those
  figures.

Weaknesses known and not closed are listed in the run records 023 to 026
and in the integration notes' known limits: the DRC deck reads a sample of
windows at each level, the column's flow repairs its legs against the
tile's views rather than the budgets, the tile's flow repairs SS hold
against the FF minima because it holds both corners in one session, and
the tile keeps 6.1 um2 under 56.0%, less than one change of its inputs
has moved it (up to 11 um2).

## Hand-off views

`make handoff` writes, from the final databases of a `make signoff` run,
the views of both levels under `build/handoff/` with a manifest of every
file and the commit it came from: GDS (the column's with the tiles merged),
LEF abstract, Liberty at SS, TT and FF (each written in a session of its
own, from constraints without the port driver), the routed netlist, SPEF at
each extraction corner and the constraints by mode; for the tile, both
revisions of its budgets. No view is committed. `doc/integration.rst` says
how the chip team uses them.

## Building and testing

The test command is `make ci`, which is what `.ci/run` runs as three lanes
side by side after installing what a new machine lacks. It runs the sign-off
command's lock, design, bench, coverage and mutant checks on both levels, the
tile flow through global placement, the equivalence proof of that netlist,
the early sign-off checks of both levels, the floorplan check, the tool
name search, the budget generator's cases and the scan stage's cases, each
check with its bad cases.

| command | what it does |
|---|---|
| `make ci` | the CI checks above |
| `make final-tile`, `make views-tile` | the tile to GDS, and its LEF and corner views |
| `make final-column` | the column to GDS, with the tile's GDS merged |
| `make signoff` | both levels to GDS, the sign-off command on each, and the project's own checks (outside CI, about 45 minutes) |
| `make model` | the two Murphi models (needs the Debian package rumur) |
| `make checks` | the project's own checks: four-state, scan shift, targets |
| `make flat-timing`, `make clocks-tile`, `make clocks-column` | flat timing with the budget report, and the clock-tree check, on the final layouts |
| `make budget-rev2` | revision 2 of the tile's port budgets from the latest flat run of each mode |
| `make liberty-check-tile`, `make liberty-check-column` | each level's timing views against its own timing, at each corner |
| `make area-tile` | the tile's area tables by unit, class, stage and cause |
| `make tools-names` | the search for design tool names outside `tools/` |
| `make handoff` | the hand-off views of both levels under `build/handoff/`, from the final layouts |

The project needs the sign-off command `signoff` (configured in `signoff/`),
OpenROAD, Yosys, Verilator, KLayout and the ASAP7 platform of
OpenROAD-flow-scripts. The synthesis, layout, simulation and equivalence tools,
their versions and the step each one runs are listed in `tools/README.rst`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | column testbench, reference model, SRAM model, check benches, pending list |
| `model/` | Murphi models of the ordering and credit rules |
| `constraints/` | SDC by level and mode |
| `flow/` | the layout's Tcl stages |
| `tools/` | everything that names a tool |
| `signoff/` | sign-off configurations and locked limits |
| `scripts/` | the project's own checks |
| `runs/` | run table, run records and pictures |
| `doc/` | specification, interface, integration notes, review table |
