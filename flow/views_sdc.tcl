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

# Write each clock's mean register arrival, which the port budgets count
# from, and its earliest and latest register, each midway between its early
# and late arrival. Clock gates and the partitions are no registers here.
if {$mode eq "func"} {
  set clock_file [file rootname $out]_clocks.txt
  set channel [open $clock_file w]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set arrivals {}
    foreach pin [all_registers -clock $name -edge_triggered -clock_pins] {
      set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
      if {[$master getType] eq "BLOCK" || [string match *slgcp* [$master getName]]} {
        continue
      }
      lappend arrivals [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
    }
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set latest [tcl::mathfunc::max {*}$arrivals]
    puts $channel "$name [format %.4f [mean_clock_arrival $name]]"
    puts "\[flow\] $level $corner $name registers [llength $arrivals], mean [format %.3f [mean_clock_arrival $name]] ns,\
      earliest [format %.3f $earliest] ns, latest [format %.3f $latest] ns, spread [format %.3f [expr {$latest - $earliest}]] ns"
  }
  close $channel
  puts "\[flow\] wrote $clock_file"
}
