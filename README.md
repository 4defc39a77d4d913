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

Release 1.4 brings the tile back within 56% of its frozen core with its 17
scan chains, and is signed off by the sign-off command at both levels. In
run 030, the release run, one `make signoff` from a clean checkout of commit
e5a0eab ran `signoff run signoff/tile.toml --release` and `signoff run
signoff/column.toml --release`, and both gave SIGNOFF PASS with the release
bars. Every one of the project's own checks passed, and the only row of the
pending list `tb/pending` is a fault of the sign-off command (see State).
The figures of release 1.4 come from run 030 (record
`runs/030-release.rst`), those of release 1.3 from run 028
(`runs/028-release.rst`, commit 5c2ef25); releases 1.0 to 1.2 (runs 020,
022 and 026, commits 66a872d, 5871b2c and 7b90be0) stay buildable from their
commits. Slack is at SS, 0.63 V, 100 C with 5% OCV and the required
uncertainty; the SRAM has a typical view only, so every slack through a
bank is an estimate.

| target | required | release 1.3 (run 028, 5c2ef25) | release 1.4 (run 030, e5a0eab) | state in 1.4 |
|---|---|---|---|---|
| tile setup, func | 1.111 ns at SS | +59.6 ps SS, +105.5 ps TT, +127.5 ps FF | +57.4 ps SS, +105.2 ps TT, +125.4 ps FF | signed off |
| tile hold | 8 ps uncertainty, SS and FF | +13.3 ps SS, +4.1 ps FF | +8.4 ps SS, +2.3 ps FF | signed off |
| column setup, func | 1.111 ns at SS | +78.1 ps SS, +202.2 ps TT, +268.3 ps FF | +86.8 ps SS, +208.1 ps TT, +266.8 ps FF | signed off; outputs read too high by the sign-off's timer, see State |
| column hold | 8 ps uncertainty, SS and FF | +19.8 ps SS, +2.4 ps FF | +19.6 ps SS, +6.5 ps FF | signed off |
| tile utilization | 56% of the frozen core (5,326.4 um2) | 56.08% (5,333.8 um2; 13,516 cells, 184 hold buffers), listed | 55.99% (5,325.2 um2; 13,397 cells, 65 hold buffers) | met |
| outline | tile 9,973.2 um2; column 103,426 um2 | tile 96.192 x 103.680 um; column 111.744 x 921.600 um, 102,983 um2 | the same | signed off |
| channels | at most 12 um | 11.52 um between tiles and for the west spine | the same | met |
| scan chains | shift at 100 MHz, every chain traced | 17 chains: 16 on `clk` of 2,220 to 2,228 flops, 1,198 on `ring_clk`; 2,228 cycles a load (22.3 us) | the same; every column `scan_out` pin within 4.6 um of its chain's last register | met |
| scan shift | 100 MHz | +4,082.2 ps tile, +4,490.3 ps column setup at SS | +4,085.2 ps tile, +4,417.5 ps column | met |
| flat timing over eight contexts | every target, SS and FF | func setup +48.6 ps, hold +17.4 ps SS and +3.3 ps FF; shift +4,203.2 ps | func setup +42.9 ps, hold +17.4 ps SS and +4.7 ps FF; shift +4,186.0 ps | met |
| port budgets, revision 2 | every row within budget | 0 of 121 rows over in func and in shift, at SS and FF | 0 of 121 rows over in func and in shift, at SS and FF, smallest margin 6.5 ps | met |
| stream throughput | at least 2.97 words per tile per cycle | 3.000 | 3.000 | met |
| bilateral filter throughput | measured | 2.547 words per tile per cycle | 2.547 | recorded |
| gather latency | at most 7 in a tile, 16 across | 4 and 11 cycles | 4 and 11 cycles | met |
| registered pop to issue logic | one cycle | one cycle (credit at t, word at the pins at t+5) | the same | met |
| SLVT share | at most 25% | 7.0% tile, 11.7% column, 7.9% overall | 7.4% tile, 10.3% column, 7.9% overall | met |
| layers | tile M1-M6, column M2-M7, M8-M9 power | tile signal wires on M2 to M6, column on M2 to M7 | the same, and the floorplan check agrees on both final layouts | met |
| clock-tree slew | 65 ps at every corner, 60 ps at TT | 59.8 ps tile, 58.5 ps column at SS; 48.0 ps at TT | 63.9 ps tile, 59.4 ps column at SS; 46.3 ps at TT | met |
| timing views | within 5 ps of each level's own timing | tile 2,184 arcs within 0.50 ps; column 7,988 arcs within 1.31 ps | tile within 0.50 ps; column within 1.28 ps | met |
| static IR drop | 3% per rail; tile 2.0%, column 1.0% | tile 0.43% at 24.0 mW; column 0.87% at 198.9 mW | tile 0.43% at 24.0 mW; column 0.87% at 198.7 mW | met |
| DRC, LVS | no class beyond a stock block's | 0 extra markers on the deck's windows, LVS clean, at both levels | the same | met |
| coverage | 90% of lines and branches | 100% and 100% at both levels | 100% and 100% | met |
| mutants | 26 of 30 and 14 of 20 | 26 of 30 and 19 of 20; the survivor at bit 20 of `ISSUED` is killed by the long stream run | the same | met |

