# Global placement gate
set block_name $::env(BLOCK)
source flow/$block_name/setup.tcl
set failures 0

# Read the placed block; the constraints stop on a name that matches nothing
if {[catch {load_stage global_place} message]} {
  puts "\[check\] FAIL $message"
  exit 1
}
puts "\[check\] pass constraints match the design"

# Stop on unclocked registers, loops and stray generated clocks
tee -variable setup_transcript -quiet {check_setup -verbose -no_clock -loops -generated_clocks}
if {[string trim $setup_transcript] != ""} {
  puts $setup_transcript
  puts "\[check\] FAIL check_setup reports problems"
  incr failures
} else {
  puts "\[check\] pass check_setup clean"
}

# Stop on unconstrained endpoints. check_setup also lists the endpoints of an
# asynchronous input that only a set_max_delay bounds, so accept an endpoint
# whose slack is finite.
tee -variable endpoint_transcript -quiet {check_setup -verbose -unconstrained_endpoints}
set unconstrained 0
foreach line [split $endpoint_transcript "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set pattern [string map {[ \\[ ] \\]} $name]
  set object [expr {[llength [get_pins -quiet $pattern]] ? [get_pins $pattern] : [get_ports -quiet $pattern]}]
  if {[llength $object] == 0 || [get_property $object slack_max] > 1e20} {
    puts "\[check\] FAIL unconstrained endpoint $name"
    incr unconstrained
  }
}
if {$unconstrained > 0} {
  incr failures
} else {
  puts "\[check\] pass every endpoint constrained"
}

# Check macros: inside the die, on the manufacturing grid, fixed, apart
set block [ord::get_db_block]
set die [$block getDieArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    puts "\[check\] FAIL macro [$inst getName] leaves the die"
    incr failures
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    puts "\[check\] FAIL macro [$inst getName] is off the manufacturing grid"
    incr failures
  }
  if {![$inst isFixed]} {
    puts "\[check\] FAIL macro [$inst getName] is not fixed"
    incr failures
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other != $inst && [$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin] && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      puts "\[check\] FAIL macro [$inst getName] overlaps [$other getName]"
      incr failures
    }
  }
}
puts "\[check\] [llength $macros] macros checked"

# Check every supply pin reaches the grid. Cells sit on their rails only once
# legalized, so the grid is judged with its fixed macros here.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    puts "\[check\] FAIL power grid $net: $message"
    incr failures
  } else {
    puts "\[check\] pass power grid $net"
  }
}
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  puts "\[check\] FAIL $unconnected supply pins on no net"
  incr failures
}

if {$failures > 0} {
  puts "\[check\] $block_name global placement gate FAILED with $failures errors"
  exit 1
}
puts "\[check\] $block_name global placement gate passed"
