# Typical parasitics
set level $::env(LEVEL)
source flow/$level/setup.tcl
read_db $build/final.odb

# Extract at the rules' nominal values, which the flow takes as typical
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $::env(OUT)
puts "\[flow\] wrote $::env(OUT) from $build/final.odb"
