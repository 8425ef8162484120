# Top views
source flow/dht_top/setup.tcl
source flow/views_caps.tcl
set corner $::env(CORNER)
set view_dir $build/handoff
file mkdir $view_dir

# Read one corner only, with the partitions by their views of that corner,
# because a session with several corners gives every view the slow
# clock-to-output
read_lefs
read_libraries $corner
read_db $build/final.odb

# Drop the clocks' driving cell, which the timing model would add to every arc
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

# Time the routed top on its extracted wires and built trees
set ::clock_tree_built 1
read_spef $build/final_$corner.spef
read_constraints $abstract_sdc

set view_lib $view_dir/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $view_lib

# Give every input its capacitance range, as the partition's views do: the
# diodes on the top's input nets range from 0.22 to 1.89 fF
set channel [open $view_lib]
set text [read $channel]
close $channel
set text [add_capacitance_ranges $text [all_inputs -no_clocks] $view_lib]
set channel [open $view_lib w]
puts -nonewline $channel $text
close $channel
puts "\[flow\] wrote $view_lib from final"

# Keep the bloated abstract out of the DEF's folder, where KLayout reads
# every LEF and stops on a second definition of the block
if {$corner eq "slow"} {
  file mkdir $view_dir/bloated
  write_abstract_lef -bloat_occupied_layers $view_dir/bloated/$design.lef
  puts "\[flow\] wrote $view_dir/bloated/$design.lef"
}
