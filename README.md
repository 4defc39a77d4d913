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

Release 1.3 splits the `clk` scan chain into 16 chains for test time and is
signed off by the sign-off command at both levels. In run 028, the release
run, one `make signoff` from a clean checkout of commit 5c2ef25 ran
`signoff run signoff/tile.toml --release` and `signoff run
signoff/column.toml --release`, and both gave SIGNOFF PASS with the release
bars. Every one of the project's own checks passed but the tile's
utilization, which is 56.08% against 56.0% and listed in the pending list
`tb/pending` (see State). The figures of release 1.3 come from run 028
(record `runs/028-release.rst`), those of release 1.2 from run 026
(`runs/026-release.rst`, commit 7b90be0); releases 1.0 and 1.1 (runs 020
and 022, commits 66a872d and 5871b2c) stay buildable from their commits.
Slack is at SS, 0.63 V, 100 C with 5% OCV and the required uncertainty; the
SRAM has a typical view only, so every slack through a bank is an estimate.

| target | required | release 1.2 (run 026, 7b90be0) | release 1.3 (run 028, 5c2ef25) | state in 1.3 |
|---|---|---|---|---|
| tile setup, func | 1.111 ns at SS | +63.6 ps SS, +99.9 ps TT, +121.5 ps FF | +59.6 ps SS, +105.5 ps TT, +127.5 ps FF | signed off |
| tile hold | 8 ps uncertainty, SS and FF | +6.4 ps SS, +5.6 ps FF | +13.3 ps SS, +4.1 ps FF | signed off |
| column setup, func | 1.111 ns at SS | +85.2 ps SS, +212.7 ps TT, +278.4 ps FF | +78.1 ps SS, +202.2 ps TT, +268.3 ps FF | signed off; outputs read too high by the sign-off's timer, see State |
| column hold | 8 ps uncertainty, SS and FF | +21.3 ps SS, +6.4 ps FF | +19.8 ps SS, +2.4 ps FF | signed off |
| tile utilization | 56% of the frozen core (5,326.4 um2) | 55.94% (5,320.3 um2; 13,320 cells, 43 hold buffers) | 56.08% (5,333.8 um2; 13,516 cells, 184 hold buffers) | not met, listed in `tb/pending` |
| outline | tile 9,973.2 um2; column 103,426 um2 | tile 96.192 x 103.680 um; column 111.744 x 921.600 um, 102,983 um2 | the same | signed off |
| channels | at most 12 um | 11.52 um between tiles and for the west spine | the same | met |
| scan chains | shift at 100 MHz, every chain traced | 2 chains: 35,584 flops on `clk`, 1,198 on `ring_clk`; 35,584 cycles a load | 17 chains: 16 on `clk` of 2,220 to 2,228 flops, 1,198 on `ring_clk`; 2,228 cycles a load (22.3 us) | met |
| scan shift | 100 MHz | +4,013.9 ps tile, +4,477.2 ps column setup at SS | +4,082.2 ps tile, +4,490.3 ps column | met |
| flat timing over eight contexts | every target, SS and FF | func setup +25.7 ps, hold +17.8 ps SS and +5.9 ps FF; shift +4,304.2 ps | func setup +48.6 ps, hold +17.4 ps SS and +3.3 ps FF; shift +4,203.2 ps | met |
| port budgets, revision 2 | every row within budget | 0 of 117 rows over in func and in shift, at SS and FF | 0 of 121 rows over in func and in shift, at SS and FF, with rows for the new scan ports | met |
| stream throughput | at least 2.97 words per tile per cycle | 3.000 | 3.000 | met |
| bilateral filter throughput | measured | 2.547 words per tile per cycle | 2.547 | recorded |
| gather latency | at most 7 in a tile, 16 across | 4 and 11 cycles | 4 and 11 cycles | met |
| registered pop to issue logic | one cycle | one cycle (credit at t, word at the pins at t+5) | the same | met |
| SLVT share | at most 25% | 6.5% tile, 10.6% column, 7.2% overall | 7.0% tile, 11.7% column, 7.9% overall | met |
| layers | tile M1-M6, column M2-M7, M8-M9 power | tile signal wires on M2 to M6, column on M2 to M7 | the same | met |
| clock-tree slew | 65 ps at every corner, 60 ps at TT | 59.4 ps tile, 55.0 ps column at SS; 49.4 ps at TT | 59.8 ps tile, 58.5 ps column at SS; 48.0 ps at TT | met |
| timing views | within 5 ps of each level's own timing | tile within 0.39 ps; column within 1.32 ps | tile 2,184 arcs within 0.50 ps; column 7,988 arcs within 1.31 ps | met |
| static IR drop | 3% per rail; tile 2.0%, column 1.0% | tile 0.42% at 24.0 mW; column 0.87% at 198.8 mW | tile 0.43% at 24.0 mW; column 0.87% at 198.9 mW | met |
| DRC, LVS | no class beyond a stock block's | 0 extra markers on the deck's windows, LVS clean, at both levels | the same | met |
| coverage | 90% of lines and branches | 100% and 100% at both levels | 100% and 100% | met |
| mutants | 26 of 30 and 14 of 20 | 26 of 30 and 19 of 20 at both levels | 26 of 30 and 19 of 20; the survivor at bit 20 of `ISSUED` is killed by the long stream run | met |

