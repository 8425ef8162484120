# Partition views
source flow/dht_part/setup.tcl
source flow/views_caps.tcl
set corner $::env(CORNER)
set stage $::env(VIEW_STAGE)
set view_dir $build/[expr {$stage eq "final" ? "" : "placed/"}]
file mkdir $view_dir

# Read the block at one corner only, because a session with several
# corners gives every view the slow clock-to-output
read_lefs
read_libraries $corner
read_db $build/$stage.odb

# Drop the drivers, loads, port budgets and the scan_en multicycle. The
# model would count a driving cell into every arc, and the margins below
# are measured from the edge at each pin with the top's own transitions.
set abstract_sdc $view_dir/abstract_$corner.sdc
set source [open $sdc_file]
set target [open $abstract_sdc w]
set derate_lines {}
foreach line [split [read $source] "\n"] {
  if {![regexp {^\s*(set_driving_cell|set_load|set_input_delay|set_output_delay|set_multicycle_path)\s} $line]} {
    puts $target $line
  }
  if {[regexp {^\s*set_timing_derate\s} $line]} {
    lappend derate_lines $line
  }
}
close $source
close $target

# Time the routed block on its extracted wires and built tree, the placed
# one on estimates with ideal clocks
if {$stage eq "final"} {
  set ::clock_tree_built 1
  read_constraints $abstract_sdc
  read_spef $build/final_$corner.spef
} else {
  read_constraints $abstract_sdc
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
}

# Write the registers' clock arrivals from the pin at the slow corner, in
# the target check's measure (midway between early and late, with the
# SDC's derates), for the top's clock balancing. The view's clock tree
# path read 1.990 ns where the registers' mean was 2.047 ns, and the top
# balanced to the first (run release-2).
if {$stage eq "final" && $corner eq "slow"} {
  set register_arrivals {}
  foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      continue
    }
    lappend register_arrivals [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
  }
  if {[llength $register_arrivals] == 0} {
    error "no clk_core register found for the clock readout"
  }
  set clock_file $view_dir/${design}_clock.txt
  set channel [open $clock_file w]
  puts $channel "# clk_core register arrivals from the pin, slow corner, midway between early and late, ns"
  puts $channel "registers [llength $register_arrivals]"
  puts $channel "earliest [format %.4f [tcl::mathfunc::min {*}$register_arrivals]]"
  puts $channel "mean [format %.4f [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]]"
  puts $channel "latest [format %.4f [tcl::mathfunc::max {*}$register_arrivals]]"
  close $channel
  puts "\[flow\] wrote $clock_file"
}

# Write the tool's model, which gives the pins, their capacitance and the
# clock tree arcs
set raw_lib $view_dir/${design}_${corner}_model.lib
set_input_transition 0 [all_inputs]
write_timing_model -library_name ${design}_$corner -cell_name $design $raw_lib
puts "\[flow\] wrote $raw_lib from $stage"

# The model leaves out what the top cannot add back, so the check and
# delay arcs are measured again here. Its setup and hold values carry no
# OCV (the top does not derate check arcs), they ignore the transition
# at the pin, and its clock-to-output arcs come from the late analysis
# alone, which the top then uses for hold too.
set period [get_property [get_clocks clk_core] period]
set clock_pin [sta::get_port_pin [get_ports clk_core]]
set data_pins {}
foreach port [all_inputs -no_clocks] {
  set pin [sta::get_port_pin $port]
  if {[sta::pin_sim_logic_value $pin] ni {0 1}} {
    lappend data_pins $pin
  }
}
set output_pins [lmap port [all_outputs] {sta::get_port_pin $port}]
set data_slews {0.005 0.10 0.25 0.50 1.00}
set_clock_uncertainty -setup 0 [get_clocks clk_core]
set_clock_uncertainty -hold 0 [get_clocks clk_core]
set_input_delay 0 -clock clk_core [all_inputs -no_clocks]

