# Top scan chains

# Sort the top's own flops by clock, so that link flops end each chain
set sync_first [first_stage_flops [read_sync_flops $build/sync_flops.txt]]
set core_flops {}
set link_flops {}
foreach flop [scan_flops] {
  if {[clock_port $flop] == "clk_link"} {
    lappend link_flops $flop
  } else {
    lappend core_flops $flop
  }
}
set core_parts [split_by $core_flops $scan_chain_count x]
set link_parts [split_by $link_flops $scan_chain_count x]

set block [ord::get_db_block]
set db [ord::get_db]
set clock_net [[$block findBTerm clk_core] getNet]
set partitions [lmap k {0 1 2 3} {find_instance dht_part *u_part$k}]
set chains {}
for {set k 0} {$k < $scan_chain_count} {incr k} {

  # Pass through the partitions west to east
  set net [[$block findBTerm "scan_in\[$k\]"] getNet]
  foreach partition $partitions {
    # The RTL already links each copy's scan input to the previous copy's
    # scan output; that net is replaced here and destroyed once empty
    set previous [[$partition findITerm "scan_in\[$k\]"] getNet]
    connect_input $partition "scan_in\[$k\]" $net
    if {$previous != "NULL" && $previous != $net
        && [llength [$previous getITerms]] == 0 && [llength [$previous getBTerms]] == 0} {
      odb::dbNet_destroy $previous
    }
    set output [$partition findITerm "scan_out\[$k\]"]
    set previous [$output getNet]
    if {$previous != "NULL"} {
      $output disconnect
      if {[llength [$previous getITerms]] == 0 && [llength [$previous getBTerms]] == 0} {
        odb::dbNet_destroy $previous
      }
    }
    set net [odb::dbNet_create $block "scan_chain${k}_[$partition getName]"]
    $output connect $net
  }

  # Continue through the top's core flops
  set core_chain [serpentine [lindex $core_parts $k] $scan_column_width]
  set link_chain [serpentine [lindex $link_parts $k] $scan_column_width]
  if {[llength $link_chain] == 0} {
    set core_chain [move_first_stage_off_end $core_chain $sync_first]
  }
  set net [stitch $core_chain $net]

  # Cross into the link domain behind a lockup latch on the core clock,
  # transparent while clk_core is low, with its reset tied off
  if {[llength $link_chain] > 0} {
    set link_chain [move_first_stage_off_end $link_chain $sync_first]
    set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] "scan_lockup_$k"]
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] "scan_lockup_tie_$k"]
    set tie_net [odb::dbNet_create $block "scan_lockup_high_$k"]
    [$tie findITerm L_HI] connect $tie_net
    [$latch findITerm RESET_B] connect $tie_net
    [$latch findITerm GATE_N] connect $clock_net
    [$latch findITerm D] connect $net
    set net [odb::dbNet_create $block "scan_lockup_q_$k"]
    [$latch findITerm Q] connect $net
    set box [[lindex $link_chain 0] getBBox]
    foreach cell [list $latch $tie] {
      $cell setLocation [$box xMin] [$box yMin]
      $cell setPlacementStatus PLACED
    }
    set net [stitch $link_chain $net]
  }
  connect_output_port "scan_out\[$k\]" $net
  lappend chains [concat $partitions $core_chain $link_chain]
}
report_chains $build/scan_chains.txt $chains
