# Stand-in top for the flat timing test
source flow/dht_top/setup.tcl
read_lefs
read_libraries slow
read_db $::env(DB)

# Write the netlist and parasitics estimated from placement, because the
# test needs a fully annotated top before the top is routed
set out_dir $::env(OUT_DIR)
write_verilog $out_dir/dht_top.v
puts "\[flow\] wrote $out_dir/dht_top.v from $::env(DB)"
set_parasitics_model
estimate_parasitics -placement -spef_file $out_dir/dht_top_slow.spef
puts "\[flow\] wrote $out_dir/dht_top_slow.spef"
