# Partition views
source flow/dht_part/setup.tcl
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
foreach line [split [read $source] "\n"] {
  if {![regexp {^\s*(set_driving_cell|set_load|set_input_delay|set_output_delay|set_multicycle_path)\s} $line]} {
    puts $target $line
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
set clock_slews {0.005 0.05 0.10 0.20}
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

# Measure the check margins with the SDC's derates, over the clock and
# data transitions at the pins
set check_table {}
foreach clock_slew $clock_slews {
  set_input_transition $clock_slew [get_ports clk_core]
  foreach data_slew $data_slews {
    set_input_transition $data_slew [all_inputs -no_clocks]
    dict set check_table $clock_slew $data_slew [margins $data_pins $period]
  }
}
puts "\[flow\] measured the input margins at [llength $clock_slews] clock and [llength $data_slews] data transitions"

# Measure the clock-to-output arrivals without derates, because the top
# derates these arcs itself
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set_input_transition 0 [all_inputs]
set plain_margins [margins $data_pins $period]
set arrivals {}
foreach clock_slew [concat 0 $clock_slews] {
  set_input_transition $clock_slew [get_ports clk_core]
  foreach pin $output_pins {
    foreach side {min max} {
      foreach edge {rise fall} {
        dict set arrivals $clock_slew [get_full_name $pin] $side $edge [get_property $pin arrival_${side}_$edge]
      }
    }
  }
}

# Find the group of a pin in the Liberty text, as the span of its braces
proc pin_span {text name} {
  set start [string first "pin(\"$name\")" $text]
  if {$start < 0} {
    return {}
  }
  set depth 0
  for {set index [string first "\{" $text $start]} {$index < [string length $text]} {incr index} {
    set char [string index $text $index]
    if {$char eq "\{"} {
      incr depth
    } elseif {$char eq "\}"} {
      incr depth -1
      if {$depth == 0} {
        return [list $start $index]
      }
    }
  }
  return {}
}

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

# Add the table templates
set templates [format {  lu_table_template(boundary_check) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("%s");
    index_2("%s");
  }
} [number_list $clock_slews] [number_list $data_slews]]
set anchor [string first "  lu_table_template(" $text]
if {$anchor < 0} {
  error "$raw_lib has no table template"
}
set text [string range $text 0 [expr {$anchor - 1}]]$templates[string range $text $anchor end]

# Give every input check a table over the clock and data transitions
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
    if {![dict exists $plain_margins $name $check]} {
      continue
    }
    append body "      timing() \{\n        related_pin : \"clk_core\";\n        timing_type : $type;\n"
    foreach edge {rise fall} {
      if {![dict exists $plain_margins $name $check $edge]} {
        continue
      }
      set rows {}
      foreach clock_slew $clock_slews {
        lappend rows "\"[number_list [lmap data_slew $data_slews {dict get $check_table $clock_slew $data_slew $name $check $edge}]]\""
      }
      append body "        ${edge}_constraint(boundary_check) \{\n          values([join $rows ", \\\n            "]);\n        \}\n"
    }
    append body "      \}\n"
  }
  set text [string replace $text $start $end "$head$body    \}"]
  incr replaced
}

# Give every output a late and an early arc. Each is the model's table
# over load, moved by the arrival at zero load for its analysis and for
# each clock transition. OpenSTA keeps two arcs between the same pins only
# when their conditions differ, so each gets an sdf_cond, which no
# simulation evaluates.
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
  set body ""
  foreach side {max min} {
    append body "      timing() \{\n        related_pin : \"clk_core\";\n        timing_type : rising_edge;\n        sdf_cond : \"$side\";\n"
    foreach {kind edge} {cell_rise rise rise_transition rise cell_fall fall fall_transition fall} {
      lassign [dict get $tables $kind] index values
      set rows {}
      foreach clock_slew $clock_slews {
        set shift 0.0
        if {[string match cell_* $kind]} {
          set shift [expr {[dict get $arrivals $clock_slew $name $side $edge] - [dict get $arrivals 0 $name max $edge]}]
        }
        lappend rows "\"[number_list [lmap value $values {expr {$value + $shift}}]]\""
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
} $template [number_list $clock_slews] $loads]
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
