# Instance boxes for the layout picture
set odb $::env(ODB)
set out $::env(BOXES)
read_db $odb
set block [ord::get_db_block]
set units [expr {double([$block getDefUnits])}]

# Write the die, then one line per placed instance
set file [open $out w]
set die [$block getDieArea]
puts $file "die [expr {[$die xMin] / $units}] [expr {[$die yMin] / $units}] [expr {[$die xMax] / $units}] [expr {[$die yMax] / $units}]"
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set kind [expr {[[$inst getMaster] isBlock] ? "block" : "cell"}]
  puts $file "$kind [$inst getName] [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]"
}
close $file
puts "\[flow\] wrote $out"
exit
