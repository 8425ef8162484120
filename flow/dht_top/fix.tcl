# Top setup fix on the repaired top
source flow/dht_top/setup.tcl
source flow/dht_top/partition_diodes.tcl
source flow/dht_top/copy_clock.tcl
set_thread_count 8
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Read the repaired top with its extracted wires
set stage fix
set drc_report $build/fix_drc.rpt
read_lefs
read_corner_libraries {slow fast}
foreach corner {slow fast} {
  read_liberty -corner $corner build/dht_part/${block_view_dir}dht_part_$corner.lib
}
read_db $build/eco.odb
set ::clock_tree_built 1
read_constraints $sdc_file
set_parasitics_model
foreach corner {slow fast} {
  read_spef -corner $corner $build/eco_$corner.spef
}
set block [ord::get_db_block]
report_corner_timing fix_before_repair
set_routing_layers -signal $signal_layers -clock $signal_layers
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4-TopMetal1 0.0

# Note every cell's master and place and every net's pins
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}

remove_fillers
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}

# Open the incremental global route, which each change below marks its nets for
global_route -start_incremental

# Balance clk_core on the extracted wires. The tree stage balances the taps
# on placement parasitics, where the long buf_16 trunk reads slower and the
# short centre taps faster than once routed, so the routed registers spread
# over 0.697 ns against 0.477 ns at the tree (run top-route-8). Each step
# moves one of the tree's own delay cells a size down on the latest
# register's branch or a size up on the earliest one's, and is kept only if
# the spread shrinks. The partition copies are left out: the repair round
# placed them in the window on the extracted wires, and the window is
# judged on the top's own registers.
set part_mean [partition_clock_mean]

