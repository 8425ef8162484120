# Top routing
set route_threads [ord::thread_count]
source flow/dht_top/setup.tcl
source flow/dht_top/partition_diodes.tcl

set step $::env(ROUTE_STEP)
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Read a stage with the partition's views at both corners
proc load_top_stage {stage} {
  global build sdc_file block_view_dir
  read_lefs
  read_corner_libraries {slow fast}
  foreach corner {slow fast} {
    read_liberty -corner $corner build/dht_part/${block_view_dir}dht_part_$corner.lib
  }
  read_db $build/$stage.odb
  set ::clock_tree_built 1
  read_constraints $sdc_file
  set_parasitics_model
}

# Sum the overflow in a congestion report
proc report_overflow {stage file} {
  set overflow 0
  if {[file exists $file]} {
    set channel [open $file]
    foreach {match count} [regexp -all -inline {overflow:(\d+)} [read $channel]] {
      incr overflow $count
    }
    close $channel
  }
  puts "\[flow\] $stage overflow $overflow, report in $file"
}

# Scale the platform's layer RC by a factor, as the corner extraction does
proc scale_layer_rc {factor} {
  set channel [open $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl]
  set text [read $channel]
  close $channel
  foreach line [split $text "\n"] {
    if {![regexp {^set_(layer|wire)_rc\s} $line]} {
      continue
    }
    set words {}
    set scaled 0
    foreach word [regexp -all -inline {\S+} $line] {
      lappend words [expr {$scaled ? $word * $factor : $word}]
      set scaled [expr {$word in {-resistance -capacitance}}]
    }
    {*}$words
  }
}

proc clock_input {inst} {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
}

# List each clk_core sink with its arrival at the slow corner and the tree
# cells above it, in the measure that the target check uses: midway between
# the early and late arrival. The session times both corners, so a pin's
# early arrival is the fast corner's; the midway arrival is taken instead as
# the late one over the late derate, since the SDC derates every clock cell
# and wire by 0.95 early and 1.05 late. A partition's flops count at their
# pin's midway arrival plus the partition's own register mean from its pin,
# as the target check counts them. Counting a partition at its late pin
# arrival put u_part0 and u_part1 after the top's latest register (run
# spread-2), and counting it at the view's clock tree path (1.990 ns, 57 ps
# under the mean) left three copies after it on the routed wires (run
# release-2). Each sink also carries an inset: a copy must land within
# copy_band of the window's middle, since the routed trunk to the copies
# read 0.09 to 0.15 ns later than its global route (run release-2), and the
# fix stage moves the copies again on the extracted wires.
proc clock_sinks {} {
  global part_latency late_derate balance_width copy_band
  set sinks {}
  foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set copy [[[$iterm getInst] getMaster] isBlock]
    set latency [expr {$copy ? $part_latency : 0.0}]
    set inset [expr {$copy ? ($balance_width - $copy_band) / 2 : 0.0}]
    set cells {}
    set net [$iterm getNet]
    while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
      set inst [$driver getInst]
      if {![regexp {^sg13g2_(buf_|dlygate|slgcp)} [[$inst getMaster] getName]]} {
        break
      }
      lappend cells $inst
      set net [[clock_input $inst] getNet]
    }
    lappend sinks [list $iterm [expr {[get_property $pin arrival_max_rise] / $late_derate + $latency}] $cells $inset]
  }
  return $sinks
}

# Take the median delay of each delay master over the tree's own delay cells,
# in the sinks' midway measure
proc delay_table {masters} {
  foreach master $masters {
    set delays($master) {}
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[string match clk_pad_* $name] && [info exists delays($master)]} {
      lappend delays($master) [expr {([get_property [get_pins $name/X] arrival_max_rise]
                                      - [get_property [get_pins $name/A] arrival_max_rise]) / $::late_derate}]
    }
  }
  set table [dict create]
  foreach master $masters {
    if {[llength $delays($master)] > 0} {
      dict set table $master [lindex [lsort -real $delays($master)] [expr {[llength $delays($master)] / 2}]]
    }
  }
  return $table
}

