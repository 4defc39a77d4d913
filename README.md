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
on the west) is in `runs/column_route.png`, and the tile with the twelve
cells of release 1.6's ECO marked beside the banks' pins in
`runs/tile_eco.png`.

## Targets and results

Release 1.6 holds the banks in scan shift, so a scan load no longer writes
them at random. The change is one gate on each bank's chip enable and write
enable in the RTL, and an ECO of twelve cells on release 1.5's routed tile,
with every other instance and wire of the tile kept and the column's layout
kept as it was. In run 033, the release run, one `make signoff` from a
clean checkout of commit 3846524 rebuilt release 1.5 from commit fb42a64,
applied the ECO, ran `signoff run signoff/tile.toml --release` and `signoff
run signoff/column.toml --release`, and both gave SIGNOFF PASS with the
release bars. Every one of the project's own checks passed. The figures of
release 1.6 come from run 033 (record `runs/033-release.rst`), those of
release 1.5 from run 032 (`runs/032-release.rst`, commit fb42a64); releases
1.0 to 1.4 (runs 020, 022, 026, 028 and 030, commits 66a872d, 5871b2c,
7b90be0, 5c2ef25 and e5a0eab) stay buildable from their commits. Slack is at
SS, 0.63 V, 100 C with 5% OCV and the required uncertainty, and power at TT
on the sign-off's workload; the SRAM has a typical view only, so every slack
through a bank is an estimate, and each bank counts at 3 mW at full activity
on top of its Liberty power.

| target | required | release 1.5 (run 032, fb42a64) | release 1.6 (run 033, 3846524) | state in 1.6 |
|---|---|---|---|---|
| banks in scan shift | no bank enabled or written while `scan_en` is high | every bank written at random: 915 of 1,008 macro edges with `ce_in` or `we_in` not low and 100 of 1,024 words changed in one load (bank shift run on its final netlist) | `ce_in` and `we_in` low at all 1,008 macro edges, 1,024 words unchanged | met |
| the tile's ECO | release 1.5's layout, nothing outside the ECO's list changed | | 12 cells added (4 inverters, 8 AND2), 0 moved, resized or removed; 12 new nets, 12 nets rerouted and 1 moved by the router; 13,476 other instances and 13,937 other nets unchanged | met |
| the column | release 1.5's layout | | final DEF equal to release 1.5's by checksum, with the changed tile's GDS merged | met |
| `scan_en` timing | setup and hold at SS and FF, tile, column and flat | not timed (run 033 found no violation on release 1.5) | worst setup +3,032.2 ps tile, +3,392.6 ps column, +3,099.2 ps flat; worst hold +105.2 ps tile, +19.0 ps column and flat, at FF | met |
| tile power outside the banks | at least 10% under release 1.4's 1.815 mW | 1.365 mW (-24.8%) | 1.365 mW (-24.8%) | met |
| tile power | recorded | 23.58 mW, 22.22 mW of it the banks | 23.58 mW, 22.22 mW of it the banks | recorded |
| column power | recorded | 195.45 mW, 6.80 mW of it outside the tiles | 195.45 mW | recorded |
| tile setup, func | 1.111 ns at SS | +40.3 ps SS, +101.6 ps TT, +122.3 ps FF | +40.5 ps SS, +101.5 ps TT, +122.4 ps FF | signed off; outputs read too high by the sign-off's timer, see State |
| tile hold | 8 ps uncertainty, SS and FF | +6.1 ps SS, +2.1 ps FF | +5.9 ps SS, +2.2 ps FF | signed off |
| column setup, func | 1.111 ns at SS | +62.0 ps SS, +184.7 ps TT, +238.0 ps FF | the same | signed off |
| column hold | 8 ps uncertainty, SS and FF | +19.9 ps SS, +6.8 ps FF | the same | signed off |
| tile utilization | 56% of the frozen core (5,326.4 um2) | 55.80% (5,307.8 um2; 13,253 cells) | 55.81% (5,308.7 um2; 13,265 cells) | met |
| outline | tile 9,973.2 um2; column 103,426 um2 | tile 96.192 x 103.680 um; column 111.744 x 921.600 um, 102,983 um2 | the same | signed off |
| channels | at most 12 um | 11.52 um between tiles and for the west spine | the same | met |
| scan chains | shift at 100 MHz, every chain traced | 17 chains; 2,221 cycles a load (22.2 us); every column `scan_out` pin within 5.9 um of its chain's last register and in the chains' order | the same | met |
| scan shift | 100 MHz | +4,108.1 ps tile, +4,482.0 ps column setup at SS | +4,108.3 ps tile, +4,482.0 ps column | met |
| flat timing over eight contexts | every target, SS and FF | func setup +49.8 ps, hold +20.0 ps SS and +5.0 ps FF; shift +4,206.9 ps | the same | met |
| port budgets, revision 2 | every row within budget | 0 of 121 rows over in func and in shift, at SS and FF, smallest margin 6.7 ps | 0 of 121 rows over in func and 0 of 124 in shift (three new `scan_en` rows), at SS and FF, smallest margin 6.0 ps | met |
| stream throughput | at least 2.97 words per tile per cycle | 3.000 | 3.000 | met |
| bilateral filter throughput | measured | 2.547 words per tile per cycle | 2.547 | recorded |
| gather latency | at most 7 in a tile, 16 across | 4 and 11 cycles | 4 and 11 cycles | met |
| registered pop to issue logic | one cycle | one cycle (credit at t, word at the pins at t+5) | the same | met |
| SLVT share | at most 25% | 8.0% tile, 10.1% column, 8.4% overall | the same | met |
| layers | tile M1-M6, column M2-M7, M8-M9 power | tile signal wires on M2 to M6, column on M2 to M7 | the same, and the floorplan check agrees on both final layouts | met |
| clock-tree slew | 65 ps at every corner, 60 ps at TT | 59.6 ps tile, 59.0 ps column at SS; 42.5 ps at TT | the same | met |
| timing views | within 5 ps of each level's own timing | tile within 0.67 ps; column within 1.37 ps | the same | met |
| static IR drop | 3% per rail; tile 2.0%, column 1.0% | tile 0.40% at 23.6 mW; column 0.85% at 195.5 mW | the same | met |
| DRC, LVS | no class beyond a stock block's | 0 extra markers on the deck's windows, LVS clean, at both levels | the same | met |
| coverage | 90% of lines and branches | 100% and 100% at both levels | 100% and 100% | met |
| mutants | 26 of 30 and 14 of 20 | tile 26 of 30 and 20 of 20, column 26 of 30 and 19 of 20 | drawn anew: the same shares; every survivor listed in `tb/pending` with its reason | met |

