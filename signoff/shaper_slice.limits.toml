# shaper_slice: the specification's limits for one slice (hardened, placed six times)
kind = "block"
kit = "asap7"
cells = 80000                      # twice the slice's estimate of 40,000

[timing]

[[timing.clock]]
name = "sched_clk"
modes = ["func"]
period_ns = 0.8695                 # 1.15 GHz
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "sched_clk"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.025]

[limits]
ir_drop_pct = 0.75                 # the slice's share of 2.5% per rail

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeram_256x64 = 1.2
macro_mw.fakeram7_256x32 = 0.7

[[goal]]
figure = "bench_dequeue_per_kcycle"   # one dequeue every 10 cycles
min = 100

[[goal]]
figure = "die_area_um2"               # outline at RTL freeze: 212.328 x 126.630 um at a starting utilization of 63%
max = 26890
