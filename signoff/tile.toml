include = "signoff/tile.limits.toml"
design = "designs/tile.json"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tile_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

# PORT BUDGETS
# A drive-4 buffer stands for the column's port buffer or crossbar repeater
# that drives each input, and 5 fF for one such input with about 25 um of wire
# behind an output.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Revision 2 of the functional budgets, written by make budget-rev2 with the
# constraints, from the worst of the eight flat contexts. Each entry holds the
# constraints to that revision's -min (first) and -max (second).
[[timing.port]]
name = "arr_*"
modes = ["func"]
input_ns = [0.005, 0.645]
output_ns = [-0.04, 0.61]

[[timing.port]]
name = "gather_*"
modes = ["func"]
input_ns = [0.035, 0.87]
output_ns = [-0.025, 0.745]

[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.03, 0.89]
output_ns = [-0.045, 0.83]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.035, 0.77]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [-0.015, 2.005]

# Scan chains 0 to 15 run on clk and chain 16 on ring_clk. The first entry
# that matches a port binds, so scan_in* and scan_out* come last.
[[timing.port]]
name = "scan_*[0]"
modes = ["func"]
input_ns = [0.035, 0.785]
output_ns = [-0.045, 0.34]

[[timing.port]]
name = "scan_*[16]"
modes = ["func"]
input_ns = [0.025, 3.075]
output_ns = [-0.01, 0.8]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.035, 0.815]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [-0.005, 0.75]

# Revision 2 of the shift budgets, from the flat run of that mode. The array
# ports and scan inputs carry the column's half-period port delays and its
# port buffers, so their -max lies above 5 ns.
[[timing.port]]
name = "arr_*"
modes = ["shift"]
input_ns = [0.005, 5.255]
output_ns = [-0.04, 5.62]

[[timing.port]]
name = "gather_*"
modes = ["shift"]
input_ns = [0.035, 0.87]
output_ns = [-0.025, 0.745]

[[timing.port]]
name = "fill_*"
modes = ["shift"]
input_ns = [0.03, 0.89]
output_ns = [-0.045, 0.83]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.035, 0.77]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [-0.015, 2.005]

[[timing.port]]
name = "scan_*[0]"
modes = ["shift"]
input_ns = [0.035, 5.23]
output_ns = [-0.045, 0.34]

[[timing.port]]
name = "scan_*[16]"
modes = ["shift"]
input_ns = [0.025, 5.575]
output_ns = [-0.01, 0.8]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.035, 5.26]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [-0.005, 0.75]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both resets assert asynchronously and are released through the reset synchronizers, one per clock that each must reach"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "scan_mode takes the reset synchronizers out of the reset paths, and the tester holds both resets high through shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_source.request*", "u_control.u_target.acknowledge*", "u_control.u_core_reset.align_stage[1]*"]
reason = "request and acknowledge of the register handshake, and the core's aligned release as the ring side sees it"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_source.held_*", "u_control.u_target.response_held*"]
reason = "held command and response words, stable while their request or acknowledge is high and captured after it is synchronized"

[[crossing]]
scheme = "static"
from = ["tile_id"]
reason = "strap tied at the column to the tile's index, constant while the clocks run"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, the chains stitched by location after global placement and again along the clock leaves once the tree stands"

# ECO
# The tile is release 1.5's routed tile, built from commit fb42a64 under
# build/base, with the banks' scan hold and the fill pair added as ECOs.
[frozen]
start = "build/base/src/build/tile/8_final.def"
keep = ["placement", "pins", "outline", "clock_tree"]
reason = "the tile is release 1.5's routed tile with two ECOs, twelve cells for the banks' hold in scan shift and three for the fill pair's hold through reset, and every other instance stays where it was"

# LAYOUT
[files]
synth = "build/tile/synth.v"
def = "build/tile/8_final.def"
gds = "build/tile/8_final.gds"
