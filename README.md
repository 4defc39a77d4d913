# Wastwater-MC

Wastwater-MC is the stream memory column of a reconfigurable accelerator: eight
identical hardened tiles, each with four 256x64 SRAM banks, three stream
engines and their FIFOs, and a flat top level with a 9-by-8 gather crossbar, a
128-bit network fill and drain port and the configuration ring master. It is
built in ASAP7 at 900 MHz, as the hardened `tile` placed eight times and the
top level `column`.

![Routed tile, 96.2 x 103.7 um](runs/tile_route.png)

The routed tile: banks in the corners with their pins facing the centre,
array ports on the east edge, crossbar lanes on the west. The routed column
(123.3 x 921.6 um, eight tiles from south to north with the spine on the
west) is in `runs/column_route.png`.

## Targets and results

Both levels are signed off. `signoff run signoff/tile.toml` gave SIGNOFF
PASS at commit 3725f76 (run 011) and again on the byte-identical rebuild at
commit 1bf3ada (run 013), and `signoff run signoff/column.toml` gave SIGNOFF
PASS at commit e229944 (run 013). The figures below come from those runs and
from the project's own checks on the same layouts (run 013). Slack is at SS,
0.63 V, 100 C with 5% OCV and the required uncertainty; the SRAM has a
typical view only, so every slack through a bank is an estimate.

| target | required | measured | run | state |
|---|---|---|---|---|
| tile setup, func | 1.111 ns at SS | +222.1 ps SS, +296.2 ps TT, +317.0 ps FF | 011, 013 | signed off |
| tile hold | 8 ps uncertainty, SS and FF | +17.8 ps SS, +5.4 ps FF | 011, 013 | signed off |
| column setup, func | 1.111 ns at SS | +155.9 ps SS, +259.5 ps TT, +316.3 ps FF | 013 | signed off |
| column hold | 8 ps uncertainty, SS and FF | +23.9 ps SS, +7.0 ps FF | 013 | signed off |
| scan shift | 100 MHz | +4,503 ps tile, +4,508 ps column setup at SS; every chain shifts in simulation | 011, 013 | met |
| flat timing over eight contexts | every target | setup +122.0 ps SS, hold +5.8 ps FF in func; +4,028.5 ps and +5.8 ps in shift; 18 of 78 tile port rows over their revision 1 budget | 013 | met; budget revision 2 open |
| stream throughput | at least 2.97 words per tile per cycle | 3.000 | bench `stream`, 013 | met |
| bilateral filter throughput | measured | 2.547 words per tile per cycle | bench `workload`, 013 | recorded |
| gather latency | at most 7 in a tile, 16 across | 4 and 11 cycles | bench `latency`, 013 | met |
| registered pop to issue logic | one cycle | one cycle (credit at t, word at the pins at t+5) | bench `latency`, `stream` | met |
| tile utilization | 56% | 56.0% at floorplan, 60.2% signed off | 011, 013 | over, listed |
| channels | at most 12 um | 11.52 um between tiles; west spine 23.04 um | 012 | spine over, listed |
| SLVT share | at most 25% | 0.8% tile, 0.8% column | `make targets-tile`, `targets-column`, 013 | met |
| layers | tile M1-M6, column M2-M7, M8-M9 power | as required | 013 | met |
| clock-tree slew | 60 ps at typical | 50.7 ps tile, 36.9 ps column, every tree pin | `make clocks-tile`, `clocks-column`, 013 | met |
| port skew | sign-off's bars | 5.4 ps at the column's `clk` port registers | 013 | met |
| static IR drop | 3% per rail; tile 2.0%, column 1.0% | tile 0.33% at 25.5 mW; column 0.93% VDD, 0.82% VSS at 210 mW | 011, 013 | met |
| DRC, LVS | no class beyond a stock block's | 0 extra markers, LVS clean, at both levels | 011, 013 | met |
| coverage | 90% of lines and branches | 100% and 100% at both levels | 013, CI | met |
| mutants | 26 of 30 and 14 of 20 | tile 26 and 19; column 26 and 19 with the bench's ring check (18 in run 013) | 013, CI | met |
| power | recorded | tile 25.5 mW, column 210.0 mW | 011, 013 | recorded |

## State

RTL freeze is declared at commit 206bc4d with the outline of tile
96.192 x 103.680 um (56% at the floorplan) and column 123.264 x 921.600 um
(run 014). After freeze an RTL change needs a reason from a report, a review
finding or a failing test.

Closed:

- The specification (`doc/specification.rst`), the interface
  (`doc/interface.rst`), the review table (`doc/design_review.rst`, every
  row naming its test or run) and both ordering models
  (`doc/ordering_model.rst`, `make model`).
- The full RTL and the self-checking column testbench with its reference
  model (`doc/verification.rst`); all twelve runs pass, with coverage and
  mutants of both levels, in CI.
- Both levels from RTL to GDS and through a whole sign-off run in both modes
  (runs 011 and 013), and the project's own checks on the final layouts:
  flat timing with the budget report of revision 1, scan shift, four-state,
  clock trees and targets. `make signoff` rebuilds both levels and runs all
  of it.

Open, each listed in `signoff/pending` where a check fails:

- The west spine is 23.04 um, over the 12 um that the checks hold every top
  channel to. With the planned 11.52 um the column's global route
  overflowed by about 22,000 tracks (run 012).
- Tile utilization is 60.2% against 56%.
- The second revision of the tile's port budgets, from the worst of the
  eight contexts, is not written. The report of revision 1 shows the
  `arr_` ports and the long legs to the end tiles over budget, with positive
  flat slack.
- The locked limits give twice the requirements' cell counts (row
  `lock.cells`).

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
| `make signoff` | both levels to GDS, the sign-off command on each, and the project's own checks (outside CI, about an hour) |
| `make model` | the two Murphi models (needs the Debian package rumur) |
| `make checks` | the project's own checks: four-state, scan shift, targets |
| `make flat-timing`, `make clocks-tile`, `make clocks-column` | flat timing with the budget report, and the clock-tree check, on the final layouts |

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
