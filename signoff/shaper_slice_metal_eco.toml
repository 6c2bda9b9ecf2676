# shaper_slice after the metal-only ECO on the kit-update ECO's layout, on the updated extraction rules
include = "signoff/shaper_slice.limits.toml"
design = "designs/shaper_slice.json"

# The layouts' folder; -D build=FOLDER judges those of another build
[vars]
build = "build"

[files]
synth = "$build/shaper_slice/synth.v"
def = "$build/shaper_slice_metal_eco/final.def"
gds = "$build/shaper_slice_metal_eco/final.gds"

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

# The kit-update ECO's slice, whose base layers the metal-only ECO keeps: spares take the change by
# connections alone, and the cells they replace stay in place with their inputs tied
[frozen]
start = "$build/shaper_slice_eco/final.def"
keep = ["base_layers"]
reason = "a metal-only ECO changes wires and vias alone, so the masks below the first metal are reused"

# Reset from the top's last pipeline stage, which stands beside the slice: a fifth of the period (0.1739 ns)
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.1739]
driver = "BUFx4_ASAP7_75t_L"

# Links to the top, registered on both sides: half of the period each (0.43475 ns)
[[timing.port]]
name = "*"
input_ns = [0.0, 0.4347]
output_ns = [0.0, 0.4347]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[mode]]
name = "func"
sdc = ["constraints/shaper_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shaper_slice.sdc"]

# SRAMs, simulated by our own models because the kit's ORs each write into the old word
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

# Enqueue word bits that only the outgoing word uses
[[allow]]
what = "unread_input"
names = ["enq_data[48]", "enq_data[49]", "enq_data[50]", "enq_data[52]", "enq_data[53]"]
reason = "rank hint (48-50) and drop reason (52-53) are filled in by the slice on the way out, so their bits on the way in are not read"
