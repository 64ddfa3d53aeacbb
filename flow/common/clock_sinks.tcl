# Clock sinks that arrive ahead of the registers

set ::early_sink_count 0

# Early sinks as {moved_pin measured_pin advance_ns}
# A macro's clock pin is moved and measured itself. A partition's clock pin is measured, and the clock gate in front
# of it is moved, so that the gate stays between the tree and the partition.
proc early_sinks {} {
  set block [ord::get_db_block]
  set sinks {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $::env(CTS_EARLY_MACROS)} {
      set pin "[$inst getName]/$::env(CTS_MACRO_CLOCK_PIN)"
      lappend sinks [list $pin $pin $::env(CTS_MACRO_ADVANCE)]
    }
    if {$master in $::env(PARTITION_MASTERS)} {
      set measured "[$inst getName]/$::env(PARTITION_CLOCK_PIN)"
      set driver [net_driver [[$inst findITerm $::env(PARTITION_CLOCK_PIN)] getNet]]
      if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $::env(CLOCK_GATE)} {
        error "the clock of $measured does not come from a clock gate"
      }
      set moved "[[$driver getInst] getName]/CLK"
      set advance [string trim [read [open $::env(PARTITION_LATENCY)]]]
      lappend sinks [list $moved $measured $advance]
    }
  }
  return $sinks
}

# Latest arrival of the rising clock edge at a pin, in ns at the slow corner
# Only clock arrivals count: the worst arrival at a clock pin can be a data arrival from a port's input delay.
proc pin_arrival {name} {
  sta::worst_slack_cmd max
  set vertex [lindex [[sta::find_pin $name] vertices] 0]
  set arrivals [::clock_arrival::edges $vertex rise max]
  set key [list clk slow rise]
  if {![dict exists $arrivals $key]} {
    error "no rising edge of clk arrives at $name at the slow corner"
  }
  expr {[dict get $arrivals $key] * 1e9}
}

# Arrival at a pin after the wires of the placement are estimated again
proc placed_arrival {name} {
  estimate_parasitics -placement
  pin_arrival $name
}

