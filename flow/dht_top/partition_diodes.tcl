# Diodes at the partition edge
#
# Put a diode beside each partition input and beside each top gate that a
# partition output drives. The partition's output driver reaches its pin
# through Metal5 only, so while the lower metals are etched a top gate on
# that net sees no diffusion; the kit's strict deck failed one such gate
# at 257.8 against 200 (hold9807 on u_part1/clu_data[74], run antenna-2),
# a hold buffer that the repairs after the global route had added. Each
# stage that adds cells calls this again ahead of its legalization: a
# target that already has a diode on its net within 100 um keeps it, and
# every other one gets a new diode at its pin, which the legalization then
# seats. The legalizer had put 301 of the release build's diodes 20 to
# 50 um from their gates and 62 more within 100 um (run release-2), so a
# shorter reach would place hundreds of diodes again on the routed top.
proc seat_partition_diodes {stage} {
  set block [ord::get_db_block]
  set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
  set reach [expr {round(100.0 * [[ord::get_db_tech] getDbUnitsPerMicron])}]

  # Number new diodes after the last
  set count 0
  foreach inst [$block getInsts] {
    if {[regexp {^partition_diode_(\d+)$} [$inst getName] -> number]} {
      set count [expr {max($count, $number)}]
    }
  }

  set placed 0
  set kept 0
  foreach partition [$block getInsts] {
    if {![[$partition getMaster] isBlock]} {
      continue
    }
    foreach iterm [$partition getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set targets {}
      set diodes {}
      if {[$iterm isInputSignal]} {
        lappend targets $iterm
      }
      foreach sink [$net getITerms] {
        set master [[$sink getInst] getMaster]
        if {[$master getName] eq "sg13g2_antennanp"} {
          lappend diodes [$sink getAvgXY]
        } elseif {![$iterm isInputSignal] && [$sink isInputSignal] && ![$master isBlock]} {
          lappend targets $sink
        }
      }
      foreach target $targets {
        lassign [$target getAvgXY] found x y
        set near 0
        foreach diode $diodes {
          lassign $diode found diode_x diode_y
          if {abs($diode_x - $x) + abs($diode_y - $y) <= $reach} {
            set near 1
            break
          }
        }
        if {$near} {
          incr kept
          continue
        }
        set diode [odb::dbInst_create $block $diode_master partition_diode_[incr count]]
        [$diode findITerm A] connect $net
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        lappend diodes [list 1 $x $y]
        incr placed
      }
    }
  }
  global_connect
  puts "\[flow\] $stage: $placed diodes placed at partition pins and at the gates they drive, $kept kept"
  return $placed
}