# Choose delay cell edits that bring the sinks into a window of the given
# width. The window leaves the least arrival outside it, but its top stays
# above every sink's arrival without the delay cells above it. Each step
# takes the edit that moves most arrival into the window: a delay cell
# taken out or sized down over late sinks, or sized up or put in ahead of a
# cell or sink over early ones, where two such cells may stack.
proc plan_clock_edits {sinks table width} {
  set index 0
  set floor -1e9
  set earliest 1e9
  set latest -1e9
  foreach sink $sinks {
    lassign $sink iterm arrival cells inset
    set arrivals($index) $arrival
    set insets($index) $inset
    set below(sink$index) [list $index]
    set above($index) [concat $cells [list sink$index]]
    set bare $arrival
    foreach inst $cells {
      lappend below($inst) $index
      set master [[$inst getMaster] getName]
      if {[string match clk_pad_* [$inst getName]] && [dict exists $table $master]} {
        set bare [expr {$bare - [dict get $table $master]}]
      }
    }
    set floor [expr {max($floor, $bare)}]
    set earliest [expr {min($earliest, $arrival)}]
    set latest [expr {max($latest, $arrival)}]
    incr index
  }
  set count $index

  # Place the window
  set best_cost 1e9
  for {set low [expr {max($earliest, $floor - $width)}]} {$low <= $latest} {set low [expr {$low + 0.005}]} {
    set high [expr {$low + $width}]
    set cost 0.0
    for {set index 0} {$index < $count} {incr index} {
      set cost [expr {$cost + max(0.0, $arrivals($index) - $high + $insets($index))
                      + max(0.0, $low + $insets($index) - $arrivals($index))}]
    }
    if {$cost < $best_cost} {
      set best_cost $cost
      set best_low $low
    }
  }
  set low $best_low
  set high [expr {$low + $width}]
  puts "\[flow\] grt balance: window [format %.3f $low] to [format %.3f $high] ns,\
    [format %.3f $best_cost] ns of arrival outside it"

  set edits {}
  set touched [dict create]
  for {set step 0} {$step < 400} {incr step} {
    # Collect the cells and sinks above every sink outside the window
    set nodes [dict create]
    for {set index 0} {$index < $count} {incr index} {
      if {$arrivals($index) > $high - $insets($index) || $arrivals($index) < $low + $insets($index)} {
        foreach node $above($index) {
          if {![dict exists $touched $node]} {
            dict set nodes $node 1
          }
        }
      }
    }

    # Weigh every edit of those nodes. A cell over most sinks moves the
    # window along with them and is left alone.
    set best {}
    set best_gain 0.02
    foreach node [dict keys $nodes] {
      if {[llength $below($node)] > 0.6 * $count} {
        continue
      }
      set options {}
      set old ""
      if {![string match sink* $node] && [string match clk_pad_* [$node getName]]} {
        set old [[$node getMaster] getName]
      }
      if {$old ne "" && [dict exists $table $old]} {
        lappend options [list remove "" [expr {-[dict get $table $old]}]]
        dict for {master delay} $table {
          if {$master ne $old} {
            lappend options [list resize $master [expr {$delay - [dict get $table $old]}]]
          }
        }
      } else {
        dict for {master delay} $table {
          lappend options [list insert $master $delay]
        }
      }
      foreach option $options {
        set shift [lindex $option 2]
        set gain 0.0
        foreach index $below($node) {
          set arrival $arrivals($index)
          set moved [expr {$arrival + $shift}]
          set top [expr {$high - $insets($index)}]
          set bottom [expr {$low + $insets($index)}]
          set gain [expr {$gain + max(0.0, $arrival - $top) + max(0.0, $bottom - $arrival)
                          - max(0.0, $moved - $top) - max(0.0, $bottom - $moved)}]
        }
        if {$gain > $best_gain} {
          set best_gain $gain
          set best [list $node {*}$option]
        }
      }
    }
    if {$best eq ""} {
      break
    }

    # Take the edit and move its sinks
    lassign $best node kind master shift
    if {$kind ne "insert"} {
      dict set touched $node 1
    }
    foreach index $below($node) {
      set arrivals($index) [expr {$arrivals($index) + $shift}]
    }
    set target $node
    if {[string match sink* $node]} {
      set target [lindex [lindex $sinks [string range $node 4 end]] 0]
    }
    lappend edits [list $kind $target $master $shift [llength $below($node)]]
  }
  return $edits
}