Release 1.5's row for scan shift read +4,292.3 ps at the tile and +4,511.0
ps at the column, which no report of run 032 gives. Its sign-off reports
+4,108.1 and +4,482.0 ps, which the row above now gives.

## State

RTL freeze was declared at commit 206bc4d (run 014). Release 1.3 changed
the RTL for test time (`SCAN_CHAINS` = 17, commit f486c43, run 027),
release 1.5 for power (commit f8a46a6, run 031), and release 1.6 holds the
banks in scan shift (commit bf54dd7, run 033). The equivalence proofs of
both levels pass, with `scan_en` held at 0, so they cover functional mode
only, where the change is invisible. The change itself is shown by the
bench and by a gate-level shift run on the final tile netlist. The bench
gained two tests and four bound checks in release 1.6; `signoff lock` finds
the locked limits unchanged.

Release 1.6's tile is release 1.5's routed tile with the ECO of
`flow/tile/eco.tcl` applied (`TILE_IMPLEMENTATION=eco`, the default), and
its column is release 1.5's layout (`COLUMN_IMPLEMENTATION=base`), both
rebuilt under `build/base` by the flow of commit fb42a64 and checked against
the committed checksums of their final DEFs (`flow/base.sha256`). The full
flow from the current RTL remains the starting point of the tile's next
implementation (`TILE_IMPLEMENTATION=flow`). CI runs it through placement,
with the equivalence proof of that netlist against the RTL.

Closed in release 1.6:

- No bank is enabled or written while `scan_en` is high. The bench's
  `scan_hold` test and a check bound to every macro fail on release 1.5's
  RTL, and the gate-level bank shift run fails on release 1.5's final
  netlist; all three pass on release 1.6. The first edge with `scan_en` low
  after a load is a capture, which can write one word in each bank
  (*Wastwater-MC interface*, section Scan shift).
- The ECO added 12 cells and rerouted 12 nets, and the router moved one
  neighbouring net. The compare of release 1.5's and release 1.6's tile
  DEFs and the sign-off's frozen check find nothing else changed. The
  tile's LEF abstract is byte for byte release 1.5's.
- `scan_en` is timed in a mode of its own at the tile, the column and flat,
  at SS and FF. Both shift budget revisions carry a `scan_en` row.
- The bench has tests of each reset alone, and checks bound to the gather
  port's order queue, the load FIFOs and the crossing sources.
- CI runs the failing cases of every project check that needs no layout.
- The cause of release 1.5's column clock tree growth is traced (run 033):
  the tile's new timing view, through the column's placement and tree.

Open, listed in `tb/pending`:

- tool: the sign-off's timer takes the reference register of an output's
  budget at its late clock arrival for setup and its early one for hold,
  the reverse of a capture clock, so the sign-off reads every output's slack
  too high by up to that register's early-to-late spread. Flat timing times
  every column output with the reference as a capture clock and stands in
  for those figures. Tried again on release 1.6's layouts.
- The mutants that survive the bench, each with its site and the rule or
  reading that keeps it alive. Both levels reach the required shares.

