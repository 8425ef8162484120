# Supply feed points
set top_db $::env(TOP_DB)
set part_db $::env(PART_DB)
set config_in $::env(CONFIG_IN)
set config_out $::env(CONFIG_OUT)
set failures 0

proc fail {message} {
  puts "\[feed\] FAIL $message"
  incr ::failures
}

# Assumed chip grid: horizontal TopMetal2 straps 10 um wide, each net on a
# 150 um pitch with VSS half a pitch above VDD, the first VDD strap centred
# 37.5 um above the top's south edge
set chip_strap_width 10.0
set chip_strap_pitch 150.0
set chip_strap_offset(VDD) 37.5
set chip_strap_offset(VSS) [expr {37.5 + 150.0 / 2}]

# Read both levels
foreach path [list $top_db $part_db] {
  if {![file exists $path]} {
    puts "\[feed\] FAIL $path is missing"
    exit 1
  }
}
set part_database [odb::dbDatabase_create]
odb::read_db $part_database $part_db
set part_block [[$part_database getChip] getBlock]
read_db $top_db
set top_block [ord::get_db_block]
set dbu [$top_block getDbUnitsPerMicron]
puts "\[feed\] top [$top_block getName] from $top_db, partition [$part_block getName] from $part_db"

proc box_holds {box x y} {
  expr {[$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]}
}

# Collect the wires of a net on one layer
proc net_wires {block net_name layer} {
  set boxes {}
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
        lappend boxes $box
      }
    }
  }
  return $boxes
}

# Find each partition copy and its Metal5 pins, which are its straps
set copies {}
foreach inst [$top_block getInsts] {
  if {[[$inst getMaster] getName] eq "dht_part"} {
    if {[$inst getOrient] ne "R0"} {
      fail "[$inst getName] is placed [$inst getOrient], and only R0 is handled"
    }
    lappend copies $inst
  }
}
set copies [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $copies]
puts "\[feed\] [llength $copies] partition copies: [lmap inst $copies {$inst getName}]"
if {[llength $copies] != 4} {
  fail "expected four partition copies"
}
set part_master [[lindex $copies 0] getMaster]

