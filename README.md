# Wastwater-MC

Wastwater-MC is the stream memory column of a reconfigurable accelerator: eight
identical hardened tiles, each with four 256x64 SRAM banks, three stream
engines and their FIFOs, and a flat top level with a 9-by-8 gather crossbar, a
128-bit network fill and drain port and the configuration ring master. It is
built in ASAP7 at 900 MHz, as the hardened `tile` placed eight times and the
top level `column`.

![Routed tile, 96.2 x 103.7 um](runs/tile_route.png)

The routed tile: banks in the corners with their pins facing the centre,
array ports on the east edge, crossbar lanes on the west, and the band along
the west edge where the tile leaves M6 to the column. The routed column
(111.7 x 921.6 um, eight tiles from south to north with the 11.52 um spine
on the west) is in `runs/column_route.png`.

## Targets and results

Both levels are signed off inside the outline frozen at RTL freeze:
`signoff run signoff/tile.toml` and `signoff run signoff/column.toml` each
gave SIGNOFF PASS in run 018, at commit 4ca52de for the figures below. The
design as a whole is not yet signed off, because `make signoff` also runs
the project's own checks, and two of them have listed misses: tile
utilization and the budget report of flat timing. Slack is at SS, 0.63 V,
100 C with 5% OCV and the required uncertainty; the SRAM has a typical view
only, so every slack through a bank is an estimate.

| target | required | measured | run | state |
|---|---|---|---|---|
| tile setup, func | 1.111 ns at SS | +194.4 ps SS, +237.3 ps TT, +256.2 ps FF | 018 | signed off |
| tile hold | 8 ps uncertainty, SS and FF | +19.3 ps SS, +4.8 ps FF | 018 | signed off |
| column setup, func | 1.111 ns at SS | +88.4 ps SS, +210.7 ps TT, +260.6 ps FF | 018 | signed off |
| column hold | 8 ps uncertainty, SS and FF | +19.9 ps SS, +0.9 ps FF | 018 | signed off |
| outline | tile 9,973.2 um2; column 103,426 um2 | tile 96.192 x 103.680 um; column 111.744 x 921.600 um, 102,983 um2 | 016, 018 | signed off |
| channels | at most 12 um | 11.52 um between tiles and for the west spine | 016, 018 | met |
| scan shift | 100 MHz | +4,200.8 ps tile, +4,425.8 ps column setup at SS; both chains shift in simulation | 018 | met |
| flat timing over eight contexts | every target | func setup +37.6 ps SS, hold +4.4 ps FF; shift +4,126.0 ps and +4.4 ps | 018 | met |
| port budgets, revision 2 | every row within budget | 0 of 78 rows over on the layouts it was derived from (017); 14 func and 16 shift rows over on the final layouts, all with positive slack | 017, 018 | open, listed |
| stream throughput | at least 2.97 words per tile per cycle | 3.000 | bench `stream`, 018 | met |
| bilateral filter throughput | measured | 2.547 words per tile per cycle | bench `workload`, 018 | recorded |
| gather latency | at most 7 in a tile, 16 across | 4 and 11 cycles | bench `latency`, 018 | met |
| registered pop to issue logic | one cycle | one cycle (credit at t, word at the pins at t+5) | bench `latency`, `stream` | met |
| tile utilization | 56% | 58.4% (hold buffers down from 2,365 to 147) | 015, 018 | over, listed |
| SLVT share | at most 25% | 0.7% tile, 13.6% of the column's own cells, 3.0% overall | `make targets-*`, 018 | met |
| layers | tile M1-M6, column M2-M7, M8-M9 power | as required | 018 | met |
| clock-tree slew | 65 ps at every corner, 60 ps at TT | 56.8 ps tile, 57.7 ps column at SS; 39.9 ps at TT | `make clocks-*`, 018 | met |
| tile timing views | within 5 ps of the tile's own timing | 2,064 arcs a corner within 0.37 ps | `make liberty-check-tile`, 018 | met |
| static IR drop | 3% per rail; tile 2.0%, column 1.0% | tile 0.38% at 25.5 mW; column 0.92% at 210.8 mW | 018 | met |
| DRC, LVS | no class beyond a stock block's | 0 extra markers, LVS clean, at both levels | 018 | met |
| coverage | 90% of lines and branches | 100% and 100% at both levels | 018, CI | met |
| mutants | 26 of 30 and 14 of 20 | 26 of 30 and 19 of 20 at both levels | 018, CI | met |

