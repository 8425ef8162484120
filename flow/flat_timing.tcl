# Flat timing across the levels
source flow/lib/kit.tcl
set hard_blocks {}

set mode $::env(MODE)
set corner $::env(CORNER)
set top_netlist $::env(TOP_NETLIST)
set top_spef $::env(TOP_SPEF)
set part_netlist $::env(PART_NETLIST)
set part_spef $::env(PART_SPEF)
set out_dir $::env(OUT_DIR)
set partitions {u_part0 u_part1 u_part2 u_part3}
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "\[flat\] FAIL $message"
}

proc pass {message} {
  puts "\[flat\] pass $message"
}

# Capture what a command prints
proc captured {command} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $command} result]
  set text [sta::redirect_string_end]
  if {$status} {
    error $result
  }
  return $text
}

# Stop at once on a missing input. Exit code 2 tells make not to try the
# other modes and corners, which would miss the same files.
set missing {}
foreach file [list $top_netlist $part_netlist $part_spef] {
  if {![file exists $file]} {
    lappend missing $file
  }
}
if {$top_spef ne "" && ![file exists $top_spef]} {
  lappend missing $top_spef
}
if {[llength $missing] > 0} {
  puts "\[flat\] FAIL missing inputs: [join $missing {, }]"
  if {[lsearch -glob $missing build/dht_top/*] >= 0} {
    puts "\[flat\] FAIL the top's final files are missing, run the top to its final stage first"
  }
  exit 2
}

# Read the views of one corner
puts "\[flat\] $mode at $corner: $top_netlist with $part_netlist"
read_libraries $corner
read_verilog $part_netlist
read_verilog $top_netlist
link_design dht_top

# Check that exactly the four copies are there
set copies {}
foreach inst [get_cells *] {
  if {[get_property $inst ref_name] eq "dht_part"} {
    lappend copies [get_full_name $inst]
  }
}
set copies [lsort $copies]
if {$copies ne $partitions} {
  fail "partition copies are {$copies}, expected {$partitions}"
  puts "\[flat\] $mode $corner check FAILED with $failures errors"
  exit 1
}
pass "four copies of dht_part: [join $copies {, }]"

# Annotate each level with its own SPEF. Coupling capacitors are kept as
# such, because folded to ground those at a partition pin's node are lost
# where a copy's wires meet the top's (run model-2).
if {$top_spef ne ""} {
  read_spef -keep_capacitive_coupling $top_spef
  puts "\[flat\] read $top_spef"
} else {
  fail "no top SPEF given, so the top's nets carry pin loads only"
}
foreach copy $partitions {
  read_spef -keep_capacitive_coupling -path $copy $part_spef
  puts "\[flat\] read $part_spef into $copy"
}

# Read the mode's constraints with propagated clocks
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
# The port budgets count from the top's own registers, as in the sign-off
# command's run at the top (flow/flat_reference.tcl says why). A copy of the
# constraints sources the narrowing right after the helper.
set sdc_file [expr {[info exists ::env(FLAT_SDC)] && $::env(FLAT_SDC) ne "" ? $::env(FLAT_SDC) : "constraints/dht_top.sdc"}]
set channel [open $sdc_file]
set sdc_source [read $channel]
close $channel
set hooks [regsub -all -line {^source /opt/signoff/sdc\.tcl$} $sdc_source \
  "&\nsource flow/flat_reference.tcl" sdc_source]
if {$hooks != 1} {
  fail "$sdc_file sources the SDC helper $hooks times, expected once"
  puts "\[flat\] $mode $corner check FAILED with $failures errors"
  exit 1
}
set sdc_copy $out_dir/${mode}_${corner}_dht_top.sdc
set channel [open $sdc_copy w]
puts -nonewline $channel $sdc_source
close $channel
set sdc_text [captured {read_sdc $sdc_copy}]
set sdc_misses [regexp -all -inline -line {.*(not found|no valid objects).*} $sdc_text]
foreach {line code} $sdc_misses {
  fail "sdc: $line"
}
puts "\[flat\] read $sdc_file in mode $mode"

# Name each clock's reference register, which must be one of the top's own
if {![info exists ::flat_reference_left] || $::flat_reference_left == 0} {
  fail "the port budgets' reference took no partition register out of the mean"
}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  set reference [lindex [split $key ,] 1]
  if {[regexp {^u_part[0-3]/} $reference]} {
    fail "port budgets of [lindex [split $key ,] 0] count from a partition register, $reference"
  } else {
    pass "port budgets of [lindex [split $key ,] 0] count from $reference,\
      [format %.0f $::flat_reference_left] partition register pins left out of the mean"
  }
}
if {[array size ::clock_arrival::chosen] == 0} {
  fail "no clock's port budgets have a reference register"
}

# Count unannotated drivers per level. A driver whose output reaches no
# other pin (the tree's dummy loads, unread SRAM data bits) has no wire to
# annotate and is left out. Every other driver must be annotated, because
# one copy or level left unread shows up here and nowhere else.
set annotation [captured {report_parasitic_annotation -report_unannotated}]
set unannotated "no count of"
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail "report_parasitic_annotation gave no count of unannotated drivers"
}
set counts [dict create top 0]
foreach copy $partitions {
  dict set counts $copy 0
}
set floating 0
set channel [open $out_dir/${mode}_${corner}_unannotated.txt w]
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [$pin net]
    if {$net eq "NULL" || [llength [get_pins -quiet -of_objects $net]] < 2} {
      incr floating
      continue
    }
  }
  puts $channel $name
  dict incr counts [expr {[regexp {^(u_part[0-3])/} $name -> copy] ? $copy : "top"}]
}
close $channel
puts "\[flat\] $unannotated unannotated drivers, $floating of them drive nothing"
foreach level [dict keys $counts] {
  set count [dict get $counts $level]
  if {$count > 0} {
    fail "$count unannotated drivers in $level, listed in $out_dir/${mode}_${corner}_unannotated.txt"
  } else {
    pass "every connected driver in $level annotated"
  }
}

# Check each clock's period and its uncertainty of 3% of the period for
# setup and 50 ps for hold
set planned_periods [dict create func {clk_core 8.3167 clk_link 6.2375} shift {clk_core 40.0 clk_link 40.0}]
foreach {name period} [dict get $planned_periods $mode] {
  set clock [get_clocks $name]
  set read_period [get_property $clock period]
  if {abs($read_period - $period) > 1e-4} {
    fail "$name period $read_period ns, planned $period ns"
  }
  foreach {min_max planned} [list max [expr {0.03 * $period}] min 0.05] {
    set path_text [captured {report_checks -path_delay $min_max -to [get_clocks $name] -format full -digits 4}]
    if {![regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock uncertainty} $path_text -> uncertainty]} {
      fail "$name: no $min_max path with a clock uncertainty line"
      continue
    }
    if {abs(abs($uncertainty) - $planned) > 1e-4} {
      fail "$name $min_max uncertainty [expr {abs($uncertainty)}] ns, planned [format %.4f $planned] ns"
    } else {
      pass "$name period $read_period ns, $min_max uncertainty [format %.4f $planned] ns"
    }
  }
}

# Measure slack and count unconstrained endpoints
set results {}
foreach {check min_max} {setup max hold min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $min_max]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $min_max]]
  lappend results [format %.4f $worst] [format %.4f $tns]
  set line "$check WNS [format %.4f $worst] ns, TNS [format %.4f $tns] ns"
  if {$worst < 0} {
    fail $line
  } else {
    pass $line
  }
}
set unconstrained_text [captured {check_setup -verbose -unconstrained_endpoints}]
set unconstrained [expr {[regexp {There (?:is|are) (\d+) unconstrained endpoints?} $unconstrained_text -> count] ? $count : 0}]
puts "\[flat\] $unconstrained unconstrained endpoints"

# Write the worst paths
set report $out_dir/${mode}_$corner.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 4 > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 4 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
set channel [open $report a]
puts $channel $unconstrained_text
close $channel
foreach min_max {max min} {
  set group ""
  foreach line [split [captured {report_checks -path_delay $min_max -format end -digits 4}] "\n"] {
    if {[regexp {^\S+/(\S+) group (\S+)} $line -> check group]} {
      continue
    }
    if {$group ne "" && [regexp {\((VIOLATED|MET)\)$} $line]} {
      puts "\[flat\] worst $check in $group: [regsub -all {\s+} [string trim $line] { }]"
      set group ""
    }
  }
}
puts "\[flat\] paths in $report"

# Write the clk_core register arrivals of the top's own registers and of
# each partition copy at the slow corner, midway between early and late,
# for the target check's copy window. Timed flat, a copy's registers see
# the top's own tap driving its clock pin; the partition's own run adds the
# SDC's driving cell at that pin instead, which put the copies 0.17 ns late
# when counted on top of the pin's arrival (run release-2). Memory clock
# pins are left out.
if {$mode eq "func" && $corner eq "slow"} {
  set window_arrivals [dict create]
  foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
    if {[string match RM_IHPSG13_* [get_property [$pin instance] ref_name]]} {
      continue
    }
    set name [get_full_name $pin]
    set group [expr {[regexp {^(u_part[0-3])/} $name -> copy] ? $copy : "top"}]
    dict lappend window_arrivals $group [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
  }
  set channel [open $out_dir/clock_window.txt w]
  puts $channel "# clk_core register arrivals in flat timing, func mode, slow corner, midway between early and late, ns"
  puts $channel "# group registers earliest mean latest"
  foreach group [concat top $partitions] {
    if {![dict exists $window_arrivals $group]} {
      fail "no clk_core register found in $group"
      continue
    }
    set arrivals [dict get $window_arrivals $group]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts $channel [format "%s %d %.4f %.4f %.4f" $group [llength $arrivals] \
      [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals]]
    puts "\[flat\] clk_core $group: [llength $arrivals] registers from [format %.3f [tcl::mathfunc::min {*}$arrivals]]\
      to [format %.3f [tcl::mathfunc::max {*}$arrivals]] ns, mean [format %.3f $mean] ns"
  }
  close $channel
}

# Write this session's summary line
set channel [open $out_dir/${mode}_$corner.summary w]
puts $channel [format "%-6s %-5s %10s %10s %10s %10s %8d" $mode $corner {*}$results $unconstrained]
close $channel

if {$failures > 0} {
  puts "\[flat\] $mode $corner check FAILED with $failures errors"
  exit 1
}
puts "\[flat\] $mode $corner check passed"
