# Partition detailed placement
source flow/dht_part/setup.tcl
load_stage global_place

# Keep delay cells and clock gates out of repair
set_dont_use {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 sg13g2_lgcp_1 sg13g2_slgcp_1}

# Buffer the ports and repair slew, capacitance and fanout, which the scan
# enable and the reset break first
estimate_parasitics -placement
buffer_ports
repair_design

# Repair setup at the slow corner, ahead of the clock tree's own repair.
# The second pass follows the removal of rebuffer chains, which the first
# pass can leave on a side path without closing it.
repair_timing -setup -skip_pin_swap
remove_rebuffer_chains
repair_timing -setup -skip_pin_swap
global_connect

# Legalize and check
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage detail_place
report_stage_timing detail_place
