include = "signoff/dht_part.limits.toml"
design = "designs/dht_part.json"

[files]
synth = "build/dht_part/synth.v"
odb = "build/dht_part/final.odb"
gds = "build/dht_part/final.gds"

# Design rules, as the SDC sets them
[timing]
max_slew_ns = 1.263

# Modes, one constraint file with the mode taken from SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/dht_part.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dht_part.sdc"]

# Memories, from the run-time copy of the kit that has no withdrawn shape
[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"
lef = "build/kit/lef/RM_IHPSG13_1P_512x16_c2_bm_bist.lef"
gds = "build/kit/gds/RM_IHPSG13_1P_512x16_c2_bm_bist.gds"
lib = { slow = "build/kit/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_slow_1p08V_125C.lib", typical = "build/kit/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_typ_1p20V_25C.lib", fast = "build/kit/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_fast_1p32V_m55C.lib" }
model = ["build/kit/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v", "build/kit/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lef = "build/kit/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef"
gds = "build/kit/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds"
lib = { slow = "build/kit/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "build/kit/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "build/kit/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }
model = ["build/kit/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v", "build/kit/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lef = "build/kit/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef"
gds = "build/kit/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds"
lib = { slow = "build/kit/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "build/kit/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "build/kit/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }
model = ["build/kit/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v", "build/kit/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

# Partition pins that the top never shows. The top ignores clu_last and
# never has a third accept in a partition, so this bench drives the pins.
[[extra_bench]]
top = "dht_part_tb"
files = ["tb/dht_part_tb.sv"]

# Scan, stitched after global placement
[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0 }
stage = "layout"
reason = "the flow swaps in scan flops at the floorplan and stitches the chains after global placement"

# Port budgets. The hit pins take the top's 3.3 ns plus 0.5 ns for its port
# buffer and wire, the north edge leaves 60% of the period to the top, and
# the reset, which a register in the band above drives, 40%.
[[timing.port]]
name = ["hit_*"]
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name = ["rst_core_n"]
input_pct = [0.0, 40.0]

# The top ties rd_ready high beside the pin
[[timing.port]]
name = ["rd_ready"]
modes = ["func"]
input_pct = [0.0, 20.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "sg13g2_buf_4"
load_ff = 25.0

# In shift mode the functional pins keep their functional budgets, the
# shortest of which is the hit stream's
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_4"
load_ff = 25.0
