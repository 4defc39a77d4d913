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

Release 1.0 is signed off by the sign-off command at both levels. In run
020, the release run, one `make signoff` from a clean checkout of commit
66a872d ran `signoff run signoff/tile.toml --release` and `signoff run
signoff/column.toml --release`, and both gave SIGNOFF PASS with the release
bars. The project's own checks all passed apart from one target of the
requirements that is missed and listed in `signoff/pending`: tile
utilization, 58.5% against 56% plus one point. The figures below come from
that run (record `runs/020-release.rst`), which rebuilt both levels byte
for byte as the working tree's run 020. Slack is at SS, 0.63 V, 100 C with 5% OCV and the required
uncertainty; the SRAM has a typical view only, so every slack through a bank
is an estimate.

| target | required | measured | run | state |
|---|---|---|---|---|
| tile setup, func | 1.111 ns at SS | +50.0 ps SS, +91.8 ps TT, +113.7 ps FF | 020 | signed off |
| tile hold | 8 ps uncertainty, SS and FF | +13.6 ps SS, +4.9 ps FF | 020 | signed off |
| column setup, func | 1.111 ns at SS | +80.1 ps SS, +181.5 ps TT, +236.2 ps FF | 020 | signed off |
| column hold | 8 ps uncertainty, SS and FF | +18.3 ps SS, +5.3 ps FF | 020 | signed off |
| outline | tile 9,973.2 um2; column 103,426 um2 | tile 96.192 x 103.680 um; column 111.744 x 921.600 um, 102,983 um2 | 016, 020 | signed off |
| channels | at most 12 um | 11.52 um between tiles and for the west spine | 016, 020 | met |
| scan shift | 100 MHz | +4,057.4 ps tile, +4,441.5 ps column setup at SS; both chains shift in simulation (35,584 and 1,198 flops) | 020 | met |
| flat timing over eight contexts | every target | func setup +29.2 ps SS, hold +5.6 ps FF; shift +4,163.4 ps and +5.6 ps | 020 | met |
| port budgets, revision 2 | every row within budget | 0 of 78 rows over in func and in shift; revision 1 has 28 and 22 over | 019, 020 | met |
| stream throughput | at least 2.97 words per tile per cycle | 3.000 | bench `stream`, 020 | met |
| bilateral filter throughput | measured | 2.547 words per tile per cycle | bench `workload`, 020 | recorded |
| gather latency | at most 7 in a tile, 16 across | 4 and 11 cycles | bench `latency`, 020 | met |
| registered pop to issue logic | one cycle | one cycle (credit at t, word at the pins at t+5) | bench `latency`, `stream` | met |
| tile utilization | 56% | 58.5% (397 hold buffers, 15,242 cells) | 015, 020 | over, listed |
| SLVT share | at most 25% | 0.6% tile, 14.0% of the column's own cells, 2.9% overall | `make targets-*`, 020 | met |
| layers | tile M1-M6, column M2-M7, M8-M9 power | tile signal wires on M2 to M6, column on M2 to M7 | 020 | met |
| clock-tree slew | 65 ps at every corner, 60 ps at TT | 59.1 ps tile, 62.9 ps column at SS; 43.6 ps at TT | `make clocks-*`, 020 | met |
| tile timing views | within 5 ps of the tile's own timing | 2,064 arcs a corner within 0.64 ps | `make liberty-check-tile`, 020 | met |
| static IR drop | 3% per rail; tile 2.0%, column 1.0% | tile 0.22% at 25.5 mW; column 0.92% at 210.3 mW | 020 | met |
| DRC, LVS | no class beyond a stock block's | 0 extra markers on the deck's windows, LVS clean, at both levels | 020 | met |
| coverage | 90% of lines and branches | 100% and 100% at both levels | 020, CI | met |
| mutants | 26 of 30 and 14 of 20 | 26 of 30 and 19 of 20 at both levels | 020, CI | met |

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
- Budget revision 2 of every tile port in both modes, beside revision 1,
  derived a second time in run 019 with margins that the column's builds
  have been seen to stay within, and a rule that a new derivation only
  widens a budget; every row is within it on the released layouts.
- A 65 ps clock-path slew limit at both levels, checked at every tree pin.
- An ECO stage on the routed column that repairs pins over a slew or
  capacitance limit on the extracted wires (run 019), and tile routes that
  start on M2, which removed a DRC marker class that stock blocks don't show
  (run 020).
- Hand-off views (`make handoff`) and a check of the tile's timing views
  against its own timing (`make liberty-check-tile`).

Open, listed in `signoff/pending`:

- Tile utilization is 58.5% against 56% plus one point, after three
  attempts (run 015). The outline was sized at 56.0% from the synthesized
  cells, and the port buffers, clock trees, hold buffers and high-fanout
  buffers add 2.1 points and the taps 0.4.

Weaknesses known and not closed are listed in the run records 019 and 020
and in the integration notes' known limits: the DRC deck reads a sample of
windows at each level, the column's flow repairs its legs against the
tile's views rather than the budgets, and flat hold at SS is not timed.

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
the early sign-off checks of both levels, and the floorplan check with its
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
