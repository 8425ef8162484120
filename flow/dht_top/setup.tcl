# Top settings
set design dht_top
set build build/dht_top
source flow/lib/kit.tcl
source flow/lib/scan.tcl
set_thread_count 4

# Views and constraints
set hard_blocks {dht_part}
set clock_period 8.3167
set sdc_file [constraints_file $design $clock_period]

# Floorplan. Partitions repeat every 1,836 um, a multiple of the TopMetal1
# strap pitch, so that every copy sees the same grid. The band takes the
# height that an aspect ratio of six leaves above the partitions.
set strap_pitch 36.0
set partition_origin_x 36.0
set partition_step 1836.0
set partition_origin_y 22.68
set band_height 283.5
set partition_width 1814.40
set partition_height 899.64
set die_width [expr {$partition_origin_x * 2 + 3 * $partition_step + $partition_width}]
set die_height [expr {$partition_origin_y + $partition_height + $band_height}]
set macro_halo 0.0

# Layers
set signal_layers Metal2-TopMetal1
set pin_layer_horizontal Metal3
set pin_layer_vertical {Metal2 Metal4}

# Placement
set placement_density 0.5
set placed_utilization_pct {74.0 79.0}

# Scan
set scan_chain_count 8
set scan_column_width 40.0
set block_chain_file build/dht_part/scan_chains.txt

# Floorplan targets held by the floorplan check
set macro_plan {
  {dht_part *u_part0 R0 inside inside}
  {dht_part *u_part1 R0 inside inside}
  {dht_part *u_part2 R0 inside inside}
  {dht_part *u_part3 R0 inside inside}
}
set channel_west [expr {$partition_origin_x + $partition_step + $partition_width}]
set channel_east [expr {$partition_origin_x + 2 * $partition_step}]
set centre [expr {$die_width / 2}]
set pin_plan {}
for {set k 0} {$k < 4} {incr k} {
  set x [expr {$partition_origin_x + $k * $partition_step}]
  lappend pin_plan [list "hit${k}_*" bottom $x [expr {$x + $partition_width}]]
}
lappend pin_plan [list {cmd_*} bottom $channel_west $channel_east]
lappend pin_plan [list {scan_out*} right 0 $die_height]
lappend pin_plan [list {scan_*} left 0 $die_height]
lappend pin_plan [list {test_mode} left 0 $die_height]
lappend pin_plan [list {*} top [expr {$centre - 150}] [expr {$centre + 150}]]
set top_signal_layer TopMetal1
set top_supply_layer TopMetal1

# Unit placement. Lanes 0 and 3 stand over their partitions' north pin
# gaps, lanes 1 and 2 beside theirs on the outer side, so that their
# partition wires stay short and the trigger and readout units get the
# band between the two inner pin gaps. The trigger takes the west part and
# the readout the east part, split in proportion to their cell area.
set band_bottom [expr {$partition_origin_y + $partition_height}]
set pin_gap_centre [expr {$partition_width / 2}]
set lane_window_width 300.0
set lane_window_centres {}
for {set k 0} {$k < 4} {incr k} {
  set gap [expr {$partition_origin_x + $k * $partition_step + $pin_gap_centre}]
  set offset [lindex {0 -0.5 0.5 0} $k]
  lappend lane_window_centres [expr {$gap + $offset * $lane_window_width}]
}
set centre_west [expr {[lindex $lane_window_centres 1] + $lane_window_width / 2}]
set centre_east [expr {[lindex $lane_window_centres 2] - $lane_window_width / 2}]
proc register_unit {name} {
  if {[regexp {^(u_trigger\.)?u_lane([0-3])\.} $name -> unused lane]} {
    return lane$lane
  }
  if {[regexp {^u_(fifo[0-3]|frame|accept|counters)\.} $name]} {
    return readout
  }
  return trigger
}

# The partition's own clk_core register mean from its clock pin, at the
# slow corner in the target check's measure, as its views stage wrote it
proc partition_clock_mean {} {
  global block_view_dir
  set file build/dht_part/${block_view_dir}dht_part_clock.txt
  if {![file exists $file]} {
    error "no partition clock readout in $file: write the partition's views first"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp -line {^mean ([0-9.]+)$} $text -> mean] || $mean <= 0.0} {
    error "no register mean in $file"
  }
  puts "\[flow\] partition registers at [format %.3f $mean] ns from the clock pin ($file)"
  return $mean
}
