# Floorplan faults
source flow/dht_part/setup.tcl
read_lefs
read_db $build/global_place.odb

# Turn the walk table so that its pins face south
set walk [find_instance RM_IHPSG13_1P_512x16_* *u_walk*]
$walk setPlacementStatus PLACED
$walk setOrient R0
$walk setPlacementStatus FIRM
puts "\[flow\] turned [$walk getName] to R0"

# Move the clock pin from the north gap to the west edge
set pin [lindex [[[ord::get_db_block] findBTerm clk_core] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set height [expr {[$box yMax] - [$box yMin]}]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer 0 500000 $height [expr {500000 + $width}]
puts "\[flow\] moved clk_core to the west edge"

file mkdir $build/cases
write_db $build/cases/floorplan_faults.odb
puts "\[flow\] wrote $build/cases/floorplan_faults.odb"

# Move lane 2's band registers over u_part1 in a copy of the placed top
set top_db [odb::dbDatabase_create]
odb::read_db $top_db build/dht_top/global_place.odb
set moved 0
foreach inst [[[$top_db getChip] getBlock] getInsts] {
  if {[regexp {^(u_trigger\.)?u_lane2\.} [$inst getName]] && [[$inst getMaster] findMTerm CLK] != "NULL"} {
    set box [$inst getBBox]
    $inst setLocation [expr {[$box xMin] - 1800000}] [$box yMin]
    incr moved
  }
}
puts "\[flow\] moved $moved lane 2 registers over u_part1"
file mkdir build/dht_top/cases
odb::write_db $top_db build/dht_top/cases/floorplan_faults.odb
puts "\[flow\] wrote build/dht_top/cases/floorplan_faults.odb"
