# Top clock tree
source flow/dht_top/setup.tcl

# Read the partition's clock latency from its views. The views come from
# the routed partition with its tree, so their arcs already count from the
# clock pin through the tree, and max_clock_tree_path gives the tree's delay.
foreach corner {slow fast} {
  set channel [open build/dht_part/${block_view_dir}dht_part_$corner.lib]
  set text [read $channel]
  close $channel
  regexp {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $text -> latency
  dict set part_latency $corner $latency
  puts "\[flow\] dht_part $corner view: clock latency $latency ns"
}

# The taps are lined up on late arrivals, so a partition's flops count at
# its own register mean from the pin under the SDC's late clock derate of
# 1.05. The view's clock tree path (1.990 ns) lay 0.16 ns under that, and
# the copies' flops came 0.13 to 0.2 ns after the top's latest register on
# the routed wires (run release-2).
dict set part_latency slow [expr {1.05 * [partition_clock_mean]}]
puts "\[flow\] dht_part flops counted [format %.3f [dict get $part_latency slow]] ns behind the pin at the slow corner"

# Read the placed top at the slow and fast corners
read_lefs
read_corner_libraries {slow fast}
foreach corner {slow fast} {
  read_liberty -corner $corner build/dht_part/${block_view_dir}dht_part_$corner.lib
}
read_db $build/detail_place.odb
read_constraints $sdc_file
set_parasitics_model

# Give every tied pin its own tie cell
repair_tie_fanout -separation 2 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 2 sg13g2_tielo/L_LO

# Keep clock gates and delay cells out of the tree
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# Build the clk_core trunk by hand. The stock builder spread the band's
# registers over 3.4 to 8.6 ns, because it treats the 6.9 mm strip as one
# square. The trunk runs along the middle of the band from the north-centre
# pin, a tap every 350 um drives the registers below it, and each partition
# pin gets a buffer of its own at the north edge.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk_core] getNet]
set trunk_y [expr {$band_bottom + $band_height / 2}]
set tap_pitch 350.0

proc add_clock_buffer {name master x y input} {
  global block db dbu
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $output
}

# Sort the clk_core sinks into partition pins and register taps by x
set tap_sinks [dict create]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    dict lappend tap_sinks [$inst getName] $iterm
  } else {
    lassign [$iterm getAvgXY] found x y
    dict lappend tap_sinks tap[expr {int([microns $x] / $tap_pitch)}] $iterm
  }
}

# Place each tap buffer at the centre of its sinks, or above its partition pin
set tap_places [dict create]
dict for {name iterms} $tap_sinks {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + [microns $x]}]
    set sum_y [expr {$sum_y + [microns $y]}]
    $iterm disconnect
  }
  set x [expr {$sum_x / [llength $iterms]}]
  set y [expr {$sum_y / [llength $iterms]}]
  if {[string match tap* $name]} {
    dict set tap_places $name [list $x $y]
  } else {
    dict set tap_places $name [list $x [expr {$band_bottom + 4 * 3.78}]]
  }
}

