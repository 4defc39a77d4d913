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

Release 1.1 is signed off by the sign-off command at both levels. In run
022, the release run, one `make signoff` from a clean checkout of commit
5871b2c ran `signoff run signoff/tile.toml --release` and `signoff run
signoff/column.toml --release`, and both gave SIGNOFF PASS with the release
bars. The bench in `tb/` is the released one, unchanged, and `signoff lock`
passes. The project's own checks all passed but one, which is listed in the
pending list `tb/pending`: flat timing meets every slack, but five output
minima of budget revision 2 are exceeded at SS. The figures of release 1.1
come from run 022 (record `runs/022-release.rst`), those of release 1.0
from run 020 (`runs/020-release.rst`, commit 66a872d), which stays
buildable from its commit. Slack is at SS, 0.63 V, 100 C with 5% OCV and
the required uncertainty; the SRAM has a typical view only, so every slack
through a bank is an estimate.

| target | required | release 1.0 (run 020, 66a872d) | release 1.1 (run 022, 5871b2c) | state in 1.1 |
|---|---|---|---|---|
| tile setup, func | 1.111 ns at SS | +50.0 ps SS, +91.8 ps TT, +113.7 ps FF | +53.6 ps SS, +97.4 ps TT, +119.0 ps FF | signed off |
| tile hold | 8 ps uncertainty, SS and FF | +13.6 ps SS, +4.9 ps FF | +8.9 ps SS, +6.3 ps FF | signed off |
| column setup, func | 1.111 ns at SS | +80.1 ps SS, +181.5 ps TT, +236.2 ps FF | +69.4 ps SS, +199.5 ps TT, +265.7 ps FF | signed off |
| column hold | 8 ps uncertainty, SS and FF | +18.3 ps SS, +5.3 ps FF | +21.3 ps SS, +7.4 ps FF | signed off |
| tile utilization | 56% +/- 1 | 58.5% (15,242 cells) | 56.8% (14,204 cells, 432 taps, 288 hold buffers) | met |
| outline | tile 9,973.2 um2; column 103,426 um2 | tile 96.192 x 103.680 um; column 111.744 x 921.600 um, 102,983 um2 | the same | signed off |
| channels | at most 12 um | 11.52 um between tiles and for the west spine | the same | met |
| scan shift | 100 MHz | +4,057.4 ps tile, +4,441.5 ps column setup at SS; both chains shift (35,584 and 1,198 flops) | +4,067.9 ps tile, +4,427.5 ps column; both chains shift (35,584 and 1,198 flops) | met |
| flat timing over eight contexts | every target, SS and FF | func setup +29.2 ps, hold +5.6 ps FF; shift +4,163.4 ps and +5.6 ps; hold at SS not timed | func setup +9.7 ps, hold +18.3 ps SS and +7.2 ps FF; shift +4,188.9 ps, +18.3 ps and +7.2 ps | met |
| port budgets, revision 2 | every row within budget | 0 of 78 rows over in func and in shift (SS hold not judged) | 0 of 78 setup and FF hold rows over; 5 of 39 SS hold rows over in each mode (output minima, up to 23.2 ps) | over at SS, listed |
| stream throughput | at least 2.97 words per tile per cycle | 3.000 | 3.000 | met |
| bilateral filter throughput | measured | 2.547 words per tile per cycle | 2.547 | recorded |
| gather latency | at most 7 in a tile, 16 across | 4 and 11 cycles | 4 and 11 cycles | met |
| registered pop to issue logic | one cycle | one cycle (credit at t, word at the pins at t+5) | the same, RTL unchanged | met |
| SLVT share | at most 25% | 0.6% tile, 14.0% of the column's own cells, 2.9% overall | 2.0% tile, 12.3% column, 3.9% overall | met |
| layers | tile M1-M6, column M2-M7, M8-M9 power | tile signal wires on M2 to M6, column on M2 to M7 | the same | met |
| clock-tree slew | 65 ps at every corner, 60 ps at TT | 59.1 ps tile, 62.9 ps column at SS; 43.6 ps at TT | 59.9 ps tile, 60.1 ps column at SS; 44.8 ps at TT | met |
| timing views | within 5 ps of each level's own timing | tile 2,064 arcs a corner within 0.64 ps; column not checked | tile 2,064 arcs within 0.37 ps; column 7,868 arcs within 1.37 ps | met |
| static IR drop | 3% per rail; tile 2.0%, column 1.0% | tile 0.22% at 25.5 mW; column 0.92% at 210.3 mW | tile 0.31% at 24.4 mW; column 0.88% at 201.3 mW | met |
| DRC, LVS | no class beyond a stock block's | 0 extra markers on the deck's windows, LVS clean, at both levels | the same | met |
| coverage | 90% of lines and branches | 100% and 100% at both levels | 100% and 100% | met |
| mutants | 26 of 30 and 14 of 20 | 26 of 30 and 19 of 20 at both levels | 26 of 30 and 19 of 20 | met |

## State

RTL freeze is declared at commit 206bc4d (run 014). The RTL and the bench
are unchanged since.

Closed:

- The specification (`doc/specification.rst`), the interface
  (`doc/interface.rst`), the review table (`doc/design_review.rst`, with
  findings 17 to 23 from the review of run 021's changes), both ordering
  models and the integration notes (`doc/integration.rst`).
- The full RTL and the self-checking column testbench with its reference
  model (`doc/verification.rst`), with coverage and mutants of both levels
  in CI.
- The west spine at 11.52 um, inside the frozen outline (run 016).
- Tile utilization at 56.8% in the frozen outline (run 021), from the area
  tables of `make area-tile`: synthesis gates registers that share an
  enable, each tap row piece has its own taps and no end caps, repair waits
  for the final placement, and hold repair takes the library's hold
  buffers.
- Flat timing at SS as well as FF in both modes, and the column's timing
  views checked against the column's own timing (`make
  liberty-check-column`).
- Budget revision 2 of every tile port in both modes, beside revision 1,
  with committed cases for its generator's rules (`make
  budget-rev2-cases`).
- Every name, command, option and message of the design tools stands in
  `tools/`, and `make tools-names`, which CI runs, finds none elsewhere.

Open, listed in `tb/pending`:

- Five output minima of budget revision 2 (`fill_rsp_data` by 23.2 ps,
  `arr_ld1_data` 7.9, `arr_ld0_data` 5.7, `ring_out_addr` 1.7 and
  `gather_req_addr` 1.6) are exceeded at SS, where revision 2 was never
  derived. No path fails: flat hold slack at those ports is +36.5 ps or
  more. The budgets are the contract with the column and stay fixed until a
  new revision.

Weaknesses known and not closed are listed in the run records 021 and 022
and in the integration notes' known limits: the DRC deck reads a sample of
windows at each level, the column's flow repairs its legs against the
tile's views rather than the budgets, and flat setup slack in func is down
to +9.7 ps, on a path of the column's own.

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
name search and the budget generator's cases, each check with its bad
cases.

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
