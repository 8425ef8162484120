# Cell density and signal pins in square bins over the top's band, to read
# whether a spot where the detailed router grinds is denser or more crowded
# with pins than the rest. A figure only, not a check: nothing passes or
# fails on it. Run it with make bin-census on a placed or routed database.
#
#   ODB      database to read (default build/dht_top/final.odb)
#   BIN      bin size in um (default 30)
#   Y_MIN    lowest bin row to count, in um (default 900, the band)
#   WINDOW   "x1 y1 x2 y2" in um: bins that touch it are printed with their rank
#
# Density is the standard-cell area that overlaps each bin over the bin's
# area; partition copies, fill and decap cells are left out. Pins are the signal pins of
# standard cells (power, ground and clock nets left out) whose cell centre
# lies in the bin, and nets the nets that have such a pin there.

set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/dht_top/final.odb"}]
set bin [expr {[info exists ::env(BIN)] ? double($::env(BIN)) : 30.0}]
set y_min [expr {[info exists ::env(Y_MIN)] ? double($::env(Y_MIN)) : 900.0}]
if {![info exists ::env(WINDOW)] || [llength $::env(WINDOW)] != 4} {
  puts "\[census\] FAIL WINDOW must give x1 y1 x2 y2 in um"
  exit 1
}
lassign $::env(WINDOW) wx1 wy1 wx2 wy2
if {![file exists $odb]} {
  puts "\[census\] FAIL no database $odb"
  exit 1
}
read_db $odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts "\[census\] $odb, bins of $bin um from y = $y_min um"

set area [dict create]
set pins [dict create]
set nets [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] == "CORE_SPACER" || [regexp {_(fill|decap)_} [$master getName]]} {
    continue
  }
  set bb [$inst getBBox]
  set x1 [expr {double([$bb xMin]) / $dbu}]
  set y1 [expr {double([$bb yMin]) / $dbu}]
  set x2 [expr {double([$bb xMax]) / $dbu}]
  set y2 [expr {double([$bb yMax]) / $dbu}]
  if {$y2 <= $y_min} {
    continue
  }
  for {set bx [expr {int(floor($x1 / $bin))}]} {$bx * $bin < $x2} {incr bx} {
    for {set by [expr {int(floor(max($y1, $y_min) / $bin))}]} {$by * $bin < $y2} {incr by} {
      set ox [expr {min($x2, ($bx + 1) * $bin) - max($x1, $bx * $bin)}]
      set oy [expr {min($y2, ($by + 1) * $bin) - max($y1, $by * $bin)}]
      if {$ox > 0 && $oy > 0} {
        set key "$bx,$by"
        dict set area $key [expr {([dict exists $area $key] ? [dict get $area $key] : 0.0) + $ox * $oy}]
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set seen [dict create]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set bb [$inst getBBox]
    set x [expr {([$bb xMin] + [$bb xMax]) / 2.0 / $dbu}]
    set y [expr {([$bb yMin] + [$bb yMax]) / 2.0 / $dbu}]
    if {$y < $y_min} {
      continue
    }
    set key "[expr {int(floor($x / $bin))}],[expr {int(floor($y / $bin))}]"
    dict incr pins $key
    if {![dict exists $seen $key]} {
      dict set seen $key 1
      dict incr nets $key
    }
  }
}
if {[dict size $area] == 0 || [dict size $pins] == 0} {
  puts "\[census\] FAIL no cells or no pins above y = $y_min um"
  exit 1
}

set rows {}
dict for {key a} $area {
  lappend rows [list $key [expr {100.0 * $a / ($bin * $bin)}] \
    [expr {[dict exists $pins $key] ? [dict get $pins $key] : 0}] \
    [expr {[dict exists $nets $key] ? [dict get $nets $key] : 0}]]
}
set count [llength $rows]
set by_density [lsort -real -decreasing -index 1 $rows]
set by_pins [lsort -integer -decreasing -index 2 $rows]
set by_nets [lsort -integer -decreasing -index 3 $rows]
set density_rank [dict create]
set pin_rank [dict create]
set net_rank [dict create]
for {set i 0} {$i < $count} {incr i} {
  dict set density_rank [lindex $by_density $i 0] [expr {$i + 1}]
  dict set pin_rank [lindex $by_pins $i 0] [expr {$i + 1}]
  dict set net_rank [lindex $by_nets $i 0] [expr {$i + 1}]
}
proc show {row} {
  global bin density_rank pin_rank net_rank count
  lassign $row key density p n
  lassign [split $key ,] bx by
  puts [format "\[census\] x %6.0f to %6.0f, y %6.0f to %6.0f: density %5.1f%% (rank %d of %d), %d pins (rank %d), %d nets (rank %d)" \
    [expr {$bx * $bin}] [expr {($bx + 1) * $bin}] [expr {$by * $bin}] [expr {($by + 1) * $bin}] \
    $density [dict get $density_rank $key] $count $p [dict get $pin_rank $key] $n [dict get $net_rank $key]]
}
puts "\[census\] densest 5 bins"
foreach row [lrange $by_density 0 4] { show $row }
puts "\[census\] 5 bins with the most pins"
foreach row [lrange $by_pins 0 4] { show $row }
puts "\[census\] 5 bins with the most nets"
foreach row [lrange $by_nets 0 4] { show $row }
puts "\[census\] bins that touch x $wx1 to $wx2, y $wy1 to $wy2 um"
set shown 0
foreach row [lsort -index 0 $rows] {
  lassign [split [lindex $row 0] ,] bx by
  if {($bx + 1) * $bin > $wx1 && $bx * $bin < $wx2 && ($by + 1) * $bin > $wy1 && $by * $bin < $wy2} {
    show $row
    incr shown
  }
}
if {$shown == 0} {
  puts "\[census\] FAIL no bin touches the window"
  exit 1
}
