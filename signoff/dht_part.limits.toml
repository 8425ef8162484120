kind = "block"
kit = "ihp-sg13g2"
# ceiling on synthesized cells
cells = 32000

# core clock, 120.24 MHz
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.3167
uncertainty_ns = [0.05, 0.2495]

# scan shift, 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# static drop per rail, half of the 3% budget
[limits]
ir_drop_pct = 1.5

# TopMetal2 stays clear for chip power
[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# one hit per cycle per partition
[[goal]]
figure = "bench_hit_rate_pct"
min = 100

# outline at 52% routed utilization, fixed at RTL freeze (1814.40 x 899.64 um)
[[goal]]
figure = "die_area_um2"
max = 1633000