# Note each clk_core sink's clock pin and delay cells, and every tree cell
# of both clocks, which the sizing and repeater steps below leave alone
set sink_pins {}
set sink_branches {}
set tree_cells [dict create]
foreach clock_name {clk_core clk_link} {
  foreach pin [all_registers -clock $clock_name -edge_triggered -clock_pins] {
    set branch {}
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
      set inst [$driver getInst]
      dict set tree_cells [$inst getName] 1
      lappend branch $inst
      set input [$inst findITerm [expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" ? "CLK" : "A"}]]
      set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    }
    if {$clock_name eq "clk_core" && ![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      lappend sink_pins [list $pin 0.0]
      lappend sink_branches [lmap inst $branch {expr {[string match clk_pad_* [$inst getName]] ? $inst : [continue]}}]
    }
  }
}

proc clock_extremes {} {
  global sink_pins
  set earliest 1e9
  set latest -1e9
  set index 0
  foreach entry $sink_pins {
    lassign $entry pin latency
    set arrival [expr {[get_property $pin arrival_max_rise] + $latency}]
    if {$arrival < $earliest} {
      set earliest $arrival
      set first $index
    }
    if {$arrival > $latest} {
      set latest $arrival
      set last $index
    }
    incr index
  }
  return [list $earliest $latest $first $last]
}

set delay_sizes {sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
lassign [clock_extremes] earliest latest first last
puts "\[flow\] fix: clk_core before balancing [format %.3f $earliest] to [format %.3f $latest] ns,\
  spread [format %.3f [expr {$latest - $earliest}]] ns"
set steps 0
for {set round 0} {$round < 40} {incr round} {
  set spread [expr {$latest - $earliest}]
  set best {}
  foreach {sink step} [list $last -1 $first 1] {
    foreach inst [lindex $sink_branches $sink] {
      set old [[$inst getMaster] getName]
      set size [expr {[lsearch $delay_sizes $old] + $step}]
      if {$size < 0 || $size >= [llength $delay_sizes]} {
        continue
      }
      replace_cell [$inst getName] [lindex $delay_sizes $size]
      set trial [clock_extremes]
      replace_cell [$inst getName] $old
      set gain [expr {$spread - ([lindex $trial 1] - [lindex $trial 0])}]
      if {$gain > 0.005 && ($best eq "" || $gain > [lindex $best 0])} {
        set best [list $gain $inst [lindex $delay_sizes $size] $old]
      }
    }
  }
  if {$best eq ""} {
    break
  }
  lassign $best gain inst master old
  replace_cell [$inst getName] $master
  incr steps
  lassign [clock_extremes] earliest latest first last
  puts "\[flow\] fix: [$inst getName] $old to $master, clk_core spread [format %.3f [expr {$latest - $earliest}]] ns"
}
puts "\[flow\] fix: clk_core after $steps steps [format %.3f $earliest] to [format %.3f $latest] ns,\
  spread [format %.3f [expr {$latest - $earliest}]] ns"
lassign [copy_positions $part_mean] earliest latest copies
dict for {copy mean} $copies {
  puts "\[flow\] fix: $copy registers at [format %.3f $mean] ns, top registers\
    [format %.3f $earliest] to [format %.3f $latest] ns"
}
report_corner_timing fix_balanced

# Size up the cells of the paths that still miss on the extracted wires.
# The lane 0 limit adders missed by 0.115 ns after the repair round, where
# a sg13g2_xor2_1, which has no stronger size, drives 66 fF of wire (run
# top-route-5), so the rest of each path must make up for it. Buffering
# would need global-route parasitics for its new nets, and the estimate
# stops on the routed top (RSZ-0074).
repair_timing -setup -setup_margin 0.3 -skip_pin_swap -skip_buffering -skip_gate_cloning -skip_buffer_removal
report_corner_timing fix_repaired

# Size up the drivers of the nets that the extracted wires put within 15%
# of their capacitance or slew limit. The repair round read them on
# placement parasitics, and sign-off still found 16 drivers over 300 fF and
# 3 pins over 2.507 ns on the band's long wires (run top-route-5). The
# kit's buffers, inverters and flops allow 0.3 pF per unit of drive, up to
# the SDC's 0.6 pF, and every pin 1.263 ns, so the report runs at a blanket
# 0.255 pF and 1.07 ns and each capacitance line is then held to its own
# driver's share.
proc stronger_master {master} {
  if {![regexp {^(.*)_([0-9]+)$} $master -> family size]} {
    return ""
  }
  foreach larger {2 4 8 16} {
    if {$larger > $size && [[ord::get_db] findMaster ${family}_$larger] ne "NULL"} {
      return ${family}_$larger
    }
  }
  return ""
}

proc driver_pin {pin} {
  if {[get_property $pin direction] eq "input"} {
    return [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  }
  return $pin
}

set_max_capacitance 0.255 [current_design]
set_max_transition 1.07 [current_design]
with_output_to_variable report {report_check_types -max_capacitance -max_slew -violators -corner slow}
set drivers [dict create]
set slew_loads {}
set section ""
foreach line [split $report "\n"] {
  if {[regexp {^max (slew|capacitance)} $line -> section]} {
    continue
  }
  if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name limit load]} {
    continue
  }
  if {$section eq "slew" && [get_property [get_pins $pin_name] direction] eq "input"} {
    lappend slew_loads $pin_name
  }
  set pin [driver_pin [get_pins $pin_name]]
  if {$pin eq "" || [dict exists $tree_cells [[[sta::sta_to_db_pin $pin] getInst] getName]]} {
    continue
  }
  set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
  if {$section eq "capacitance"} {
    if {![regexp {^sg13g2_(buf|inv|dfrbpq|sdfrbpq)_([0-9]+)$} [$master getName] -> family size]
        || $load < 0.85 * min(0.3 * $size, 0.6)} {
      continue
    }
  }
  dict set drivers [get_full_name $pin] $section
}
# A driver with no stronger size gets a buffer beside it that takes all its
# loads. A configuration register's Q read 600.2 fF against 600 at sign-off
# (run top-route-7), and a sg13g2_nand4_1 driving 73 fF of wire 1.334 ns
# against 1.263 (run release-1). A flop's buffer only adds delay, so it
# needs slack, while a weak gate's buffer also shortens its own slow edge.
set strengthened 0
set buffered 0
dict for {pin_name section} $drivers {
  set inst [[sta::sta_to_db_pin [get_pins $pin_name]] getInst]
  set master [stronger_master [[$inst getMaster] getName]]
  set flop [string match *dfrbpq* [[$inst getMaster] getName]]
  if {$master eq "" && ($section eq "slew"
      || ($flop && [get_property [get_pins $pin_name] slack_max] > 0.5))} {
    set net [[sta::sta_to_db_pin [get_pins $pin_name]] getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] load_buffer_[incr buffered]]
    set output [odb::dbNet_create $block load_buffer_net_$buffered]
    foreach load $loads {
      $load disconnect
      $load connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    set location [$inst getLocation]
    $buffer setLocation [lindex $location 0] [lindex $location 1]
    $buffer setPlacementStatus PLACED
    puts "\[flow\] fix: load_buffer_$buffered takes the [llength $loads] loads of $pin_name"
    continue
  }
  if {$master eq ""} {
    puts "\[flow\] fix: $pin_name near its $section limit has no stronger size"
    continue
  }
  replace_cell [$inst getName] $master
  incr strengthened
}
puts "\[flow\] fix: $strengthened of [dict size $drivers] drivers near their capacitance or slew limit sized up"
puts "\[flow\] fix: $buffered drivers with no stronger size buffered"

# Put a repeater beside every such load that lies over 1,000 um from its
# driver, for the loads of its net within 300 um. The test_mode branch to
# lane 3 and u_part3 runs 2.6 mm from a buf_8, whose wire alone set its
# slew at 3.1 ns (run top-route-5). Repair skips that net, because case
# analysis holds it constant.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set repeaters 0
foreach pin_name $slew_loads {
  set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [string match repeater_net_* [$net getName]]
      || [dict exists $tree_cells [[$driver getInst] getName]]} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  lassign [$iterm getAvgXY] found load_x load_y
  if {abs($driver_x - $load_x) + abs($driver_y - $load_y) < 1000 * $dbu} {
    continue
  }
  set group {}
  set sum_x 0.0
  set sum_y 0.0
  foreach load [$net getITerms] {
    lassign [$load getAvgXY] found x y
    if {[$load isInputSignal] && abs($x - $load_x) + abs($y - $load_y) < 300 * $dbu} {
      lappend group $load
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
  }
  set repeater [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] repeater_[incr repeaters]]
  set output [odb::dbNet_create $block repeater_net_$repeaters]
  [$repeater findITerm A] connect $net
  [$repeater findITerm X] connect $output
  foreach load $group {
    $load disconnect
    $load connect $output
  }
  $repeater setLocation [expr {round($sum_x / [llength $group])}] [expr {round($sum_y / [llength $group])}]
  $repeater setPlacementStatus PLACED
  puts "\[flow\] fix: repeater_$repeaters takes [llength $group] loads of [$net getName] beside $pin_name"
}
puts "\[flow\] fix: $repeaters repeaters beside far loads"

# Restore the SDC's limits for the rest of the session
set_max_capacitance 0.6 [current_design]
set_max_transition 1.263 [current_design]

# Put a delay cell ahead of every endpoint whose fast-corner hold slack lies
# under 0.06 ns and whose setup slack can pay for it. The flow times each
# partition by its view, and flat timing read the path from u_part1's
# clu_data[16] to lane 1 0.026 ns worse than the view (run top-route-7,
# +0.025 ns in the flow and -0.001 ns flat). The repair round's own hold
# repair ran on placement parasitics.
set ends {}
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.06] {
  lappend ends [list [get_property $path endpoint] [get_property $path slack]]
}
set delays 0
foreach end $ends {
  lassign $end pin slack
  set name [get_full_name $pin]
  if {[get_property $pin is_port] || [get_property $pin is_clock] || [regexp {/(RESET_B|CLK|GATE)$} $name]} {
    puts "\[flow\] fix: $name has [format %.3f $slack] ns of hold slack and is left alone"
    continue
  }
  set setup [get_property $pin slack_max]
  if {$setup < 0.8} {
    puts "\[flow\] fix: $name has [format %.3f $setup] ns of setup slack, too little for a hold delay"
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd1_1] hold_delay_[incr delays]]
  set output [odb::dbNet_create $block hold_delay_net_$delays]
  $iterm disconnect
  $iterm connect $output
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $output
  # Place it at the pin, not at the cell's origin, which for a partition
  # lies 900 um from its north-edge pins
  lassign [$iterm getAvgXY] found x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  puts "\[flow\] fix: hold_delay_$delays ahead of $name, hold slack [format %.3f $slack] ns"
}
puts "\[flow\] fix: $delays hold delays"
seat_partition_diodes fix
report_corner_timing fix_sized

