# Wastwater-MC

<img src="runs/column_route.png" height="400" align="right" alt="Routed column, 111.7 x 921.6 um">

Wastwater-MC is the stream memory column that sits beside one quadrant of a
reconfigurable accelerator's PE array, built in ASAP7 at 900 MHz. Eight
identical hardened tiles (`tile`, placed as `u_tile0` to `u_tile7` from
south to north) each hold four 256x64 SRAM banks, three stream engines and
their FIFOs. The flat top level (`column`) forms an 11.52 um spine on the
west side of the tiles, and holds a 9-by-8 gather crossbar, a 128-bit fill
and drain port from the chip network and the configuration ring master. The
picture shows the routed column (111.7 x 921.6 um).

The design is given in the [*Wastwater-MC specification*](doc/specification.rst)
and its pins in the [*Wastwater-MC interface*](doc/interface.rst).
`make handoff` writes the views of both levels under `build/handoff/`, and the
[*Wastwater-MC integration notes*](doc/integration.rst) say how the chip team
uses them.

## Targets

The figures are release 1.8's, from run 036 at commit b533938
([run record](runs/036-fill-pair.rst)). The tile is release 1.6's with a
second ECO of three cells. Slack is at SS, 0.63 V, 100 C with 5% OCV and the required
uncertainty, and power at TT on the sign-off's workload. The SRAM has a typical view only, so every slack through a bank
is an estimate, and each bank counts at 3 mW at full activity on top of its
Liberty power.

| target | limit | measured | run |
|---|---|---|---|
| tile setup, func | 1.111 ns at SS | +40.4 ps SS, +100.3 ps TT, +121.7 ps FF | 036 |
| tile hold | 8 ps uncertainty, SS and FF | +5.9 ps SS, +2.2 ps FF | 036 |
| column setup, func | 1.111 ns at SS | +119.3 ps SS, +226.8 ps TT, +274.7 ps FF | 036 |
| column hold | 8 ps uncertainty, SS and FF | +24.6 ps SS, +8.8 ps FF | 036 |
| flat timing, eight contexts | every target, SS and FF | func setup +73.1 ps, hold +22.0 ps SS and +5.0 ps FF, shift setup +4,142.3 ps | 036 |
| port budgets, revision 2 | every row within budget | 0 of 121 rows over in func, 0 of 124 in shift and 0 of 124 in `scan_en`, at SS and FF, smallest margin 4.2 ps | 036 |
| scan shift | 100 MHz | setup +4,108.3 ps tile, +4,525.3 ps column | 036 |
| `scan_en` timing | setup and hold, SS and FF | setup +3,032.2 ps tile, +3,700.1 ps column, +3,699.8 ps flat, and hold at FF +105.2 ps tile, +70.3 ps column and flat | 036 |
| banks in scan shift | no bank enabled or written while `scan_en` is high | `ce_in` and `we_in` low at all 1,008 macro edges, 1,024 words unchanged | 036 |
| scan chains | every chain traced | 17 chains, 2,221 cycles a load (22.2 us), every column `scan_out` pin within 5.5 um of its chain's end and in order | 036 |
| tile utilization | 56% of the frozen core (5,326.4 um2) | 55.82% (5,308.9 um2, 13,268 cells) | 036 |
| outline | tile 9,973.2 um2, column 103,426 um2 | tile 96.192 x 103.680 um, column 111.744 x 921.600 um | 036 |
| channels | at most 12 um | 11.52 um | 036 |
| SLVT share | at most 25% | 8.0% tile, 12.3% column, 8.8% overall | 036 |
| layers | tile M1-M6, column M2-M7, M8-M9 power | signal wires on M2-M6 in the tile, M2-M7 in the column | 036 |
| clock-tree slew | 65 ps, 60 ps at TT | 59.6 ps tile and 56.0 ps column at SS, 42.5 ps at TT | 036 |
| static IR drop | 3% per rail, tile 2.0%, column 1.0% | 0.40% tile, 0.85% column | 036 |
| DRC, LVS | no class beyond a stock block's | 0 extra markers on the deck's windows, LVS clean | 036 |
| timing views | within 5 ps of own timing | functional tile 0.66 ps, column 1.20 ps; `scan_en` mode tile 4.45 ps, column 4.13 ps | 036 |
| tile power outside the banks | 10% under release 1.4's 1.815 mW | 1.365 mW (-24.8%) | 036 |
| power | recorded | tile 23.58 mW (22.22 mW banks), column 195.26 mW (6.60 mW outside the tiles) | 036 |
| stream throughput | 2.97 words per tile per cycle | 3.000 | 036 |
| bilateral filter | recorded | 2.547 words per tile per cycle | 036 |
| gather latency | 7 cycles in a tile, 16 across | 4 and 11 cycles | 036 |
| pop to issue logic | one cycle | one cycle | 036 |
| coverage | 90% of lines and branches | 100% and 100% | 036 |
| mutants | 26 of 30, 14 of 20 on control | tile 26 of 30 and 20 of 20, column 27 of 30 and 19 of 20 | 036 |