# Read the margin of each input from its slack, as the top will see it:
# setup = period - setup slack, hold = - hold slack
proc margins {pins period} {
  set found {}
  foreach pin $pins {
    set name [get_full_name $pin]
    foreach edge {rise fall} {
      foreach {check property} {setup slack_max hold slack_min} {
        set slack [get_property $pin ${property}_$edge]
        if {$slack eq "INF" || abs($slack) > 1e20} {
          continue
        }
        dict set found $name $check $edge [expr {$check eq "setup" ? $period - $slack : -$slack}]
      }
    }
  }
  return $found
}

# Measure at zero transitions from an ideal clock pin without derates, as
# the model was written
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set_input_transition 0 [all_inputs]
set plain_margins [margins $data_pins $period]
set plain_arrivals {}
foreach pin $output_pins {
  foreach edge {rise fall} {
    dict set plain_arrivals [get_full_name $pin] $edge [get_property $pin arrival_max_$edge]
  }
}
set clock_net_loads {}
set iterator [$clock_pin connected_pin_iterator]
while {[$iterator has_next]} {
  set pin [$iterator next]
  if {$pin ne $clock_pin && [get_property $pin direction] eq "input"} {
    lappend clock_net_loads $pin
  }
}
$iterator finish
set plain_clock_arrivals [lmap pin $clock_net_loads {get_property $pin arrival_max_rise}]

proc number_list {values} {
  return [join [lmap value $values {format %.5f $value}] ", "]
}

# Check the measurement against the tool's own values, taken at the same
# zero transitions without derates
set source [open $raw_lib]
set text [read $source]
close $source
set check_pattern {timing_type : %s;((?:\s*\w+_constraint\(scalar\) \{\s*values\("[-0-9.e]+"\);\s*\})+)}
set edge_pattern {%s_constraint\(scalar\) \{\s*values\("([-0-9.e]+)"}
set largest 0.0
foreach pin $data_pins {
  set name [get_full_name $pin]
  lassign [pin_span $text $name] start end
  if {$start eq ""} {
    error "pin $name is missing from $raw_lib"
  }
  set group [string range $text $start $end]
  foreach {check type} {setup setup_rising hold hold_rising} {
    set tables ""
    regexp [format $check_pattern $type] $group -> tables
    foreach edge {rise fall} {
      set found [regexp [format $edge_pattern $edge] $tables -> value]
      set measured [dict exists $plain_margins $name $check $edge]
      if {$found != $measured} {
        error "$name $check $edge: the model has [expr {$found ? {an arc} : {no arc}}], the measurement [expr {$measured ? {a margin} : {none}}]"
      }
      if {$found} {
        set largest [expr {max($largest, abs($value - [dict get $plain_margins $name $check $edge]))}]
      }
    }
  }
}
if {$largest > 0.0005} {
  error "measured margins differ from write_timing_model by up to [format %.4f $largest] ns"
}
puts "\[flow\] measured margins equal the model's within [format %.1f [expr {$largest * 1000}]] ps without derates"

# Read a delay or transition table of a kit cell as {slews loads values}
proc cell_table {file cell kind} {
  set channel [open $file]
  set library [read $channel]
  close $channel
  set start [string first "cell ($cell)" $library]
  set at [expr {$start < 0 ? -1 : [string first "$kind (" $library $start]}]
  if {$at < 0 || ![regexp -start $at {index_1 \("([^"]+)"\);\s*index_2 \("([^"]+)"\);\s*values \(([^;]*)\);} \
        $library -> slews loads rows]} {
    error "$file has no $kind table for $cell"
  }
  set values [lmap row [regexp -all -inline {"[^"]+"} $rows] {split [string map {{"} {} { } {}} $row] ,}]
  return [list [split [string map {{ } {}} $slews] ,] [split [string map {{ } {}} $loads] ,] $values]
}

