# Hand-off constraints
set level $::env(LEVEL)
source flow/$level/setup.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
set out $::env(OUT)

read_lefs
read_libraries $corner
read_db $build/final.odb

# Read the parasitics ahead of the SDC, whose port budgets count from the
# mean clock arrival that the extracted wires give
read_spef $build/final_$corner.spef

# Read the level's SDC in the mode, on the built tree, as sign-off does
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_constraints $sdc_file

# Write what the timer holds, with every reference register resolved
file mkdir [file dirname $out]
write_sdc -no_timestamp -digits 6 $out
puts "\[flow\] wrote $out for $level in $mode at $corner"

# Write the mean register clock arrival that the port budgets count from
if {$mode eq "func"} {
  set clock_file [file rootname $out]_clocks.txt
  set channel [open $clock_file w]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    puts $channel "$name [format %.4f [mean_clock_arrival $name]]"
  }
  close $channel
  puts "\[flow\] wrote $clock_file"
}
