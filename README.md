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

Release 1.5 cuts the tile's power outside its four banks by 24.8% on the
sign-off's workload, with every target of release 1.4 still met, and is
signed off by the sign-off command at both levels. In run 032, the release
run, one `make signoff` from a clean checkout of commit fb42a64 ran `signoff
run signoff/tile.toml --release` and `signoff run signoff/column.toml
--release`, and both gave SIGNOFF PASS with the release bars. Every one of
the project's own checks passed. The figures of release 1.5 come from run
032 (record `runs/032-release.rst`), those of release 1.4 from run 030
(`runs/030-release.rst`, commit e5a0eab); releases 1.0 to 1.3 (runs 020,
022, 026 and 028, commits 66a872d, 5871b2c, 7b90be0 and 5c2ef25) stay
buildable from their commits. Slack is at SS, 0.63 V, 100 C with 5% OCV and
the required uncertainty, and power at TT on the sign-off's workload; the
SRAM has a typical view only, so every slack through a bank is an estimate,
and each bank counts at 3 mW at full activity on top of its Liberty power.

| target | required | release 1.4 (run 030, e5a0eab) | release 1.5 (run 032, fb42a64) | state in 1.5 |
|---|---|---|---|---|
| tile power outside the banks | at least 10% under release 1.4 | 1.815 mW | 1.365 mW (-24.8%) | met |
| tile power | recorded | 24.03 mW, 22.22 mW of it the banks | 23.58 mW, 22.22 mW of it the banks | recorded |
| column power | recorded | 198.74 mW, 6.49 mW of it outside the tiles | 195.45 mW, 6.80 mW of it outside the tiles | recorded |
| tile setup, func | 1.111 ns at SS | +57.4 ps SS, +105.2 ps TT, +125.4 ps FF | +40.3 ps SS, +101.6 ps TT, +122.3 ps FF | signed off; outputs read too high by the sign-off's timer, see State |
| tile hold | 8 ps uncertainty, SS and FF | +8.4 ps SS, +2.3 ps FF | +6.1 ps SS, +2.1 ps FF | signed off |
| column setup, func | 1.111 ns at SS | +86.8 ps SS, +208.1 ps TT, +266.8 ps FF | +62.0 ps SS, +184.7 ps TT, +238.0 ps FF | signed off |
| column hold | 8 ps uncertainty, SS and FF | +19.6 ps SS, +6.5 ps FF | +19.9 ps SS, +6.8 ps FF | signed off |
| tile utilization | 56% of the frozen core (5,326.4 um2) | 55.99% (5,325.2 um2; 13,397 cells, 65 hold buffers) | 55.80% (5,307.8 um2; 13,253 cells, 109 hold buffers) | met |
| outline | tile 9,973.2 um2; column 103,426 um2 | tile 96.192 x 103.680 um; column 111.744 x 921.600 um, 102,983 um2 | the same | signed off |
| channels | at most 12 um | 11.52 um between tiles and for the west spine | the same | met |
| scan chains | shift at 100 MHz, every chain traced | 17 chains; 2,228 cycles a load (22.3 us); every column `scan_out` pin within 4.6 um of its chain's last register | 17 chains; 2,221 cycles a load (22.2 us), 10 registers fewer in each tile; every column `scan_out` pin within 5.9 um of its chain's last register and in the chains' order | met |
| scan shift | 100 MHz | +4,085.2 ps tile, +4,417.5 ps column setup at SS | +4,292.3 ps tile, +4,511.0 ps column | met |
| flat timing over eight contexts | every target, SS and FF | func setup +42.9 ps, hold +17.4 ps SS and +4.7 ps FF; shift +4,186.0 ps | func setup +49.8 ps, hold +20.0 ps SS and +5.0 ps FF; shift +4,206.9 ps | met |
| port budgets, revision 2 | every row within budget | 0 of 121 rows over in func and in shift, at SS and FF, smallest margin 6.5 ps | 0 of 121 rows over in func and in shift, at SS and FF, smallest margin 6.7 ps | met |
| stream throughput | at least 2.97 words per tile per cycle | 3.000 | 3.000 | met |
| bilateral filter throughput | measured | 2.547 words per tile per cycle | 2.547 | recorded |
| gather latency | at most 7 in a tile, 16 across | 4 and 11 cycles | 4 and 11 cycles | met |
| registered pop to issue logic | one cycle | one cycle (credit at t, word at the pins at t+5) | the same | met |
| SLVT share | at most 25% | 7.4% tile, 10.3% column, 7.9% overall | 8.0% tile, 10.1% column, 8.4% overall | met |
| layers | tile M1-M6, column M2-M7, M8-M9 power | tile signal wires on M2 to M6, column on M2 to M7, and the floorplan check agrees on both final layouts | the same | met |
| clock-tree slew | 65 ps at every corner, 60 ps at TT | 63.9 ps tile, 59.4 ps column at SS; 46.3 ps at TT | 59.6 ps tile, 59.0 ps column at SS; 42.5 ps at TT | met |
| timing views | within 5 ps of each level's own timing | tile within 0.50 ps; column within 1.28 ps | tile within 0.67 ps; column within 1.37 ps | met |
| static IR drop | 3% per rail; tile 2.0%, column 1.0% | tile 0.43% at 24.0 mW; column 0.87% at 198.7 mW | tile 0.40% at 23.6 mW; column 0.85% at 195.5 mW | met |
| DRC, LVS | no class beyond a stock block's | 0 extra markers on the deck's windows, LVS clean, at both levels | the same | met |
| coverage | 90% of lines and branches | 100% and 100% at both levels | 100% and 100% | met |
| mutants | 26 of 30 and 14 of 20 | 26 of 30 and 19 of 20 | tile 26 of 30 and 20 of 20, column 26 of 30 and 19 of 20; every survivor listed in `tb/pending` | met |