## State

RTL freeze is declared at commit 206bc4d (run 014). No later run called for
an RTL change.

Closed:

- The specification (`doc/specification.rst`), the interface
  (`doc/interface.rst`), the review table (`doc/design_review.rst`), both
  ordering models and the integration notes (`doc/integration.rst`).
- The full RTL and the self-checking column testbench with its reference
  model (`doc/verification.rst`), with coverage and mutants of both levels
  in CI.
- The west spine at 11.52 um, inside the frozen outline (run 016): the tile
  leaves M6 to the column over a 36 um band along its west edge, so the
  lanes reach M7 over the tiles beside the spine.
- Tile hold repair at its cause (run 015): chains restitched along the clock
  leaves, and input minimum delays from flat timing.
- Budget revision 2 of every tile port in both modes, from the worst flat
  context, beside revision 1 (run 017), and a 65 ps clock-path slew limit at
  both levels, checked at every tree pin.
- Hand-off views (`make handoff`) and a check of the tile's timing views
  against its own timing (`make liberty-check-tile`).

Open, each listed in `signoff/pending`:

- Tile utilization is 58.4% against 56% plus one point, after three
  attempts (run 015). The outline was sized at 56.0% from the synthesized
  cells, and the port buffers, clock trees and high-fanout buffers add
  2.0 points and the taps 0.4.
- Revision 2 of the port budgets was derived on the column of run 016. The
  final column's hold repair and restitched chains moved some legs, so 14
  func rows are now over budget, by up to 143.5 ps on `ring_out_data` and
  34.2 ps on `fill_req_data`, all with positive flat slack. A second
  derivation needs another build of both levels.
- Release 1.0 is not declared. `signoff run --release` passed at both
  levels on the clean build of 4ca52de (run 018), but the budget rows of
  revision 2 are still open.

`make signoff` from a clean checkout of commit 4ca52de rebuilt both levels
byte for byte in 56 minutes, gave SIGNOFF PASS at both levels, and passed
the project's own checks apart from the two listed items above (run 018).

## Building and testing

The test command is `make ci`, which is what `.ci/run` runs as three lanes
side by side after installing what a new machine lacks. It runs the sign-off
command's lock, design, bench, coverage and mutant checks on both levels, the
tile flow through global placement, the equivalence proof of that netlist,
the early sign-off checks of both levels, and the floorplan check with its
bad cases.

| command | what it does |
|---|---|
| `make ci` | the CI checks above |
| `make final-tile`, `make views-tile` | the tile to GDS, and its LEF and corner views |
| `make final-column` | the column to GDS, with the tile's GDS merged |
| `make signoff` | both levels to GDS, the sign-off command on each, and the project's own checks (outside CI, about two hours) |
| `make model` | the two Murphi models (needs the Debian package rumur) |
| `make checks` | the project's own checks: four-state, scan shift, targets |
| `make flat-timing`, `make clocks-tile`, `make clocks-column` | flat timing with the budget report, and the clock-tree check, on the final layouts |
| `make budget-rev2` | revision 2 of the tile's port budgets from the latest flat run of each mode |
| `make liberty-check-tile` | the tile's timing views against its own timing, at each corner |
| `make handoff` | the hand-off views of both levels under `build/handoff/`, from the final layouts |

The project needs the sign-off command `signoff` (configured in `signoff/`),
OpenROAD, Yosys, Verilator, KLayout and the ASAP7 platform of
OpenROAD-flow-scripts. The synthesis, layout, simulation and equivalence tools,
their versions and the step each one runs are listed in `tools/README.rst`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | column testbench, reference model, SRAM model, check benches |
| `model/` | Murphi models of the ordering and credit rules |
| `constraints/` | SDC by level and mode |
| `flow/` | the layout's Tcl stages |
| `tools/` | everything that names a tool |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `scripts/` | the project's own checks |
| `runs/` | run table, run records and pictures |
| `doc/` | specification, interface, integration notes, review table |
