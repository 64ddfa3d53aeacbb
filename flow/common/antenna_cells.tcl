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

# Place an antenna cell beside each gate input that an input port's net reaches from farther than a length (um)
# The net runs from the port, or from the buffer that the port drives, to its loads. In top-r28 the scan input net
# net47 ran from its port buffer on the south edge to the first flop of its chain on the west edge, and its last
# Metal2 run reached the flop's SCD pin at an area ratio of 499.99 against 200: each of the four antenna rounds after
# detailed routing put a diode beside the flop, which the router joined on Metal3, so the Metal2 run stayed
# unprotected. A cell placed before global routing is part of the net's tree from the start.
proc protect_port_nets {length} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::env(ANTENNA_CELL)]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [$bterm getFirstPinLocation] found port_x port_y

    # The port's own loads, and the loads of the buffers that it drives, each with its driver's location
    set reached {}
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inst [$load getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set output [output_iterm $inst]
        lassign [$output getAvgXY] found x y
        if {[$output getNet] ne "NULL"} {
          foreach far [[$output getNet] getITerms] {
            if {[$far isInputSignal]} {
              lappend reached [list $far $x $y]
            }
          }
        }
      } else {
        lappend reached [list $load $port_x $port_y]
      }
    }
    foreach entry $reached {
      lassign $entry pin driver_x driver_y
      if {[[[$pin getInst] getMaster] isBlock]} {
        continue
      }
      lassign [$pin getAvgXY] found x y
      if {abs($x - $driver_x) + abs($y - $driver_y) <= $length * $dbu} {
        continue
      }
      set diode [odb::dbInst_create $block $master "port_antenna_[incr count]"]
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect [$pin getNet]
    }
  }
  if {$count} {
    legalize
    global_connect
  }
  puts "antenna cells at loads of input port nets farther than $length um: $count"
}