## State

RTL freeze was declared at commit 206bc4d (run 014). Release 1.3 changed
the RTL for test time (`SCAN_CHAINS` = 17, commit f486c43, run 027), and
release 1.5 changes it for power (commit f8a46a6, run 031): the gather
port's request address and order queue, and each address generator's
addresses and issue count, are clocked through gates that open only when
they load. The equivalence proofs of both levels pass, and the address
generator is proved equal to release 1.4's from reset. The bench is the one
of release 1.3, and `signoff lock` finds it unchanged.

Closed in release 1.5:

- The tile's power outside its banks is 1.365 mW, 24.8% under release
  1.4's 1.815 mW (run 031). The power report (`make power-tile`,
  `runs/030-tile-power.rpt`) found 733 registers clocked in every cycle that
  change in at most 10% of them, 0.722 mW, led by the gather port's order
  queue (120 bits, 0.137 mW, never loaded on the workload). Two attempts
  were judged at the tree: gates on the registers' own enables met the
  power target but took the tile 1.8 um2 over 56%, and the same gates with
  an order queue that shifts on each request, which needs no write enable
  for each entry, ended at 55.80%.
- Power is reported by class and unit at both levels (`make power-tile`,
  `make power-column`, reports in `runs/`), with leakage at SS, TT and FF,
  and in idle and scan shift windows (`make power-windows`). Neither level's
  shift power exceeds its functional power.
- The scan pin check also holds the column's `scan_out` pins in the order of
  their chains' ends. Two pins whose chains end within 25 um of each other
  could trade places unseen; a trade of their nets was already caught. The
  second stitch now deals the pins out in that order.

Open, listed in `tb/pending`:

- tool: the sign-off's timer takes the reference register of an output's
  budget at its late clock arrival for setup and its early one for hold,
  the reverse of a capture clock, so the sign-off reads every output's slack
  too high by up to that register's early-to-late spread. Flat timing times
  every column output with the reference as a capture clock and stands in
  for those figures.
- The mutants that survive the locked bench, each with its site and reason.
  Both levels still reach the required shares.

Weaknesses known and not closed are listed in the run records 023 to 032
and in the integration notes' known limits: the DRC deck reads a sample of
windows at each level, the column's flow repairs its legs against the
tile's views rather than the budgets and keeps its tiles' clocks only to
within about 10 ps of the offset that revision 2 assumes, and the tile's
hold at FF is +2.1 ps. The column's own clock tree grew from 342 to 399
buffers on the new tile (2.25 to 2.50 mW), which was not traced. The gather
port's proof against release 1.4's RTL was undecided, because its shifting
queue holds its entries in other registers; it rests on the tile's own
proof, the bench and the mutants.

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
| `make power-tile`, `make power-column` | each level's power by class and unit, with leakage at SS, TT and FF, from the sign-off's power figures |
| `make power-windows` | idle and scan shift power of both levels at TT |
| `make power-tree-tile` | the tile's power outside its banks estimated at the tree stage |
| `make equiv-generator-previous` | the address generator proved equal to release 1.4's from reset |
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
