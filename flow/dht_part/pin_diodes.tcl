# Diodes at the partition inputs

# Open room in a row at a cell edge, by pushing the cells on one side of
# the edge along towards the nearer gap. Returns the room's x and the
# row's orientation, or "" when the row segment is full.
proc open_room {y cut width} {
  global row_cells
  set segment ""
  foreach row [[ord::get_db_block] getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] == $y && [$row_box xMin] <= $cut && $cut <= [$row_box xMax]} {
      set segment [list [$row_box xMin] [$row_box xMax] [$row getOrient]]
    }
  }
  if {$segment eq ""} {
    return ""
  }
  lassign $segment row_min row_max orient
  set right {}
  set left {}
  foreach inst [expr {[dict exists $row_cells $y] ? [dict get $row_cells $y] : {}}] {
    set box [$inst getBBox]
    if {[$box xMin] >= $cut && [$box xMin] < $row_max} {
      lappend right [list [$box xMin] [$box xMax] $inst]
    } elseif {[$box xMax] <= $cut && [$box xMax] > $row_min} {
      lappend left [list [$box xMin] [$box xMax] $inst]
    }
  }

  # Push to the right
  set moves_right {}
  set edge [expr {$cut + $width}]
  foreach cell [lsort -integer -index 0 $right] {
    lassign $cell low high inst
    if {$low >= $edge} {
      break
    }
    if {[$inst getPlacementStatus] ne "PLACED"} {
      set edge [expr {$row_max + 1}]
      break
    }
    lappend moves_right $inst $edge
    set edge [expr {$edge + $high - $low}]
  }
  set cost_right [expr {$edge > $row_max ? 1e12 : [llength $moves_right]}]

  # Push to the left
  set moves_left {}
  set edge [expr {$cut - $width}]
  foreach cell [lsort -integer -decreasing -index 1 $left] {
    lassign $cell low high inst
    if {$high <= $edge} {
      break
    }
    if {[$inst getPlacementStatus] ne "PLACED"} {
      set edge [expr {$row_min - 1}]
      break
    }
    set edge [expr {$edge - ($high - $low)}]
    lappend moves_left $inst $edge
  }
  set cost_left [expr {$edge < $row_min ? 1e12 : [llength $moves_left]}]

  if {min($cost_right, $cost_left) >= 1e12} {
    return ""
  }
  if {$cost_right <= $cost_left} {
    set moves $moves_right
    set room $cut
  } else {
    set moves $moves_left
    set room [expr {$cut - $width}]
  }
  foreach {inst x} $moves {
    $inst setLocation $x $y
  }
  return [list $room $orient]
}

# Find room beside a gate, in its own row or the nearest one above or
# below with room. The rows at the north pins are full, and the legalizer
# alone put diodes up to 95 um from their gates there, so cells are pushed
# along their rows instead.
proc room_beside {gate width} {
  global row_cells
  set box [$gate getBBox]
  foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8} {
    set y [expr {[$box yMin] + $step * [$box getDY]}]
    set cut [$box xMax]
    if {$step != 0 && [dict exists $row_cells $y]} {
      set nearest ""
      foreach inst [dict get $row_cells $y] {
        foreach edge [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]] {
          if {$nearest eq "" || abs($edge - [$box xMax]) < $nearest} {
            set cut $edge
            set nearest [expr {abs($edge - [$box xMax])}]
          }
        }
      }
    }
    set room [open_room $y $cut $width]
    if {$room ne ""} {
      return [list {*}$room $y]
    }
  }
  return ""
}

# Distance between two cells' boxes
proc box_gap {first second} {
  set a [$first getBBox]
  set b [$second getBBox]
  set dx [expr {max(0, [$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
  set dy [expr {max(0, [$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
  return [expr {$dx + $dy}]
}

# Seat a diode beside the first gate behind each signal input, on a legal
# placement. A diode already within a row of that gate stays, one that a
# later repair has parted from its gate is moved, and a net without one
# gets one.
proc seat_pin_diodes {stage} {
  global row_cells
  set block [ord::get_db_block]
  set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
  set width [$diode_master getWidth]
  set height [$diode_master getHeight]

  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }

  # Index the placed cells by row, and number new diodes after the last
  set row_cells [dict create]
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      dict lappend row_cells [[$inst getBBox] yMin] $inst
    }
    if {[regexp {^pin_diode_(\d+)$} [$inst getName] -> number]} {
      set count [expr {max($count, $number)}]
    }
  }

  set placed 0
  set moved 0
  set kept 0
  set crowded 0
  set held {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
        || [$bterm getName] in $clock_ports} {
      continue
    }

    # Find the gate nearest the pin and this net's own diode
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    set first ""
    set diode ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
        if {[string match pin_diode_* [[$iterm getInst] getName]]} {
          set diode [$iterm getInst]
        }
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$first eq "" || $distance < $nearest} {
        set first $iterm
        set nearest $distance
      }
    }
    if {$first eq ""} {
      puts "\[flow\] $stage: [$bterm getName] drives no gate, no diode"
      continue
    }
    set gate [$first getInst]
    if {$diode ne "" && [box_gap $diode $gate] <= $height} {
      incr kept
      continue
    }

    # Take the diode out of its row, or make one
    if {$diode ne ""} {
      set old_row [[$diode getBBox] yMin]
      dict set row_cells $old_row [lsearch -all -inline -not -exact [dict get $row_cells $old_row] $diode]
      incr moved
    } else {
      set diode [odb::dbInst_create $block $diode_master pin_diode_[incr count]]
      [$diode findITerm A] connect $net
      incr placed
    }

    # Place it beside the gate, or at it for the legalizer. A diode in
    # another row than its gate is held with the gate while the rest are
    # seated, so that no later push parts them.
    set room [expr {[[$gate getMaster] isBlock] ? "" : [room_beside $gate $width]}]
    if {$room eq ""} {
      lassign [$first getAvgXY] found x y
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      incr crowded
    } else {
      lassign $room x orient y
      $diode setOrient $orient
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      dict lappend row_cells $y $diode
      if {$y != [[$gate getBBox] yMin]} {
        foreach inst [list $gate $diode] {
          $inst setPlacementStatus FIRM
          lappend held $inst
        }
      }
    }
  }
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  global_connect
  puts "\[flow\] $stage: input diodes $placed placed, $moved moved to a new first gate, $kept kept,\
    $crowded left to the legalizer"
}