# Interpolate a table as the timer does, linearly on both axes
proc table_value {table slew load} {
  lassign $table slews loads values
  set i [expr {max(0, min([llength $slews] - 2, [lsearch -real -sorted -increasing -bisect $slews $slew]))}]
  set j [expr {max(0, min([llength $loads] - 2, [lsearch -real -sorted -increasing -bisect $loads $load]))}]
  set u [expr {($slew - [lindex $slews $i]) / ([lindex $slews $i+1] - [lindex $slews $i])}]
  set v [expr {($load - [lindex $loads $j]) / ([lindex $loads $j+1] - [lindex $loads $j])}]
  return [expr {(1 - $u) * (1 - $v) * [lindex $values $i $j] + (1 - $u) * $v * [lindex $values $i $j+1] \
    + $u * (1 - $v) * [lindex $values $i+1 $j] + $u * $v * [lindex $values $i+1 $j+1]}]
}

# The top drives each partition clock pin from an sg13g2_buf_8 of its own
# over the pin. Lumped into the pin capacitance, the clock wire behind the
# pin slows that buffer against flat timing, where the wire's resistance
# shields part of it. The clock arcs are therefore measured with that
# buffer as the pin's driving cell, over its input transition.
set tap_cell sg13g2_buf_8
set tap_slews {0.02 0.08 0.16 0.33}
set kit_lib $pdk_ref/lib/sg13g2_stdcell_[dict get $corner_names $corner].lib
set tap_delay_table [cell_table $kit_lib $tap_cell cell_rise]
set tap_slew_table [cell_table $kit_lib $tap_cell rise_transition]

# Measure the tap's delay on the routed wire and the output arrivals,
# still without derates. OpenSTA adds only a driving cell's delay over its
# delay at no load, and on the wires from the pin, so that part is read at
# the clock net's loads against the ideal pin.
set wire_delays {}
set arrivals {}
foreach tap_slew $tap_slews {
  set_driving_cell -lib_cell $tap_cell -pin X -input_transition_rise $tap_slew -input_transition_fall $tap_slew \
    [get_ports clk_core]
  set differences [lmap pin $clock_net_loads plain $plain_clock_arrivals {
    expr {[get_property $pin arrival_max_rise] - $plain}
  }]
  dict set wire_delays $tap_slew [expr {[tcl::mathop::+ {*}$differences] / [llength $differences]}]
  foreach pin $output_pins {
    foreach side {min max} {
      foreach edge {rise fall} {
        dict set arrivals $tap_slew [get_full_name $pin] $side $edge [get_property $pin arrival_${side}_$edge]
      }
    }
  }
}

# Find the effective load of the clock pin, at which the tap's table
# delay matches the routed wire, as the mean over the tap transitions.
# Every clock arc is counted from the tap's table delay at that load,
# which takes up the rest of the difference.
lassign [pin_span $text clk_core] start end
if {$start eq "" || ![regexp {capacitance : ([-0-9.e]+);} [string range $text $start $end] -> lumped_load]} {
  error "$raw_lib has no capacitance on clk_core"
}
set propagated [get_property [get_clocks clk_core] is_propagated]
if {$propagated} {
  set loads {}
  foreach tap_slew $tap_slews {
    set low 0.0
    set high $lumped_load
    set target [expr {[dict get $wire_delays $tap_slew] + [table_value $tap_delay_table $tap_slew 0.0]}]
    for {set step 0} {$step < 40} {incr step} {
      set middle [expr {($low + $high) / 2}]
      if {[table_value $tap_delay_table $tap_slew $middle] < $target} {
        set low $middle
      } else {
        set high $middle
      }
    }
    lappend loads $middle
  }
  set clock_load [expr {[tcl::mathop::+ {*}$loads] / [llength $loads]}]
} else {
  set clock_load $lumped_load
}