# Nets of a clock's tree below a net, through its buffers, as {net driver_pin x y}
proc tree_nets {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      set bterm [lindex [$net getBTerms] 0]
      set box [[lindex [$bterm getBPins] 0] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set pin [$bterm getName]
    } else {
      lassign [$driver getAvgXY] found_xy x y
      set pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    }
    lappend found [list $net $pin $x $y]
    foreach load [$net getITerms] {
      set master [[[$load getInst] getMaster] getName]
      if {[$load isInputSignal] && [string match sg13g2_buf_* $master]} {
        set output [[[$load getInst] findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    }
  }
  return $found
}

# Mean insertion delay of the registers, in ns at the slow corner
proc register_latency {} {
  set saved [expr {[info exists ::clock_tree_built] ? $::clock_tree_built : 0}]
  set ::clock_tree_built 1
  set latency [mean_clock_arrival clk slow]
  set ::clock_tree_built $saved
  return $latency
}

# New buffer or delay cell at a point, between a driving net and a new net, which it returns
proc add_clock_cell {master_name input x y {prefix clock_early}} {
  set block [ord::get_db_block]
  set index [incr ::early_sink_count]
  set master [[ord::get_db] findMaster $master_name]
  set cell [odb::dbInst_create $block $master "${prefix}_$index"]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  set output [odb::dbNet_create $block "${prefix}_net_$index"]
  $output setSigType CLOCK
  foreach iterm [$cell getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  return $output
}

# Give a sink its own branch from the tree net nearest to it that is early enough, then delay it to its target
# The branch is a chain of buffers a stage apart, estimated at a delay per um. Delay cells in front of the sink then
# bring its arrival, as timed on the placement, within a tolerance of the target.
proc hang_early_sink {moved measured advance root} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set target [expr {[register_latency] - $advance}]
  set iterm [$block findITerm $moved]

  # Move a clock gate in front of the pin that it clocks, since the tree builder left the gate's output unbuffered
  set measured_iterm [$block findITerm $measured]
  if {[$measured_iterm getInst] ne [$iterm getInst]} {
    lassign [$measured_iterm getAvgXY] found_xy pin_x pin_y
    [$iterm getInst] setLocation $pin_x $pin_y
  }
  lassign [$iterm getAvgXY] found_xy sink_x sink_y
  if {!$found_xy} {
    set box [[$iterm getInst] getBBox]
    set sink_x [$box xMin]
    set sink_y [$box yMin]
  }

  # Take the nearest tree net whose clock, carried to the sink, comes no later than the target
  # Nets driven by a port or by another early branch are left out.
  set best {}
  set earliest {}
  foreach candidate [tree_nets $root] {
    lassign $candidate net pin x y
    if {[net_driver $net] eq "NULL" || [string match clock_early_* [$net getName]]} {
      continue
    }
    set distance [expr {(abs($x - $sink_x) + abs($y - $sink_y)) / double($dbu)}]
    set arrival [pin_arrival $pin]
    set estimate [expr {$arrival + $distance * $::env(CTS_HANG_WIRE_DELAY)}]
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
      set earliest [list $arrival $net $estimate $distance $x $y]
    }
    if {$estimate <= $target && ($best eq "" || $distance < [lindex $best 3])} {
      set best [list $arrival $net $estimate $distance $x $y]
    }
  }
  if {$best eq ""} {
    set best $earliest
  }
  lassign $best arrival net estimate distance x y

  # Run a chain of buffers from that net to the sink
  set stages [expr {max(1, int(ceil($distance / $::env(CTS_HANG_STAGE))))}]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set fraction [expr {double($stage) / $stages}]
    set net [add_clock_cell $::env(CTS_HANG_BUFFER) $net [expr {round($x + ($sink_x - $x) * $fraction)}] \
      [expr {round($y + ($sink_y - $y) * $fraction)}]]
  }
  $iterm disconnect
  $iterm connect $net

  # Delay the sink while it stays early, timing the new nets' wires each time
  set delays 0
  while {[set now [placed_arrival $measured]] < $target - $::env(CTS_HANG_TOLERANCE) && $delays < 8} {
    set delayed [add_clock_cell $::env(CTS_DELAY_CELL) $net $sink_x $sink_y]
    $iterm disconnect
    $iterm connect $delayed
    set net $delayed
    incr delays
  }
  puts [format "clock: %s on a branch of %d buffers and %d delay cells from %.0f um away, %.3f ns against a target of %.3f ns" \
    $moved $stages $delays $distance $now $target]
}

# Report each early sink's arrival against its target
proc report_early_sinks {sinks file} {
  set latency [register_latency]
  set output [open $file w]
  puts $output [format "mean register insertion delay %.3f ns (slow)" $latency]
  puts $output [format "%-60s %9s %9s %9s" sink arrival target advance]
  foreach sink $sinks {
    lassign $sink moved measured advance
    set arrival [pin_arrival $measured]
    set line [format "%-60s %9.3f %9.3f %9.3f" $measured $arrival [expr {$latency - $advance}] [expr {$latency - $arrival}]]
    puts $output $line
    puts "clock: $line"
  }
  close $output
}

