# Wastwater-MC

Wastwater-MC is the stream memory column of a reconfigurable accelerator: eight
identical hardened tiles, each with four 256x64 SRAM banks, three stream
engines and their FIFOs, and a flat top level with a 9-by-8 gather crossbar, a
128-bit network fill and drain port and the configuration ring master. It is
built in ASAP7 at 900 MHz, as the hardened `tile` placed eight times and the
top level `column`.

![Routed tile, 96.2 x 103.7 um](runs/tile_route.png)

The routed tile (run 009): banks in the corners with their pins facing the
centre, array ports on the east edge, crossbar lanes on the west.

## Targets and results

The tile is signed off: `signoff run signoff/tile.toml` gave SIGNOFF PASS at
commit 3725f76 (run 011, figures below from it). The column is placed and
its clock tree built, but it is not routed and not signed off. Slack is at
SS, 0.63 V, 100 C with 5% OCV and the required uncertainty; the SRAM has a
typical view only, so every slack through a bank is an estimate.

| target | required | measured | run | state |
|---|---|---|---|---|
| tile setup, func | 1.111 ns at SS | +222.1 ps SS, +296.2 ps TT, +317.0 ps FF | 011 | signed off |
| tile hold | 8 ps uncertainty, SS and FF | +17.8 ps SS, +5.4 ps FF | 011 | signed off |
| tile scan shift | 100 MHz | +4,503 ps setup at SS | 011 | signed off |
| column setup and hold | as the tile | +74.9 ps, +26.1 ps placed; global route -267.3 ps with overflow | 011, 010 | open |
| stream throughput | at least 2.97 words per tile per cycle | 3.000 | bench `stream`, 011 | met |
| bilateral filter throughput | measured | 2.547 words per tile per cycle | bench `workload`, 011 | recorded |
| gather latency | at most 7 in a tile, 16 across | 4 and 11 cycles | bench `latency`, 011 | met |
| registered pop to issue logic | one cycle | one cycle (credit at t, word at the pins at t+5) | bench `latency`, `stream` | met |
| tile utilization | 56% | 56.0% at floorplan, 60.2% signed off | 011 | over, listed |
| channels | at most 12 um | 11.52 um | 007 | met |
| SLVT share | at most 25% | 0.7% tile, 0.5% column | `make targets-tile`, `targets-column` | met |
| layers | tile M1-M6, column M2-M7, M8-M9 power | tile M1-M6 used; column per its settings | 011 | tile met |
| clock-pin slew, skew | 60 ps at typical | 37.6 ps, skew 15.1 ps | 011 | met |
| static IR drop | 3% per rail; tile 2.0%, column 1.0% | tile 0.33% at 25.5 mW | 011 | tile met, column open |
| DRC, LVS | no class beyond a stock block's | tile 0 extra markers, LVS 7 of 7 | 011 | tile met |
| coverage, mutants | 90%; 26 of 30 and 14 of 20 | 100% lines and branches; 86.7% and 95% | 011 | met |
| flat timing over eight contexts | every target | not run (column not routed) | | open |

## State

Closed:

- The specification (`doc/specification.rst`), the interface
  (`doc/interface.rst`), the review table (`doc/design_review.rst`) and both
  ordering models (`doc/ordering_model.rst`, `make model`).
- The full RTL and the self-checking column testbench with its reference
  model (`doc/verification.rst`); all twelve runs pass, with mutants, in CI.
- Synthesis of both levels at full size. `LOAD_FIFO_DEPTH` is 12, the depth
  nearest the planned 24,000 tile cells (13,431 cells at synthesis; the tile
  is about 10,000 cells under the plan, and nothing was added to reach it).
- The tile, from RTL to GDS and hand-off views, signed off (run 011).

Open, each in `signoff/pending`: the column's routing (its global route
overflows over tiles 3 and 4), its GDS and sign-off, the column IR split,
flat timing with the budget report and its second revision, and the tile's
utilization over 56%. RTL freeze is not declared. The column is not signed
off.

## Building and testing

The test command is `make ci`, which is what `.ci/run` calls one target at a
time after installing what a new machine lacks. It runs the sign-off
command's lock, design and bench checks on both levels, the tile flow through
global placement, the equivalence proof of that netlist, the early sign-off
checks of both levels, and the floorplan check with its bad cases.

| command | what it does |
|---|---|
| `make ci` | the CI checks above |
| `make route-tile`, `make views-tile` | the tile through detailed route, and its LEF and corner views |
| `make place-column` | the column through global placement |
| `make model` | the two Murphi models (needs the Debian package rumur) |
| `make checks` | the project's own checks: four-state, scan shift, targets |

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
