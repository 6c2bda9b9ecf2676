# shaper_top: the specification's limits for the top level (spine, steering, merge, pass-through bus)
kind = "block"
kit = "asap7"
cells = 50000                      # twice the top's estimate of 25,000

[timing]

[[timing.clock]]
name = "sched_clk"
modes = ["func"]
period_ns = 0.8695                 # 1.15 GHz
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "bus_clk"
modes = ["func"]
period_ns = 0.7142                 # 1.4 GHz
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "sched_clk"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "bus_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# North edge: descriptors and configuration from the classifier
[[timing.port]]
name = "desc_in_*"
modes = ["func"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.390]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# South edge: egress descriptors to the header editor
[[timing.port]]
name = "desc_out_*"
modes = ["func"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.350]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# West edge: pass-through bus in
[[timing.port]]
name = "bus_in_*"
modes = ["func"]
input_ns = [0.0, 0.357]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# East edge: pass-through bus out
[[timing.port]]
name = "bus_out_*"
modes = ["func"]
output_ns = [0.0, 0.320]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[limits]
ir_drop_pct = 1.75                 # the top's share of 2.5% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_egress_per_kcycle"    # six slices at one dequeue every 10 cycles: 690 M descriptors/s at 1.15 GHz
min = 600

[[goal]]
figure = "die_area_um2"               # outline at RTL freeze: 663.984 x 298.890 um, from the slice utilization of 63%
max = 198460