# Split every clock net that drives more than a fanout limit among clones of its driver
# The tree builder left a gated tree's root buffer driving 16 branches, past IHP's fanout limit of 8. Each clone
# shares the driver's input, so the branches keep their latency, and stands at the centre of its loads.
proc split_clock_fanout {limit} {
  set block [ord::get_db_block]
  set splits 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match sg13g2_buf_* [$master getName]]} {
      continue
    }
    set output [[$inst findITerm X] getNet]
    set input [[$inst findITerm A] getNet]
    if {$output eq "NULL" || $input eq "NULL" || [$output getSigType] ne "CLOCK"} {
      continue
    }
    set loads {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $x $y $iterm]
      }
    }
    if {[llength $loads] <= $limit} {
      continue
    }
    set loads [lsort -integer -index 0 $loads]
    for {set first $limit} {$first < [llength $loads]} {incr first $limit} {
      set group [lrange $loads $first [expr {$first + $limit - 1}]]
      set x_sum 0
      set y_sum 0
      foreach load $group {
        incr x_sum [lindex $load 0]
        incr y_sum [lindex $load 1]
      }
      set net [add_clock_cell [$master getName] $input [expr {$x_sum / [llength $group]}] [expr {$y_sum / [llength $group]}]]
      foreach load $group {
        set iterm [lindex $load 2]
        $iterm disconnect
        $iterm connect $net
      }
      incr splits
    }
  }
  puts "clock: $splits clones of clock buffers added to keep every fanout within $limit"
}

# Side of each macro that a point lies on, for the macros whose width covers it, as a key of "a" (above) and "b"
# (below) letters, empty for a point beside every macro
proc macro_side {x y} {
  set key ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax]} {
      append key [$inst getName] [expr {$y >= [$box yMax] ? "a" : "b"}]
    }
  }
  return $key
}

# Tell whether a clock net hangs from its port through buffers alone, with no clock gate above it
proc ungated_clock_net {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# Row of macros that a point lies in: the number of macros wholly below it among those whose width covers it, or -1
# for a point beside every macro
proc macro_row {x y} {
  set row -1
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax]} {
      set row [expr {max($row, 0) + ($y >= [$box yMax] ? 1 : 0)}]
    }
  }
  return $row
}

# Give a clock gate's registers in another row of macros a clone of the gate at their centre, before the tree
# Each of the store's read-data gates clocks 64 registers in channel A and 64 in channel B, 460 um apart across two
# banks. The tree builder parted the two rows only at the level above its leaves, since its legalization had set
# the buffers above on channel A's edge, so that 12 nets of each such tree crossed the banks; routed round them, one
# drove 0.463 pF with 1.467 ns of wire delay at the fast corner, and hold read -0.851 ns at global route (top-r29).
# A clone shares the gate's inputs, so its registers keep their enable, and the register tree reaches it as it
# reaches every gate. A buffer in its place made the tree builder balance the far row as a macro, with delay buffers
# that took the registers' mean insertion delay from 3.38 to 3.88 ns (x18 in runs/top-r30.rst). Registers beside
# every macro stay with the gate, a gate beside every macro keeps its largest row, and a gate that clocks a macro or
# a partition is left as it is.
proc split_gated_rows {} {
  set block [ord::get_db_block]
  set clones 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne $::env(CLOCK_GATE)} {
      continue
    }
    set output [[$inst findITerm GCLK] getNet]
    if {$output eq "NULL" || [[$inst findITerm CLK] getNet] eq "NULL"} {
      continue
    }
    lassign [[$inst findITerm GCLK] getAvgXY] found gate_x gate_y
    set gate_row [macro_row $gate_x $gate_y]
    set rows [dict create]
    foreach iterm [$output getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set rows [dict create]
        break
      }
      lassign [$iterm getAvgXY] found x y
      set row [macro_row $x $y]
      dict lappend rows [expr {$row < 0 ? $gate_row : $row}] [list $x $y $iterm]
    }
    if {[dict size $rows] < 2} {
      continue
    }
    set kept $gate_row
    if {![dict exists $rows $kept]} {
      dict for {row group} $rows {
        if {![dict exists $rows $kept] || [llength $group] > [llength [dict get $rows $kept]]} {
          set kept $row
        }
      }
    }
    dict for {row group} $rows {
      if {$row == $kept} {
        continue
      }
      set x [expr {[::tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group]}]
      set y [expr {[::tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
      set clone [odb::dbInst_create $block $master "[$inst getName]_row$row"]
      $clone setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $clone setPlacementStatus PLACED
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
      }
      set net [odb::dbNet_create $block "[$output getName]_row$row"]
      $net setSigType CLOCK
      [$clone findITerm GCLK] connect $net
      foreach load $group {
        set iterm [lindex $load 2]
        $iterm disconnect
        $iterm connect $net
      }
      incr clones
      puts [format "clock: %d registers of %s in macro row %d get a clone of their gate" [llength $group] \
        [$inst getName] $row]
    }
  }
  puts "clock: $clones clones of clock gates added for registers in another row of macros"
}