Earlier releases' figures are in [*Wastwater-MC releases*](doc/releases.rst),
and release 1.8's column beside release 1.7's in run 036's record.

## State

A level is signed off only where the sign-off command gives SIGNOFF PASS for
it. In run 036 both levels gave SIGNOFF PASS with the release bars, and every
one of the project's own checks passed.

Closed in release 1.8:

- A network fill beat caught by `rst_n` is written whole or not at all,
  also where the column and a tile enter reset a cycle apart. The crossbar
  sends a beat's two writes in consecutive cycles, and the last register of
  each level finishes a pair that has started. The tile took this as a
  second ECO of three cells, and the column was built again.
- The crossbar's round robin is measured at every target, the network port
  among the requesters.
- The documents state the store port's order for chained indices, what a
  stop and a link drop leave, the drain rate and six further rules.

Open:

- `tool:` in `tb/pending`. The sign-off's timer reads every output's slack
  too high by up to its reference register's early-to-late spread. Flat
  timing times each column output with the reference as a capture clock and
  stands in for those figures.
- The mutants that survive the bench are listed in `tb/pending`, each with
  the rule or reading that keeps it alive.
- No region of the column's floorplan was kept (run 034).
- The DRC deck reads a sample of windows at each level, the tile's hold at
  FF is +2.2 ps, the bound checks run in `make bench-bound` and not in the
  sign-off's own bench runs, and the equivalence proofs hold `scan_en` at 0.
- A fill pair through reset is not simulated with `scan_mode` high, and
  the column and a tile a cycle apart only in the fill path's unit bench.

## How release 1.8 is built

One `make signoff SIGNOFF_ARGS=--release` from a clean checkout builds both
levels to GDS, signs each off with `signoff run signoff/LEVEL.toml --release`
and runs the project's own checks on the final layouts, in about an hour
outside CI.

- The tile is release 1.6's with the fill pair's ECO: release 1.5 is
  rebuilt from commit fb42a64 under `build/base`, checked against
  `flow/base.sha256`, the ECO of `flow/tile/eco.tcl` makes release 1.6's
  tile in `build/tile16`, which must match release 1.6's checksum in
  `flow/tile_release.sha256`, and the ECO of `flow/tile/eco_pair.tcl` is
  applied to it (`TILE_IMPLEMENTATION=eco`, the default).
- The column is built from this tree's own flow on that tile
  (`COLUMN_IMPLEMENTATION=flow`, the default). Its abstract is compared with
  release 1.6's, where only `scan_out` pins may move.

`TILE_IMPLEMENTATION=flow` builds the tile from this tree's flow instead,
and `COLUMN_IMPLEMENTATION=base` takes release 1.5's column as release 1.6
did. Releases 1.0 to 1.7 stay buildable from their commits. No ECO script
was retired: both tile ECOs are part of this build.

## Building and testing

The test command is `make ci`, which is what `.ci/run` runs as four lanes
side by side after installing what a new machine lacks. It runs the sign-off
command's lock, design, bench, coverage and mutant checks on both levels,
the tile's flow through global placement with the equivalence proof of that
netlist, the early sign-off checks, and the failing cases of the project's
checks. The make targets, the CI lanes and the case groups are described in
[*Wastwater-MC flow*](doc/flow.rst), and the checks themselves in
[*Wastwater-MC project checks*](doc/checks.rst).

The project needs the sign-off command `signoff` (configured in `signoff/`),
OpenROAD, Yosys, Verilator, KLayout and the ASAP7 platform of
OpenROAD-flow-scripts. The synthesis, layout, simulation and equivalence
tools, their versions and the step each one runs are listed in
[*Tools*](tools/README.rst), in `tools/`.
