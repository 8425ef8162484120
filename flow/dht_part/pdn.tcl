# Partition power grid
source flow/dht_part/setup.tcl
load_stage floorplan

# Join cell and memory supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails, Metal4 straps in the logic and Metal5 straps over everything.
# The Metal5 pitch stays under the 38.8 um height of a memory's VDD! pins so
# that every pin is crossed by at least one strap of its net.
define_pdn_grid -name core -voltage_domains CORE -pins Metal5
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal4 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer Metal5 -width 2.2 -pitch 30.24 -offset 6.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}

# Connect the memories' Metal4 supply pins to the Metal5 straps above them
define_pdn_grid -name memories -macro -cells {RM_IHPSG13_1P_*} -halo "$macro_halo $macro_halo"
add_pdn_connect -grid memories -layers {Metal4 Metal5}

pdngen

# Stop on any supply pin that the grid misses
foreach net {VDD VSS} {
  check_power_grid -net $net
  puts "\[check\] power grid $net connected"
}

save_stage pdn
