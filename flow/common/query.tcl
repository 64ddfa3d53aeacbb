# Object queries

# Names of the macros of a master whose instance names match a pattern, in dictionary order
proc find_macros {master {pattern *}} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

# Names of the ports that match patterns
proc port_names {patterns} {
  lmap port [get_ports $patterns] {get_full_name $port}
}

# Driver of a net, or NULL
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Source of a net through buffers, inverters and clock gates: {port NAME}, {cell INSTANCE} or {none}
proc trace_back {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master eq $::env(CLOCK_GATE)} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [list cell $inst]
    }
  }
  return none
}

# Clock port of a flop
proc clock_of {flop} {
  lassign [trace_back [[$flop findITerm CLK] getNet]] kind name
  expr {$kind eq "port" ? $name : "unclocked"}
}

# Tell whether an instance is a scan flop, of any drive strength
proc is_scan_flop {inst} {
  expr {[[$inst getMaster] findMTerm SCD] ne "NULL"}
}

# Tell whether a flop samples a port, a constant or another clock, as a synchroniser's first stage does
proc first_stage {flop} {
  lassign [trace_back [[$flop findITerm D] getNet]] kind source
  if {$kind ne "cell"} {
    return 1
  }
  set master [[$source getMaster] getName]
  if {[string match sg13g2_tie* $master]} {
    return 1
  }
  expr {[is_scan_flop $source] && [clock_of $source] ne [clock_of $flop]}
}

# Legalize, within the level's largest displacement where it sets one
# Repair buffers on the partition's long macro nets stand in its blocked channels and must travel to the logic strip.
proc legalize {} {
  if {[info exists ::env(MAX_DISPLACEMENT)] && $::env(MAX_DISPLACEMENT) ne ""} {
    detailed_placement -max_displacement $::env(MAX_DISPLACEMENT)
  } else {
    detailed_placement
  }
}

# Output pin of an instance
proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

# Give every group of up to a fanout limit of neighbouring constant loads its own tie cell, at the group's centre
# Loads are taken in rows of the given height and along each row, and a group spans at most one row height.
proc group_tie_loads {limit row_height} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set ties {}
  foreach inst [$block getInsts] {
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
      lappend ties $inst
    }
  }
  set count 0
  foreach tie $ties {
    set net [[output_iterm $tie] getNet]
    if {$net eq "NULL" || [$tie getPlacementStatus] eq "LOCKED"} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
          lassign [[$iterm getInst] getLocation] x y
        }
        lappend loads [list [expr {int($y / ($row_height * $dbu))}] $x $y $iterm]
      }
    }
    set loads [lsort -integer -index 0 [lsort -integer -index 1 $loads]]

    # Cut the loads into groups of neighbours: a group ends when full, at a new row or one row height along
    set groups {}
    set group {}
    foreach load $loads {
      lassign $load row x
      if {[llength $group] && ([llength $group] == $limit || $row != [lindex $group 0 0] \
        || $x - [lindex $group 0 1] > $row_height * $dbu)} {
        lappend groups $group
        set group {}
      }
      lappend group $load
    }
    if {[llength $group]} {
      lappend groups $group
    }

    # Tie each group from a cell at its centre
    foreach group $groups {
      set x_sum 0
      set y_sum 0
      foreach load $group {
        incr x_sum [lindex $load 1]
        incr y_sum [lindex $load 2]
      }
      set name "tie_group_[incr count]"
      set cell [odb::dbInst_create $block [$tie getMaster] $name]
      set group_net [odb::dbNet_create $block "${name}_net"]
      [output_iterm $cell] connect $group_net
      foreach load $group {
        set iterm [lindex $load 3]
        $iterm disconnect
        $iterm connect $group_net
      }
      $cell setLocation [expr {$x_sum / [llength $group]}] [expr {$y_sum / [llength $group]}]
      $cell setPlacementStatus PLACED
    }

    # Keep the first tie where its net also drives a port
    # One tie that shared its net with the constant output m_pix_tuser[15] drove 1,420 SRAM pins across the store
    # (runs/top-r18.rst).
    if {[llength [$net getBTerms]]} {
      continue
    }
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
  puts "ties: $count tie cells, each for at most $limit neighbouring constant loads"
}

# Nets of the clock networks from the clocks' source ports, through buffers, inverters and clock gates
proc clock_network_nets {} {
  set block [ord::get_db_block]
  set queue {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set port [$block findBTerm [get_full_name $source]]
      if {$port ne "NULL" && [$port getNet] ne "NULL"} {
        lappend queue [$port getNet]
      }
    }
  }
  set found {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $found [$net getName]]} {
      continue
    }
    dict set found [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$master eq $::env(CLOCK_GATE) && [[$iterm getMTerm] getName] eq "CLK"} {
        set output [[$inst findITerm GCLK] getNet]
      } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
        set output [[output_iterm $inst] getNet]
      } else {
        continue
      }
      if {$output ne "NULL"} {
        lappend queue $output
      }
    }
  }
  dict values $found
}

# Nets that the level's partitions drive
proc partition_output_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $::env(PARTITION_MASTERS)} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  return $nets
}

# Split located pins {pin x y} into groups of at most a size, halving each group across its wider side
proc split_by_location {pins size} {
  if {[llength $pins] <= $size} {
    return [list $pins]
  }
  set xs [lmap pin $pins {lindex $pin 1}]
  set ys [lmap pin $pins {lindex $pin 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $index $pins]

  # Cut at a multiple of the size, so that the groups come out full
  set groups [expr {([llength $pins] + $size - 1) / $size}]
  set half [expr {($groups / 2) * $size}]
  concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [split_by_location [lrange $sorted $half end] $size]
}

# Arguments that keep the setup repair from swapping pins, where the level asks for it
# A pin swap on a clamp of a held partition output net stops on ODB-0373 with the clamp's enable taken off its net,
# which left two scan_out clamps undriven in top-r25.
proc pin_swap {} {
  expr {$::env(REPAIR_PIN_SWAP) ? {} : {-skip_pin_swap}}
}
