# Wastwater-MC

Wastwater-MC is the stream memory column of a reconfigurable accelerator: eight
identical hardened tiles, each with four 256x64 SRAM banks, three stream
engines and their FIFOs, and a flat top level with a 9-by-8 gather crossbar, a
128-bit network fill and drain port and the configuration ring master. It is
built in ASAP7 at 900 MHz, as the hardened `tile` placed eight times and the
top level `column`.

![Routed tile, 96.8 x 103.7 um](runs/tile_route.png)

The routed tile (run 008): banks in the corners with their pins facing the
centre, array ports on the east edge, crossbar lanes on the west.

## Targets and results

Figures come from the runs named, at commit 0da097e or, where marked, from
the bench at commit ca06e9c. Slack is at SS, 0.63 V, 100 C with 5% OCV and
the required uncertainty; the SRAM has a typical view only, so every slack
through it is an estimate.

| target | required | measured | run | state |
|---|---|---|---|---|
| core clock, setup | 1.111 ns at SS | tile routed +222.7 ps; column placed +102.4 ps | 008, 007 | tile met before sign-off; column not routed |
| hold (SS and FF) | 8 ps uncertainty | tile routed +17.1 ps SS, +2.6 ps FF | 008 | met before sign-off |
| stream throughput | at least 2.97 words per tile per cycle | 3.000 | bench `stream` | met |
| bilateral filter throughput | measured | 2.56 words per tile per cycle | bench `workload` | recorded |
| gather latency | at most 7 in a tile, 16 across | 4 and 11 cycles | bench `latency` | met |
| registered pop to issue logic | one cycle | one cycle (credit at t, word at pins t+5) | bench `latency`, `stream` | met |
| tile utilization | 56% | 56.0% at floorplan, 59.9% routed | 008 | outline sized at 56% |
| channels | at most 12 um | 11.52 um | 007 | met |
| SLVT share | at most 25% | 0.7% tile, 0.5% column | checks | met |
| layers | tile M1-M6, column M2-M7, M8-M9 power | as required | checks | met |
| clock-pin slew | 60 ps at typical | 48.0 ps | 008 | met |
| static IR drop | 3% per rail, tile 2.0%, column 1.0% | not yet run | | open |
| flat timing over eight contexts | every target | not yet run | | open |
| DRC, LVS, sign-off | SIGNOFF PASS at both levels | not yet run whole | | open |

## State

Closed:

- The specification (`doc/specification.rst`), the interface
  (`doc/interface.rst`), the review table (`doc/design_review.rst`) and both
  ordering models (`doc/ordering_model.rst`, `make model`).
- The full RTL and the self-checking column testbench with its reference
  model (`doc/verification.rst`).
- Synthesis of both levels at full size; `LOAD_FIFO_DEPTH` is 12, the depth
  nearest the planned 24,000 tile cells (13,582 cells at synthesis; the tile
  is about 10,000 cells under the plan, and nothing was added to reach it).
- The tile placed, clock tree built, routed with no router violation, and its
  placed netlist proved equal to the RTL. The column placed.

Open: every item in `signoff/pending`, the tile's and the column's whole
sign-off runs, the column's clock tree and routing, static IR drop, and flat
timing with the budget report. The design is not signed off.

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