# Give the loads on the far side of a macro their own clone of an ungated clock buffer
# The macros block Metal1 to Metal4 and Metal5 runs east-west only, so a net with loads above and below a macro is
# routed round its end. The tree builder groups the loads of a net under 200 sinks by position alone. Gated nets
# are left as built: a clone on a gate's far side carried the detour to its whole group and made it later.
proc split_clock_sides {} {
  set block [ord::get_db_block]
  set splits 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match sg13g2_buf_* [$master getName]]} {
      continue
    }
    set output [[$inst findITerm X] getNet]
    set input [[$inst findITerm A] getNet]
    if {$output eq "NULL" || $input eq "NULL" || [$output getSigType] ne "CLOCK" || ![ungated_clock_net $input]} {
      continue
    }

    # Group the loads by side, leaving those beside every macro on the buffer
    set sides [dict create]
    foreach iterm [$output getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set key [macro_side $x $y]
      if {$key ne ""} {
        dict lappend sides $key [list $x $y $iterm]
      }
    }
    if {[dict size $sides] < 2} {
      continue
    }

    # Keep the largest group on the buffer and clone it at the centre of each other group
    set kept ""
    dict for {key group} $sides {
      if {$kept eq "" || [llength $group] > [llength [dict get $sides $kept]]} {
        set kept $key
      }
    }
    dict for {key group} $sides {
      if {$key eq $kept} {
        continue
      }
      set x_sum 0
      set y_sum 0
      foreach load $group {
        incr x_sum [lindex $load 0]
        incr y_sum [lindex $load 1]
      }
      set net [add_clock_cell [$master getName] $input [expr {$x_sum / [llength $group]}] [expr {$y_sum / [llength $group]}]]
      foreach load $group {
        set iterm [lindex $load 2]
        $iterm disconnect
        $iterm connect $net
      }
      incr splits
    }
  }
  puts "clock: $splits clones of clock buffers added for loads on the far side of a macro"
}

# Move each leaf buffer whose registers reach farther than a length to the centre of its registers
# With the tree builder's obstruction legalization, the buffers of the store's read-data clock gates stood at the
# edges of the banks' joined outline, and their leaf nets ran up to 796 um to registers in the channels between the
# banks, with 468 ps of clock slew at typical (top-r23, sign-off). The detailed placement that follows finds each
# moved buffer a legal site beside its registers, and the longer net above it is driven by a buffer of the tree.
proc move_far_leaves {max_length} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match sg13g2_buf_* [$master getName]]} {
      continue
    }
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
      continue
    }
    lassign [[$inst findITerm X] getAvgXY] found driver_x driver_y
    set leaf 1
    set farthest 0
    set x_sum 0
    set y_sum 0
    set count 0
    foreach iterm [$output getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [[$iterm getInst] getMaster]
      if {[$load isBlock] || [string match sg13g2_buf_* [$load getName]] || [$load getName] eq $::env(CLOCK_GATE)} {
        set leaf 0
        break
      }
      lassign [$iterm getAvgXY] found x y
      set farthest [expr {max($farthest, abs($x - $driver_x) + abs($y - $driver_y))}]
      incr x_sum $x
      incr y_sum $y
      incr count
    }
    if {!$leaf || !$count || $farthest <= $max_length * $dbu} {
      continue
    }
    set width [$master getWidth]
    set height [$master getHeight]
    $inst setLocation [expr {$x_sum / $count - $width / 2}] [expr {$y_sum / $count - $height / 2}]
    incr moved
  }
  puts "clock: $moved leaf buffers moved to the centre of registers more than $max_length um away"
}

