# Top power grid
source flow/dht_top/setup.tcl
load_stage floorplan

# Join cell and partition supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Run TopMetal1 straps from the south edge to the north edge over the whole
# die and leave TopMetal2 to the chip's own grid
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width 2.2 -pitch $strap_pitch -offset [expr {$strap_pitch / 4}] -extend_to_boundary
add_pdn_connect -grid top -layers {Metal1 TopMetal1}

# Drop the straps onto each partition's Metal5 supply pins
define_pdn_grid -name partitions -macro -cells dht_part
add_pdn_connect -grid partitions -layers {Metal5 TopMetal1}

pdngen

# Stop on any supply pin that the grid misses
foreach net {VDD VSS} {
  check_power_grid -net $net
  puts "\[check\] power grid $net connected"
}

save_stage pdn