# Chain trunk buffers west and east of the pin, one at each tap and one at
# least every 500 um. The registers and the partitions get separate trunks,
# so that the registers' common delay can sit ahead of their split.
lassign [[$block findBTerm clk_core] getFirstPinLocation] found pin_x pin_y
set root_x [microns $pin_x]
set trunk_count 0
set tap_inputs [dict create]
foreach {group pattern} {partition u_part* register tap*} {
  set root [add_clock_buffer clk_${group}_root sg13g2_buf_16 $root_x $trunk_y $clock_net]
  incr trunk_count
  foreach side {west east} {
    set ordered {}
    dict for {name place} $tap_places {
      set x [lindex $place 0]
      if {[string match $pattern $name] && ($side eq "west") == ($x < $root_x)} {
        lappend ordered [list $name [expr {abs($x - $root_x)}]]
      }
    }
    set net $root
    set reach 0.0
    foreach entry [lsort -real -index 1 $ordered] {
      lassign $entry name distance
      while {$distance - $reach > 500.0} {
        set reach [expr {$reach + 500.0}]
        set x [expr {$side eq "west" ? $root_x - $reach : $root_x + $reach}]
        set net [add_clock_buffer clk_trunk_[incr trunk_count] sg13g2_buf_16 $x $trunk_y $net]
      }
      if {$distance - $reach > 100.0} {
        set reach $distance
        set x [expr {$side eq "west" ? $root_x - $reach : $root_x + $reach}]
        set net [add_clock_buffer clk_trunk_[incr trunk_count] sg13g2_buf_16 $x $trunk_y $net]
      }
      dict set tap_inputs $name $net
    }
  }
}
puts "\[flow\] clk_core trunk: $trunk_count buffers, [dict size $tap_places] taps"

# Drive each tap from its trunk buffer
set tap_nets [dict create]
dict for {name place} $tap_places {
  set master sg13g2_buf_8
  set net [add_clock_buffer clk_tap_$name $master {*}$place [dict get $tap_inputs $name]]
  foreach iterm [dict get $tap_sinks $name] {
    $iterm connect $net
  }
  dict set tap_nets $name $net
}

# Build the leaf trees under the taps, under every clock gate and for
# clk_link at the centre. Gated nets get a tree only when they are listed.
# Leaf clusters hold 8 sinks at most because the kit's fanout limit of 8
# binds clock nets too.
set leaf_nets {}
dict for {name net} $tap_nets {
  if {[string match tap* $name]} {
    lappend leaf_nets [$net getName]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend leaf_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
lappend leaf_nets [[[$block findBTerm clk_link] getNet] getName]
clock_tree_synthesis -clk_nets [join $leaf_nets " "] -root_buf sg13g2_buf_8 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -apply_ndr none -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Add one delay cell ahead of a buffer or clock gate, sized to the deficit
set pad_count 0
proc pad_buffer {buffer deficit} {
  global pad_count
  if {$deficit > 0.5} {
    set master sg13g2_dlygate4sd3_1
  } elseif {$deficit > 0.22} {
    set master sg13g2_dlygate4sd1_1
  } elseif {$deficit > 0.08} {
    set master sg13g2_buf_2
  } else {
    return 0
  }
  set clock_input [$buffer findITerm A]
  if {$clock_input eq "NULL"} {
    set clock_input [$buffer findITerm CLK]
  }
  set input [$clock_input getNet]
  $clock_input disconnect
  lassign [$buffer getLocation] x y
  $clock_input connect [add_clock_buffer clk_pad_[incr pad_count] $master [microns $x] [microns $y] $input]
  return 1
}

# Split every clock net that the builder left over a fanout of 8, such as
# the clk_link root at 16, into groups of 8 behind buffers of their own, so
# that every group gains the same stage
set split_count 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ([$net getSigType] ne "CLOCK" && ![string match clkbuf_* [[$driver getInst] getName]])} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list [$iterm getInst] [$iterm getMTerm] $x $y]
    }
  }
  if {[llength $loads] <= 8} {
    continue
  }
  puts "\[flow\] clock net [$net getName] drives [llength $loads] pins, split into groups of 8"
  set loads [lsort -integer -index 2 $loads]
  for {set first 0} {$first < [llength $loads]} {incr first 8} {
    set pins {}
    set sum_x 0.0
    set sum_y 0.0
    set group [lrange $loads $first [expr {$first + 7}]]
    foreach load $group {
      lassign $load inst mterm x y
      lappend pins [get_pins [$inst getName]/[$mterm getName]]
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set location [list [microns [expr {$sum_x / [llength $group]}]] [microns [expr {$sum_y / [llength $group]}]]]
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [$net getName]] -load_pins $pins -location $location \
      -buffer_name clock_split_[incr split_count] -net_name clock_split_net_$split_count
  }
}
puts "\[flow\] $split_count buffers split clock nets over a fanout of 8"
estimate_parasitics -placement

