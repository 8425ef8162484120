# Registers that drive the partition's memories, and whether the fall of
# rst_core_n reaches their resets between clock edges.
#
# For every memory macro, the registers in the fan-in of A_MEN, A_WEN, A_REN,
# A_ADDR, A_BM and A_DIN are collected, through the enable of any clock gate
# that clocks one of them. With test_mode at 0 and the partition's sampled
# reset (the register reset_held) at 1, which it is in every cycle but those
# after the pin's fall has been sampled, no timing path may run from the pin
# rst_core_n to the reset or set pin of such a register. Without a sampled
# reset, nothing stops the pin's fall, and every path found is a failure.
#
# DB=database.odb, or NETLIST=netlist.v: the partition to read.

source flow/dht_part/setup.tcl
read_lefs
read_libraries slow
if {[info exists ::env(NETLIST)]} {
  read_verilog $::env(NETLIST)
  link_design dht_part
  set source $::env(NETLIST)
} else {
  read_db $::env(DB)
  set source $::env(DB)
}
create_clock -name clk_core -period 8.3167 [get_ports clk_core]
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "\[check\] FAIL $message"
}

# Hold the sampled reset high, where the design has one
set held {}
foreach cell [get_cells -quiet reset_held*] {
  if {[regexp {^sg13g2_s?df} [get_property $cell ref_name]]} {
    lappend held $cell
  }
}
if {[llength $held] == 1} {
  set_case_analysis 1 [get_pins -of_objects $held -filter "direction == output"]
  puts "\[check\] sampled reset [get_full_name $held] held at 1"
} else {
  puts "\[check\] no sampled reset register found, the pin's fall is not held back"
}

# Collect the registers in the fan-in of the memories' inputs, and the
# registers behind the enable of each clock gate that clocks one of them
proc register_of {pin} {
  set cell [get_cells -of_objects $pin]
  if {[regexp {^sg13g2_s?df} [get_property $cell ref_name]]} {
    return $cell
  }
  return {}
}

proc clock_gates_of {cell} {
  set pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]
  for {set level 0} {$level < 64 && [llength $pin] == 1} {incr level} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      return {}
    }
    set from [get_cells -of_objects $driver]
    set ref [get_property $from ref_name]
    if {[string match "sg13g2_*lgcp*" $ref]} {
      return [list $from]
    }
    if {![regexp {^sg13g2_(buf|inv|clkbuf|clkinv)} $ref]} {
      return {}
    }
    set pin [get_pins -of_objects $from -filter "direction == input"]
  }
  return {}
}

set memories {}
foreach cell [get_cells *] {
  if {[string match "RM_IHPSG13_*" [get_property $cell ref_name]]} {
    lappend memories $cell
  }
}
if {[llength $memories] != 4} {
  fail "expected 4 memories in $source, found [llength $memories]"
}

set inputs {}
foreach memory $memories {
  foreach pattern {A_MEN A_WEN A_REN A_ADDR* A_BM* A_DIN*} {
    foreach pin [get_pins -quiet -of_objects $memory -filter "lib_pin_name =~ $pattern"] {
      lappend inputs $pin
    }
  }
}
if {[llength $inputs] == 0} {
  fail "no memory input pins found"
}

set registers [dict create]
set gates_seen [dict create]
set work [list $inputs]
while {[llength $work] > 0} {
  set targets [lindex $work 0]
  set work [lrange $work 1 end]
  foreach start [get_fanin -to $targets -flat -startpoints_only] {
    if {[catch {register_of $start} cell]} {
      fail "cannot read the start point [get_full_name $start]: $cell"
      continue
    }
    if {$cell eq "" || [dict exists $registers [get_full_name $cell]]} {
      continue
    }
    dict set registers [get_full_name $cell] $cell
    foreach gate [clock_gates_of $cell] {
      set name [get_full_name $gate]
      if {![dict exists $gates_seen $name]} {
        dict set gates_seen $name 1
        set enable [get_pins -of_objects $gate -filter "lib_pin_name == GATE"]
        lappend work [list $enable]
      }
    }
  }
}
puts "\[check\] [llength $memories] memories, [llength $inputs] input pins, [dict size $registers] registers in their fan-in, through [dict size $gates_seen] clock gates"

# Look for a path from the reset pin to each register's reset or set pin
set with_reset 0
set reached 0
dict for {name cell} $registers {
  set pins [get_pins -quiet -of_objects $cell -filter "lib_pin_name == RESET_B || lib_pin_name == SET_B"]
  if {[llength $pins] == 0} {
    continue
  }
  incr with_reset
  foreach pin $pins {
    set paths [find_timing_paths -from [get_ports rst_core_n] -to $pin -unconstrained -group_path_count 1]
    if {[llength $paths] > 0} {
      incr reached
      if {$reached <= 10} {
        fail "the fall of rst_core_n reaches [get_full_name $pin] between clock edges"
      }
    }
  }
}
if {$reached > 10} {
  fail "and [expr {$reached - 10}] more registers"
}
puts "\[check\] [dict size $registers] registers drive the memories, $with_reset with a reset or set pin, $reached reached by the fall of rst_core_n"
if {$failures == 0 && $with_reset > 0} {
  puts "\[check\] pass no register that drives a memory input is cleared by rst_core_n between clock edges"
} elseif {$with_reset == 0} {
  fail "no register with a reset pin found among the memories' drivers, nothing was checked"
}
exit [expr {$failures > 0}]
