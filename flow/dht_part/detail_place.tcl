# Partition detailed placement
source flow/dht_part/setup.tcl
load_stage global_place

# Keep delay cells and clock gates out of repair
set_dont_use {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 sg13g2_lgcp_1 sg13g2_slgcp_1}

# Move each memory's read capture registers to its data pins, one row
# beyond the halo. The placer left some of them 300 um away, where the wire
# broke the memory's 64 fF output limit and ate into the read path.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set moved 0
foreach memory [[ord::get_db_block] getInsts] {
  if {[[$memory getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$memory getBBox]
  set facing_south [expr {[$memory getOrient] eq "R0"}]
  foreach iterm [$memory getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set loads {}
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend loads [$load getInst]
      }
    }
    if {[llength $loads] != 1 || [[[lindex $loads 0] getMaster] findMTerm CLK] eq "NULL"} {
      continue
    }
    set register [lindex $loads 0]
    lassign [$iterm getAvgXY] found x y
    set row [expr {round(3.78 * $dbu)}]
    if {$facing_south} {
      set y [expr {[$box yMin] - round($macro_halo * $dbu) - $row}]
    } else {
      set y [expr {[$box yMax] + round($macro_halo * $dbu)}]
    }
    $register setLocation [expr {$x - [[$register getMaster] getWidth] / 2}] $y
    incr moved
  }
}
puts "\[flow\] moved $moved read capture registers to their memory pins"

# Buffer the ports and repair slew, capacitance and fanout, which the scan
# enable and the reset break first. Wires over 400 um get repeaters too,
# because the window's read mux left a nand4_1 driving a 726 um wire that
# stayed under the slew limit at placement and broke it once routed.
estimate_parasitics -placement
buffer_ports
repair_design -max_wire_length 400

# Repair setup at the slow corner, ahead of the clock tree's own repair.
# The second pass follows the removal of rebuffer chains, which the first
# pass can leave on a side path without closing it.
repair_timing -setup -skip_pin_swap
remove_rebuffer_chains
repair_timing -setup -skip_pin_swap
global_connect

# Legalize and check
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage detail_place
report_stage_timing detail_place