# Tap delay over no load and pin transition for each tap transition
set tap_shifts {}
foreach tap_slew $tap_slews {
  dict set tap_shifts $tap_slew [expr {$propagated ? [table_value $tap_delay_table $tap_slew $clock_load] \
    - [table_value $tap_delay_table $tap_slew 0.0] : 0.0}]
}
set pin_slews [lmap tap_slew $tap_slews {table_value $tap_slew_table $tap_slew $clock_load}]
set residual [tcl::mathfunc::max {*}[lmap tap_slew $tap_slews {
  expr {abs([dict get $tap_shifts $tap_slew] - [dict get $wire_delays $tap_slew])}
}]]
if {$propagated} {
  puts "\[flow\] clk_core pin load [format %.4f $clock_load] pF against [format %.4f $lumped_load] pF lumped,\
    tap delay [format %.1f [expr {1000 * [dict get $tap_shifts [lindex $tap_slews 1]]}]] ps over no load,\
    [format %.1f [expr {1000 * $residual}]] ps left"
} else {
  puts "\[flow\] clk_core is ideal, pin load [format %.4f $clock_load] pF kept"
}

# Measure the check margins with the SDC's derates, over the tap and data
# transitions, counted from the tap's table delay
set early_derate 1.0
set late_derate 1.0
foreach line $derate_lines {
  eval $line
  regexp -- {-early\s+([0-9.]+)} $line -> early_derate
  regexp -- {-late\s+([0-9.]+)} $line -> late_derate
}
set check_table {}
foreach tap_slew $tap_slews {
  set_driving_cell -lib_cell $tap_cell -pin X -input_transition_rise $tap_slew -input_transition_fall $tap_slew \
    [get_ports clk_core]
  set early [expr {$early_derate * [dict get $tap_shifts $tap_slew]}]
  set late [expr {$late_derate * [dict get $tap_shifts $tap_slew]}]
  foreach data_slew $data_slews {
    set_input_transition $data_slew [all_inputs -no_clocks]
    set found [margins $data_pins $period]
    dict for {name checks} $found {
      dict for {check edges} $checks {
        dict for {edge margin} $edges {
          dict set found $name $check $edge [expr {$check eq "setup" ? $margin + $early : $margin - $late}]
        }
      }
    }
    dict set check_table $tap_slew $data_slew $found
  }
}
puts "\[flow\] measured the input margins at [llength $tap_slews] tap and [llength $data_slews] data transitions"

# In shift mode the top's reset bypass times rst_core_n from its port with
# set_max_delay -ignore_clock_latency, which leaves out the partition's
# clock insertion that the functional margin counts. Measure the margin
# under the same bound for arcs under test_mode.
set reset_pin [sta::get_port_pin [get_ports rst_core_n]]
set_case_analysis 1 [get_ports test_mode]
set_max_delay -ignore_clock_latency -from [get_ports rst_core_n] $period
set shift_table {}
foreach tap_slew $tap_slews {
  set_driving_cell -lib_cell $tap_cell -pin X -input_transition_rise $tap_slew -input_transition_fall $tap_slew \
    [get_ports clk_core]
  foreach data_slew $data_slews {
    set_input_transition $data_slew [get_ports rst_core_n]
    dict set shift_table $tap_slew $data_slew [dict get [margins [list $reset_pin] $period] rst_core_n setup]
  }
}
puts "\[flow\] measured the shift-mode margin of rst_core_n:\
  [format %.3f [dict get $shift_table [lindex $tap_slews 1] [lindex $data_slews 1] rise]] ns against\
  [format %.3f [dict get $check_table [lindex $tap_slews 1] [lindex $data_slews 1] rst_core_n setup rise]] ns functional"

# Add the table templates
set templates [format {  lu_table_template(boundary_check) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("%s");
    index_2("%s");
  }
} [number_list $pin_slews] [number_list $data_slews]]
set anchor [string first "  lu_table_template(" $text]
if {$anchor < 0} {
  error "$raw_lib has no table template"
}
set text [string range $text 0 [expr {$anchor - 1}]]$templates[string range $text $anchor end]

