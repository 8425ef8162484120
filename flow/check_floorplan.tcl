# Floorplan and scan check
set block_name $::env(BLOCK)
source flow/$block_name/setup.tcl
set database [expr {[info exists ::env(DB)] ? $::env(DB) : "$build/global_place.odb"}]
read_lefs
read_db $database
puts "\[check\] $block_name floorplan of $database"

set block [ord::get_db_block]
set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "\[check\] FAIL $message"
}
proc pass {message} {
  puts "\[check\] pass $message"
}
set die [$block getDieArea]
set die_width_dbu [$die xMax]
set die_height_dbu [$die yMax]
set halo_dbu [expr {round($macro_halo * [[ord::get_db_tech] getDbUnitsPerMicron])}]

# Check utilization, memories and blocks included
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  }
  if {[$master isFiller]} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * $cell_area / $core_area}]
lassign $placed_utilization_pct low high
if {$utilization < $low || $utilization > $high} {
  fail "utilization [format %.1f $utilization]% outside $low to $high%"
} else {
  pass "utilization [format %.1f $utilization]%"
}

# Check each macro's orientation and corner
foreach plan $macro_plan {
  lassign $plan master_pattern name_pattern orient horizontal vertical
  set found {}
  foreach inst $macros {
    if {[string match $master_pattern [[$inst getMaster] getName]] && [string match $name_pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "macro $name_pattern: found [llength $found] instances of $master_pattern"
    continue
  }
  set inst [lindex $found 0]
  set box [$inst getBBox]
  set at_edge [dict create west [expr {[$box xMin] == 0}] east [expr {[$box xMax] == $die_width_dbu}] \
    south [expr {[$box yMin] == 0}] north [expr {[$box yMax] == $die_height_dbu}] inside 1]
  if {[$inst getOrient] != $orient} {
    fail "macro [$inst getName] is [$inst getOrient], planned $orient"
  } elseif {![dict get $at_edge $horizontal] || ![dict get $at_edge $vertical]} {
    fail "macro [$inst getName] is not flush with the $vertical-$horizontal corner"
  } elseif {![$inst isFixed]} {
    fail "macro [$inst getName] is not fixed"
  } else {
    pass "macro [$inst getName] $orient at the $vertical-$horizontal corner"
  }
}

# Check keep-outs: no row and no cell inside a macro's halo, no two macros
# overlapping. Cells are judged only once legalized, because global placement
# still lets some drift off the rows towards the memories' pins.
set legal [string match *detail_place* [file tail $database]]
foreach inst $macros {
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - $halo_dbu}]
  set y1 [expr {[$box yMin] - $halo_dbu}]
  set x2 [expr {[$box xMax] + $halo_dbu}]
  set y2 [expr {[$box yMax] + $halo_dbu}]
  set intruders 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x2 && [$row_box xMax] > $x1 && [$row_box yMin] < $y2 && [$row_box yMax] > $y1} {
      incr intruders
    }
  }
  foreach other [$block getInsts] {
    if {$other == $inst || ![$other isPlaced]} {
      continue
    }
    set other_box [$other getBBox]
    if {[[$other getMaster] isBlock]} {
      if {[$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin] && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
        fail "macro [$inst getName] overlaps [$other getName]"
      }
      continue
    }
    if {$legal && [$other_box xMin] < $x2 && [$other_box xMax] > $x1 && [$other_box yMin] < $y2 && [$other_box yMax] > $y1} {
      incr intruders
    }
  }
  if {$intruders > 0} {
    fail "macro [$inst getName]: $intruders rows or cells inside its $macro_halo um halo"
  } else {
    pass "macro [$inst getName] halo clear"
  }
}

# Check each port's edge and span, first matching rule wins
set misplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  set edge [expr {[$box yMin] == 0 ? "bottom" : [$box yMax] == $die_height_dbu ? "top" :
                  [$box xMin] == 0 ? "left" : [$box xMax] == $die_width_dbu ? "right" : "inside"}]
  set along [microns [expr {$edge in {bottom top} ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]]
  foreach rule $pin_plan {
    lassign $rule pattern planned_edge from to
    if {[string match $pattern $name]} {
      break
    }
  }
  if {$edge != $planned_edge || $along < $from || $along > $to} {
    fail "pin $name on the $edge edge at $along um, planned $planned_edge from $from to $to um"
    incr misplaced
  }
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {[[$shape getTechLayer] getRoutingLevel] > [[[ord::get_db_tech] findLayer $top_signal_layer] getRoutingLevel]} {
        fail "pin $name on $layer, above $top_signal_layer"
      }
    }
  }
}
if {$misplaced == 0} {
  pass "every pin on its planned edge"
}

# Check supply shapes stay at or below the top supply layer
set top_level [[[ord::get_db_tech] findLayer $top_supply_layer] getRoutingLevel]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  set high_shapes 0
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] != "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
        set layer [$via getTopLayer]
      } else {
        set layer [$shape getTechLayer]
      }
      if {[$layer getRoutingLevel] > $top_level} {
        incr high_shapes
      }
    }
  }
  if {$high_shapes > 0} {
    fail "net [$net getName] has $high_shapes shapes above $top_supply_layer"
  }
}
pass "supply shapes at or below $top_supply_layer"

