# Outline and clock targets
set level $::env(LEVEL)
set database $::env(DB)
set spef $::env(SPEF)
set figures_dir $::env(FIGURES)

# Keep each level's pin plan, because both setup files use the same names
source flow/dht_part/setup.tcl
set part_pin_plan $pin_plan
source flow/$level/setup.tcl

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "\[check\] FAIL $message"
}
proc pass {message} {
  puts "\[check\] pass $message"
}

# Stop on a missing database
if {![file exists $database]} {
  fail "$level: $database is missing"
  if {$level eq "dht_top"} {
    puts "\[check\] FAIL dht_top: the top's final files are missing, run the top to its final stage first"
  }
  exit 1
}

puts "\[check\] $level targets of $database"
read_lefs
read_libraries slow
read_db $database
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  fail "$database holds [$block getName], not $level"
  exit 1
}

# Hold every pin of a block to its edge and span, first matching rule wins
proc check_pin_edges {block plan label} {
  set die [$block getDieArea]
  set misplaced 0
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr count
    set name [$bterm getName]
    set box [$bterm getBBox]
    set edge [expr {[$box yMin] == [$die yMin] ? "bottom" : [$box yMax] == [$die yMax] ? "top" :
                    [$box xMin] == [$die xMin] ? "left" : [$box xMax] == [$die xMax] ? "right" : "inside"}]
    set along [microns [expr {$edge in {bottom top} ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]]
    foreach rule $plan {
      lassign $rule pattern planned_edge from to
      if {[string match $pattern $name]} {
        break
      }
    }
    if {$edge ne $planned_edge || $along < $from || $along > $to} {
      fail "$label pin $name on the $edge edge at $along um, planned $planned_edge from $from to $to um"
      incr misplaced
    }
  }
  if {$count == 0} {
    fail "$label has no signal pins"
  } elseif {$misplaced == 0} {
    pass "$label: $count pins on their planned edges"
  }
}

# Clock arrival at a pin, midway between its early and late arrival
proc clock_arrival {pin} {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
}

# Count, earliest, mean and latest arrival at the registers of one clock,
# with the earliest and latest register
proc clock_arrivals {clock_name} {
  set arrivals {}
  foreach pin [all_registers -clock $clock_name -edge_triggered -clock_pins] {
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {[$master isBlock]} {
      continue
    }
    lappend arrivals [list [clock_arrival $pin] [get_full_name [$pin instance]]]
  }
  if {[llength $arrivals] == 0} {
    return {}
  }
  set arrivals [lsort -real -index 0 $arrivals]
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals {lindex $entry 0}]] / [llength $arrivals]}]
  lassign [lindex $arrivals 0] earliest first
  lassign [lindex $arrivals end] latest last
  return [list [llength $arrivals] $earliest $mean $latest $first $last]
}

