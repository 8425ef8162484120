kind = "block"
kit = "ihp-sg13g2"
# ceiling on synthesized cells
cells = 30000

# core clock, 120.24 MHz
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.3167
uncertainty_ns = [0.05, 0.2495]

# trigger link clock, 160.32 MHz
[[timing.clock]]
name = "clk_link"
modes = ["func"]
period_ns = 6.2375
uncertainty_ns = [0.05, 0.1871]

# scan shift, 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# hit streams
[[timing.port]]
name = "hit*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

# command stream
[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 3.7]

# readout stream
[[timing.port]]
name = "ro_*"
modes = ["func"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 3.7]

# trigger stream
[[timing.port]]
name = "trg_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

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

# candidates after the window closes
[[goal]]
figure = "bench_trigger_latency_cycles"
max = 27

# first readout word after an accept
[[goal]]
figure = "bench_readout_latency_cycles"
max = 15

# outline of the strip at RTL freeze (7394.40 x 1205.82 um)
[[goal]]
figure = "die_area_um2"
max = 8917000
