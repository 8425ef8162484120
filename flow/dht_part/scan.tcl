# Partition scan chains

# Split the scan flops into horizontal bands, one chain each, south to north
set sync_first [first_stage_flops [read_sync_flops $build/sync_flops.txt]]
set chains {}
foreach band [split_by [scan_flops] $scan_chain_count y] {
  lappend chains [move_first_stage_off_end [serpentine $band $scan_column_width] $sync_first]
}

# Run each chain from its west input to its east output, replacing the constant
set block [ord::get_db_block]
for {set k 0} {$k < $scan_chain_count} {incr k} {
  set scan_in_net [[$block findBTerm "scan_in\[$k\]"] getNet]
  set last_net [stitch [lindex $chains $k] $scan_in_net]
  connect_output_port "scan_out\[$k\]" $last_net
}
report_chains $build/scan_chains.txt $chains