if {$level eq "dht_part"} {
  # Check routed utilization: macros and every cell but fill over the core.
  # The plan's 15 to 20% growth in tree and repair alone spreads the routed
  # figure over 51.5 to 52.4% of the outline, and one of its 238 rows moves
  # it by 0.22 points, so the target of 52% is held to plus or minus one.
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [string match sg13g2_fill_* [$master getName]]} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set utilization [expr {100.0 * ($cell_area + $macro_area) / (double([$core dx]) * [$core dy])}]
  set square_microns [expr {pow([[ord::get_db_tech] getDbUnitsPerMicron], 2)}]
  set figures "cells [format %.0f [expr {$cell_area / $square_microns}]] um2, macros [format %.0f [expr {$macro_area / $square_microns}]] um2"
  if {abs($utilization - 52.0) > 1.0} {
    fail "dht_part routed utilization [format %.1f $utilization]% ($figures), target 52 +-1%"
  } else {
    pass "dht_part routed utilization [format %.1f $utilization]% ($figures), target 52 +-1%"
  }

  check_pin_edges $block $part_pin_plan dht_part
} else {
  # Check the die's aspect ratio against six, within 5.5 to 6.5
  set die [$block getDieArea]
  set width [microns [$die dx]]
  set height [microns [$die dy]]
  set aspect [expr {$width / $height}]
  set line "dht_top die $width x $height um, aspect ratio [format %.3f $aspect], target 5.5 to 6.5"
  if {$aspect < 5.5 || $aspect > 6.5} {
    fail $line
  } else {
    pass $line
  }

  # Check the four copies stand in one row, west to east, in their own order
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "dht_part"} {
      set box [$inst getBBox]
      dict set boxes [$inst getName] [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
  }
  set names [lsort [dict keys $boxes]]
  if {$names ne {u_part0 u_part1 u_part2 u_part3}} {
    fail "dht_top partitions are {$names}, expected u_part0 to u_part3"
  } else {
    set west_to_east [lmap entry [lsort -real -index 1 [lmap name $names {list $name [lindex [dict get $boxes $name] 0]}]] {lindex $entry 0}]
    if {$west_to_east ne $names} {
      fail "dht_top partitions stand [join $west_to_east {, }] from west to east"
    } else {
      pass "dht_top partitions u_part0 to u_part3 from west to east"
    }
    set bottoms [lsort -unique -real [lmap name $names {lindex [dict get $boxes $name] 1}]]
    if {[llength $bottoms] != 1} {
      fail "dht_top partitions are not in one row, their south edges lie at [join $bottoms {, }] um"
    } else {
      pass "dht_top partitions in one row at y = $bottoms um"
    }

    # Check each channel against 40 um
    for {set k 0} {$k < 3} {incr k} {
      set channel_width [expr {[lindex [dict get $boxes u_part[expr {$k + 1}]] 0] - [lindex [dict get $boxes u_part$k] 2]}]
      set line "dht_top channel between u_part$k and u_part[expr {$k + 1}] [format %.2f $channel_width] um, at most 40"
      if {$channel_width > 40.0 || $channel_width < 0.0} {
        fail $line
      } else {
        pass $line
      }
    }
  }

  check_pin_edges $block $pin_plan dht_top
}

# Time the clocks with propagated latency and the final parasitics
if {![file exists $spef]} {
  fail "$level: $spef is missing, so the clocks are not checked"
  puts "\[check\] $level targets FAILED with $failures errors"
  exit 1
}
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $spef
puts "\[check\] $level clocks at the slow corner with $spef"

# Hold each clock's registers to the spread that its setup and hold budgets
# allow, latest minus earliest arrival at the slow corner
set spread_limits {
  dht_part {clk_core 0.415}
  dht_top {clk_core 0.287 clk_link 0.372}
}
foreach {clock_name limit} [dict get $spread_limits $level] {
  set measured [clock_arrivals $clock_name]
  if {$measured eq ""} {
    fail "$level $clock_name reaches no register"
    continue
  }
  lassign $measured count earliest mean latest first last
  set spread [expr {$latest - $earliest}]
  set line "$level $clock_name spread [format %.3f $spread] ns, at most $limit: $count registers from\
    [format %.3f $earliest] ns ($first) to [format %.3f $latest] ns ($last), mean [format %.3f $mean] ns"
  if {$spread > $limit} {
    fail $line
  } else {
    pass $line
  }
  if {$level eq "dht_part"} {
    set channel [open $figures_dir/dht_part_insertion.txt w]
    puts $channel "$earliest $latest $mean"
    close $channel
  }
}

# Hold every pin of the clock network to the SDC's clock transition limit
# (set_max_transition -clock_path) at the slow corner on the extracted
# wires, in each sign-off mode. The sign-off command judges transitions
# against the data limit only.
set channel [open $sdc_file]
set sdc_text [read $channel]
close $channel
proc check_clock_transition {mode} {
  global level sdc_text sdc_file
  if {![regexp {set_max_transition\s+([0-9.]+)\s+-clock_path} $sdc_text -> clock_slew_limit]} {
    fail "$level: no clock transition limit (set_max_transition -clock_path) in $sdc_file"
    return
  }
  set clock_pins 0
  set over {}
  set worst_slew 0.0
  set worst_pin ""
  foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin]} {
      continue
    }
    incr clock_pins
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > $clock_slew_limit} {
      lappend over "[get_full_name $pin] [format %.4f $slew]"
    }
  }
  set line "$level clock transition ($mode): [llength $over] of $clock_pins clock pins over $clock_slew_limit ns,\
    worst [format %.4f $worst_slew] ns at $worst_pin"
  if {$clock_pins == 0} {
    fail "$level clock transition ($mode): no clock pin found"
  } elseif {[llength $over] > 0} {
    fail "$line ([join [lrange $over 0 4] {, }])"
  } else {
    pass $line
  }
}
check_clock_transition func

