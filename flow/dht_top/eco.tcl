# Top repair after detailed routing
source flow/dht_top/setup.tcl
source flow/dht_top/partition_diodes.tcl
source flow/dht_top/copy_clock.tcl
set_thread_count 8
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Read the routed top with the partition's views and its extracted wires
set stage eco
set drc_report $build/eco_drc.rpt
read_lefs
read_corner_libraries {slow fast}
foreach corner {slow fast} {
  read_liberty -corner $corner build/dht_part/${block_view_dir}dht_part_$corner.lib
}
read_db $build/route.odb
set ::clock_tree_built 1
read_constraints $sdc_file
set_parasitics_model
foreach corner {slow fast} {
  read_spef -corner $corner $build/route_$corner.spef
}
set block [ord::get_db_block]
report_corner_timing eco_before_repair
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

# Size cells up on the extracted wires first. The lanes' limit adders
# read -1.37 ns extracted and met timing on global-route parasitics (run
# top-route-5), so only the extracted wires show those paths. Sizing keeps
# every net, so the extracted parasitics stay valid. The incremental
# global route must be open, because each swap marks its nets for it.
global_route -start_incremental
align_partition_copies eco [partition_clock_mean]
repair_timing -setup -setup_margin 0.1 -skip_pin_swap -skip_buffering -skip_gate_cloning -skip_buffer_removal
report_corner_timing eco_sized

# Repair the rest on placement parasitics, because every net that the
# repair makes has no extracted wires, and the global-route estimate stops
# on the routed top (RSZ-0074, on nets whose global routes the antenna
# rounds left open). The band's long wires read more resistance and
# capacitance in extraction than in either estimate, hence the slew and
# capacitance margins (run top-route-4 left 112 slew and 59 capacitance
# misses after the repair at global route).
estimate_parasitics -placement
set_max_fanout 8 [current_design]
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1}
repair_design -slew_margin 20 -cap_margin 20

# Split what repair_design leaves over a fanout of 8 into groups behind
# buffers of their own
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list [$iterm getInst] [$iterm getMTerm] $x]
    }
  }
  if {[llength $loads] <= 8} {
    continue
  }
  puts "\[flow\] eco: [$net getName] drives [llength $loads] loads"
  set loads [lsort -integer -index 2 $loads]
  for {set first 0} {$first < [llength $loads]} {incr first 8} {
    set pins {}
    foreach load [lrange $loads $first [expr {$first + 7}]] {
      lassign $load inst mterm
      lappend pins [get_pins [$inst getName]/[$mterm getName]]
    }
    insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets [$net getName]] -load_pins $pins \
      -buffer_name fanout_split_[incr split] -net_name fanout_split_net_$split
  }
}
puts "\[flow\] eco: $split buffers split nets over a fanout of 8"

# Repair setup at the slow corner and hold at both. Hold repair may not
# take setup slack, as at the tree.
repair_timing -setup -setup_margin 0.3 -skip_pin_swap
repair_timing -hold -hold_margin 0.05
seat_partition_diodes eco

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
puts "\[flow\] eco: [expr {[llength [$block getInsts]] - [dict size $cells_before]}] cells added, wires of $touched nets taken off"

# Route what changed, fill, and mend antennas in up to two rounds
global_route -end_incremental -allow_congestion -congestion_report_file $build/logs/eco_congestion.rpt
filler_placement $fill_cells
global_connect
detailed_route -output_drc $drc_report -droute_end_iter 20 -drc_report_iter_step 10 -verbose 1
for {set round 1} {$round <= 2 && [check_antennas -report_file $build/logs/eco_antennas.rpt] > 0} {incr round} {
  remove_fillers
  repair_antennas -iterations 1 -ratio_margin 20
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $drc_report -droute_end_iter 10 -drc_report_iter_step 10 -verbose 1
}
check_antennas -report_file $build/logs/eco_antennas.rpt
check_placement -verbose
save_stage eco

# Report slack on extracted wires and the router's markers
extract_corner_parasitics $build/eco
report_corner_timing eco
set markers 0
if {[file exists $drc_report]} {
  set channel [open $drc_report]
  set markers [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
puts "\[flow\] eco: $markers router markers, see $drc_report"
