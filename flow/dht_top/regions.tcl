# Unit placement regions

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Sort the top's registers and clock gates into units by name
set unit_registers [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master findMTerm CLK] == "NULL"} {
    continue
  }
  dict lappend unit_registers [register_unit [$inst getName]] $inst
}

# Follow each unit's register inputs back to the previous registers. The
# clock, reset and scan pins are left out, because their nets reach every unit.
proc fan_in_logic {registers} {
  set skipped_pins {CLK RESET_B SET_B SCE SCD}
  set logic [dict create]
  set queue $registers
  for {set i 0} {$i < [llength $queue]} {incr i} {
    set inst [lindex $queue $i]
    set sequential [expr {[[$inst getMaster] findMTerm CLK] != "NULL"}]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || ($sequential && [[$iterm getMTerm] getName] in $skipped_pins)} {
        continue
      }
      set driver [driver_instance [$iterm getNet]]
      if {$driver == "" || [dict exists $logic $driver]} {
        continue
      }
      set master [$driver getMaster]
      if {[$master isBlock] || [$master findMTerm CLK] != "NULL"} {
        continue
      }
      dict set logic $driver 1
      lappend queue $driver
    }
  }
  return [dict keys $logic]
}

# Give each gate to the one unit whose registers it feeds. Gates that feed
# several units stay free, so the placer puts them between the regions.
set gate_units [dict create]
dict for {unit registers} $unit_registers {
  foreach gate [fan_in_logic $registers] {
    if {[dict exists $gate_units $gate]} {
      dict set gate_units $gate shared
    } else {
      dict set gate_units $gate $unit
    }
  }
}
set unit_members $unit_registers
dict for {gate unit} $gate_units {
  if {$unit != "shared"} {
    dict lappend unit_members $unit $gate
  }
}

# Snap a box in microns outward to the site grid
proc site_box {x1 y1 x2 y2} {
  global dbu
  set site_width 0.48
  set row_height 3.78
  return [list [expr {round(floor($x1 / $site_width) * $site_width * $dbu)}] \
               [expr {round(floor($y1 / $row_height + 0.001) * $row_height * $dbu)}] \
               [expr {round(ceil($x2 / $site_width) * $site_width * $dbu)}] \
               [expr {round(ceil($y2 / $row_height - 0.001) * $row_height * $dbu)}]]
}

# Leave two rows free along the partitions' north edges for the gates that
# feed several units, because the global placer keeps them out of every fence
set fence_bottom [expr {$band_bottom + 2 * 3.78}]

# Place the lane windows and split the centre between trigger and readout
set windows [dict create]
for {set k 0} {$k < 4} {incr k} {
  set x [lindex $lane_window_centres $k]
  dict set windows lane$k [list [site_box [expr {$x - $lane_window_width / 2}] $fence_bottom \
    [expr {$x + $lane_window_width / 2}] $die_height]]
}
set unit_areas [dict create]
foreach unit {trigger readout} {
  set cell_area 0.0
  foreach inst [dict get $unit_members $unit] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  dict set unit_areas $unit $cell_area
}
set share [expr {[dict get $unit_areas trigger] / ([dict get $unit_areas trigger] + [dict get $unit_areas readout])}]
set centre_split [expr {$centre_west + $share * ($centre_east - $centre_west)}]
dict set windows trigger [list [site_box $centre_west $fence_bottom $centre_split $die_height]]
dict set windows readout [list [site_box $centre_split $fence_bottom $centre_east $die_height]]

# Fence each unit into its window
dict for {unit boxes} $windows {
  set region [odb::dbRegion_create $block $unit]
  $region setRegionType EXCLUSIVE
  set area 0.0
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
    lassign $box x1 y1 x2 y2
    set area [expr {$area + double($x2 - $x1) * ($y2 - $y1) / $dbu / $dbu}]
  }
  set group [odb::dbGroup_create $region $unit]
  set cell_area 0.0
  foreach inst [dict get $unit_members $unit] {
    $group addInst $inst
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  puts "\[flow\] region $unit: [llength [dict get $unit_registers $unit]] registers,\
    [expr {[llength [dict get $unit_members $unit]] - [llength [dict get $unit_registers $unit]]}] gates,\
    [format %.0f $cell_area] um2 in [format %.0f $area] um2 ([format %.1f [expr {100 * $cell_area / $area}]]%)"
}
puts "\[flow\] [llength [lsearch -all [dict values $gate_units] shared]] gates feed several units and stay free"
