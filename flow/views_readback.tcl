# Read-back of a level's hand-off views
source flow/lib/kit.tcl
set level $::env(LEVEL)
set corner $::env(CORNER)
set lef $::env(LEF)
set lib $::env(LIB)
set sdc $::env(SDC)
set netlist $::env(NETLIST)
set clock_file $::env(CLOCKS)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

proc fail {message} {
  global level corner
  puts "\[check\] FAIL $level $corner read-back: $message"
  exit 1
}

proc pass {message} {
  global level corner
  puts "\[check\] pass $level $corner read-back: $message"
}

# Read the abstract
if {[catch {read_lef $pdk_ref/lef/sg13g2_tech.lef} message]} {
  fail "technology LEF: $message"
}
if {[catch {read_lef $lef} message]} {
  fail "read_lef $lef: $message"
}
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL" || $master eq ""} {
  fail "$lef holds no macro $level"
}
if {[$master getType] ne "BLOCK"} {
  fail "$level in $lef is of class [$master getType], not BLOCK"
}

# List the abstract's signal pins and their directions
set lef_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
}
pass "[dict size $lef_pins] signal pins in $lef"

# Check the antenna areas on every signal pin
set channel [open $lef]
set bare [dict keys $lef_pins]
set pin ""
while {[gets $channel line] >= 0} {
  if {[regexp {^  PIN (\S+)} $line -> name]} {
    set pin $name
  } elseif {[regexp {^\s*ANTENNA(GATE|DIFF)AREA } $line] && $pin ne ""} {
    set bare [lsearch -all -inline -not -exact $bare $pin]
    set pin ""
  }
}
close $channel
if {[llength $bare] > 0} {
  fail "[llength $bare] signal pins without an antenna area, first [lindex $bare 0]"
}
pass "every signal pin has an antenna area"

# Compare the pins with the ports of the hand-off netlist
set channel [open $netlist]
set text [read $channel]
close $channel
set netlist_pins {}
foreach {line direction range msb lsb name} [regexp -all -inline -line -- \
    {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\S+);} $text] {
  if {$range eq ""} {
    dict set netlist_pins $name $direction
    continue
  }
  for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
    dict set netlist_pins "$name\[$bit\]" $direction
  }
}
foreach name [dict keys $netlist_pins] {
  if {![dict exists $lef_pins $name]} {
    fail "port $name of $netlist is not a pin of $lef"
  }
  if {[dict get $lef_pins $name] ne [dict get $netlist_pins $name]} {
    fail "pin $name is [dict get $lef_pins $name] in $lef and [dict get $netlist_pins $name] in $netlist"
  }
}
foreach name [dict keys $lef_pins] {
  if {![dict exists $netlist_pins $name]} {
    fail "pin $name of $lef is no port of $netlist"
  }
}
pass "the abstract's pins equal the ports of $netlist"

# Read the model, with the cells that the SDC names as drivers
read_lef $pdk_ref/lef/sg13g2_stdcell.lef
read_liberty $pdk_ref/lib/sg13g2_stdcell_[dict get $corner_names $corner].lib
if {[catch {read_liberty $lib} message]} {
  fail "read_liberty $lib: $message"
}
if {[llength [get_lib_cells -quiet ${level}_$corner/$level]] != 1} {
  fail "$lib holds no cell ${level}_$corner/$level"
}

# Write a wrapper with one instance of the level, ports named as its pins
set buses {}
foreach name [lsort -dictionary [dict keys $lef_pins]] {
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
    dict lappend buses $base $bit
  } else {
    dict set buses $name {}
  }
}
set wrapper $out_dir/${level}_wrapper.v
set channel [open $wrapper w]
puts $channel "module ${level}_wrapper ([join [dict keys $buses] {, }]);"
dict for {base bits} $buses {
  if {$bits eq ""} {
    puts $channel "  [dict get $lef_pins $base] $base;"
  } else {
    set direction [dict get $lef_pins "$base\[[lindex $bits 0]\]"]
    puts $channel "  $direction \[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] $base;"
  }
}
set connections {}
foreach base [dict keys $buses] {
  lappend connections ".$base\($base\)"
}
puts $channel "  $level u_$level ([join $connections {, }]);"
puts $channel "endmodule"
close $channel
puts "\[flow\] wrote $wrapper"

