# shaper_slice after the kit-update ECO, on the updated extraction rules
include = "signoff/shaper_slice.limits.toml"
design = "designs/shaper_slice.json"
# Every tool's time-out three times over, as for the signed-off slice (signoff/shaper_slice.toml)
patience = 3

[files]
synth = "build/shaper_slice/synth.v"
def = "build/shaper_slice_eco/final.def"
gds = "build/shaper_slice_eco/final.gds"

# Wire capacitance of the kit update, at every corner
[[corner]]
name = "SS"
rcx = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "build/kit_update/rcx_patterns.rules"

# The signed-off slice, which the ECO may change only by sizes and buffers
[frozen]
start = "build/shaper_slice/final.def"
keep = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree"]

# Pin file of the hand-off, written from the final DEF by make handoff-signed
[[rebuilt]]
committed = "handoff/shaper_slice.pins"
built = "build/handoff/shaper_slice/eco/shaper_slice.pins"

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
