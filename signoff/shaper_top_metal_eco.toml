# shaper_top after the metal-only ECO on the kit-update ECO's layout, on the updated extraction rules and the
# kit ECO slice's views
include = "signoff/shaper_top.limits.toml"
design = "designs/shaper_top.json"

# The slice's views and the layouts' folder; -D slice_views=FOLDER times the top against views of another
# slice layout, and -D build=FOLDER judges the top of another build
[vars]
build = "build"
slice_views = "build/shaper_slice_eco/views"

[files]
synth = "$build/shaper_top/synth.v"
def = "$build/shaper_top_metal_eco/final.def"
gds = "$build/shaper_top_metal_eco/final.gds"

# Wire capacitance of the kit update, at every corner
[[corner]]
name = "SS"
rcx = "$build/kit_update/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "$build/kit_update/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "$build/kit_update/rcx_patterns.rules"

# The kit-update ECO's top, whose base layers the metal-only ECO keeps: spares take the change by connections
# alone, and the cells they replace stay in place with their inputs tied
[frozen]
start = "$build/shaper_top_eco/final.def"
keep = ["base_layers"]
reason = "a metal-only ECO changes wires and vias alone, so the masks below the first metal are reused"

# Scan ports, which feed the slices' chains straight: a fifth of the bus period (0.1428 ns)
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.1428]
output_ns = [0.0, 0.1428]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Every other port, and every port in shift mode: the tightest edge budget above as a floor
[[timing.port]]
name = "*"
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[mode]]
name = "func"
sdc = ["constraints/shaper_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shaper_top.sdc"]

# The slice as the layout hardens it
[[macro]]
name = "shaper_slice"
lef = "$slice_views/shaper_slice.lef"
gds = "$slice_views/shaper_slice.gds"
report = "build/signoff/shaper_slice_eco/report.json"
lib = { slow = "$slice_views/shaper_slice_SS.lib", typical = "$slice_views/shaper_slice_TT.lib", fast = "$slice_views/shaper_slice_FF.lib" }

# SRAMs inside the slices, simulated by our own models because the kit's ORs each write into the old word
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement; the RTL ties scan_out low"

# Reset
[[crossing]]
scheme = "reset"
from = ["sched_rst_n"]
modes = ["func"]
reason = "asynchronous at the pin; both edges pass the two-flop synchronizer before any other flop"

[[crossing]]
scheme = "reset"
from = ["sched_rst_n"]
modes = ["shift"]
reason = "the synchronizer flops are on no chain, so shifting leaves the reset path as in function"
