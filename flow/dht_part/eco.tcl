# Partition repair after detailed routing
source flow/dht_part/setup.tcl
source flow/dht_part/pin_diodes.tcl
set_thread_count 8
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Read the routed block with its extracted wires
set stage eco
set drc_report $build/eco_drc.rpt
load_stage_corners route
foreach corner {slow fast} {
  read_spef -corner $corner $build/route_$corner.spef
}
set block [ord::get_db_block]
report_corner_timing eco_before_repair

# Note every cell's master and place and every net's pins
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}

proc take_snapshot {} {
  global block cells_before pins_before
  set cells_before [dict create]
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set pins_before [dict create]
  foreach net [$block getNets] {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# Legalize the new, resized and moved cells only, then take the wires off every
# net whose pins changed or moved
proc place_changes {} {
  global block cells_before pins_before
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]
        && [lindex [dict get $cells_before $name] 1] eq [$inst getLocation]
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
  set added [expr {[llength [$block getInsts]] - [dict size $cells_before]}]
  puts "\[flow\] eco: $added cells added, wires of $touched nets taken off"
}

# Route what changed, fill, and mend antennas in up to two rounds
proc route_changes {} {
  global build fill_cells drc_report
  global stage
  global_route -end_incremental -congestion_report_file $build/logs/${stage}_congestion.rpt
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $drc_report -droute_end_iter 20 -drc_report_iter_step 10 -verbose 1
  for {set pass 1} {$pass <= 2 && [check_antennas -report_file $build/logs/${stage}_antennas.rpt] > 0} {incr pass} {
    remove_fillers
    repair_antennas -iterations 1 -ratio_margin 20
    filler_placement $fill_cells
    global_connect
    detailed_route -output_drc $drc_report -droute_end_iter 10 -drc_report_iter_step 10 -verbose 1
  }
  check_antennas -report_file $build/logs/${stage}_antennas.rpt
  check_placement -verbose
}

# Open the repair round
remove_fillers
take_snapshot
global_route -start_incremental

# Balance clk_core on the extracted wires, ahead of the repairs, so that
# they see the new tree. The routed registers spread over 0.419 ns against
# the plan's 0.415 ns, from the gated residual registers, which hang low in
# a short branch, to the walk-correction capture registers at the far
# south-west corner (run pspread-1). Each step sizes one tree buffer up on
# the latest register's branch or down on the earliest one's, and is kept
# only if the spread shrinks. Arrivals are taken as the check takes them,
# midway between early and late at the slow corner. Buffers above a memory
# clock pin are left alone, so that the memories keep their early branch.
proc clock_arrival {pin scene} {
  set sum 0.0
  foreach min_max {min max} {
    set iterator [[lindex [$pin vertices] 0] path_iterator rise $min_max]
    while {[$iterator has_next]} {
      set path [$iterator next]
      if {[regexp "^\\d+ $scene " [$path tag]]} {
        set sum [expr {$sum + [$path arrival]}]
      }
    }
    $iterator finish
  }
  return [expr {$sum / 2e-9}]
}

proc register_clock_extremes {scene} {
  global register_clocks
  sta::find_timing
  set earliest 1e9
  set latest -1e9
  set sum 0.0
  set index 0
  foreach pin $register_clocks {
    set arrival [clock_arrival $pin $scene]
    set sum [expr {$sum + $arrival}]
    if {$arrival < $earliest} {
      set earliest $arrival
      set first $index
    }
    if {$arrival > $latest} {
      set latest $arrival
      set last $index
    }
    incr index
  }
  return [list $earliest $latest [expr {$sum / [llength $register_clocks]}] $first $last]
}

proc tree_buffers_above {iterm} {
  set buffers {}
  set net [$iterm getNet]
  while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      lappend buffers $inst
    }
    set input [$inst findITerm [expr {$master eq "sg13g2_slgcp_1" ? "CLK" : "A"}]]
    set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
  }
  return $buffers
}

proc report_clock_spread {label} {
  foreach scene {slow fast} {
    lassign [register_clock_extremes $scene] earliest latest mean
    puts "\[flow\] eco: clk_core $label, $scene, [format %.3f $earliest] to [format %.3f $latest] ns,\
      spread [format %.3f [expr {$latest - $earliest}]] ns, mean [format %.3f $mean] ns"
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      puts "\[flow\] eco: [$inst getName]/A_CLK $label at [format %.3f [clock_arrival [get_pins [$inst getName]/A_CLK] slow]] ns"
    }
  }
}

# List the memories' branches and each register's own. A buffer beside a
# memory clock pin is left alone as well, because a resized buffer's input
# net is routed again. In the first pass of run pspread-1 that net came back
# with 60% more wire and made the walk and TOF clocks 0.06 to 0.08 ns later.
set memory_branch [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach buffer [tree_buffers_above [$inst findITerm A_CLK]] {
      dict set memory_branch [$buffer getName] 1
    }
    foreach iterm [[[$inst findITerm A_CLK] getNet] getITerms] {
      dict set memory_branch [[$iterm getInst] getName] 1
    }
  }
}
set register_clocks {}
set register_branches {}
foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  lappend register_clocks $pin
  lappend register_branches [lmap buffer [tree_buffers_above $iterm] {
    expr {[dict exists $memory_branch [$buffer getName]] ? [continue] : $buffer}}]
}
report_clock_spread "before balancing"

