# Top floorplan
source flow/dht_top/setup.tcl

# Read the netlist
read_lefs
read_libraries slow
read_verilog $build/synth.v
link_design $design
read_constraints $sdc_file

# Remove the mapper's buffers before anything is placed. With no argument
# remove_buffers strips every buffer, which is only safe before the clock tree.
remove_buffers

# Size the strip
initialize_floorplan -die_area "0 0 $die_width $die_height" -core_area "0 0 $die_width $die_height" -site CoreSite
make_kit_tracks
puts "\[flow\] die $die_width x $die_height um"

# Place the partitions in a row, west to east
for {set k 0} {$k < 4} {incr k} {
  set partition [find_instance dht_part *u_part$k]
  set x [expr {$partition_origin_x + $k * $partition_step}]
  place_macro -macro_name [$partition getName] -location [list $x $partition_origin_y] -orientation R0 -exact
  puts "\[flow\] [$partition getName] at $x $partition_origin_y"
}

# Stop the rows one row short of each partition's north and south edges and
# nine sites short of its sides. The partition's edge rails reach 0.22 um
# beyond its outline, and the top's own rails beside them shorted to them
# (run top-route-4). At two sites the PWell between the top's NWell and the
# partition's was 0.48 um wide, against 1.8 um (NW.b1), 2.2 um (NBL.d) and
# 3.2 um (NBL.c) in the kit's DRC deck (run top-route-5); nine sites leave
# 3.84 um.
cut_rows -halo_width_x 4.32 -halo_width_y 3.78

# Pin each hit stream under its partition, below the partition's own hit pins
for {set k 0} {$k < 4} {incr k} {
  set x [expr {$partition_origin_x + $k * $partition_step}]
  set_io_pin_constraint -pin_names [port_names "hit${k}_*"] -region bottom:[expr {$x + 256.8}]-[expr {$x + $partition_width / 2}]
}

# Pin commands under the channel between the middle partitions
set_io_pin_constraint -pin_names [port_names {cmd_*}] -region bottom:$channel_west-$channel_east

# Pin readout, trigger, clocks and resets at the north centre
set_io_pin_constraint -pin_names [port_names {ro_* trg_* clk_* rst_*}] -region top:[expr {$centre - 150}]-[expr {$centre + 150}]

# Pin scan inputs west and scan outputs east, level with the partitions'
# scan pins. scan_en and test_mode enter on the west edge of the band,
# because their nets reach every partition's north edge, and from level
# with the partitions their repeaters ended up crossing a partition.
set scan_low [expr {$partition_origin_y + 211.34}]
set scan_high [expr {$partition_origin_y + 809.26}]
set_io_pin_constraint -pin_names [port_names {scan_in*}] -region left:$scan_low-$scan_high
set_io_pin_constraint -pin_names [port_names {scan_en test_mode}] -region left:[expr {$band_bottom + 20}]-[expr {$die_height - 20}]
set_io_pin_constraint -pin_names [port_names {scan_out*}] -region right:$scan_low-$scan_high

# Keep the north and south pins off the TopMetal1 straps, whose via stacks
# down to the edge rails shorted 11 pins on Metal2 (run top-route-5). The
# straps of both nets repeat every half pitch from a quarter pitch, and each
# window covers a strap and 1.5 um either side.
set exclusions {}
for {set start [expr {$strap_pitch / 4}]} {$start < $die_width} {set start [expr {$start + $strap_pitch / 2}]} {
  foreach edge {top bottom} {
    lappend exclusions -exclude $edge:[expr {$start - 1.5}]-[expr {$start + 2.2 + 1.5}]
  }
}
puts "\[flow\] pins kept off [expr {[llength $exclusions] / 4}] strap places on the north and south edges"
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 0.96 {*}$exclusions

# Swap flops for scan flops before the grid exists
replace_scan_flops scan_en

save_stage floorplan
