include = "signoff/column.limits.toml"
design = "design.json"

# An early run before the tile's typical and fast views exist points both at
# its slow view: -D tile_typical=slow -D tile_fast=slow.
[vars]
tile_typical = "typical"
tile_fast = "fast"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/column_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/column_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[[macro]]
name = "tile"
lef = "build/tile/tile.lef"
gds = "build/tile/8_final.gds"
lib = { slow = "build/tile/tile_slow.lib", typical = "build/tile/tile_$tile_typical.lib", fast = "build/tile/tile_$tile_fast.lib" }

# PORT DRIVERS AND LOADS
# A drive-4 buffer stands for the array's or the network's output stage, and
# 5 fF for one register input with about 25 um of wire behind an output.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Scan chains 0 to 15 run on clk and chain 16 on ring_clk. In func each scan
# port has half the period of its chain's clock on either side. The first
# entry that matches a port binds, so chain 16 comes first.
[[timing.port]]
name = "scan_*[16]"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.555]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.555]

# In shift every port has half of the 10 ns period on either side.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# CROSSINGS
# Each tile takes both raw resets at its pins and releases them through its
# own synchronizers, which the tile's sign-off judges; inside a macro this
# check does not look.
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
to = ["u_tile*.rst_n", "u_tile*.ring_rst_n"]
reason = "every tile releases both resets through its own reset synchronizers, which the tile's crossings check passes"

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

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched by location after global placement"

# POWER
# Each tile counts with the power of its own run, four SRAMs at 3 mW included.
[power]
mode = "func"

# LAYOUT
[files]
synth = "build/column/synth.v"
def = "build/column/8_final.def"
gds = "build/column/8_final.gds"
