# Boundary slack per partition pin
source flow/lib/kit.tcl
set hard_blocks {}

set view $::env(VIEW)
set mode $::env(MODE)
set corner $::env(CORNER)
set top_netlist $::env(TOP_NETLIST)
set top_spef $::env(TOP_SPEF)
set out_dir $::env(OUT_DIR)
set partitions {u_part0 u_part1 u_part2 u_part3}
set session "$view $mode $corner"

# Stop on a missing input, with exit code 2 so that make tries no other session
if {$view eq "model"} {
  set part_files [list $::env(PART_LIB)]
} elseif {$view eq "flat"} {
  set part_files [list $::env(PART_NETLIST) $::env(PART_SPEF)]
} else {
  puts "\[boundary\] FAIL unknown view '$view', expected model or flat"
  exit 2
}
set missing {}
foreach file [concat $top_netlist $top_spef $part_files] {
  if {![file exists $file]} {
    lappend missing $file
  }
}
if {[llength $missing] > 0} {
  puts "\[boundary\] FAIL $session: missing inputs: [join $missing {, }]"
  exit 2
}

# Read the top with the partition as its timing model or as its netlist
puts "\[boundary\] $session: $top_netlist with [join $part_files {, }]"
read_libraries $corner
if {$view eq "model"} {
  read_liberty $::env(PART_LIB)
} else {
  read_verilog $::env(PART_NETLIST)
}
read_verilog $top_netlist
link_design dht_top

# Check that exactly the four copies are there
set copies [lsort [lmap inst [get_cells *] {
  expr {[get_property $inst ref_name] eq "dht_part" ? [get_full_name $inst] : [continue]}
}]]
if {$copies ne $partitions} {
  puts "\[boundary\] FAIL $session: partition copies are {$copies}, expected {$partitions}"
  exit 1
}

# Annotate the top, and in the flat view every copy, with the routed wires.
# Coupling capacitors are kept as such, because folded to ground those at
# a partition pin's node are lost where a copy's wires meet the top's, and
# the flat view then drove the partition's outputs too lightly.
read_spef -keep_capacitive_coupling $top_spef
if {$view eq "flat"} {
  foreach copy $partitions {
    read_spef -keep_capacitive_coupling -path $copy $::env(PART_SPEF)
  }
}

# Read the mode's constraints, then propagate the clocks. The port delays
# are read before the clocks propagate, so that they count from the clock
# edge in both views. With the tree built they would count from the
# register nearest the mean arrival, and that mean takes in the
# partition's registers only in the flat view (50 ps apart at func/fast).
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 0
sta::redirect_string_begin
read_sdc constraints/dht_top.sdc
set sdc_text [sta::redirect_string_end]
set_propagated_clock [all_clocks]
set sdc_misses [regexp -all -inline -line {.*(not found|no valid objects).*} $sdc_text]
if {[llength $sdc_misses] > 0} {
  foreach {line code} $sdc_misses {
    puts "\[boundary\] FAIL $session sdc: $line"
  }
  exit 1
}

# Time without clock reconvergence pessimism removal. A pin's slack is read
# from required times that carry the removal of any path sharing an
# endpoint, and inside a copy that removal on the copy's own tree made the
# flat view read inputs too well. A boundary path's own removal lies on
# the top's trunk and is the same in both views.
set ::sta_crpr_enabled 0

# Leaf pins on the net of a partition pin, on one side of the edge
proc side_loads {pin copy inside} {
  set loads {}
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set load [$iterator next]
    if {[get_property $load is_hierarchical] || [get_property $load direction] ne "input"} {
      continue
    }
    if {[string match $copy/* [get_full_name $load]] == $inside} {
      lappend loads $load
    }
  }
  $iterator finish
  return $loads
}

# Worst slack over pins, empty when none is timed
proc worst_slack {pins property} {
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {$slack eq "INF" || $slack eq "-INF" || abs($slack) > 1e20} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Find the slack of every path that crosses a partition pin. In the model
# the check of an input sits at the pin itself, in the flat view at the
# registers inside. An output is judged at its loads outside the copy.
# The model lists the supply pins as inputs, which the netlist leaves out
set skipped_pins {clk_core VDD VSS}
set table [open $out_dir/${view}_${mode}_$corner.tsv w]
puts $table "pin\tdirection\tsetup\thold\tslew"
set counts [dict create input 0 output 0 untimed 0]
set probes {}
foreach copy $partitions {
  foreach pin [get_pins $copy/*] {
    set name [get_full_name $pin]
    set direction [get_property $pin direction]
    if {[lindex [split $name /] end] in $skipped_pins} {
      continue
    }
    if {$direction eq "input" && $view eq "model"} {
      set ends [list $pin]
    } elseif {$direction eq "input"} {
      set ends [side_loads $pin $copy 1]
    } elseif {$direction eq "output"} {
      set ends [side_loads $pin $copy 0]
    } else {
      puts "\[boundary\] FAIL $session: $name has direction $direction"
      exit 1
    }
    set setup [worst_slack $ends slack_max]
    set hold [worst_slack $ends slack_min]
    if {$setup eq "" && $hold eq ""} {
      dict incr counts untimed
    } else {
      dict incr counts $direction
      lappend probes [list $name $setup $hold]
    }
    set slew [expr {$view eq "model" ? [get_property $pin slew_max] : ""}]
    set cells [lmap value [list $setup $hold $slew] {
      expr {$value eq "" ? "none" : [format %.4f $value]}
    }]
    puts $table [join [list $name $direction {*}$cells] \t]
  }
}
close $table
puts "\[boundary\] $session: [dict get $counts input] inputs and [dict get $counts output] outputs timed,\
  [dict get $counts untimed] pins untimed"

# Check the pin slack against a path search through the pin, for the
# worst setup and hold pin, so that a slack read from the wrong pin shows
set failures 0
foreach {column path_delay} {1 max 2 min} {
  set timed [lsearch -all -inline -not -index $column $probes {}]
  if {[llength $timed] == 0} {
    puts "\[boundary\] FAIL $session: no pin has a $path_delay slack"
    incr failures
    continue
  }
  lassign [lindex [lsort -real -index $column $timed] 0] name
  set expected [lindex [lsort -real -index $column $timed] 0 $column]
  set paths [sta::find_timing_paths -through [get_pins $name] -path_delay $path_delay -group_path_count 1 -endpoint_path_count 1]
  set searched [lindex [lsort -real [lmap path $paths {get_property $path slack}]] 0]
  if {$searched eq "" || abs($searched - $expected) > 0.0005} {
    puts "\[boundary\] FAIL $session: $name $path_delay slack [format %.4f $expected] from the pin, $searched from a path search"
    incr failures
  } else {
    puts "\[boundary\] $session: worst $path_delay slack [format %.4f $expected] ns at $name, equal to a path search"
  }
}
if {$failures > 0} {
  exit 1
}
puts "\[boundary\] $session: wrote $out_dir/${view}_${mode}_$corner.tsv"
