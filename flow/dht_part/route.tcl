# Partition routing
source flow/dht_part/setup.tcl
source flow/dht_part/pin_diodes.tcl
set_thread_count 8
set step $::env(ROUTE_STEP)
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

if {$step eq "global"} {
  load_stage_corners cts
  set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1}

  # Route globally on Metal2 to Metal5, keeping part of Metal2 and Metal3
  # free for the detailed router. Metal2 keeps less than the usual 0.65
  # because every north-edge pin enters through the 119 um gap between the
  # banks, and that gap overflowed at 0.65.
  set_routing_layers -signal $signal_layers -clock $signal_layers
  set_global_routing_layer_adjustment Metal2 0.4
  set_global_routing_layer_adjustment Metal3 0.4
  set_global_routing_layer_adjustment Metal4-Metal5 0.15
  pin_access
  global_route -congestion_iterations 50 -congestion_report_file $build/logs/grt_congestion.rpt -verbose
  estimate_parasitics -global_routing
  report_corner_timing grt_before_repair

  # Repair what the routed wires broke, then route the changes again
  global_route -start_incremental
  set_max_fanout 8 [current_design]
  repair_design -max_wire_length 400
  repair_timing -setup -setup_margin 0.05 -skip_pin_swap
  repair_timing -hold -hold_margin 0.05

  # Put a diode beside the first gate behind each signal input. The strict
  # deck failed five gates behind the north-edge inputs at up to 248 on the
  # top's Metal4 wires, with the top's own diode beside each pin (run
  # release-1). A diode joined to the gate here on the lowest metals does
  # not depend on the layers that the top's router chooses. The repair's
  # buffers are legalized first, because the diodes are seated on a legal
  # placement.
  detailed_placement
  seat_pin_diodes grt

  detailed_placement
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $build/logs/grt_congestion_repair.rpt

  # Protect long nets with jumpers and diodes while there is room to place
  # them. The margin is 25% because the kit's deck read 209 against 200 on a
  # memory input whose net this checker had passed (run top-route-8), and
  # the memories' LEF gives their own inputs cumulative ratios up to 45.
  repair_antennas -iterations 5 -ratio_margin 25
  global_connect
  check_antennas -report_file $build/logs/grt_antennas.rpt

  save_stage grt
  estimate_parasitics -global_routing
  report_corner_timing grt
  exit
}

load_stage_corners grt
set_routing_layers -signal $signal_layers -clock $signal_layers

# Fill the rows before detailed routing. Decap cells are left out because
# they break Metal1 spacing (M1.b) in the kit's deck.
filler_placement $fill_cells
global_connect

# Route in detail and report the router's own markers. The passes stop at
# 20, because the few markers left by then sit where north-edge pins touch
# the Metal4 straps, and later passes only grind on them.
set drc_report $build/route_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 20 \
  -drc_report_iter_step 10 -verbose 1

# Repair antennas that the detailed wires break or come within 25% of,
# once. The fill is taken out so that the diodes find room, and routing
# runs again on the changed nets only.
remove_fillers
set diodes_before [llength [get_cells -quiet -filter "ref_name == sg13g2_antennanp" *]]
repair_antennas -iterations 3 -ratio_margin 25
set diodes_added [expr {[llength [get_cells -quiet -filter "ref_name == sg13g2_antennanp" *]] - $diodes_before}]
puts "\[flow\] route: $diodes_added diodes added on the detailed wires"
filler_placement $fill_cells
global_connect
if {$diodes_added > 0 || [check_antennas -report_file $build/logs/route_antennas.rpt] > 0} {
  global_connect
  detailed_route -output_drc $drc_report -droute_end_iter 10 \
    -drc_report_iter_step 10 -verbose 1
  check_antennas -report_file $build/logs/route_antennas.rpt
}
check_placement -verbose
save_stage route

# Report slack on extracted wires, router markers and utilization
extract_corner_parasitics $build/route
report_corner_timing route
set markers 0
if {[file exists $drc_report]} {
  set channel [open $drc_report]
  set markers [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
puts "\[flow\] route: $markers router markers, see $drc_report"
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![string match sg13g2_fill_* [$master getName]]} {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
puts "\[flow\] route: utilization [format %.1f [expr {100.0 * $cell_area / $core_area}]]%, macros and fill-free cells over the core"
