# Liberty edits shared by the views of both levels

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

# Find the smallest and largest total capacitance on the net of an input
# port, wire and load pins, from the parasitics that the session holds
proc net_caps {name} {
  # report_net finds a port's net by its name, bus index included
  sta::redirect_string_begin
  report_net -digits 7 $name
  set report [sta::redirect_string_end]
  if {![regexp -line "^ *[regsub -all {[][\\.]} $name {\\&}] input port" $report]
      || ![regexp {Pin capacitance: ([0-9.]+(?:e[-+]?[0-9]+)?)(?:-([0-9.]+(?:e[-+]?[0-9]+)?))?\n} $report -> pin_min pin_max]
      || ![regexp {Wire capacitance: ([0-9.]+(?:e[-+]?[0-9]+)?)(?:-([0-9.]+(?:e[-+]?[0-9]+)?))?\n} $report -> wire_min wire_max]} {
    error "no capacitance for the net of port $name in report_net:\n$report"
  }
  if {$pin_max eq ""} {
    set pin_max $pin_min
  }
  if {$wire_max eq ""} {
    set wire_max $wire_min
  }
  return [list [expr {$pin_min + $wire_min}] [expr {$pin_max + $wire_max}]]
}

# Give every input port in the list a capacitance range in the Liberty
# text, and return the text. write_timing_model lumps the wire behind a pin
# and the largest capacitance of each load into one value, which a level
# above then uses in hold analysis too. The diode beside an input
# (sg13g2_antennanp) ranges from 0.22 to 1.89 fF, so a weak driver into
# the pin was read up to 21 ps late in hold against flat timing (run
# model-3). The range runs from the net's smallest total to the model's
# own value, which must equal the net's largest.
proc add_capacitance_ranges {text ports source} {
  set ranged 0
  set widest 0.0
  set largest_gap 0.0
  foreach port $ports {
    set pin [sta::get_port_pin $port]
    set name [get_full_name $pin]
    lassign [pin_span $text $name] start end
    if {$start eq ""} {
      error "pin $name is missing from $source"
    }
    set group [string range $text $start $end]
    if {![regexp -indices {capacitance : ([-0-9.e]+);\n} $group found value_at]} {
      error "$name has no capacitance in $source"
    }
    set lumped [string range $group {*}$value_at]
    lassign [net_caps $name] low high
    # The model's value is the largest capacitance; a gap shows a different count
    set largest_gap [expr {max($largest_gap, abs($high - $lumped))}]
    if {abs($high - $lumped) > 0.0002} {
      error "$name: the model's capacitance [format %.5f $lumped] pF differs from the net's largest [format %.5f $high] pF"
    }
    set low [expr {min($low, $lumped)}]
    set widest [expr {max($widest, $lumped - $low)}]
    set ranges [format "      rise_capacitance_range (%.6f, %.6f);\n      fall_capacitance_range (%.6f, %.6f);\n" \
      $low $lumped $low $lumped]
    set insert_at [expr {[lindex $found 1] + 1}]
    set group [string range $group 0 [expr {$insert_at - 1}]]$ranges[string range $group $insert_at end]
    set text [string replace $text $start $end $group]
    incr ranged
  }
  puts "\[flow\] gave $ranged inputs a capacitance range, up to [format %.2f [expr {1000 * $widest}]] fF wide;\
    the largest equals the model's within [format %.2f [expr {1000 * $largest_gap}]] fF"
  return $text
}
