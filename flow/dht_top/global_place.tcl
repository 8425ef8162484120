# Top global placement
source flow/dht_top/setup.tcl
load_stage pdn

# Fence the lanes over their partitions and the shared units at the centre
source flow/dht_top/regions.tcl

# Leave timing drive off, since it does not converge here with scan flops
set_routing_layers -signal $signal_layers
global_placement -density $placement_density -routability_driven

# Drop the fences once the units are placed. The detailed placer keeps every
# cell outside a group out of them, so it could not legalize the repair
# buffers of the long nets that cross the band.
foreach group [[ord::get_db_block] getGroups] {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

# Stitch chains by location and join the new buffers' supplies
source flow/dht_top/scan.tcl
global_connect

save_stage global_place
