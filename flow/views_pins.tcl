# Pin, partition and strap table
read_db $::env(DB)
set block [ord::get_db_block]

proc microns {dbu} {
  return [expr {double($dbu) / [$::block getDbUnitsPerMicron]}]
}

set die [$block getDieArea]
set width [microns [$die xMax]]
set height [microns [$die yMax]]
puts "\[flow\] [$block getName] die [format %.2f $width] x [format %.2f $height] um"

# Group the pins by interface
set groups {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  regsub {\[\d+\]$} $name {} base
  if {[regexp {^(hit\d|cmd|ro|trg)_} $base -> prefix]} {
    set base ${prefix}_*
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}]
      set y [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2}]
      if {$y >= $height - 1} {
        set edge north
        set along $x
      } elseif {$y <= 1} {
        set edge south
        set along $x
      } elseif {$x <= 1} {
        set edge west
        set along $y
      } else {
        set edge east
        set along $y
      }
      dict lappend groups [list $base $edge] [list $along [[$box getTechLayer] getName] $name]
    }
  }
}

# Print one row a group, ordered by edge and position
set rows {}
dict for {key shapes} $groups {
  lassign $key base edge
  set positions [lmap shape $shapes {lindex $shape 0}]
  set layers [lsort -unique [lmap shape $shapes {lindex $shape 1}]]
  set pins [llength [lsort -unique [lmap shape $shapes {lindex $shape 2}]]]
  lappend rows [list $edge [tcl::mathfunc::min {*}$positions] [tcl::mathfunc::max {*}$positions] $base $pins [join $layers ", "]]
}
puts [format "%-12s %-6s %5s %10s %10s  %s" interface edge pins from_um to_um layers]
foreach row [lsort -index 1 -real [lsort -index 0 $rows]] {
  lassign $row edge from to base pins layers
  puts [format "%-12s %-6s %5d %10.2f %10.2f  %s" $base $edge $pins $from $to $layers]
}

# List the partition copies from west to east
set copies {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" && [[$inst getMaster] getName] eq "dht_part"} {
    set box [$inst getBBox]
    lappend copies [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] \
      [$inst getName] [$inst getOrient]]
  }
}
foreach copy [lsort -index 0 -real $copies] {
  lassign $copy x1 y1 x2 y2 name orient
  puts [format "partition %-8s %s x %.2f to %.2f um, y %.2f to %.2f um" $name $orient $x1 $x2 $y1 $y2]
}

# Summarize the supply straps on the top layer of each supply net
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} {
        continue
      }
      set strap_width [microns [$box getDX]]
      if {[microns [$box getDY]] < $height / 2} {
        continue
      }
      lappend straps [list [expr {[microns [$box xMin]] + $strap_width / 2}] $strap_width \
        [microns [$box yMin]] [microns [$box yMax]]]
    }
  }
  if {[llength $straps] == 0} {
    continue
  }
  set spans {}
  foreach strap $straps {
    lassign $strap centre strap_width bottom top
    dict lappend spans [list $bottom $top $strap_width] $centre
  }
  dict for {span centres} $spans {
    lassign $span bottom top strap_width
    set centres [lsort -real -unique $centres]
    set pitch [expr {([lindex $centres end] - [lindex $centres 0]) / max(1, [llength $centres] - 1)}]
    puts [format "straps %-4s TopMetal1 %3d, width %.2f um, y %.2f to %.2f um, centres %.2f to %.2f um, pitch %.2f um" \
      [$net getName] [llength $centres] $strap_width $bottom $top [lindex $centres 0] [lindex $centres end] $pitch]
    if {[llength $centres] <= 4} {
      puts "straps [$net getName] at [join [lmap centre $centres {format %.2f $centre}] {, }] um"
    }
  }
}