# Step the tree buffers. A trial that puts any pin of its net over 0.3 ns
# of slew is dropped, which keeps the clock inside its 0.3294 ns limit
# once the resized cell is routed again.
set buffer_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
lassign [register_clock_extremes slow] earliest latest mean first last
set steps 0
for {set round 0} {$round < 30} {incr round} {
  set spread [expr {$latest - $earliest}]
  set best {}
  foreach {sink step} [list $last 1 $first -1] {
    foreach inst [lindex $register_branches $sink] {
      set old [[$inst getMaster] getName]
      set size [expr {[lsearch $buffer_sizes $old] + $step}]
      if {$size < 0 || $size >= [llength $buffer_sizes]} {
        continue
      }
      replace_cell [$inst getName] [lindex $buffer_sizes $size]
      set trial [register_clock_extremes slow]
      set slew 0.0
      foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins [$inst getName]/X]]] {
        set slew [expr {max($slew, [get_property $pin slew_max])}]
      }
      replace_cell [$inst getName] $old
      set gain [expr {$spread - ([lindex $trial 1] - [lindex $trial 0])}]
      if {$slew < 0.3 && $gain > 0.003 && ($best eq "" || $gain > [lindex $best 0])} {
        set best [list $gain $inst [lindex $buffer_sizes $size] $old]
      }
    }
  }
  if {$best eq ""} {
    break
  }
  lassign $best gain inst master old
  replace_cell [$inst getName] $master
  incr steps
  lassign [register_clock_extremes slow] earliest latest mean first last
  puts "\[flow\] eco: [$inst getName] $old to $master, clk_core spread [format %.3f [expr {$latest - $earliest}]] ns"
}
puts "\[flow\] eco: clk_core balanced in $steps steps"
report_clock_spread "after balancing"

# Repair slew, capacitance and the kit's fanout of 8, then setup at the
# slow corner and hold at both, on global-route parasitics. With the
# extracted ones, every net that the repair made had no parasitics at all,
# and the routed result read 0.4 ns worse in setup and 0.12 ns in hold than
# the repair had seen. The global-route parasitics in turn read the window's
# select fanout about 0.2 ns better than the extraction, hence the setup
# margin. Hold repair may not take setup slack, because with setup left
# open it put a 0.6 ns delay cell on a port input whose setup path is long.
estimate_parasitics -global_routing
set_max_fanout 8 [current_design]
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1}
repair_design -slew_margin 10 -cap_margin 10 -max_wire_length 400

# Split what repair_design leaves over a fanout of 8, such as a slew buffer
# that it hung on 13 memory mask pins, into groups behind buffers of their own
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list [$iterm getInst] [$iterm getMTerm] $x]
    }
  }
  if {[llength $loads] <= 8} {
    continue
  }
  set loads [lsort -integer -index 2 $loads]
  puts "\[flow\] eco: [$net getName] drives [llength $loads] loads"
  for {set first 0} {$first < [llength $loads]} {incr first 8} {
    set pins {}
    foreach load [lrange $loads $first [expr {$first + 7}]] {
      lassign $load inst mterm
      lappend pins [get_pins [$inst getName]/[$mterm getName]]
    }
    insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets [$net getName]] -load_pins $pins \
      -buffer_name fanout_split_[incr split] -net_name fanout_split_net_$split
  }
}
puts "\[flow\] eco: $split buffers split nets over a fanout of 8"

# Give every memory input that runs near the memories' slew limit of
# 0.595 ns a strong driver. The global-route estimate read a buf_1 on a
# read enable inside the limit, and sign-off put it 0.025 ns over (run
# route-5). A weak buffer is sized up and any other driver gets a buffer
# at the pin.
set strengthened 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if {[get_property $pin slew_max] < 0.4} {
      continue
    }
    set driver [[[$iterm getNet] getFirstOutput] getInst]
    if {[[$driver getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2}} {
      replace_cell [$driver getName] sg13g2_buf_4
    } else {
      lassign [$iterm getAvgXY] found x y
      insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $pin] -load_pins $pin \
        -location [list [microns $x] [microns $y]] -buffer_name memory_drive_[incr strengthened] -net_name memory_drive_net_$strengthened
    }
    puts "\[flow\] eco: [get_full_name $pin] at [format %.3f [get_property $pin slew_max]] ns, driver [$driver getName] strengthened"
  }
}

repair_timing -setup -setup_margin 0.3 -skip_pin_swap
repair_timing -hold -hold_margin 0.1