# Check the flow's routing layer settings
set top_routing_level [[[ord::get_db_tech] findLayer [lindex [split $signal_layers -] end]] getRoutingLevel]
if {$top_routing_level != [[[ord::get_db_tech] findLayer $top_signal_layer] getRoutingLevel]} {
  fail "signal layers $signal_layers do not end at $top_signal_layer"
} else {
  pass "signal layers $signal_layers"
}

# Trace each scan chain from its input port to its output port
set block_chain_length 0
if {[info exists block_chain_file] && [file exists $block_chain_file]} {
  set lengths [regexp -all -inline {chain \d+ length (\d+)} [read [set channel [open $block_chain_file]]]]
  close $channel
  set block_chain_length [lindex $lengths 1]
}
set scan_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] != "NULL"} {
    dict set scan_cells $inst 0
  }
}
set lengths {}
for {set k 0} {$k < $scan_chain_count} {incr k} {
  set bterm [$block findBTerm "scan_in\[$k\]"]
  set net [expr {$bterm == "NULL" ? "NULL" : [$bterm getNet]}]
  set length 0
  set reached ""
  while {$net != "NULL" && $length < 100000} {
    set ends [lmap port [$net getBTerms] {expr {[$port getIoType] == "OUTPUT" ? [$port getName] : [continue]}}]
    if {"scan_out\[$k\]" in $ends} {
      set reached "scan_out\[$k\]"
      break
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      set inst [$iterm getInst]
      if {$pin == "SCD"} {
        incr length
        dict set scan_cells $inst 1
        set next [[$inst findITerm Q] getNet]
      } elseif {$pin == "scan_in\[$k\]"} {
        incr length $block_chain_length
        set next [[$inst findITerm "scan_out\[$k\]"] getNet]
      } elseif {$pin == "D" && [string match *dllrq* [[$inst getMaster] getName]]} {
        set next [[$inst findITerm Q] getNet]
      } elseif {$pin == "A" && [string match scan_out_buffer_* [$inst getName]]} {
        set next [[$inst findITerm X] getNet]
      }
    }
    set net $next
  }
  if {$reached != "scan_out\[$k\]"} {
    fail "scan chain $k from scan_in\[$k\] reaches [expr {$reached == "" ? "no output" : $reached}] after $length cells"
  }
  lappend lengths $length
}
set unchained [llength [lmap {inst seen} $scan_cells {expr {$seen ? [continue] : $inst}}]]
if {$unchained > 0} {
  fail "$unchained scan cells are on no chain"
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {$longest == 0 || ($longest - $shortest) > 0.05 * $longest} {
  fail "scan chains of [join $lengths {, }] cells are not balanced within 5%"
} else {
  pass "$scan_chain_count scan chains of [join $lengths {, }] cells"
}

# Check that each lane's band registers stand over their own partition and
# the trigger and readout registers in the centre window
if {[info exists lane_window_centres]} {
  set unit_spans [dict create]
  set unit_misses [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master findMTerm CLK] == "NULL"} {
      continue
    }
    set unit [register_unit [$inst getName]]
    if {[regexp {^lane(\d)$} $unit -> k]} {
      set west [expr {$partition_origin_x + $k * $partition_step}]
      set east [expr {$west + $partition_width}]
    } else {
      set west $centre_west
      set east $centre_east
    }
    set box [$inst getBBox]
    set x1 [microns [$box xMin]]
    set x2 [microns [$box xMax]]
    if {$x1 < $west || $x2 > $east || [microns [$box yMin]] < $band_bottom} {
      dict incr unit_misses $unit
    }
    if {![dict exists $unit_spans $unit]} {
      dict set unit_spans $unit [list $x1 $x2 0]
    }
    lassign [dict get $unit_spans $unit] low high count
    dict set unit_spans $unit [list [expr {min($low, $x1)}] [expr {max($high, $x2)}] [incr count]]
  }
  foreach unit {lane0 lane1 lane2 lane3 trigger readout} {
    if {![dict exists $unit_spans $unit]} {
      fail "unit $unit has no registers"
      continue
    }
    lassign [dict get $unit_spans $unit] low high count
    set place [expr {[string match lane* $unit] ? "over u_part[string index $unit end]" : "in the centre window"}]
    set span "x [format %.1f $low] to [format %.1f $high] um"
    if {[dict exists $unit_misses $unit]} {
      fail "unit $unit: [dict get $unit_misses $unit] of $count registers not $place ($span)"
    } else {
      pass "unit $unit: $count registers $place ($span)"
    }
  }
}

if {$failures > 0} {
  puts "\[check\] $block_name floorplan check FAILED with $failures errors"
  exit 1
}
puts "\[check\] $block_name floorplan check passed"