# Clock stages below a net: buffers, delay cells and clock gates, each with
# its output net, and the register clock pins that the net drives
proc clock_children {net} {
  set stages {}
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      lappend stages [list $inst [[$inst findITerm X] getNet]]
    } elseif {$master eq "sg13g2_slgcp_1"} {
      lappend stages [list $inst [[$inst findITerm GCLK] getNet]]
    } elseif {![[$inst getMaster] isBlock]} {
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
  return [list $stages $pins]
}

# Latest register arrival behind a net
proc latest_below {net} {
  lassign [clock_children $net] stages pins
  set latest 0.0
  foreach pin $pins {
    set latest [expr {max($latest, [get_property [get_pins $pin] arrival_max_rise])}]
  }
  foreach stage $stages {
    set latest [expr {max($latest, [latest_below [lindex $stage 1]])}]
  }
  return $latest
}

# Pad the highest stages whose registers all run early against the tap's
# latest, and look further down where only some of them do
proc pad_early_stages {net target} {
  set padded 0
  foreach stage [lindex [clock_children $net] 0] {
    lassign $stage inst output
    set latest [latest_below $output]
    if {$latest == 0.0} {
      continue
    }
    set deficit [expr {$target - $latest}]
    if {$deficit > 0.15} {
      incr padded [pad_buffer $inst $deficit]
    } else {
      incr padded [pad_early_stages $output $target]
    }
  }
  return $padded
}

# Balance the stages inside each register tap. Gated branches run three to
# five stages deeper than the plain registers beside them, and the builder
# leaves them unbalanced, which spread one tap over 0.9 ns in run
# top-route-4.
set tap_latest [dict create]
dict for {name net} $tap_nets {
  if {[string match tap* $name]} {
    dict set tap_latest $name [latest_below $net]
  }
}
for {set pass 0} {$pass < 8} {incr pass} {
  set padded 0
  dict for {name latest} $tap_latest {
    incr padded [pad_early_stages [dict get $tap_nets $name] $latest]
  }
  if {$padded == 0} {
    break
  }
  estimate_parasitics -placement
}
puts "\[flow\] clk_core taps balanced inside with $pad_count delay cells"

