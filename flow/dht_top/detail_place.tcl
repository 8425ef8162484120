# Top detailed placement
source flow/dht_top/setup.tcl
load_stage global_place

# Keep delay cells and clock gates out of repair
set_dont_use {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 sg13g2_lgcp_1 sg13g2_slgcp_1}

# Buffer the ports and repair slew, capacitance and fanout, which the scan
# enable, the resets and the 7 mm broadcast nets break first. test_mode is
# freed from its case analysis for this, because repair leaves constant
# nets alone and its unbuffered net read 16.6 ns of slew in sign-off.
estimate_parasitics -placement
buffer_ports
unset_case_analysis [get_ports test_mode]
repair_design
read_constraints $sdc_file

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
