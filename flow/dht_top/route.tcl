# Top global routing
source flow/dht_top/setup.tcl

# Read the tree with the partition views that the clock tree stage wrote
read_lefs
read_corner_libraries {slow fast}
foreach corner {slow fast} {
  read_liberty -corner $corner $build/dht_part_${corner}_latency.lib
}
read_db $build/cts.odb
set ::clock_tree_built 1
read_constraints $sdc_file
set_parasitics_model
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1}

# Sum the overflow in a congestion report
proc report_overflow {stage file} {
  set overflow 0
  if {[file exists $file]} {
    set channel [open $file]
    foreach {match count} [regexp -all -inline {overflow:(\d+)} [read $channel]] {
      incr overflow $count
    }
    close $channel
  }
  puts "\[flow\] $stage overflow $overflow, report in $file"
}

# Route on Metal2 to TopMetal1 and leave TopMetal2 to the chip. The band's
# east-west wires have only Metal3 and Metal5, because TopMetal1 runs north
# to south and the partitions block Metal1 to Metal5, so both keep most of
# their tracks. At 0.5 on Metal3 the centre overflowed by 42,000 and the
# router pushed band wires over the partitions.
set_routing_layers -signal $signal_layers -clock $signal_layers
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4-TopMetal1 0.05
global_route -congestion_iterations 15 -allow_congestion -verbose \
  -congestion_report_file $build/logs/grt_congestion.rpt
report_overflow grt_before_repair $build/logs/grt_congestion.rpt
estimate_parasitics -global_routing
report_corner_timing grt_before_repair

# Repair what the routed wires broke, then route the changes again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.05 -skip_pin_swap
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose
global_route -end_incremental -allow_congestion -congestion_report_file $build/logs/grt_congestion_repair.rpt
report_overflow grt $build/logs/grt_congestion_repair.rpt

save_stage grt
estimate_parasitics -global_routing
report_corner_timing grt
