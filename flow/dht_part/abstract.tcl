# Partition views
source flow/dht_part/setup.tcl
set corner $::env(CORNER)
set stage $::env(VIEW_STAGE)
set view_dir $build/[expr {$stage eq "final" ? "" : "placed/"}]
file mkdir $view_dir

# Read the block at one corner only, because a session with several
# corners gives every view the slow clock-to-output
read_lefs
read_libraries $corner
read_db $build/$stage.odb

# Drop the clock's driving cell, which the timing model would add to every arc
set abstract_sdc $view_dir/abstract_$corner.sdc
set source [open $sdc_file]
set target [open $abstract_sdc w]
foreach line [split [read $source] "\n"] {
  if {![regexp {set_driving_cell.*clk} $line]} {
    puts $target $line
  }
}
close $source
close $target

# Time the routed block on its extracted wires and built tree, the placed
# one on estimates with ideal clocks
if {$stage eq "final"} {
  set ::clock_tree_built 1
  read_constraints $abstract_sdc
  read_spef $build/final_$corner.spef
} else {
  read_constraints $abstract_sdc
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
}

write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib
puts "\[flow\] wrote $view_dir/${design}_$corner.lib from $stage"
# Keep the bloated abstract out of the DEF's folder, where KLayout reads
# every LEF and stops on a second definition of the block
if {$corner == "slow"} {
  file mkdir $view_dir/bloated
  write_abstract_lef -bloat_occupied_layers $view_dir/bloated/$design.lef
  puts "\[flow\] wrote $view_dir/bloated/$design.lef"
}
