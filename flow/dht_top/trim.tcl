# Top clock trim and named antenna diodes on the fixed top
#
# The fix stage steps the tree's delay cells on its own measure, the late
# arrival with the slow and fast corners in one session, and each step of
# a delay cell moves its branch by 80 ps or more. The target check holds
# the top's clk_core registers to a spread of 0.287 ns, measured midway
# between early and late arrival with the slow corner alone. In run
# release-6 the fix stage stopped at 0.313 ns on its measure, and the check
# read 0.298 ns: the 597 registers behind clk_pad_108 arrived first, and no
# step of a delay cell narrowed the spread.
#
# This stage reads the fixed top with the slow corner alone, measures the
# spread as the check does, and while it is over the aim, tries each
# smaller size of every buffer on the clock branches of the registers that
# arrive within 15 ps of the earliest or the latest. It keeps the size that
# narrows the spread most without lowering the slow setup slack, up to four
# times. A smaller buffer keeps its place, so only its nets are routed
# again.
#
# It also seats a diode beside each gate pin listed in
# flow/dht_top/antenna_gates.txt, the gates that the kit's strict antenna
# deck (make antenna-strict) failed on a routed top. A top already under
# the aim, with no gate listed, passes through unchanged.
source flow/dht_top/setup.tcl
set_thread_count 8
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set drc_report $build/trim_drc.rpt
set spread_aim 0.267
set tail 0.015
set max_steps 4

read_lefs
read_libraries slow
read_db $build/fix.odb
set ::clock_tree_built 1
read_constraints $sdc_file
set_parasitics_model
read_spef $build/fix_slow.spef
set block [ord::get_db_block]

# The top's own clk_core registers, partitions left out, as the check
# counts them
set sink_pins {}
foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
  if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    lappend sink_pins $pin
  }
}
if {[llength $sink_pins] == 0} {
  error "no clk_core register of the top found"
}

proc clock_arrival {pin} {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
}

# Earliest and latest arrival
proc clock_extremes {} {
  global sink_pins
  set earliest 1e9
  set latest -1e9
  foreach pin $sink_pins {
    set arrival [clock_arrival $pin]
    set earliest [expr {min($earliest, $arrival)}]
    set latest [expr {max($latest, $arrival)}]
  }
  return [list $earliest $latest]
}

# The cells of the clock path from a register's clock pin back to the root
proc clock_branch {pin} {
  set branch {}
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    lappend branch $inst
    set input [$inst findITerm [expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" ? "CLK" : "A"}]]
    set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
  }
  return $branch
}

proc setup_slack {} {
  return [sta::time_sta_ui [sta::worst_slack_cmd max]]
}

set buffer_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
lassign [clock_extremes] earliest latest
set spread [expr {$latest - $earliest}]
puts "\[flow\] trim: clk_core from [format %.3f $earliest] to [format %.3f $latest] ns,\
  spread [format %.3f $spread] ns, aim [format %.3f $spread_aim] ns"

set changed {}
for {set step 0} {$step < $max_steps && $spread > $spread_aim} {incr step} {
  # Buffers on the branches of the registers at either end
  set candidates [dict create]
  foreach pin $sink_pins {
    set arrival [clock_arrival $pin]
    if {$arrival < $earliest + $tail || $arrival > $latest - $tail} {
      foreach inst [clock_branch $pin] {
        if {[lsearch $buffer_sizes [[$inst getMaster] getName]] > 0} {
          dict set candidates [$inst getName] $inst
        }
      }
    }
  }
  set base_setup [setup_slack]
  set best {}
  dict for {name inst} $candidates {
    set old [[$inst getMaster] getName]
    foreach master [lrange $buffer_sizes 0 [expr {[lsearch $buffer_sizes $old] - 1}]] {
      replace_cell $name $master
      lassign [clock_extremes] trial_earliest trial_latest
      set gain [expr {$spread - ($trial_latest - $trial_earliest)}]
      if {$gain > 0.003 && ($best eq "" || $gain > [lindex $best 0]) && [setup_slack] >= min($base_setup, 0.05)} {
        set best [list $gain $name $master $old]
      }
      replace_cell $name $old
    }
  }
  if {$best eq ""} {
    puts "\[flow\] trim: no smaller buffer narrows the spread"
    break
  }
  lassign $best gain name master old
  replace_cell $name $master
  lappend changed [list $name $master $old]
  lassign [clock_extremes] earliest latest
  set spread [expr {$latest - $earliest}]
  puts "\[flow\] trim: $name $old to $master, clk_core from [format %.3f $earliest] to [format %.3f $latest] ns,\
    spread [format %.3f $spread] ns, slow setup [format %.3f [setup_slack]] ns"
}
if {$spread > $spread_aim} {
  puts "\[flow\] trim: spread [format %.3f $spread] ns stays over the aim of [format %.3f $spread_aim] ns"
}

# Read the listed gate pins, and stop on one that the top does not have
set gate_file flow/dht_top/antenna_gates.txt
set gate_pins {}
set channel [open $gate_file]
foreach line [split [read $channel] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  lassign $line inst_name pin_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL" || [[$inst findITerm $pin_name] getNet] eq "NULL"} {
    error "$gate_file names $inst_name/$pin_name, which is no connected pin of the top"
  }
  lappend gate_pins [$inst findITerm $pin_name]
}
close $channel