# Write one check group over the tap and data transitions
proc check_group {type condition table path} {
  global tap_slews data_slews
  append group "      timing() \{\n        related_pin : \"clk_core\";\n        timing_type : $type;\n"
  if {$condition ne ""} {
    append group "        when : \"$condition\";\n"
  }
  foreach edge {rise fall} {
    if {![dict exists $table [lindex $tap_slews 0] [lindex $data_slews 0] {*}$path $edge]} {
      continue
    }
    set rows {}
    foreach tap_slew $tap_slews {
      lappend rows "\"[number_list [lmap data_slew $data_slews {dict get $table $tap_slew $data_slew {*}$path $edge}]]\""
    }
    append group "        ${edge}_constraint(boundary_check) \{\n          values([join $rows ", \\\n            "]);\n        \}\n"
  }
  append group "      \}\n"
  return $group
}

# Give every input check a table over the clock and data transitions, and
# rst_core_n its shift-mode arcs. OpenSTA disables every unconditioned arc
# between two pins while a conditioned one between them is true, so the
# functional hold is repeated under test_mode.
set replaced 0
foreach pin $data_pins {
  set name [get_full_name $pin]
  if {![dict exists $plain_margins $name]} {
    continue
  }
  lassign [pin_span $text $name] start end
  set group [string range $text $start $end]
  set head "[string trimright [string range $group 0 [expr {[string first "timing()" $group] - 1}]]]\n"
  set body ""
  foreach {check type} {hold hold_rising setup setup_rising} {
    if {[dict exists $plain_margins $name $check]} {
      append body [check_group $type "" $check_table [list $name $check]]
    }
  }
  if {$name eq "rst_core_n"} {
    append body [check_group hold_rising test_mode $check_table [list $name hold]]
    append body [check_group setup_rising test_mode $shift_table {}]
  }
  set text [string replace $text $start $end "$head$body    \}"]
  incr replaced
}

# Give every data input its capacitance range (flow/views_caps.tcl). The
# diode beside each input made the lumped value up to 21 ps optimistic in
# the top's hold analysis (run model-3).
set text [add_capacitance_ranges $text [all_inputs -no_clocks] $raw_lib]

# Give the clock pin its effective load
lassign [pin_span $text clk_core] start end
set group [regsub {capacitance : [-0-9.e]+;} [string range $text $start $end] "capacitance : [format %.6f $clock_load];"]
set text [string replace $text $start $end $group]

# Find the wire resistance from each output's driver to its pin in the
# SPEF, in kohm. The model's tables hold the driver's delay over load but
# not the wire between driver and pin, which the top's load charges
# through, so each output was read 2 to 10 ps early against flat timing.
proc output_resistances {file} {
  set channel [open $file]
  set spef [read $channel]
  close $channel
  regexp {\*R_UNIT\s+([0-9.e]+)\s+(\w+)} $spef -> scale unit
  set scale [expr {$scale * ($unit eq "KOHM" ? 1.0 : 1e-3)}]
  set found {}
  foreach block [lrange [split [string map [list "\n*D_NET " \x01] $spef] \x01] 1 end] {
    if {![regexp -line {^\*P (\S+) O} $block -> port] || ![regexp -line {^\*I (\S+) O} $block -> driver]} {
      continue
    }
    set wires {}
    regexp {\*RES\n(.*?)\*END} $block -> section
    foreach line [split [string trim $section] "\n"] {
      lassign $line index from to value
      dict lappend wires $from [list $to $value]
      dict lappend wires $to [list $from $value]
    }
    set reached [dict create $driver 0.0]
    set queue [list $driver]
    while {[llength $queue] > 0} {
      set queue [lassign $queue node]
      if {![dict exists $wires $node]} {
        continue
      }
      foreach wire [dict get $wires $node] {
        lassign $wire next value
        if {![dict exists $reached $next]} {
          dict set reached $next [expr {[dict get $reached $node] + $value * $scale}]
          lappend queue $next
        }
      }
    }
    if {[dict exists $reached $port]} {
      dict set found $port [dict get $reached $port]
    }
  }
  return $found
}
set resistances [expr {$stage eq "final" ? [output_resistances $build/final_$corner.spef] : {}}]
puts "\[flow\] read the driver-to-pin resistance of [dict size $resistances] outputs, up to\
  [format %.0f [expr {1000 * [tcl::mathfunc::max 0 {*}[dict values $resistances]]}]] ohm"