# Partition feeds: the top's Metal5 to TopMetal1 vias on the copy's own
# pins, counted per copy in the partition's coordinates
foreach net_name {VDD VSS} {
  set pins {}
  foreach pin [[$part_master findMTerm $net_name] getMPins] {
    foreach box [$pin getGeometry] {
      if {[[$box getTechLayer] getName] eq "Metal5"} {
        lappend pins $box
      }
    }
  }
  set strap_wires [net_wires $part_block $net_name Metal5]
  puts "\[feed\] partition $net_name has [llength $pins] Metal5 pins and [llength $strap_wires] Metal5 wires"
  set vias {}
  foreach wire [[$top_block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL" || $via eq ""} {
        set via [$box getTechVia]
      }
      if {[[$via getBottomLayer] getName] eq "Metal5" && [[$via getTopLayer] getName] eq "TopMetal1"} {
        lappend vias [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }

  set fewest {}
  foreach inst $copies {
    lassign [$inst getLocation] origin_x origin_y
    set points {}
    foreach centre $vias {
      set x [expr {[lindex $centre 0] - $origin_x}]
      set y [expr {[lindex $centre 1] - $origin_y}]
      foreach box $pins {
        if {[box_holds $box $x $y]} {
          lappend points [list $x $y]
          break
        }
      }
    }
    set points [lsort -integer -index 0 [lsort -integer -index 1 $points]]
    puts "\[feed\] [$inst getName] $net_name fed at [llength $points] TopMetal1 crossings"
    if {$fewest eq "" || [llength $points] < [llength [lindex $fewest 1]]} {
      set fewest [list [$inst getName] $points]
    }
    lappend copy_points($net_name) $points
  }
  lassign $fewest copy_name points
  if {[llength [lsort -unique $copy_points($net_name)]] == 1} {
    puts "\[feed\] every copy sees the same $net_name crossings"
  }
  if {[llength $points] == 0} {
    fail "no TopMetal1 crossing feeds the partition's $net_name"
  }

  # Check that every point lies on the partition's own strap of that net
  set strays 0
  foreach point $points {
    set found 0
    foreach box $strap_wires {
      if {[box_holds $box {*}$point]} {
        set found 1
        break
      }
    }
    if {!$found} {
      incr strays
    }
  }
  if {$strays > 0} {
    fail "$strays partition $net_name points lie off its Metal5 wires"
  }
  set feeds(dht_part,$net_name) [lmap point $points {list Metal5 {*}$point}]
  set feed_note(dht_part) "Fed at the TopMetal1 crossings of $copy_name, which has the fewest"
}

# Top feeds: crossings of the assumed TopMetal2 straps with the top's own
# TopMetal1 straps
set die [$top_block getDieArea]
set half_width [expr {round($chip_strap_width * $dbu / 2)}]
foreach net_name {VDD VSS} {
  set rows {}
  for {set y [expr {round($chip_strap_offset($net_name) * $dbu)}]} {$y + $half_width <= [$die yMax]} {incr y [expr {round($chip_strap_pitch * $dbu)}]} {
    if {$y - $half_width >= [$die yMin]} {
      lappend rows $y
    }
  }
  set straps [net_wires $top_block $net_name TopMetal1]
  set points {}
  foreach box $straps {
    if {[$box getDX] >= [$box getDY]} {
      continue
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    foreach y $rows {
      if {[box_holds $box $x $y]} {
        lappend points [list $x $y]
      }
    }
  }
  set points [lsort -unique $points]
  set points [lsort -integer -index 0 [lsort -integer -index 1 $points]]
  puts "\[feed\] top $net_name: [llength $rows] TopMetal2 straps at y = [lmap y $rows {format %.1f [expr {$y / double($dbu)}]}] um cross [llength $straps] TopMetal1 wires at [llength $points] points"
  if {[llength $points] == 0} {
    fail "no TopMetal2 crossing feeds the top's $net_name"
  }
  set feeds(dht_top,$net_name) [lmap point $points {list TopMetal1 {*}$point}]
}
set feed_note(dht_top) "Fed where the assumed chip TopMetal2 straps ($chip_strap_width um wide, every\n# $chip_strap_pitch um per net, VDD from y = $chip_strap_offset(VDD) um and VSS from y = $chip_strap_offset(VSS) um)\n# cross the top's TopMetal1 straps"

# Write the points into each configuration between its markers
set begin_marker "# Feed points, written by flow/feed_points.tcl (make feed-points)"
set end_marker "# End of feed points"
file mkdir $config_out
foreach level {dht_part dht_top} {
  set path [file join $config_in $level.toml]
  if {![file exists $path]} {
    fail "$path is missing"
    continue
  }
  set stream [open $path]
  set text [read $stream]
  close $stream

  set block "$begin_marker\n# $feed_note($level)\n"
  foreach net_name {VDD VSS} {
    append block "sources.$net_name = \[\n"
    set points $feeds($level,$net_name)
    for {set k 0} {$k < [llength $points]} {incr k 4} {
      set line [lmap point [lrange $points $k [expr {$k + 3}]] {
        format {["%s", %.3f, %.3f]} [lindex $point 0] [expr {[lindex $point 1] / double($dbu)}] [expr {[lindex $point 2] / double($dbu)}]
      }]
      append block "  [join $line {, }],\n"
    }
    append block "\]\n"
  }
  append block $end_marker

  set begin [string first $begin_marker $text]
  set end [string first $end_marker $text]
  if {$begin < 0 || $end < $begin} {
    fail "$path has no feed-point markers under \[power\]"
    continue
  }
  set text [string replace $text $begin [expr {$end + [string length $end_marker] - 1}] $block]
  set stream [open [file join $config_out $level.toml] w]
  puts -nonewline $stream $text
  close $stream
  puts "\[feed\] wrote [file join $config_out $level.toml] with [llength $feeds($level,VDD)] VDD and [llength $feeds($level,VSS)] VSS points"
}

if {$failures > 0} {
  puts "\[feed\] feed points FAILED"
  exit 1
}
puts "\[feed\] feed points written"