# Check that the memories' clock pins are on an early branch of the tree
if {$level eq "dht_part"} {
  lassign [clock_arrivals clk_core] count earliest mean latest
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set arrival [clock_arrival [get_pins [$inst getName]/A_CLK]]
    set line "[$inst getName] clock at [format %.3f $arrival] ns, [format %.3f [expr {$mean - $arrival}]] ns ahead of the register mean"
    if {$arrival >= $mean} {
      fail $line
    } else {
      pass $line
    }
  }
}

# Check that each partition copy's registers arrive in step with the top's:
# each copy's register mean must lie within the window of the top's own
# registers. Both are read from flat timing (func mode, slow corner), where
# a copy's registers see the top's tap driving the copy's clock pin. The
# check counted a copy before as its pin's arrival plus the partition's own
# register mean, which carries the partition SDC's driving cell at the pin
# on top of the tap that the pin's arrival already holds: it read the
# copies of release-2 0.17 to 0.18 ns later than flat timing (3.879 against
# 3.703 ns for u_part0, run window-1).
if {$level eq "dht_top"} {
  set file $::env(CLOCK_WINDOW)
  set groups [dict create]
  if {[file exists $file]} {
    set channel [open $file]
    foreach line [split [read $channel] "\n"] {
      if {[string match "#*" $line] || [string trim $line] eq ""} {
        continue
      }
      if {[llength $line] != 5 || ![string is integer -strict [lindex $line 1]]
          || [lsearch -not [lmap value [lrange $line 2 4] {string is double -strict $value}] 1] >= 0} {
        fail "dht_top: unparsed line in $file: $line"
        continue
      }
      dict set groups [lindex $line 0] [lrange $line 1 4]
    }
    close $channel
  }
  if {![dict exists $groups top]} {
    fail "dht_top: no flat clock arrivals of the top's registers in $file, run make flat-timing first"
  } else {
    lassign [dict get $groups top] count earliest mean latest
    set flat_earliest $earliest
    set flat_latest $latest
    foreach copy {u_part0 u_part1 u_part2 u_part3} {
      if {![dict exists $groups $copy]} {
        fail "dht_top: no flat clock arrivals of $copy in $file"
        continue
      }
      lassign [dict get $groups $copy] copy_count copy_earliest copy_mean copy_latest
      set flat_earliest [expr {min($flat_earliest, $copy_earliest)}]
      set flat_latest [expr {max($flat_latest, $copy_latest)}]
      set line "$copy registers from [format %.3f $copy_earliest] to [format %.3f $copy_latest] ns,\
        mean [format %.3f $copy_mean] ns (flat), top registers from [format %.3f $earliest] to [format %.3f $latest] ns"
      if {$copy_mean < $earliest || $copy_mean > $latest} {
        fail $line
      } else {
        pass $line
      }
    }
    puts "\[check\] clk_core across the hierarchy from [format %.3f $flat_earliest] to [format %.3f $flat_latest] ns,\
      spread [format %.3f [expr {$flat_latest - $flat_earliest}]] ns (figure only)"
  }
}

# Read the constraints again in shift mode, whose case analysis can steer
# the clock network otherwise, and hold its clock pins to the same limit
set ::env(SIGNOFF_MODE) shift
read_sdc $sdc_file
check_clock_transition shift

if {$failures > 0} {
  puts "\[check\] $level targets FAILED with $failures errors"
  exit 1
}
puts "\[check\] $level targets passed"
