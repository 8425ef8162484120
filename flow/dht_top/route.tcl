# Top routing
source flow/dht_top/setup.tcl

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
  # partition drives. The partition's abstract carries no antenna areas, so
  # the checks here cannot see the gates and diffusions behind its pins.
  set block [ord::get_db_block]
  set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
  set diodes 0
  foreach partition [$block getInsts] {
    if {![[$partition getMaster] isBlock]} {
      continue
    }
    foreach iterm [$partition getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set targets {}
      if {[$iterm isInputSignal]} {
        lappend targets $iterm
      } else {
        foreach sink [$net getITerms] {
          if {[$sink isInputSignal] && ![[[$sink getInst] getMaster] isBlock]} {
            lappend targets $sink
          }
        }
      }
      foreach target $targets {
        lassign [$target getAvgXY] found x y
        set diode [odb::dbInst_create $block $diode_master partition_diode_[incr diodes]]
        [$diode findITerm A] connect $net
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
      }
    }
  }
  global_connect
  detailed_placement
  puts "\[flow\] placed $diodes diodes at partition pins and at the gates they drive"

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

  # Repair what the routed wires broke, then route the changes again. Setup
  # keeps 0.3 ns, because the routed top read up to 0.76 ns worse than its
  # global route on the readout's FIFO read mux (run top-route-2).
  global_route -start_incremental
  set_max_fanout 8 [current_design]
  repair_design
  repair_timing -setup -setup_margin 0.3 -skip_pin_swap
  repair_timing -hold -hold_margin 0.05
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

set_thread_count 8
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