## State

RTL freeze was declared at commit 206bc4d (run 014). Release 1.3 changes
the RTL once, for test time: `SCAN_CHAINS` goes from 2 to 17 and the tile's
scan ports widen with it (commit f486c43, run 027). The equivalence proofs
of both levels pass. The bench gains the long stream run and is otherwise
unchanged.

Closed in release 1.3:

- Scan chains 0 to 15 on `clk` and 16 on `ring_clk` (run 027), reviewed from
  the requirements and the changed plan before the RTL changed (findings 28
  to 32 of the review table). A tile's 16 `clk` segments are within one flop
  of each other, and the column's pieces even out the tiles' longer
  segments, so the 16 chains differ by 8 flops. The column's `scan_out`
  pins sit on the west edge beside their chains' last registers. The scan
  checks trace 17 chains, each on its planned clock, balanced and under
  2,240 flops, and shift all of them at 100 MHz; they have failing cases for
  chains joined across clocks, swapped `scan_out` pins and unbalanced
  chains.
- Both budget revisions give the scan ports bit by bit. Revision 2 keeps
  every frozen row and gained rows for the new ports by its own rule, and
  the budget report names them. Flat timing fails on a port that no
  revision covers. The column puts a hold cell in front of every `ring_in`
  and `scan_in` pin of every tile, since the hops between tiles rested on
  the skew between two tiles alone.
- The long stream run issues 2^20 + 256 words in one stream and kills the
  mutant with bit 20 of `ISSUED` stuck at 0 (`make long-stream-mutant`, in
  CI).
- The tap-reach check has a failing case in CI.

Open, listed in `tb/pending`:

- The tile's utilization is 56.08% (5,333.8 um2), 7.4 um2 over 56.0% of its
  frozen core. The new ports took 3.1 um2 of the 6.1 um2 that release 1.2
  left; hold repair at the gated registers that capture `fill_req`,
  `gather_rsp` and `arr_st` took the rest, 112 hold buffers, a count that
  moves with each tree. Three fixes of those gates' clock broke the clock
  slew limit and are recorded in run 027.
- tool: the sign-off's timer takes the reference register of an output's
  budget at its late clock arrival for setup and its early one for hold,
  the reverse of a capture clock, so the sign-off reads every output's slack
  too high by up to that register's early-to-late spread. Tried again with
  sign-off 1.6d on the layouts of run 027: it reads `net_rsp_data[107]` at
  +98.8 ps where flat timing reads +48.6 ps. Flat timing times every column
  output with the reference as a capture clock and stands in for those
  figures.

Weaknesses known and not closed are listed in the run records 023 to 028
and in the integration notes' known limits: the DRC deck reads a sample of
windows at each level, the column's flow repairs its legs against the
tile's views rather than the budgets, the tile's flow repairs SS hold
against the FF minima because it holds both corners in one session, and
the column's hold at FF is +2.4 ps.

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
name search, the budget generator's cases, the scan stage's cases, the
tap-reach cases and the long stream run with its mutant, each check with its
bad cases.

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