# Put a delay cell of the given master ahead of a clock input
proc insert_clock_delay {iterm master} {
  global clock_delay_count
  set block [ord::get_db_block]
  set name clk_pad_grt_[incr clock_delay_count]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  set net [$iterm getNet]
  $iterm disconnect
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $output
  $iterm connect $output
  lassign [$iterm getAvgXY] found x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $name
}

# Take a delay cell out and join its loads to its input net
proc remove_clock_delay {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Route on Metal2 to TopMetal1 and leave TopMetal2 to the chip. The band's
# east-west wires have only Metal3 and Metal5, because TopMetal1 runs north
# to south and the partitions block Metal1 to Metal5, so both keep most of
# their tracks. At 0.5 on Metal3 the centre overflowed by 42,000 and the
# router pushed band wires over the partitions.
if {$step eq "global"} {
  load_top_stage cts
  set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1}
  set_routing_layers -signal $signal_layers -clock $signal_layers
  set_global_routing_layer_adjustment Metal2 0.5
  set_global_routing_layer_adjustment Metal3 0.15
  set_global_routing_layer_adjustment Metal4-TopMetal1 0.0

  # Put a diode beside each partition input and beside each gate that a
  # partition drives. The partition's abstract carries no antenna areas for
  # its outputs, so the checks here cannot see the gates behind its pins.
  set block [ord::get_db_block]
  seat_partition_diodes grt
  detailed_placement

  # Keep signal wires on Metal4 off the via stacks under every TopMetal1
  # strap. The stacks' Metal4 pads are as wide as the strap, and the
  # detailed router left 2,352 wires 0.08 to 0.12 um from them, which the
  # kit's deck fails as M4.b (run top-route-5). Each strap gets a Metal4
  # obstruction 0.3 um wider on each side.
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set metal4 [[ord::get_db_tech] findLayer Metal4]
  set margin [expr {round(0.3 * $dbu)}]
  set keepouts 0
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "TopMetal1"} {
          continue
        }
        odb::dbObstruction_create $block $metal4 [expr {[$sbox xMin] - $margin}] [$sbox yMin] \
          [expr {[$sbox xMax] + $margin}] [$sbox yMax]
        incr keepouts
      }
    }
  }
  puts "\[flow\] $keepouts Metal4 keep-outs under the TopMetal1 straps"

  file delete $build/logs/grt_congestion.rpt $build/logs/grt_congestion_repair.rpt
  global_route -congestion_iterations 15 -allow_congestion -verbose \
    -congestion_report_file $build/logs/grt_congestion.rpt
  report_overflow grt_before_repair $build/logs/grt_congestion.rpt
  estimate_parasitics -global_routing
  report_corner_timing grt_before_repair

  # Balance clk_core on the global routes. The tree stage lines its taps up
  # on placement parasitics with one clock wire RC, but the trunk routes on
  # Metal3 and Metal5 at a fraction of that resistance, so the far taps came
  # early and the padded centre taps late once routed (run spread-1). The
  # routes are read here with their own layers at the slow extraction's
  # scale of 1.11, and each round edits the delay cells and routes the
  # changed nets again, until no edit brings 0.02 ns more arrival into a
  # window of 0.2 ns, each partition copy within 0.03 ns of its middle.
  set part_latency [partition_clock_mean]
  set delay_masters {sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
  set balance_width 0.2
  set copy_band 0.06
  set late_derate 1.05
  set clock_delay_count 0
  scale_layer_rc 1.11
  estimate_parasitics -global_routing
  for {set round 1} {$round <= 6} {incr round} {
    set sinks [clock_sinks]
    set arrivals [lmap sink $sinks {lindex $sink 1}]
    set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    puts "\[flow\] grt balance: round $round, [llength $sinks] clk_core sinks from\
      [format %.3f [tcl::mathfunc::min {*}$arrivals]] to [format %.3f [tcl::mathfunc::max {*}$arrivals]] ns,\
      spread [format %.3f $spread] ns"
    set table [delay_table $delay_masters]
    dict for {master delay} $table {
      puts "\[flow\] grt balance: $master [format %.3f $delay] ns"
    }
    set edits [plan_clock_edits $sinks $table $balance_width]
    if {[llength $edits] == 0} {
      break
    }

    # Make the edits and route their nets
    global_route -start_incremental
    foreach edit $edits {
      lassign $edit kind target master shift count
      if {$kind eq "insert"} {
        set iterm [expr {[string match *dbITerm* $target] ? $target : [clock_input $target]}]
        set label "[insert_clock_delay $iterm $master] ahead of [[$iterm getInst] getName]"
      } elseif {$kind eq "resize"} {
        set label "[$target getName] [[$target getMaster] getName] to $master"
        replace_cell [$target getName] $master
      } else {
        set label "[$target getName] [[$target getMaster] getName] taken out"
        remove_clock_delay $target
      }
      puts "\[flow\] grt balance: $label, [format %+.3f $shift] ns on $count sinks"
    }
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
  }

  # Show where each partition copy landed against the top's own registers,
  # in the measure of the target check
  set own {}
  set copies {}
  foreach sink [clock_sinks] {
    lassign $sink iterm arrival
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend copies [list [[$iterm getInst] getName] $arrival]
    } else {
      lappend own $arrival
    }
  }
  foreach copy [lsort -index 0 $copies] {
    puts "\[flow\] grt balance: [lindex $copy 0] registers at [format %.3f [lindex $copy 1]] ns,\
      top registers from [format %.3f [tcl::mathfunc::min {*}$own]] to [format %.3f [tcl::mathfunc::max {*}$own]] ns"
  }

  # Restore the platform's wire RC for the repairs. The placement estimate
  # comes first because only it clears the estimator's list of edited nets,
  # and repair_design stops on that list otherwise (EST-0104).
  scale_layer_rc 1.0
  estimate_parasitics -placement
  estimate_parasitics -global_routing
  report_corner_timing grt_balanced

  # Repair what the routed wires broke, then route the changes again. Setup
  # keeps 0.3 ns, because the routed top read up to 0.76 ns worse than its
  # global route on the readout's FIFO read mux (run top-route-2).
  global_route -start_incremental
  set_max_fanout 8 [current_design]
  repair_design
  repair_timing -setup -setup_margin 0.3 -skip_pin_swap
  repair_timing -hold -hold_margin 0.05
  seat_partition_diodes grt_repair
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -allow_congestion -congestion_report_file $build/logs/grt_congestion_repair.rpt
  report_overflow grt $build/logs/grt_congestion_repair.rpt
  estimate_parasitics -global_routing
  report_corner_timing grt

  # Protect long nets with diodes while there is room to place them. A
  # margin of 30, or repeaters on every wire over 400 um ahead of this step,
  # stopped the router on congestion (GRT-0232), and jumpers left guides
  # that the detailed router refused as congested (DRT-0352, run top-route-3).
  repair_antennas -iterations 5 -ratio_margin 10 -diode_only
  global_connect
  check_antennas -report_file $build/logs/grt_antennas.rpt

  save_stage grt
  exit
}

# Route in detail on the threads given on the command line, because the
# setup file holds every stage to 4
set_thread_count $route_threads
load_top_stage grt
set_routing_layers -signal $signal_layers -clock $signal_layers

# Fill the rows and route in detail
filler_placement $fill_cells
global_connect
set drc_report $build/route_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 20 -drc_report_iter_step 10 -verbose 1

# Repair antennas that the detailed wires still break
for {set round 1} {$round <= 2 && [check_antennas -report_file $build/logs/route_antennas.rpt] > 0} {incr round} {
  remove_fillers
  repair_antennas -iterations 1 -ratio_margin 20
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $drc_report -droute_end_iter 10 -drc_report_iter_step 10 -verbose 1
}
check_antennas -report_file $build/logs/route_antennas.rpt
check_placement -verbose
save_stage route

# Report slack on extracted wires and the router's markers
extract_corner_parasitics $build/route
report_corner_timing route
set markers 0
if {[file exists $drc_report]} {
  set channel [open $drc_report]
  set markers [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
puts "\[flow\] route: $markers router markers, see $drc_report"
