# Top detailed placement
source flow/dht_top/setup.tcl
load_stage global_place

# Legalize and check
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage detail_place
report_stage_timing detail_place
