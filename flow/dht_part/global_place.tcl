# Partition global placement
source flow/dht_part/setup.tcl
load_stage pdn

# Leave timing drive off, since it does not converge here with scan flops
set_routing_layers -signal $signal_layers
global_placement -density $placement_density -routability_driven

# Stitch chains by location and join the new buffers' supplies
source flow/dht_part/scan.tcl
global_connect

save_stage global_place
