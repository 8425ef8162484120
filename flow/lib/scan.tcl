# Scan insertion and stitching

set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# Swap every flop for its scan twin and tie its enable to the scan enable port.
# odb refuses swapMaster between masters with different pins, so each flop is
# rebuilt under its own name with its connections carried over.
proc replace_scan_flops {enable_port} {
  global scan_twins
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set count 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master]} {
      continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] $name]
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $enable_net
    incr count
  }
  puts "\[flow\] replaced $count flops by scan flops"
  return $count
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in [dict values $::scan_twins]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc read_sync_flops {file} {
  set names {}
  foreach line [split [read [set channel [open $file]]] "\n"] {
    if {[regexp {^[^/]+/(.+)$} [string trim $line] -> name]} {
      lappend names $name
    }
  }
  close $channel
  return $names
}

# A synchronizer's first stage takes its data from outside the synchronizer
proc first_stage_flops {sync_names} {
  set sync {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string map {\\ {}} [$inst getName]] in $sync_names} {
      dict set sync $inst 1
    }
  }
  set first {}
  dict for {inst unused} $sync {
    set driver [driver_instance [[$inst findITerm D] getNet]]
    if {$driver == "" || ![dict exists $sync $driver]} {
      lappend first $inst
    }
  }
  return $first
}

proc driver_instance {net} {
  if {$net == "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Trace a register's clock back through gates and buffers to its port
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 20 && $net != "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_instance $net]
    if {$driver == ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input == "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input == "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Order cells in columns of the given width, up one column and down the next
proc serpentine {insts column_width} {
  set keyed {}
  foreach inst $insts {
    set box [$inst getBBox]
    set column [expr {int([$box xMin] / ($column_width * 1000))}]
    set y [expr {$column % 2 ? -[$box yMin] : [$box yMin]}]
    lappend keyed [list $column $y $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Split a list into equal parts, sorted by a coordinate
proc split_by {insts count axis} {
  set keyed {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend keyed [list [expr {$axis == "x" ? [$box xMin] : [$box yMin]}] $inst]
  }
  set sorted [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
  set parts {}
  set total [llength $sorted]
  for {set k 0} {$k < $count} {incr k} {
    set first [expr {$k * $total / $count}]
    set last [expr {($k + 1) * $total / $count - 1}]
    lappend parts [lrange $sorted $first $last]
  }
  return $parts
}

# Keep a synchronizer's first stage off the end of a chain by swapping the
# last element with the nearest one before it that is not a first stage
proc move_first_stage_off_end {chain first_stages} {
  set end [expr {[llength $chain] - 1}]
  set i $end
  while {$i > 0 && [lindex $chain $i] in $first_stages} {
    incr i -1
  }
  if {$i != $end} {
    set last [lindex $chain $end]
    set chain [lreplace $chain $end $end [lindex $chain $i]]
    set chain [lreplace $chain $i $i $last]
  }
  return $chain
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[string map {\\ {} . _ [ _ ] _ $ _} [$inst getName]]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc connect_input {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] != "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# Drive an output port from a chain's last net through a buffer, since that
# net may already drive a functional port, and drop the port's old constant
proc connect_output_port {port net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set old [$bterm getNet]
  $bterm disconnect
  if {$old != "NULL" && [llength [$old getBTerms]] == 0} {
    set loads [llength [lmap iterm [$old getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
    set driver [driver_instance $old]
    if {$loads == 0} {
      odb::dbNet_destroy $old
      # Remove the tie cell once nothing is left on its output
      if {$driver != "" && [string match sg13g2_tie* [[$driver getMaster] getName]]} {
        set tie_net [[$driver findITerm L_LO] getNet]
        if {$tie_net == "NULL" || [llength [$tie_net getITerms]] <= 1} {
          odb::dbInst_destroy $driver
        }
      }
    }
  }
  set existing [$block findNet $port]
  if {$existing != "NULL"} {
    $existing rename "${port}_constant"
  }
  set port_net [odb::dbNet_create $block $port]
  $bterm connect $port_net
  set name "scan_out_buffer_[string map {[ {} ] {}} [string range $port [string first \[ $port] end]]"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] $name]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $port_net
  set driver [driver_instance $net]
  if {$driver != "" && [$driver isPlaced]} {
    set box [$driver getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
  }
}

# Stitch one chain of scan flops from a start net
proc stitch {chain start_net} {
  set net $start_net
  foreach inst $chain {
    connect_input $inst SCD $net
    set net [output_net $inst Q]
  }
  return $net
}

proc report_chains {file chains} {
  set channel [open $file w]
  set lengths {}
  set k 0
  foreach chain $chains {
    puts $channel "chain $k length [llength $chain]"
    foreach inst $chain {
      puts $channel "  [$inst getName]"
    }
    lappend lengths [llength $chain]
    incr k
  }
  close $channel
  puts "\[flow\] scan chains of [join $lengths {, }] elements, listed in $file"
}