# Move each register that an inner net of the tree clocks from farther than a length to a leaf near it
# The tree builder hung a few registers on the level-4 nets of the register tree, beside the buffers of the next
# level: u_regs.sticky[1] stood 967 um from the buffer of clknet_4_2_1_clk_regs, and it and two more registers there
# saw up to 203 ps of clock slew at typical (top-r24, sign-off). A leaf is a net whose loads are all registers, below
# the same tree root through buffers alone, so the register keeps its clock gate, and it stays at the leaves' level.
# Where no leaf's buffer stands within the length, the register gets a buffer of its own beside it, of the master
# of the inner net's buffers, on the inner net, which is a leaf of the same level.
proc move_far_registers {max_length} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  set own 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      continue
    }

    # Take inner nets alone, which drive a buffer of the tree as well as registers
    set far {}
    set buffers 0
    lassign [$driver getAvgXY] found driver_x driver_y
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [[$iterm getInst] getMaster]
      if {[string match sg13g2_buf_* [$load getName]]} {
        incr buffers
        set buffer_master [$load getName]
        continue
      }
      if {[$load isBlock] || [$load getName] eq $::env(CLOCK_GATE) || [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $max_length * $dbu} {
        lappend far [list $iterm $x $y]
      }
    }
    if {!$buffers || ![llength $far]} {
      continue
    }

    # Find the root of the net's tree through buffers, and the leaves below it
    # An early sink's branch is no leaf, and a leaf's loads are registers' clock pins alone.
    set root $net
    while {[set up [net_driver $root]] ne "NULL" && [string match sg13g2_buf_* [[[$up getInst] getMaster] getName]]} {
      set root [[[$up getInst] findITerm A] getNet]
    }
    set leaves {}
    foreach candidate [tree_nets $root] {
      lassign $candidate leaf pin x y
      if {[net_driver $leaf] eq "NULL" || [string match clock_early_* [$leaf getName]]} {
        continue
      }
      set loads 0
      foreach iterm [$leaf getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [$master getName] eq $::env(CLOCK_GATE) || [[$iterm getMTerm] getName] ne "CLK"} {
          set loads -1
          break
        }
        incr loads
      }
      if {$loads > 0} {
        lappend leaves [list $leaf $x $y]
      }
    }
    if {![llength $leaves]} {
      error "the clock net [$net getName] has registers far away and no leaf in its tree"
    }

    # Hang each far register on the leaf whose buffer stands nearest to it, or on a buffer of its own
    foreach register $far {
      lassign $register iterm x y
      set best {}
      foreach leaf $leaves {
        lassign $leaf leaf_net leaf_x leaf_y
        set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
          set best [list $leaf_net $distance]
        }
      }
      lassign $best leaf_net distance
      if {$distance > $max_length * $dbu} {
        set leaf_net [add_clock_cell $buffer_master $net $x $y clock_far]
        set distance 0
        incr own
      }
      $iterm disconnect
      $iterm connect $leaf_net
      puts [format "clock: %s moved from %s to %s, %.0f um from its buffer" [[$iterm getInst] getName] \
        [$net getName] [$leaf_net getName] [expr {double($distance) / $dbu}]]
      incr moved
    }
  }
  puts "clock: $moved registers moved from inner nets of the tree to leaves from more than $max_length um away,\
    $own of them on buffers of their own"
}

