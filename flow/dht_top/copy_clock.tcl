# Partition copies' clock arrival on the extracted wires
#
# The target check counts a copy's registers at its clock pin's midway
# arrival plus the partition's own register mean from the pin, and wants
# that mean inside the window of the top's own registers. The global route
# aims each copy at the window's middle, but on the routed wires the trunk
# to the copies read 0.09 to 0.15 ns later than on the global route, and
# the top's registers up to 0.07 ns earlier (run release-2, where three
# copies came 0.06 to 0.13 ns after the top's latest register). This step
# moves each copy to within copy_band of the window's middle on the routed
# top's extracted wires, ahead of the repair round, whose hold and setup
# repairs then see the moved clocks. It edits only delay cells that serve
# partition copies alone, so the top's own registers keep their arrivals.

set copy_band 0.03
set copy_late_derate 1.05

proc copy_clock_input {inst} {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
}

# Midway arrival of a clock pin at the slow corner: the late arrival over
# the SDC's late clock derate, as at the global route
proc copy_midway {pin} {
  return [expr {[get_property $pin arrival_max_rise] / $::copy_late_derate}]
}

# The top's own register window and each copy's register mean
proc copy_positions {part_mean} {
  set earliest 1e9
  set latest -1e9
  set copies [dict create]
  foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} {
      dict set copies [$inst getName] [expr {[copy_midway $pin] + $part_mean}]
    } else {
      set arrival [copy_midway $pin]
      set earliest [expr {min($earliest, $arrival)}]
      set latest [expr {max($latest, $arrival)}]
    }
  }
  return [list $earliest $latest $copies]
}

# The delay cells that serve partition copies alone, each with the copies
# below it, and each copy's tap buffer
proc copy_clock_cells {} {
  set top_cells [dict create]
  set served [dict create]
  set taps [dict create]
  foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set sink [$iterm getInst]
    set copy [[$sink getMaster] isBlock]
    set net [$iterm getNet]
    set first 1
    while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
      set inst [$driver getInst]
      if {![regexp {^sg13g2_(buf_|dlygate|slgcp)} [[$inst getMaster] getName]]} {
        break
      }
      if {$copy} {
        dict lappend served [$inst getName] [$sink getName]
        if {$first} {
          dict set taps [$sink getName] $inst
        }
      } else {
        dict set top_cells [$inst getName] 1
      }
      set first 0
      set net [[copy_clock_input $inst] getNet]
    }
  }
  set cells [dict create]
  dict for {name copies} $served {
    if {![dict exists $top_cells $name] && [string match clk_pad_* $name]} {
      dict set cells $name $copies
    }
  }
  return [list $cells $taps]
}

proc copy_cost {earliest latest copies} {
  set middle [expr {($earliest + $latest) / 2}]
  set cost 0.0
  dict for {copy mean} $copies {
    set cost [expr {$cost + max(0.0, abs($mean - $middle) - $::copy_band)}]
  }
  return $cost
}

proc align_partition_copies {stage part_mean} {
  global copy_delay_count
  set block [ord::get_db_block]
  set sizes {sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
  set edits 0
  for {set step 0} {$step < 12} {incr step} {
    lassign [copy_positions $part_mean] earliest latest copies
    set cost [copy_cost $earliest $latest $copies]
    set middle [expr {($earliest + $latest) / 2}]
    dict for {copy mean} $copies {
      puts "\[flow\] $stage copies: $copy registers at [format %.3f $mean] ns, top registers\
        [format %.3f $earliest] to [format %.3f $latest] ns, middle [format %.3f $middle] ns"
    }
    if {$cost <= 0.0} {
      break
    }
    lassign [copy_clock_cells] cells taps

    # Weigh each edit: a resize is timed, a removal or an insertion is
    # counted at the cell's own delay
    set best {}
    set best_cost [expr {$cost - 0.01}]
    dict for {name served} $cells {
      set inst [$block findInst $name]
      set old [[$inst getMaster] getName]
      foreach master $sizes {
        if {$master eq $old} {
          continue
        }
        replace_cell $name $master
        lassign [copy_positions $part_mean] trial_earliest trial_latest trial_copies
        replace_cell $name $old
        set trial [copy_cost $trial_earliest $trial_latest $trial_copies]
        if {$trial < $best_cost} {
          set best_cost $trial
          set best [list resize $inst $master]
        }
      }
      set delay [expr {[copy_midway [get_pins $name/X]] - [copy_midway [get_pins $name/[[[copy_clock_input $inst] getMTerm] getName]]]}]
      set trial_copies $copies
      foreach copy $served {
        dict set trial_copies $copy [expr {[dict get $copies $copy] - $delay}]
      }
      set trial [copy_cost $earliest $latest $trial_copies]
      if {$trial < $best_cost} {
        set best_cost $trial
        set best [list remove $inst ""]
      }
    }
    dict for {copy tap} $taps {
      if {[dict get $copies $copy] >= $middle - $::copy_band} {
        continue
      }
      foreach {master delay} {sg13g2_buf_2 0.128 sg13g2_dlygate4sd1_1 0.237} {
        set trial_copies [dict replace $copies $copy [expr {[dict get $copies $copy] + $delay}]]
        set trial [copy_cost $earliest $latest $trial_copies]
        if {$trial < $best_cost} {
          set best_cost $trial
          set best [list insert $tap $master]
        }
      }
    }
    if {$best eq ""} {
      break
    }
    lassign $best kind inst master
    set name [$inst getName]
    if {$kind eq "resize"} {
      puts "\[flow\] $stage copies: $name [[$inst getMaster] getName] to $master"
      replace_cell $name $master
    } elseif {$kind eq "remove"} {
      puts "\[flow\] $stage copies: $name [[$inst getMaster] getName] taken out"
      set input [[copy_clock_input $inst] getNet]
      set output [[$inst findITerm X] getNet]
      foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
          $iterm disconnect
          $iterm connect $input
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    } else {
      set iterm [copy_clock_input $inst]
      set cell_name clk_pad_copy_[incr copy_delay_count]
      set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $cell_name]
      set output [odb::dbNet_create $block ${cell_name}_clk]
      $output setSigType CLOCK
      set net [$iterm getNet]
      $iterm disconnect
      [$cell findITerm A] connect $net
      [$cell findITerm X] connect $output
      $iterm connect $output
      set location [$inst getLocation]
      $cell setLocation [lindex $location 0] [lindex $location 1]
      $cell setPlacementStatus PLACED
      puts "\[flow\] $stage copies: $cell_name $master ahead of $name"
    }
    incr edits
  }
  puts "\[flow\] $stage copies: $edits clock edits"
  return $edits
}
set copy_delay_count 0
