# Top setup fix on the repaired top
source flow/dht_top/setup.tcl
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

# Size up the cells of the paths that still miss on the extracted wires.
# The lane 0 limit adders missed by 0.115 ns after the repair round, where
# a sg13g2_xor2_1, which has no stronger size, drives 66 fF of wire (run
# top-route-5), so the rest of each path must make up for it. Buffering
# would need global-route parasitics for its new nets, and the estimate
# stops on the routed top (RSZ-0074).
global_route -start_incremental
repair_timing -setup -setup_margin 0.3 -skip_pin_swap -skip_buffering -skip_gate_cloning -skip_buffer_removal
report_corner_timing fix_repaired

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
