# Outline target faults
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# Move u_part2 20 um east in a copy of the top
set top_db [odb::dbDatabase_create]
odb::read_db $top_db $::env(TOP_DB)
set top_block [[$top_db getChip] getBlock]
set copy [$top_block findInst u_part2]
set status [$copy getPlacementStatus]
$copy setPlacementStatus PLACED
set box [$copy getBBox]
$copy setLocation [expr {[$box xMin] + 20 * [$top_block getDbUnitsPerMicron]}] [$box yMin]
$copy setPlacementStatus $status
odb::write_db $top_db $out_dir/dht_top_moved.odb
puts "\[flow\] moved u_part2 20 um east in $out_dir/dht_top_moved.odb"

# Remove logic cells from a copy of the partition until it falls below 45%
set part_db [odb::dbDatabase_create]
odb::read_db $part_db $::env(PART_DB)
set part_block [[$part_db getChip] getBlock]
set core [$part_block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set used 0.0
set removable {}
foreach inst [$part_block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [string match sg13g2_fill_* [$master getName]]} {
    continue
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  if {![$master isBlock] && ![string match clk* [$inst getName]]} {
    lappend removable $inst
  }
}
set removed 0
foreach inst $removable {
  if {100.0 * $used / $core_area < 45.0} {
    break
  }
  set master [$inst getMaster]
  set used [expr {$used - double([$master getWidth]) * [$master getHeight]}]
  odb::dbInst_destroy $inst
  incr removed
}
set utilization [format %.1f [expr {100.0 * $used / $core_area}]]

# Delay one remaining register's clock by a sg13g2_dlygate4sd3_1, about
# 0.6 ns at the slow corner, which the spread check must report as latest
set late ""
foreach inst [$part_block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1" && ![string match {*\\*} [$inst getName]]} {
    set late $inst
    break
  }
}
if {$late eq ""} {
  error "no sg13g2_sdfrbpq_1 left in the thinned partition to delay"
}
set inst $late
set clock_pin [$inst findITerm CLK]
set clock_net [$clock_pin getNet]
set delay [odb::dbInst_create $part_block [$part_db findMaster sg13g2_dlygate4sd3_1] spread_fault_delay]
set delayed [odb::dbNet_create $part_block spread_fault_clock]
$delayed setSigType CLOCK
$clock_pin disconnect
$clock_pin connect $delayed
[$delay findITerm A] connect $clock_net
[$delay findITerm X] connect $delayed
set location [$inst getLocation]
$delay setLocation [lindex $location 0] [lindex $location 1]
$delay setPlacementStatus PLACED
set channel [open $out_dir/dht_part_late.txt w]
puts $channel [$inst getName]
close $channel
puts "\[flow\] delayed the clock of [$inst getName] by a sg13g2_dlygate4sd3_1"

# Drive a memory clock branch's first wire segment from a sg13g2_buf_1,
# which the clock transition check must report
set weak [$part_block findInst clkmem_0_1]
if {$weak eq "NULL"} {
  error "no memory clock buffer clkmem_0_1 in the partition to weaken"
}
$weak swapMaster [$part_db findMaster sg13g2_buf_1]
puts "\[flow\] clkmem_0_1 swapped to sg13g2_buf_1"

odb::write_db $part_db $out_dir/dht_part_thin.odb
set channel [open $out_dir/dht_part_thin.txt w]
puts $channel $utilization
close $channel
puts "\[flow\] removed $removed cells, $out_dir/dht_part_thin.odb is at $utilization%"
