# Partition abstract
source flow/dht_part/setup.tcl
set corner $::env(CORNER)

# Read the placed block at one corner only, because a session with several
# corners gives every view the slow clock-to-output
read_lefs
read_libraries $corner
read_db $build/detail_place.odb

# Drop the clock's driving cell, which the timing model would add to every arc
set abstract_sdc $build/abstract_$corner.sdc
set source [open $sdc_file]
set target [open $abstract_sdc w]
foreach line [split [read $source] "\n"] {
  if {![regexp {set_driving_cell.*clk} $line]} {
    puts $target $line
  }
}
close $source
close $target
read_constraints $abstract_sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name ${design}_$corner -cell_name $design $build/${design}_$corner.lib
puts "\[flow\] wrote $build/${design}_$corner.lib"
if {$corner == "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/$design.lef
  puts "\[flow\] wrote $build/$design.lef"
}
