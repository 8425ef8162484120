# Kit and stage helpers

set pdk_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set kit_dir build/kit
set corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set macro_corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

# Hardened blocks are read from their own build folders. BLOCK_VIEWS=placed
# takes the early views of the placed block, for checks that need no route.
set block_view_dir ""
if {[info exists ::env(BLOCK_VIEWS)] && $::env(BLOCK_VIEWS) eq "placed"} {
  set block_view_dir placed/
}

proc read_lefs {} {
  global pdk_ref kit_dir hard_blocks block_view_dir
  read_lef $pdk_ref/lef/sg13g2_tech.lef
  read_lef $pdk_ref/lef/sg13g2_stdcell.lef
  foreach lef [lsort [glob $kit_dir/lef/*.lef]] {
    read_lef $lef
  }
  foreach block $hard_blocks {
    read_lef build/$block/$block_view_dir$block.lef
  }
}

proc read_libraries {corner} {
  global pdk_ref kit_dir corner_names macro_corner_names hard_blocks block_view_dir
  read_liberty $pdk_ref/lib/sg13g2_stdcell_[dict get $corner_names $corner].lib
  foreach lib [lsort [glob $kit_dir/lib/*_[dict get $macro_corner_names $corner].lib]] {
    read_liberty $lib
  }
  foreach block $hard_blocks {
    read_liberty build/$block/$block_view_dir${block}_$corner.lib
  }
}

# Read a stage database with the slow corner and the block's constraints
proc load_stage {stage} {
  global build sdc_file
  read_lefs
  read_libraries slow
  read_db $build/$stage.odb
  read_constraints $sdc_file
  set_parasitics_model
}

# Read the SDC and stop on any name that matches nothing
proc read_constraints {file} {
  global sdc_transcript
  tee -variable sdc_transcript -quiet [list read_sdc $file]
  set transcript $sdc_transcript
  set misses [regexp -all -inline -line {.*(not found|no valid objects).*} $transcript]
  foreach {line code} $misses {
    puts "\[check\] FAIL sdc: $line"
  }
  if {[llength $misses] > 0} {
    error "constraints in $file name objects that do not exist"
  }
  puts "\[flow\] read $file"
}

# Wire parasitics and on-chip variation for the slow corner
proc set_parasitics_model {} {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
}

proc save_stage {stage} {
  global build
  write_db $build/$stage.odb
  puts "\[flow\] wrote $build/$stage.odb"
}

# Find one instance by its master and a name pattern
proc find_instance {master_pattern name_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]] && [string match $name_pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one instance of $master_pattern named $name_pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

# Routing tracks on the cells' grid, which the technology's own pitches miss
proc make_kit_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# Use the block's SDC once it exists, else a bare clock of the flow's own
proc constraints_file {design clock_period} {
  global build
  set file constraints/$design.sdc
  if {[file exists $file]} {
    return $file
  }
  set file $build/clock.sdc
  set channel [open $file w]
  puts $channel "create_clock -name clk_core -period $clock_period \[get_ports clk_core\]"
  close $channel
  puts "\[flow\] constraints/$design.sdc is missing, using the bare clock in $file"
  return $file
}

# Write setup slack, the worst paths and utilization at the slow corner
proc report_stage_timing {stage} {
  global build
  estimate_parasitics -placement
  set file $build/${stage}_timing.rpt
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $file
  report_wns -digits 3 >> $file
  report_tns -digits 3 >> $file
  report_design_area >> $file
  report_worst_slack -max -digits 3 >> $file
  set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  puts "\[flow\] $stage at slow corner: worst slack [format %.3f $worst] ns, TNS [format %.3f $tns] ns, report in $file"
}

# Remove the chains of rebuffer cells that repair_timing strings along side
# paths. Names are passed explicitly, because remove_buffers without an
# argument strips every buffer in the block.
proc remove_rebuffer_chains {} {
  set chained {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set driver [driver_instance [[$inst findITerm A] getNet]]
    if {$driver != "" && [string match rebuffer* [$driver getName]]} {
      dict set chained [$inst getName] 1
      dict set chained [$driver getName] 1
    }
  }
  puts "\[flow\] removing [dict size $chained] chained rebuffer cells"
  if {[dict size $chained] > 0} {
    remove_buffers {*}[dict keys $chained]
  }
}

# Read the slow and fast views into two timing corners of one session
proc read_corner_libraries {corners} {
  global pdk_ref kit_dir corner_names macro_corner_names
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $pdk_ref/lib/sg13g2_stdcell_[dict get $corner_names $corner].lib
    foreach lib [lsort [glob $kit_dir/lib/*_[dict get $macro_corner_names $corner].lib]] {
      read_liberty -corner $corner $lib
    }
  }
}

# Read a stage database after the tree, timed at the slow and fast corners
proc load_stage_corners {stage} {
  global build sdc_file
  read_lefs
  read_corner_libraries {slow fast}
  read_db $build/$stage.odb
  set ::clock_tree_built 1
  read_constraints $sdc_file
  set_parasitics_model
}

# Write setup and hold slack at each corner, with the worst paths of each
proc report_corner_timing {stage} {
  global build
  set file $build/${stage}_timing.rpt
  set channel [open $file w]
  close $channel
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach {check min_max} {setup max hold min} {
      set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $min_max]]
      set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $min_max]]
      set line "$stage $corner $check: worst slack [format %.3f $worst] ns, TNS [format %.3f $tns] ns"
      puts "\[flow\] $line"
      set channel [open $file a]
      puts $channel $line
      close $channel
      report_checks -scenes $corner -path_delay $min_max -group_path_count 3 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 >> $file
    }
  }
  report_design_area >> $file
  puts "\[flow\] report in $file"
}

# Mean clock arrival at the registers, memories and clock gates left out
proc register_clock_mean {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set master [[[sta::sta_to_db_inst [$pin instance]] getMaster] getType]
    if {$master eq "BLOCK"} {
      continue
    }
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}

# Extract the routed wires with the platform's rules and annotate each
# corner with its own SPEF. The rules are nominal, and sign-off extracts
# maximum and minimum RC about 11% either side, so each corner is scaled.
proc extract_corner_parasitics {prefix} {
  define_process_corner -ext_model_index 0 nominal
  foreach {corner factor} {slow 1.11 typ 1.0 fast 0.89} {
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
    adjust_rc -res_factor $factor -cc_factor $factor -gndc_factor $factor
    write_spef ${prefix}_$corner.spef
    puts "\[flow\] wrote ${prefix}_$corner.spef"
  }
  foreach corner {slow fast} {
    read_spef -corner $corner ${prefix}_$corner.spef
  }
}