# Give the far half of a leaf net's registers a clone of its buffer, where the leaf reaches farther than a length
# The tree builder groups a gated net's registers by position alone, and the partition's law-end gates have
# registers on both sides of the line and table macros, so a leaf buffer reached 232 um round the stack's end and
# its registers saw 200 ps of clock slew at typical (cscan-r8, sign-off). A clone stands at the same level of the
# tree, so the insertion delay keeps its balance.
proc split_clock_leaves {max_length} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set splits 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match sg13g2_buf_* [$master getName]]} {
      continue
    }
    set output [[$inst findITerm X] getNet]
    set input [[$inst findITerm A] getNet]
    if {$output eq "NULL" || $input eq "NULL" || [$output getSigType] ne "CLOCK"} {
      continue
    }

    # Take leaf nets alone, whose loads are registers
    lassign [[$inst findITerm X] getAvgXY] found driver_x driver_y
    set loads {}
    set leaf 1
    set farthest 0
    foreach iterm [$output getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[[$load getMaster] isBlock] || [string match sg13g2_buf_* [[$load getMaster] getName]]
          || [[$load getMaster] getName] eq $::env(CLOCK_GATE)} {
        set leaf 0
        break
      }
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      set farthest [expr {max($farthest, abs($x - $driver_x) + abs($y - $driver_y))}]
    }
    if {!$leaf || [llength $loads] < 2 || $farthest <= $max_length * $dbu} {
      continue
    }

    # Halve the loads across their wider side and move the half farther from the buffer to a clone
    set halves [split_by_location $loads [expr {([llength $loads] + 1) / 2}]]
    set distances {}
    foreach half $halves {
      set x [expr {[::tcl::mathop::+ {*}[lmap load $half {lindex $load 1}]] / [llength $half]}]
      set y [expr {[::tcl::mathop::+ {*}[lmap load $half {lindex $load 2}]] / [llength $half]}]
      lappend distances [list [expr {abs($x * $dbu - $driver_x) + abs($y * $dbu - $driver_y)}] $x $y $half]
    }
    lassign [lindex [lsort -real -index 0 $distances] end] distance x y half
    set net [add_clock_cell [$master getName] $input [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
    foreach load $half {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $net
    }
    incr splits
  }
  puts "clock: $splits leaf buffers cloned for registers more than $max_length um away"
}

# Hang the registers that a leaf net reaches from farther than a length on a clone of its buffer beside them
# The leaf clones above measure from the tree builder's buffer sites, and legalization then moves a buffer that stood
# on a macro: in cscan-r10 a leaf buffer of the law-end unit's gate left the table macro's row and drove
# u_law_end.take_a 258 um away, with 274 ps of clock slew at typical. Run on legal buffers, this rule hangs such a
# register on a clone that shares the leaf buffer's input, so the register keeps its level of the tree, and it
# moves a buffer all of whose registers lie that far to their centre.
proc split_far_sinks {max_length} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set clones 0
  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match sg13g2_buf_* [$master getName]]} {
      continue
    }
    set output [[$inst findITerm X] getNet]
    set input [[$inst findITerm A] getNet]
    if {$output eq "NULL" || $input eq "NULL" || [$output getSigType] ne "CLOCK"} {
      continue
    }

    # Take leaf nets alone, whose loads are registers, and their loads beyond the length
    lassign [[$inst findITerm X] getAvgXY] found driver_x driver_y
    set far {}
    set count 0
    set leaf 1
    foreach iterm [$output getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [[$iterm getInst] getMaster]
      if {[$load isBlock] || [string match sg13g2_buf_* [$load getName]] || [$load getName] eq $::env(CLOCK_GATE)} {
        set leaf 0
        break
      }
      incr count
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $max_length * $dbu} {
        lappend far [list $iterm $x $y]
      }
    }
    if {!$leaf || ![llength $far]} {
      continue
    }
    set x [expr {[::tcl::mathop::+ {*}[lmap load $far {lindex $load 1}]] / [llength $far]}]
    set y [expr {[::tcl::mathop::+ {*}[lmap load $far {lindex $load 2}]] / [llength $far]}]
    if {[llength $far] == $count} {
      $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      incr moved
      continue
    }
    set net [add_clock_cell [$master getName] $input $x $y clock_leaf]
    foreach load $far {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $net
      puts [format "clock: %s moved from %s to a clone of its buffer" [[$iterm getInst] getName] [$output getName]]
    }
    incr clones
  }
  puts "clock: $clones leaf buffers cloned and $moved moved, on legal sites, for registers more than $max_length um away"
}
