# mdet_part: one detector partition, hardened once and placed four times
kind = "block"
kit  = "asap7"

# Ceiling on synthesized cells: twice the estimate of 72,000
cells = 144000

[limits]
# 1.0% of the supply at 1.25 times the workload's power, stated at the workload's power
ir_drop_pct = 0.8

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x128 = 2.6, fakeram7_64x256 = 2.2 }

# Core clock, 1.41 GHz at SS 0.63 V 100 C
[[timing.clock]]
name           = "clk"
modes          = ["func", "mbist"]
period_ns      = 0.709
uncertainty_ns = [0.008, 0.021]

# Scan shift: the test clock arrives on the partition's clock port
[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.021]

# Outline at RTL freeze: 317.466 x 159.570 um, cells and macros at 63% of the core
[[goal]]
figure = "die_area_um2"
max    = 50659
