# Partition final views
source flow/dht_part/setup.tcl
set_thread_count 8
load_stage_corners eco

# Write the database, netlist and DEF ahead of extraction, which drops the
# router's patches from the block
write_verilog $build/final.v
write_def $build/final.def
puts "\[flow\] wrote $build/final.v and $build/final.def"
save_stage final

# Extract parasitics for each corner and report slack on them
extract_corner_parasitics $build/final
report_corner_timing final
