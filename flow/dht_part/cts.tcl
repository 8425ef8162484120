# Partition clock tree
source flow/dht_part/setup.tcl
set_thread_count 8

# Read the placed block at the slow and fast corners
read_lefs
read_corner_libraries {slow fast}
read_db $build/detail_place.odb
read_constraints $sdc_file
set_parasitics_model

# Give every tied pin its own tie cell. Synthesis ties the reset of every
# flop without one to a single sg13g2_tiehi, a net of over 3,600 pins that
# stalls global routing and antenna checks.
repair_tie_fanout -separation 2 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 2 sg13g2_tielo/L_LO

# Keep clock gates and delay cells out of the tree
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# Take the memory clock pins off the clock net. The tree then balances the
# registers alone, and the memories are hung on an earlier branch below.
set memory_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set iterm [$inst findITerm A_CLK]
    lappend memory_clocks $iterm
    $iterm disconnect
  }
}
puts "\[flow\] took [llength $memory_clocks] memory clock pins off the tree"

# Build the tree from the clock pin in the north gap. The kit's fanout limit
# of 8 binds clock nets too, so leaf clusters hold 8 sinks at most.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -apply_ndr none -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set register_mean [register_clock_mean]
puts "\[flow\] register clock arrival mean [format %.3f $register_mean] ns at the slow corner"

# Hang each memory clock pin on a branch of its own from the ungated tree,
# timed to arrive about 0.5 ns ahead of the register mean. The lead helps
# the 6.4 to 6.7 ns read paths into the capture registers and the memories'
# 1.38 ns input hold. The memory pins lie 420 to 740 um from the tree's
# buffers, so a tree buffer that drove them itself broke the SDC's 0.3294 ns
# clock transition limit at the slow corner (0.353 ns at u_tof's A_CLK on
# the routed block, where one buffer drove the TOF and walk memories at
# opposite ends). Each branch is a chain of sg13g2_buf_8, one every
# $memory_segment um or less along the way, the last one beside the pin, so
# that no buffer drives more than one segment of wire.
set memory_lead 0.5
set memory_segment 400.0
# Estimated delay of one chain stage at the slow corner, a buf_8 over one
# segment of wire; the arrivals printed below are the measured ones
set memory_stage_delay 0.16
set target [expr {$register_mean - $memory_lead}]
set tree_buffers {}
set nets [list [[[ord::get_db_block] findBTerm clk_core] getNet]]
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend tree_buffers $inst
        lappend nets $output
      }
    }
  }
}
puts "\[flow\] [llength $tree_buffers] tree buffers"

# The last buffer stands off the pin's edge of the memory, on the logic's
# side, so that the chain runs beside the memory and not across it
proc memory_pin_stand_off {iterm} {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set box [[$iterm getInst] getBBox]
  set stand_off [expr {int(25.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  if {abs($pin_y - [$box yMax]) < abs($pin_y - [$box yMin])} {
    return [list $pin_x [expr {[$box yMax] + $stand_off}]]
  }
  return [list $pin_x [expr {[$box yMin] - $stand_off}]]
}

set block [ord::get_db_block]
set chain_master [[ord::get_db] findMaster sg13g2_buf_8]
set memory_index 0
foreach iterm $memory_clocks {
  lassign [memory_pin_stand_off $iterm] end_x end_y
  set best ""
  set best_cost 1e9
  foreach buffer $tree_buffers {
    # The kit's fanout limit of 8 binds the tapped net too
    if {[llength [[[$buffer findITerm X] getNet] getITerms]] > 8} {
      continue
    }
    lassign [[$buffer findITerm X] getAvgXY] found x y
    set distance [microns [expr {abs($x - $end_x) + abs($y - $end_y)}]]
    set stages [expr {max(1, int(ceil($distance / $memory_segment)))}]
    set arrival [get_property [get_pins [$buffer getName]/X] arrival_max_rise]
    set estimate [expr {$arrival + $stages * $memory_stage_delay}]
    # Weigh 100 um of wire like 25 ps of arrival, to keep the branch short
    set cost [expr {abs($estimate - $target) + $distance * 0.00025}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best [list $buffer $x $y $distance $stages]
    }
  }
  lassign $best buffer start_x start_y distance stages
  # Stages spread evenly along the path, first upright to the stand-off's
  # row, then along it
  set rise [expr {abs($end_y - $start_y)}]
  set run [expr {abs($end_x - $start_x)}]
  set length [expr {$rise + $run}]
  set net [[$buffer findITerm X] getNet]
  set names {}
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set along [expr {$length * $stage / double($stages)}]
    if {$along <= $rise} {
      set x $start_x
      set y [expr {$start_y + ($end_y > $start_y ? 1 : -1) * $along}]
    } else {
      set x [expr {$start_x + ($end_x > $start_x ? 1 : -1) * ($along - $rise)}]
      set y $end_y
    }
    set name "clkmem_${memory_index}_$stage"
    set inst [odb::dbInst_create $block $chain_master $name]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    lappend names $name
  }
  $iterm connect $net
  puts "\[flow\] [[$iterm getInst] getName] clocked from [$buffer getName] through [llength $names]\
    buf_8 over [format %.0f $distance] um"
  incr memory_index
}
global_connect
estimate_parasitics -placement
foreach iterm $memory_clocks {
  set name [[$iterm getInst] getName]/A_CLK
  set arrival [get_property [get_pins $name] arrival_max_rise]
  puts "\[flow\] $name arrives at [format %.3f $arrival] ns, [format %.3f [expr {$register_mean - $arrival}]] ns ahead\
    of the registers, transition [format %.3f [get_property [get_pins $name] slew_max]] ns"
}

# Read the constraints again, so that port budgets follow the built tree
set ::clock_tree_built 1
read_constraints $sdc_file
estimate_parasitics -placement

# Repair setup at the slow corner, then hold at both corners. Setup keeps a
# margin because it reads worse at global route than here.
repair_timing -setup -setup_margin 0.1 -skip_pin_swap
remove_rebuffer_chains
unset_dont_use {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
# Hold repair may not take setup slack, because it otherwise put a 0.6 ns
# delay cell on a port input that also starts a long setup path
repair_timing -hold -hold_margin 0.05
global_connect

# Legalize and check
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage cts
estimate_parasitics -placement
report_corner_timing cts
