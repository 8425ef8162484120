# Partition floorplan
source flow/dht_part/setup.tcl

# Read the netlist
read_lefs
read_libraries slow
read_verilog $build/synth.v
link_design $design
read_constraints $sdc_file

# Remove the mapper's buffers before anything is placed. With no argument
# remove_buffers strips every buffer, which is only safe before the clock tree.
remove_buffers

# Size the die
initialize_floorplan -die_area "0 0 $die_width $die_height" -core_area "0 0 $die_width $die_height" -site CoreSite
make_kit_tracks
puts "\[flow\] die $die_width x $die_height um"

# Find the four memories by master and instance name
set bank_west [find_instance RM_IHPSG13_1P_512x64_* *u_lb0*]
set bank_east [find_instance RM_IHPSG13_1P_512x64_* *u_lb1*]
set walk [find_instance RM_IHPSG13_1P_512x16_* *u_walk*]
set tof [find_instance RM_IHPSG13_1P_256x64_* *u_tof*]

# Put the buffer banks along the north edge with pins facing south
set bank_width [microns [[$bank_west getMaster] getWidth]]
set bank_height [microns [[$bank_west getMaster] getHeight]]
place_macro -macro_name [$bank_west getName] -location [list 0 [expr {$die_height - $bank_height}]] -orientation R0 -exact
place_macro -macro_name [$bank_east getName] -location [list [expr {$die_width - $bank_width}] [expr {$die_height - $bank_height}]] -orientation R0 -exact

# Put the tables in the south corners, mirrored so that their pins face north
set tof_width [microns [[$tof getMaster] getWidth]]
place_macro -macro_name [$walk getName] -location {0 0} -orientation MX -exact
place_macro -macro_name [$tof getName] -location [list [expr {$die_width - $tof_width}] 0] -orientation MX -exact
foreach macro [list $bank_west $bank_east $walk $tof] {
  set box [$macro getBBox]
  puts "\[flow\] [$macro getName] at [microns [$box xMin]] [microns [$box yMin]] [$macro getOrient]"
}

# Remove rows under the macros and their halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pin the north interfaces in the gap between the banks, inputs to the west
set gap_west [expr {$bank_width + $gap_margin}]
set gap_east [expr {$die_width - $bank_width - $gap_margin}]
set north_groups {
  {xing_* cfg_*}
  {acc_* scan_en test_mode}
  {clk_core rst_core_n}
  {rd_*}
  {clu_*}
}
set north_ports {}
foreach group $north_groups {
  lappend north_ports [port_names $group]
}
set north_count [llength [concat {*}$north_ports]]
set position $gap_west
foreach ports $north_ports {
  set width [expr {($gap_east - $gap_west) * [llength $ports] / $north_count}]
  set_io_pin_constraint -pin_names $ports -region top:$position-[expr {$position + $width}]
  set position [expr {$position + $width}]
}

# Pin the hit stream on the south edge east of the walk table
set walk_width [microns [[$walk getMaster] getWidth]]
set_io_pin_constraint -pin_names [port_names {hit_*}] -region bottom:[expr {$walk_width + $macro_halo}]-[expr {$die_width / 2}]

# Pin scan inputs west and outputs east, between the macro rows
set west_low [expr {[microns [[$walk getMaster] getHeight]] + $macro_halo}]
set east_low [expr {[microns [[$tof getMaster] getHeight]] + $macro_halo}]
set high [expr {$die_height - $bank_height - $macro_halo}]
set_io_pin_constraint -pin_names [port_names {scan_in*}] -region left:$west_low-$high
set_io_pin_constraint -pin_names [port_names {scan_out*}] -region right:$east_low-$high
# Keep the north and south pins off the Metal4 straps that run through the
# logic from rail to rail, because a pin there shorts to the strap or to its
# via stack
set exclusions {}
set strap_spans [list \
  top [expr {$bank_width + $macro_halo}] [expr {$die_width - $bank_width - $macro_halo}] \
  bottom [expr {$walk_width + $macro_halo}] [expr {$die_width - $tof_width - $macro_halo}]]
foreach {edge strap_low strap_high} $strap_spans {
  for {set centre $strap_offset} {$centre < $die_width} {set centre [expr {$centre + $strap_pitch / 2}]} {
    if {$centre > $strap_low && $centre < $strap_high} {
      lappend exclusions -exclude $edge:[expr {$centre - $strap_width / 2 - 0.3}]-[expr {$centre + $strap_width / 2 + 0.3}]
    }
  }
}
puts "\[flow\] pins kept off [expr {[llength $exclusions] / 2}] strap crossings of the north and south edges"
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 0.96 {*}$exclusions

# Swap flops for scan flops now, because scan replacement fails once the grid exists
replace_scan_flops scan_en

save_stage floorplan
