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

The figures are those of release 1.6, from run 033 at commit 3846524
([run record](runs/033-release.rst)). Slack is at SS, 0.63 V, 100 C with 5% OCV
and the required uncertainty, and power at TT on the sign-off's workload. The
SRAM has a typical view only, so every slack through a bank is an estimate,
and each bank counts at 3 mW at full activity on top of its Liberty power.

| target | limit | measured | run |
|---|---|---|---|
| tile setup, func | 1.111 ns at SS | +40.5 ps SS, +101.5 ps TT, +122.4 ps FF | 033 |
| tile hold | 8 ps uncertainty, SS and FF | +5.9 ps SS, +2.2 ps FF | 033 |
| column setup, func | 1.111 ns at SS | +62.0 ps SS, +184.7 ps TT, +238.0 ps FF | 033 |
| column hold | 8 ps uncertainty, SS and FF | +19.9 ps SS, +6.8 ps FF | 033 |
| flat timing, eight contexts | every target, SS and FF | func setup +49.8 ps, hold +20.0 ps SS and +5.0 ps FF, shift setup +4,206.9 ps | 033 |
| port budgets, revision 2 | every row within budget | 0 of 121 rows over in func and 0 of 124 in shift, at SS and FF, smallest margin 6.0 ps | 033 |
| scan shift | 100 MHz | setup +4,108.3 ps tile, +4,482.0 ps column | 033 |
| `scan_en` timing | setup and hold, SS and FF | setup +3,032.2 ps tile, +3,392.6 ps column, +3,099.2 ps flat, and hold at FF +105.2 ps tile, +19.0 ps column and flat | 033 |
| banks in scan shift | no bank enabled or written while `scan_en` is high | `ce_in` and `we_in` low at all 1,008 macro edges, 1,024 words unchanged | 033 |
| scan chains | every chain traced | 17 chains, 2,221 cycles a load (22.2 us), every column `scan_out` pin within 5.9 um of its chain's end and in order | 033 |
| tile utilization | 56% of the frozen core (5,326.4 um2) | 55.81% (5,308.7 um2, 13,265 cells) | 033 |
| outline | tile 9,973.2 um2, column 103,426 um2 | tile 96.192 x 103.680 um, column 111.744 x 921.600 um | 033 |
| channels | at most 12 um | 11.52 um | 033 |
| SLVT share | at most 25% | 8.0% tile, 10.1% column, 8.4% overall | 033 |
| layers | tile M1-M6, column M2-M7, M8-M9 power | signal wires on M2-M6 in the tile, M2-M7 in the column | 033 |
| clock-tree slew | 65 ps, 60 ps at TT | 59.6 ps tile and 59.0 ps column at SS, 42.5 ps at TT | 033 |
| static IR drop | 3% per rail, tile 2.0%, column 1.0% | 0.40% tile, 0.85% column | 033 |
| DRC, LVS | no class beyond a stock block's | 0 extra markers on the deck's windows, LVS clean | 033 |
| timing views | within 5 ps of own timing | tile 0.67 ps, column 1.37 ps | 033 |
| tile power outside the banks | 10% under release 1.4's 1.815 mW | 1.365 mW (-24.8%) | 033 |
| power | recorded | tile 23.58 mW (22.22 mW banks), column 195.45 mW (6.80 mW outside the tiles) | 033 |
| stream throughput | 2.97 words per tile per cycle | 3.000 | 033 |
| bilateral filter | recorded | 2.547 words per tile per cycle | 033 |
| gather latency | 7 cycles in a tile, 16 across | 4 and 11 cycles | 033 |
| pop to issue logic | one cycle | one cycle | 033 |
| coverage | 90% of lines and branches | 100% and 100% | 033 |
| mutants | 26 of 30, 14 of 20 on control | tile 26 of 30 and 20 of 20, column 26 of 30 and 19 of 20 | 033 |

Earlier releases' figures, and release 1.6 beside release 1.5, are in
[*Wastwater-MC releases*](doc/releases.rst).

## State

A level is signed off only where the sign-off command gives SIGNOFF PASS for
it. In run 033 both levels gave SIGNOFF PASS with the release bars, and every
one of the project's own checks passed.

Closed in release 1.6:

- No bank is enabled or written while `scan_en` is high. The bench's
  `scan_hold` test, a check bound to every macro and a gate-level shift run
  on the final tile netlist fail on release 1.5 and pass on release 1.6.
- The tile's ECO added 12 cells and rerouted 12 nets, and the router moved
  one neighbouring net. Nothing else changed, and the tile's LEF abstract is
  release 1.5's byte for byte.
- `scan_en` is timed in a mode of its own at the tile, the column and flat,
  at SS and FF, and both shift budget revisions carry a `scan_en` row.
- CI runs the failing cases of every project check that needs no layout.

Open:

- `tool:` in `tb/pending`. The sign-off's timer reads every output's slack
  too high by up to its reference register's early-to-late spread. Flat
  timing times each column output with the reference as a capture clock and
  stands in for those figures.
- The mutants that survive the bench are listed in `tb/pending`, each with
  the rule or reading that keeps it alive.
- The column is release 1.5's layout. Two fixes for its hold buffers and
  clock tree were tried at the tree stage only (run 033), and neither was
  routed.
- The hand-off views carry no `scan_en` timing, and the equivalence proofs
  hold `scan_en` at 0, so they cover functional mode only.
- The DRC deck reads a sample of windows at each level, the tile's hold at
  FF is +2.2 ps, the bound checks run in `make bench-bound` and not in the
  sign-off's own bench runs, and the gather port's proof against release
  1.4's RTL was undecided.

## How release 1.6 is built

One `make signoff SIGNOFF_ARGS=--release` from a clean checkout builds both
levels to GDS, signs each off with `signoff run signoff/LEVEL.toml --release`
and runs the project's own checks on the final layouts, in about 50 minutes
outside CI.

- The tile is release 1.5's routed tile with the ECO of `flow/tile/eco.tcl`
  applied (`TILE_IMPLEMENTATION=eco`, the default). Release 1.5 is rebuilt
  from commit fb42a64 under `build/base`, and its final DEFs must match the
  committed checksums in `flow/base.sha256`.
- The column is release 1.5's layout from the same rebuild
  (`COLUMN_IMPLEMENTATION=base`, the default), with the changed tile's GDS
  merged.

With `TILE_IMPLEMENTATION=flow` and `COLUMN_IMPLEMENTATION=flow` each level
is built from this tree's own flow instead. Releases 1.0 to 1.5 stay
buildable from their commits.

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