# Link the wrapper on the abstract and the model
if {[catch {read_verilog $wrapper} message]} {
  fail "read_verilog $wrapper: $message"
}
if {[catch {link_design ${level}_wrapper} message]} {
  fail "link_design: $message"
}
set instance [get_cells u_$level]
if {[llength [get_lib_cells -quiet -of_objects $instance]] != 1} {
  fail "u_$level is not linked to a Liberty cell"
}
set unmodelled {}
set linked 0
foreach pin [get_pins u_$level/*] {
  if {![dict exists $lef_pins [get_property $pin lib_pin_name]]} {
    continue
  }
  incr linked
  if {[$pin liberty_port] eq "NULL"} {
    lappend unmodelled [get_full_name $pin]
  }
}
if {[llength $unmodelled] > 0} {
  fail "[llength $unmodelled] pins without a Liberty pin, first [lindex $unmodelled 0]"
}
if {$linked != [dict size $lef_pins]} {
  fail "u_$level has $linked pins after linking, the abstract [dict size $lef_pins]"
}
pass "u_$level linked with $linked pins on ${level}_$corner"

# Take each clock's insertion from the model's clock tree arcs
set channel [open $lib]
set text [read $channel]
close $channel
set clocks [dict create clk_core 8.3167 clk_link 6.2375]
set insertion {}
dict for {clock period} $clocks {
  if {![dict exists $lef_pins $clock]} {
    dict unset clocks $clock
    continue
  }
  set begin [string first "pin(\"$clock\")" $text]
  set group [string range $text $begin [string first "\n    \}" $text $begin]]
  foreach side {min max} {
    set pattern [string map [list SIDE $side] {timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.eE]+)"\)}]
    if {$begin < 0 || ![regexp $pattern $group -> value]} {
      fail "$lib has no ${side}_clock_tree_path on $clock"
    }
    dict set insertion $clock $side $value
  }
}

# Read the mean register arrival that the port budgets count from
if {[catch {open $clock_file} channel]} {
  fail "no clock arrival file $clock_file"
}
set means [dict create {*}[read $channel]]
close $channel

# Create the clocks at the pins, and the chip's registers on a virtual
# clock at the mean arrival, as a tree balanced to the block clocks them
dict for {clock period} $clocks {
  if {![dict exists $means $clock]} {
    fail "$clock_file has no arrival for $clock"
  }
  set mean [dict get $means $clock]
  create_clock -name $clock -period $period [get_ports $clock]
  set_propagated_clock [get_clocks $clock]
  create_clock -name chip_$clock -period $period
  set_clock_latency $mean [get_clocks chip_$clock]
  foreach name [list $clock chip_$clock] {
    set_clock_uncertainty -setup [expr {0.03 * $period}] [get_clocks $name]
    set_clock_uncertainty -hold 0.05 [get_clocks $name]
  }
  puts "\[flow\] $level $corner $clock insertion [dict get $insertion $clock min] to [dict get $insertion $clock max] ns,\
    chip registers at the mean $mean ns"
}
if {[dict size $clocks] > 1} {
  set_clock_groups -asynchronous -group {clk_core chip_clk_core} -group {clk_link chip_clk_link}
}

# Apply the port budgets, loads and drivers of the hand-off SDC, counted
# from the chip's registers instead of the block's reference register
set channel [open $sdc]
set applied 0
foreach line [split [read $channel] "\n"] {
  if {![regexp {^(set_input_delay|set_output_delay|set_load|set_driving_cell|set_case_analysis) .*\[get_ports } $line]} {
    continue
  }
  regsub {\s-reference_pin \[get_pins \{[^\}]*\}\]} $line {} line
  regsub -all {\[get_clocks \{(clk_\w+)\}\]} $line {[get_clocks {chip_\1}]} line
  if {[catch {eval $line} message]} {
    fail "$sdc: $message in '$line'"
  }
  incr applied
}
close $channel
if {$applied == 0} {
  fail "$sdc sets no port budget"
}
pass "$applied port constraints from $sdc"

# Report the timing through the model
set report $out_dir/$corner.rpt.partial
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $report
report_clock_latency -include_internal_latency -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
check_setup -verbose >> $report 2>&1
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack_cmd $side]
  if {$worst > 1e29} {
    fail "no constrained $check path through the model"
  }
  set ends [sta::endpoint_violation_count $side]
  puts "\[flow\] $level $corner $check worst slack [format %.3f [sta::time_sta_ui $worst]] ns, $ends endpoints violated"
}
file rename -force $report $out_dir/$corner.rpt
pass "report in $out_dir/$corner.rpt"
