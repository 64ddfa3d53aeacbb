# Antenna cells at a partition's edge

# Place an antenna cell beside each input pin of a partition and beside each gate input that a partition drives
# Nothing is done at a level without partitions.
proc protect_partition_nets {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(ANTENNA_CELL)]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::env(PARTITION_MASTERS)} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        set pins [list $iterm]
      } else {
        set pins {}
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
            lappend pins $load
          }
        }
      }
      foreach pin $pins {
        lassign [$pin getAvgXY] found x y
        if {!$found} {
          set box [[$pin getInst] getBBox]
          set x [$box xMin]
          set y [$box yMin]
        }
        set diode [odb::dbInst_create $block $master "partition_antenna_[incr count]"]
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED

        # Connect the cell through the net's dont-touch mark, which placement sets on a partition's outputs
        set held [$net isDoNotTouch]
        $net setDoNotTouch 0
        [$diode findITerm A] connect $net
        $net setDoNotTouch $held
      }
    }
  }
  if {$count} {
    legalize
    global_connect
  }
  puts "antenna cells at partition edges: $count"
}
