# Top final views
source flow/dht_top/setup.tcl
set_thread_count 8
read_lefs
read_corner_libraries {slow fast}
foreach corner {slow fast} {
  read_liberty -corner $corner build/dht_part/${block_view_dir}dht_part_$corner.lib
}
read_db $build/trim.odb
set ::clock_tree_built 1
read_constraints $sdc_file
set_parasitics_model

# Write the database, netlist and DEF ahead of extraction, which drops the
# router's patches from the block
write_verilog $build/final.v
write_def $build/final.def
puts "\[flow\] wrote $build/final.v and $build/final.def"
save_stage final

# Extract parasitics for each corner and report slack on them
extract_corner_parasitics $build/final
report_corner_timing final