# Collect the sink pins behind a net, through tree buffers and gates
proc leaf_clock_pins {net} {
  set pins {}
  if {$net eq "NULL"} {
    return $pins
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      set pins [concat $pins [leaf_clock_pins [[$inst findITerm X] getNet]]]
    } elseif {$master eq "sg13g2_slgcp_1"} {
      set pins [concat $pins [leaf_clock_pins [[$inst findITerm GCLK] getNet]]]
    } else {
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
  return $pins
}

# Mean arrival of a tap's sinks, a partition's flops counted behind the
# latency of its view
proc tap_arrival {name net} {
  global part_latency
  set pins [leaf_clock_pins $net]
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  set mean [expr {$sum / [llength $pins]}]
  if {![string match tap* $name]} {
    set mean [expr {$mean + [dict get $part_latency slow]}]
  }
  return $mean
}

# Pad every tap up to the latest one with delay cells in front of its
# buffer, so that the band registers and the partitions' flops share one
# arrival at the slow corner
set arrivals [dict create]
dict for {name net} $tap_nets {
  dict set arrivals $name [tap_arrival $name $net]
}
set target [tcl::mathfunc::max {*}[dict values $arrivals]]
puts "\[flow\] clk_core taps before padding: [format %.3f [tcl::mathfunc::min {*}[dict values $arrivals]]] to [format %.3f $target] ns"
# Put the delay that every register tap needs ahead of the register trunk,
# where it is common to both ends of a path and costs no derate
set register_root [find_instance * clk_register_root]
for {set pass 0} {$pass < 12} {incr pass} {
  set deficits {}
  dict for {name arrival} $arrivals {
    if {[string match tap* $name]} {
      lappend deficits [expr {$target - $arrival}]
    }
  }
  if {![pad_buffer $register_root [expr {[tcl::mathfunc::min {*}$deficits] - 0.15}]]} {
    break
  }
  estimate_parasitics -placement
  dict for {name net} $tap_nets {
    dict set arrivals $name [tap_arrival $name $net]
  }
}
puts "\[flow\] clk_core register trunk: $pad_count delay cells in all"

# Pad each tap for the rest
for {set pass 0} {$pass < 12} {incr pass} {
  set padded 0
  dict for {name net} $tap_nets {
    incr padded [pad_buffer [[$net getFirstOutput] getInst] [expr {$target - [dict get $arrivals $name]}]]
  }
  if {$padded == 0} {
    break
  }
  estimate_parasitics -placement
  dict for {name net} $tap_nets {
    dict set arrivals $name [tap_arrival $name $net]
  }
}
puts "\[flow\] clk_core taps after $pad_count delay cells: [format %.3f [tcl::mathfunc::min {*}[dict values $arrivals]]]\
  to [format %.3f [tcl::mathfunc::max {*}[dict values $arrivals]]] ns"
dict for {name arrival} $arrivals {
  puts "\[flow\]   $name [format %.3f $arrival] ns"
}

# Report insertion delay and skew of each clock at its own registers
proc clock_arrivals {clock} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] getType] ne "BLOCK"} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  set arrivals [lsort -real $arrivals]
  set sum 0.0
  foreach arrival $arrivals {
    set sum [expr {$sum + $arrival}]
  }
  return [list [expr {$sum / [llength $arrivals]}] [lindex $arrivals 0] [lindex $arrivals end] [llength $arrivals]]
}
foreach clock {clk_core clk_link} {
  lassign [clock_arrivals $clock] mean earliest latest count
  puts "\[flow\] $clock at slow corner: $count registers, insertion delay mean [format %.3f $mean] ns,\
    [format %.3f $earliest] to [format %.3f $latest] ns, skew [format %.3f [expr {$latest - $earliest}]] ns"
}
set register_mean [lindex [clock_arrivals clk_core] 0]
for {set k 0} {$k < 4} {incr k} {
  set arrival [get_property [get_pins u_part$k/clk_core] arrival_max_rise]
  set flops [expr {$arrival + [dict get $part_latency slow]}]
  puts "\[flow\] u_part$k/clk_core at [format %.3f $arrival] ns, its flops at [format %.3f $flops] ns,\
    [format %+.3f [expr {$flops - $register_mean}]] ns from the top's register mean"
}

# Read the constraints again, so that port budgets follow the built tree
set ::clock_tree_built 1
read_constraints $sdc_file
estimate_parasitics -placement
report_corner_timing cts_before_repair

# Size up the core reset tree. Placement built it from buf_1 and buf_2
# across the strip, and repair_timing leaves its recovery paths alone.
set visited [dict create]
set nets [list [[[find_instance * u_reset.u_reset_sync.stage2*] findITerm Q] getNet]]
set resized 0
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm getIoType] ne "INPUT" || [dict exists $visited [$inst getName]]
        || ![regexp {^sg13g2_(buf|inv|o21ai)_} $master]} {
      continue
    }
    dict set visited [$inst getName] 1
    if {[regexp {^sg13g2_buf_[12]$} $master]} {
      replace_cell [$inst getName] sg13g2_buf_8
      incr resized
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
}
puts "\[flow\] core reset tree: $resized buffers sized up"
estimate_parasitics -placement

# Repair slew and capacitance, then setup at the slow corner and hold at
# both corners. Setup keeps a margin because it reads worse at global
# route than here.
set_max_fanout 8 [current_design]
repair_design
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