# Legalize the new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Take the wires off every net whose pins changed or moved
set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      set old [dict get $cells_before [[$iterm getInst] getName]]
      if {[lindex $old 0] ne [[[$iterm getInst] getMaster] getName] || [lindex $old 1] ne [[$iterm getInst] getLocation]} {
        set changed 1
        break
      }
    }
  }
  if {$changed && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr touched
  }
}
puts "\[flow\] fix: [expr {[llength [$block getInsts]] - [dict size $cells_before]}] cells added, wires of $touched nets taken off"

# Take the wires off the nets at the repair round's last router markers as
# well. In run top-route-7 the repair round ended with 5 Metal2 markers on
# two nets that its later passes never moved, so they are routed afresh.
set stuck 0
set channel [open $build/eco_drc.rpt]
foreach name [lsort -unique [regexp -all -inline {net:\S+} [read $channel]]] {
  set net [$block findNet [string range $name 4 end]]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr stuck
  }
}
close $channel
puts "\[flow\] fix: wires of $stuck nets at the repair round's router markers taken off"

# Route what changed, fill, and mend antennas in up to two rounds
global_route -end_incremental -allow_congestion -congestion_report_file $build/logs/fix_congestion.rpt
filler_placement $fill_cells
global_connect
detailed_route -output_drc $drc_report -droute_end_iter 20 -drc_report_iter_step 10 -verbose 1
for {set round 1} {$round <= 2 && [check_antennas -report_file $build/logs/fix_antennas.rpt] > 0} {incr round} {
  remove_fillers
  repair_antennas -iterations 1 -ratio_margin 20
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $drc_report -droute_end_iter 10 -drc_report_iter_step 10 -verbose 1
}
check_antennas -report_file $build/logs/fix_antennas.rpt
check_placement -verbose
save_stage fix

# Report slack on extracted wires and the router's markers
extract_corner_parasitics $build/fix
report_corner_timing fix
set markers 0
if {[file exists $drc_report]} {
  set channel [open $drc_report]
  set markers [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
puts "\[flow\] fix: $markers router markers, see $drc_report"
