# shrike_mdet: the block's top level, with the four partitions hardened
kind = "block"
kit  = "asap7"

# Ceiling on the top's own synthesized cells: twice the estimate of 30,000
cells = 60000

[limits]
# 2.0% of the supply at 1.25 times the workload's power, stated at the workload's power
ir_drop_pct = 1.6

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x64 = 1.6 }

# Core clock, 1.41 GHz at SS 0.63 V 100 C
[[timing.clock]]
name           = "clk"
modes          = ["func", "mbist"]
period_ns      = 0.709
uncertainty_ns = [0.008, 0.021]

# Configuration ring, 100 MHz, asynchronous to the core
[[timing.clock]]
name           = "ring_clk"
modes          = ["func", "mbist"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.021]

# Scan shift, 100 MHz on the test clock
[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.021]

# Received vectors; the FFT abuts the west edge
[[timing.port]]
name      = "rxv_*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.250]
output_ns = [0.0, 0.250]

# Channel estimates
[[timing.port]]
name      = "chest_*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.280]
output_ns = [0.0, 0.280]

# Soft bits; the decoder sits across a channel
[[timing.port]]
name      = "llr_*"
modes     = ["func", "mbist"]
output_ns = [0.0, 0.355]

# Register ring: half the ring period
[[timing.port]]
name       = "ring_*"
modes      = ["func", "mbist"]
input_pct  = [0, 50]
output_pct = [0, 50]

# Scan shift: half the test clock period on every timed port
[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Throughput at one lane per partition (LANES = 1, set from the trial synthesis):
# one subcarrier accepted every second cycle of the sustained workload
[[goal]]
figure = "bench_subcarriers_per_cycle"
min    = 0.5

# Latency from acceptance to release, at most 512 core cycles
[[goal]]
figure = "bench_max_latency_cycles"
max    = 512

# The same latency in every run
[[goal]]
figure = "latency_spread_cycles"
value  = "bench_max_latency_cycles - bench_min_latency_cycles"
max    = 0

# Outline at RTL freeze: 701.946 x 350.190 um, from the partitions at 63% utilization,
# the 20 um west and 35 um east columns, the 12 um channel and the spine
[[goal]]
figure = "die_area_um2"
max    = 245815