## State

RTL freeze was declared at commit 206bc4d (run 014). Release 1.3 changed
the RTL once, for test time (`SCAN_CHAINS` = 17, commit f486c43, run 027);
release 1.4 changes only a comment in the package. The equivalence proofs
of both levels pass. The bench is the one of release 1.3, and
`signoff lock` finds it unchanged.

Closed in release 1.4:

- The tile is at 55.99% of its frozen core (run 029). The registers that
  capture `fill_req`, `gather_rsp` and `arr_st` sit behind clock gates and
  are clocked up to 15 ps after the reference register of their input
  budgets, so their bits missed hold by an amount that moved with each
  tree. Where a port misses hold once the tree stands, its port buffer now
  becomes a hold cell, which costs no new cell: 287 of the 515 port
  buffers, and the tile's hold buffers fell from 184 to 65. Eleven fixes
  were judged at the tree's stage and are recorded in run 029, among them
  the gates on buffers of their own from an earlier level, which also met
  56% but cost setup at the gates' enables.
- The route stage sizes up drivers whose loads come within 5% of the slew
  limit on the global route's wires, after one net reached 333 ps at SS on
  the routed wires.
- The column clocks each tile against its own registers by the latency of
  the tile's reference register, which the tile's abstract stage now
  writes. The column's registers had drifted to 28.9 ps after the tiles'
  references, against 16.6 ps when revision 2 was derived, and 12 rows were
  over. All 121 rows are within revision 2 again.
- The floorplan check read the column's single V1 landings on cell pins as
  M1 routes. It now reads routed wiring by the DEF syntax, has routed
  failing cases in CI, and runs on both final layouts in `make signoff`.
- The scan check holds each column `scan_out` pin to its chain's last
  register, with six failing cases in CI. It failed the first column of run
  029, and the second stitch now moves each pin beside its chain's end.
- The package comment and the specification give 2,228 shift cycles a
  load, as the scan check counts.

Open, listed in `tb/pending`:

- tool: the sign-off's timer takes the reference register of an output's
  budget at its late clock arrival for setup and its early one for hold,
  the reverse of a capture clock, so the sign-off reads every output's slack
  too high by up to that register's early-to-late spread. Tried again with
  sign-off 1.6d on the column of run 029: it reads `net_req_ready` at
  +79.9 ps where flat timing reads +42.9 ps. Flat timing times every column
  output with the reference as a capture clock and stands in for those
  figures.

Weaknesses known and not closed are listed in the run records 023 to 030
and in the integration notes' known limits: the DRC deck reads a sample of
windows at each level, the column's flow repairs its legs against the
tile's views rather than the budgets and keeps its tiles' clocks only to
within about 10 ps of the offset that revision 2 assumes, the tile is
1.2 um2 under its limit, and its hold at FF is +2.3 ps.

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
| `make signoff` | both levels to GDS, the sign-off command on each, and the project's own checks (outside CI, about 50 minutes) |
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