# Mend the hold misses that repair leaves with a delay cell at the load pin,
# where setup has room for it
set mended 0
foreach path [find_timing_paths -path_delay min -slack_max 0.05 -group_path_count 100 -endpoint_path_count 1 -scenes fast] {
  set pin [get_property $path endpoint]
  if {[get_property $pin slack_max] < 1.0} {
    puts "\[flow\] eco: hold at [get_full_name $pin] left, too little setup slack"
    continue
  }
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -net [get_nets -of_objects $pin] -load_pins $pin \
    -location [list [microns $x] [microns $y]] -buffer_name hold_mend_[incr mended] -net_name hold_mend_net_$mended
}
puts "\[flow\] eco: $mended hold misses mended at their load pins"
place_changes

# Seat the input diodes again, because the hold repair puts delay cells
# between some pins and the gates beside their diodes. Without this step
# 11 diodes were joined to the first gate behind their pin only through
# Metal4 or Metal5 (run antenna-2).
seat_pin_diodes eco
place_changes
route_changes
save_stage $stage

# Report slack on extracted wires
extract_corner_parasitics $build/$stage
report_corner_timing $stage

# Size up every driver that the extracted wires still put over the
# transition or capacitance limit. The repair above works on global-route
# parasitics, and the extraction then read 1.99 ns against 1.263 on a
# window clock-gate enable that a nor4_1 drives over 250 um. The sign-off
# command's extraction reads transitions up to 1.3% above these wires
# (1.273 against 1.258 ns, 1.296 against 1.288 ns in release 1.3's first
# builds), so every driver over 95% of the data transition limit is taken
# as well. A driver with no stronger size gets a buffer beside it that
# takes all its loads: the kit has o21ai and a22oi in size 1 only.
proc stronger_master {master} {
  if {![regexp {^(.*)_([0-9]+)$} $master -> family size]} {
    return ""
  }
  foreach larger {2 4 8 16} {
    if {$larger > $size && [[ord::get_db] findMaster ${family}_$larger] ne "NULL"} {
      return ${family}_$larger
    }
  }
  return ""
}

# A sized driver can stay over 95% once its wires are routed again (a
# nor4_2 read 1.263 ns here and 1.276 ns in the sign-off command), so the
# round is repeated on the new extraction, up to three times, and a driver
# already at its largest size then gets its buffer.
set channel [open $sdc_file]
regexp {set_max_transition\s+([0-9.]+)\s+\[current_design\]} [read $channel] -> data_slew_limit
close $channel
set slew_buffers 0
set sized_total 0
set buffered_total 0
for {set round 1} {$round <= 3} {incr round} {
  with_output_to_variable report {report_check_types -max_slew -max_capacitance -violators -corner slow}
  set resized [dict create]
  set unsized [dict create]
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      set pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    }
    if {$pin eq ""} {
      continue
    }
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set master [stronger_master [[$inst getMaster] getName]]
    if {$master eq ""} {
      dict set unsized [get_full_name $pin] 1
      continue
    }
    dict set resized [$inst getName] $master
  }
  set near_limit 0
  foreach pin [get_pins -hierarchical * -filter "direction == output"] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= 0.95 * $data_slew_limit} {
      continue
    }
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[[$inst getMaster] isBlock] || [dict exists $resized [$inst getName]]
        || [dict exists $unsized [get_full_name $pin]]} {
      continue
    }
    incr near_limit
    set master [stronger_master [[$inst getMaster] getName]]
    if {$master eq ""} {
      dict set unsized [get_full_name $pin] 1
    } else {
      dict set resized [$inst getName] $master
    }
  }
  puts "\[flow\] eco: round $round, $near_limit drivers over 95% of the $data_slew_limit ns transition limit"
  if {[dict size $resized] == 0 && [dict size $unsized] == 0} {
    break
  }
  remove_fillers
  take_snapshot
  global_route -start_incremental
  dict for {name master} $resized {
    puts "\[flow\] eco: $name sized up to $master on the extracted wires"
    replace_cell $name $master
  }
  foreach pin_name [dict keys $unsized] {
    set pin [get_pins $pin_name]
    set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $pin] -load_pins $loads \
      -location [list [microns $x] [microns $y]] -buffer_name slew_split_[incr slew_buffers] \
      -net_name slew_split_net_$slew_buffers
    puts "\[flow\] eco: $pin_name over its limit has no stronger size, buffered beside it"
  }
  place_changes
  route_changes
  save_stage $stage
  extract_corner_parasitics $build/$stage
  report_corner_timing $stage
  set sized_total [expr {$sized_total + [dict size $resized]}]
  set buffered_total [expr {$buffered_total + [dict size $unsized]}]
}
puts "\[flow\] eco: $sized_total drivers sized up and $buffered_total buffered on the extracted wires"

# Report the router's markers
set markers 0
if {[file exists $drc_report]} {
  set channel [open $drc_report]
  set markers [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
puts "\[flow\] $stage: $markers router markers, see $drc_report"