# Give every output a late and an early arc. Each is the model's table
# over load, moved by the arrival at zero load for its analysis and for
# each tap transition, counted from the tap's table delay. OpenSTA keeps
# two arcs between the same pins only when their conditions differ, so
# each gets an sdf_cond, which no simulation evaluates.
set table_pattern {%s\((\w+)\) \{\s*index_1\("([^"]+)"\);\s*values\("([^"]+)"\)}
set delay_templates {}
foreach pin $output_pins {
  set name [get_full_name $pin]
  lassign [pin_span $text $name] start end
  if {$start eq ""} {
    error "pin $name is missing from $raw_lib"
  }
  set group [string range $text $start $end]
  set timing_at [string first "timing()" $group]
  if {$timing_at < 0} {
    continue
  }
  set head "[string trimright [string range $group 0 [expr {$timing_at - 1}]]]\n"
  set tables {}
  foreach kind {cell_rise rise_transition cell_fall fall_transition} {
    if {![regexp [format $table_pattern $kind] $group -> template index values]} {
      error "$name has no $kind table in $raw_lib"
    }
    dict set tables $kind [list $index [split [string map {" " ""} $values] ,]]
  }
  set loads [lindex [dict get $tables cell_rise] 0]
  if {![dict exists $delay_templates $loads]} {
    dict set delay_templates $loads boundary_delay_[dict size $delay_templates]
  }
  set template [dict get $delay_templates $loads]
  regexp {capacitance : ([-0-9.e]+);} $head -> own_load
  set resistance [expr {[dict exists $resistances $name] ? [dict get $resistances $name] : 0.0}]
  set load_axis [split [string map {" " ""} $loads] ,]
  set body ""
  foreach side {max min} {
    append body "      timing() \{\n        related_pin : \"clk_core\";\n        timing_type : rising_edge;\n        sdf_cond : \"$side\";\n"
    foreach {kind edge} {cell_rise rise rise_transition rise cell_fall fall fall_transition fall} {
      lassign [dict get $tables $kind] index values
      set rows {}
      foreach tap_slew $tap_slews {
        set shift 0.0
        if {[string match cell_* $kind]} {
          set shift [expr {[dict get $arrivals $tap_slew $name $side $edge] - [dict get $tap_shifts $tap_slew] \
            - [dict get $plain_arrivals $name $edge]}]
        }
        if {[string match cell_* $kind]} {
          lappend rows "\"[number_list [lmap value $values load $load_axis {
            expr {$value + $shift + $resistance * ($load - $own_load)}
          }]]\""
        } else {
          lappend rows "\"[number_list $values]\""
        }
      }
      append body "        $kind\($template\) \{\n          values([join $rows ", \\\n            "]);\n        \}\n"
    }
    append body "      \}\n"
  }
  set text [string replace $text $start $end "$head$body    \}"]
  incr replaced
}
set templates ""
dict for {loads template} $delay_templates {
  append templates [format {  lu_table_template(%s) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("%s");
    index_2("%s");
  }
} $template [number_list $pin_slews] $loads]
}
set anchor [string first "  lu_table_template(" $text]
set text [string range $text 0 [expr {$anchor - 1}]]$templates[string range $text $anchor end]

# Write the view
set view_lib $view_dir/${design}_$corner.lib
set target [open $view_lib w]
puts -nonewline $target $text
close $target
puts "\[flow\] rewrote the arcs of $replaced pins into $view_lib"

# Keep the bloated abstract out of the DEF's folder, where KLayout reads
# every LEF and stops on a second definition of the block
if {$corner == "slow"} {
  file mkdir $view_dir/bloated
  write_abstract_lef -bloat_occupied_layers $view_dir/bloated/$design.lef
  puts "\[flow\] wrote $view_dir/bloated/$design.lef"
}
