include = "signoff/dht_top.limits.toml"
design = "designs/dht_top.json"
patience = 3

[files]
synth = "build/dht_top/synth.v"
odb = "build/dht_top/final.odb"
gds = "build/dht_top/final.gds"

# Modes, one constraint file with the mode taken from SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/dht_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dht_top.sdc"]

# Hardened partition, placed four times
[[macro]]
name = "dht_part"
lef = "build/dht_part/dht_part.lef"
gds = "build/dht_part/final.gds"
lib = { slow = "build/dht_part/dht_part_slow.lib", typical = "build/dht_part/dht_part_typ.lib", fast = "build/dht_part/dht_part_fast.lib" }
report = "build/signoff/dht_part/report.json"

# Memories inside the partitions, from the run-time copy of the kit
[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"
model = ["build/kit/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v", "build/kit/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["build/kit/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v", "build/kit/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["build/kit/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v", "build/kit/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

# Scan, stitched after global placement
[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0 }
stage = "layout"
reason = "the flow swaps in scan flops at the floorplan and stitches the chains through the partitions after global placement, so each partition's scan inputs are rewired"

# Lock-up latches between the core and link parts of each chain
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each chain crosses from clk_core to clk_link flops behind a lock-up latch that is open while clk_core is low"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_link_n"]
modes = ["func"]
reason = "asynchronous reset ports, each released through its own dht_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_link_n"]
modes = ["shift"]
reason = "in test mode the reset synchronizers are bypassed, so the tester drives every reset from the ports"

[[crossing]]
scheme = "synchroniser"
from = ["u_trigger.u_fifo.write_gray*", "u_trigger.u_fifo.write_bin[2]", "u_trigger.u_link.read_gray*", "u_trigger.u_link.read_bin[2]", "u_trigger.u_link.link_active*", "u_trigger.u_fifo.write_open*"]
reason = "trigger FIFO Gray pointers and the open and active handshakes, one dht_sync per bit. Each pointer's top Gray bit equals its binary bit, and synthesis keeps the binary register"

[[crossing]]
scheme = "qualified"
from = ["u_trigger.u_fifo.g_entry*"]
reason = "trigger FIFO entries, which the link side reads only after the synchronized write pointer has passed them"

# Port budgets beyond the locked streams
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# In shift mode the functional ports keep their functional budgets, the
# shortest of which is the trigger stream's
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Reset runs over the phase of clk_link. The top's bench already lists the
# twelve runs that a design may have, so these stand as a second entry of the
# same bench, which the coverage and mutant checks run. Each phase puts a
# clk_link edge 10 ps from a clk_core edge or from the asserting reset edge,
# and each release lands 10 ps before or after the capture edge of its own
# clock, which moves it by one cycle. The core_reset case stalls trg_ready
# across the reset, so most core runs hold trg_ready high to have the link
# sending when the reset falls; two keep the case's stall.
[[extra_bench]]
top = "dht_tb"
files = ["tb/dht_tb.sv"]
plusargs = [
  "+test=core_reset +trg_ready_held +link_phase_ps=10 +release_skew_ps=-10",
  "+test=core_reset +trg_ready_held +link_phase_ps=1030 +release_skew_ps=10",
  "+test=core_reset +trg_ready_held +link_phase_ps=1050 +release_skew_ps=-10",
  "+test=core_reset +trg_ready_held +link_phase_ps=3119 +release_skew_ps=10",
  "+test=core_reset +trg_ready_held +link_phase_ps=4138 +release_skew_ps=-10",
  "+test=core_reset +trg_ready_held +link_phase_ps=4178 +release_skew_ps=10",
  "+test=core_reset +trg_ready_held +link_phase_ps=6228 +release_skew_ps=10",
  "+test=core_reset +link_phase_ps=1030 +release_skew_ps=-10",
  "+test=core_reset +link_phase_ps=1050 +release_skew_ps=10",
  "+test=link_reset +link_phase_ps=10 +release_skew_ps=10",
  "+test=link_reset +link_phase_ps=1030 +release_skew_ps=-10",
  "+test=link_reset +link_phase_ps=1050 +release_skew_ps=10",
  "+test=link_reset +link_phase_ps=3119 +release_skew_ps=-10",
  "+test=link_reset +link_phase_ps=4678 +release_skew_ps=10",
  "+test=link_reset +link_phase_ps=6228 +release_skew_ps=-10",
]