# Route the nets of the resized buffers and of the new diodes again, fill
# the sites that they left, and mend antennas as the fix stage does
if {[llength $changed] > 0 || [llength $gate_pins] > 0} {
  set_routing_layers -signal $signal_layers -clock $signal_layers
  set_global_routing_layer_adjustment Metal2 0.5
  set_global_routing_layer_adjustment Metal3 0.15
  set_global_routing_layer_adjustment Metal4-TopMetal1 0.0
  # Open the incremental global route ahead of the sizes that it must see
  foreach change [lreverse $changed] {
    lassign $change name master old
    replace_cell $name $old
  }
  remove_fillers
  global_route -start_incremental
  foreach change $changed {
    lassign $change name master old
    replace_cell $name $master
  }

  # A diode at each listed pin, legalized with every other cell held
  set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
  set diodes {}
  foreach iterm $gate_pins {
    set name trim_diode_[expr {[llength $diodes] + 1}]
    set diode [odb::dbInst_create $block $diode_master $name]
    [$diode findITerm A] connect [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    lappend diodes $diode
    puts "\[flow\] trim: $name beside [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [[$iterm getNet] getName]"
  }
  global_connect
  set locked {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $diodes $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach diode $diodes {
    lassign [[$diode findITerm A] getAvgXY] found x y
    puts "\[flow\] trim: [$diode getName] at ([format %.2f [microns $x]], [format %.2f [microns $y]]) um"
  }
  check_placement -verbose
  set nets [dict create]
  foreach diode $diodes {
    set net [[$diode findITerm A] getNet]
    dict set nets [$net getName] $net
  }
  foreach change $changed {
    set name [lindex $change 0]
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "\[flow\] trim: [llength $changed] buffers resized, [llength $diodes] diodes placed, wires of [dict size $nets] nets taken off"
  global_route -end_incremental -allow_congestion -congestion_report_file $build/logs/trim_congestion.rpt
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $drc_report -droute_end_iter 20 -drc_report_iter_step 10 -verbose 1
  for {set round 1} {$round <= 2 && [check_antennas -report_file $build/logs/trim_antennas.rpt] > 0} {incr round} {
    remove_fillers
    repair_antennas -iterations 1 -ratio_margin 20
    filler_placement $fill_cells
    global_connect
    detailed_route -output_drc $drc_report -droute_end_iter 10 -drc_report_iter_step 10 -verbose 1
  }
  check_antennas -report_file $build/logs/trim_antennas.rpt
  check_placement -verbose
} else {
  file delete -force $drc_report
}
save_stage trim

set markers 0
if {[file exists $drc_report]} {
  set channel [open $drc_report]
  set markers [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
puts "\[flow\] trim: $markers router markers, see $drc_report"