Weaknesses known and not closed are listed in the run records 023 to 033
and in the integration notes' known limits: the DRC deck reads a sample of
windows at each level, the column's flow repairs its legs against the
tile's views rather than the budgets, and the tile's hold at FF is +2.2 ps.
The bench's bound checks run in `make bench-bound`, not in the sign-off's
own runs, which may not reach inside the design. The column's next build
should take two fixes that run 033 found for its tree; neither was routed.
The gather port's proof against release 1.4's RTL was undecided.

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

The test command is `make ci`, which is what `.ci/run` runs as four lanes
side by side after installing what a new machine lacks. It runs the sign-off
command's lock, design, bench, coverage and mutant checks on both levels,
the tile's own flow from the current RTL through global placement with the
equivalence proof of that netlist, the early sign-off checks of both levels,
the floorplan check and the tool name search. The fourth lane runs the
failing cases of every project check that needs no layout, each beside its
good case (the list `CI_CASES` in `mk/ci.mk`), and the bench with its bound
checks. CI finishes the tile from its own flow, because it cannot build
release 1.5 for the ECO. Two case groups read routed layouts and run only in
`make signoff`.

| case group | the check must fail on | runs in |
|---|---|---|
| `floorplan-cases` | a bad tile or column floorplan, an M1 wire or M8 via in a routed column, a placed tile with unmatched constraints, an illegal macro or open supplies | CI |
| `xcheck-cases` | a reset synchronizer that never asserts | CI |
| `scan-cases`, `scan-swap-cases`, `scan-pin-cases` | a broken, joined, swapped, unbalanced or gated chain, a gate without a test enable on `scan_en`, a `scan_out` pin away from or out of its chain's order | CI |
| `tap-reach-cases` | four cells out of tap reach | CI |
| `targets-cases` | SLVT share, layers, IR split, a wide channel, a tile at 56.1% | CI |
| `flat-timing-cases`, `budget-rev2-cases` | negative slack, a revision 2 budget exceeded, missing parasitics or revisions, constraints that match nothing | CI |
| `clocks-cases` | slew over the limit, a net without parasitics, a tree without sinks, mixed corners | CI |
| `liberty-check-cases` | a moved arc in a small view, a missing view | CI |
| `area-cases` | an unclassified buffer, a missing database, a cell of no class | CI |
| `power-cases`, `power-windows-cases`, `power-tree-cases` | a missing or short table, an unread activity line, a wrong scope, too few pins annotated | CI |
| `eco-compare-cases` | one cell moved, one net rewired, a filler removed but not listed, an unreadable DEF | CI |
| `bank-shift-cases` | a bank's `we_in`, or its `ce_in` and `we_in`, left ungated in shift | CI |
| `scan-en-cases` | `scan_en` too late for setup or too early for hold, held by case analysis, an unclocked flop, an unmatched constraint, an open net, a missing file | CI |
| `order-queue-case`, `scan-hold-cases`, `interface-checks-case` | 25 requests to the gather port, a bank with an enable ungated, a pop with nothing sent, a start while the crossing is busy | CI |
| `tools-names-case`, `long-stream-mutant` | a tool's name or own words, an address counter that drops bit 20 | CI |
| `liberty-check-tile-cases` | the routed tile's slow view with its insertion 15 ps early, the typical view read as slow | `make signoff` |
| `liberty-check-column-cases` | the column's slow view with its insertion 8 ps late, the typical view read as slow | `make signoff` |

| command | what it does |
|---|---|
| `make ci` | the CI checks above |
| `make base` | release 1.5's tile and column rebuilt from commit fb42a64 under `build/base`, checked against `flow/base.sha256` |
| `make eco-tile`, `make eco-compare`, `make eco-slack` | the ECO on release 1.5's routed tile, its compare with the base, and the slack into the banks before and after |
| `make final-tile`, `make views-tile` | the tile to GDS (release 1.5's with the ECO, or from this tree's flow with `TILE_IMPLEMENTATION=flow`), and its LEF and corner views |
| `make final-column` | the column to GDS (release 1.5's layout, or this tree's with `COLUMN_IMPLEMENTATION=flow`), with the tile's GDS merged |
| `make signoff` | release 1.5's base, the ECO, the sign-off command on each level, and the project's own checks (outside CI, about 50 minutes) |
| `make model` | the two Murphi models (needs the Debian package rumur) |
| `make checks` | the project's own checks: four-state, scan shift, banks in scan shift, targets |
| `make bank-shift-tile`, `make bank-shift-base` | one random scan load on the final tile netlist, which must hold every bank, and on release 1.5's, which must fail |
| `make scan-en-timing` | `scan_en` timed at the tile, the column and flat, at SS and FF |
| `make bench-bound`, `make scan-hold-base` | every run of the bench with the checks bound inside the design, and the `scan_hold` run on release 1.5's RTL, which must fail |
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
