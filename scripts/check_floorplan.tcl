# Floorplan and scan check
source $::env(FLOW_ROOT)/flow/common/checks.tcl
source $::env(FLOW_ROOT)/flow/common/query.tcl
set level $::env(DESIGN_NAME)
set failures {}

# Record the outcome of one item
proc judge {item ok message} {
  global failures
  if {$ok} {
    puts "pass $item: $message"
  } else {
    puts "FAIL $item: $message"
    lappend failures $item
  }
}

# Targets of the specification's floorplan and scan plan
# Positions are lower-left corners in um, with the tolerance that snapping to the site and track grids needs.
set tolerance 4.0
set targets [dict create \
  jojoba_dsc {
    pins {
      west {s_beam_*}
      east {m_pix_* m_cs_*}
      south {ring_* enc_step cs_pwr_good test_mode scan_en scan_in* scan_out*}
      notch {clk rst_n}
    }
    taps {VDD {south 3 west 2} VSS {south 3 west 2} VDD_CS {south 4}}
    supply_layers {Metal1 Metal5 TopMetal1 TopMetal2}
    chains {0 ring_clk 1 clk 2 clk 3 clk 4 clk 5 clk 6 clk 7 clk 8 clk 9 clk 10 clk 11 clk 12 clk 13 clk 14 clk 15 clk
      16 clk 17 clk 18 clk 19 clk}
    power VDD
  } \
  cscan {
    pins {
      west {clk rst_n test_mode scan_en scan_in* cs_*}
      north {scan_out* cso_*}
    }
    taps {VDD_CS {} VSS {}}
    supply_layers {Metal1 Metal5 TopMetal1}
    chains {0 clk 1 clk 2 clk 3 clk}
    power VDD_CS
  }]
set target [dict get $targets $level]

# Load the placed design and the starting floorplan
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(PARTITION_SLOW_LIBS)] {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [die_points]
set die_box [$block getDieArea]
set die_width [expr {[$die_box xMax] / double($dbu)}]
set die_height [expr {[$die_box yMax] / double($dbu)}]
puts "check_floorplan: $level, die $die_width x $die_height um"

# Inner corner of the notch, where the die has one
set notch {}
foreach {x y} $die {
  if {$x > 0 && $x < $die_width && $y > 0 && $y < $die_height} {
    set notch [list $x $y]
  }
}

# Apply a test case, which breaks some targets on purpose
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  puts "check_floorplan: applying $::env(CHECK_CASE)"
  source $::env(CHECK_CASE)
}

# Flow settings
judge settings [expr {$::env(CORE_UTILIZATION) == 52}] "CORE_UTILIZATION $::env(CORE_UTILIZATION), target 52"
judge settings [expr {$::env(SCAN_CHAIN_LENGTH) <= 500}] "SCAN_CHAIN_LENGTH $::env(SCAN_CHAIN_LENGTH), at most 500"
set layer_order {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
judge settings [expr {[lsearch $layer_order $::env(MAX_ROUTING_LAYER)] <= [lsearch $layer_order Metal5]}] \
  "signal routing up to $::env(MAX_ROUTING_LAYER), at most Metal5"

# Utilization at the start and after placement
# A macro or block counts at its outline, as the placer sees it.
proc utilization {block} {
  set cells 0.0
  set blocks 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] / 1000.0 * [$master getHeight] / 1000.0}]
    if {[$master isBlock]} {
      set blocks [expr {$blocks + $area}]
    } elseif {![$master isFiller]} {
      set cells [expr {$cells + $area}]
    }
  }
  set core_area [polygon_area [polygon_points [$block getCoreAreaPolygon]]]
  list $cells $blocks $core_area [expr {100.0 * ($cells + $blocks) / $core_area}]
}

# Area of a polygon in um2
proc polygon_area {points} {
  set sum 0.0
  set count [expr {[llength $points] / 2}]
  for {set i 0} {$i < $count} {incr i} {
    set j [expr {($i + 1) % $count}]
    set sum [expr {$sum + [lindex $points [expr {2 * $i}]] * [lindex $points [expr {2 * $j + 1}]] \
      - [lindex $points [expr {2 * $j}]] * [lindex $points [expr {2 * $i + 1}]]}]
  }
  expr {abs($sum) / 2.0}
}

set placed [utilization $block]
lassign $placed cells blocks core_area placed_utilization
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(RESULTS_DIR)/2_floorplan.odb
lassign [utilization [[$start_db getChip] getBlock]] start_cells start_blocks start_core start_utilization
judge start_utilization [expr {abs($start_utilization - 52.0) <= 1.0}] \
  [format "starting %.1f%% over the core (%.0f um2 cells, %.0f um2 macros and blocks, %.0f um2 core), target 52" \
    $start_utilization $start_cells $start_blocks $start_core]

# Leave room for the clock tree and timing repair: a final 68% routed clean, and they add about 8 points
judge utilization [expr {$placed_utilization <= 60.0}] [format "placed %.1f%%, at most 60" $placed_utilization]

# Top: utilization of each region of the plan, from the boxes that the placement fenced
# A region is held to the same limit as the core, since its cells take the tree and repair with them. A cell
# counts where its centre stands, so the buffers that repair put into a region count there.
if {$level eq "jojoba_dsc"} {
  set plan_only 1
  source $::env(FLOW_ROOT)/flow/jojoba_dsc/regions.tcl
  dict for {region box} $plan_regions {
    lassign [lmap value $box {expr {round($value * $dbu)}}] x1 y1 x2 y2
    set cells 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isFiller]} {
        continue
      }
      set inst_box [$inst getBBox]
      set x [expr {([$inst_box xMin] + [$inst_box xMax]) / 2}]
      set y [expr {([$inst_box yMin] + [$inst_box yMax]) / 2}]
      if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
        set cells [expr {$cells + [$master getWidth] * [$master getHeight] / 1e6}]
      }
    }
    set area [expr {($x2 - $x1) * ($y2 - $y1) / 1e6}]
    set region_utilization [expr {100.0 * $cells / $area}]
    # Hold each fenced region to the placer's target density
    judge regions [expr {$region_utilization <= 100.0 * $::env(PLACE_DENSITY)}] \
      [format "%s from (%.0f, %.0f) to (%.0f, %.0f): %.0f um2 of cells in %.0f um2, %.1f%%, at most %.0f" $region \
        {*}$box $cells $area $region_utilization [expr {100.0 * $::env(PLACE_DENSITY)}]]
  }

  # Capture flops stand within 100 um of the macro pin that drives them, since the read leaves little time
  set farthest 0.0
  set captures 0
  set read_macros [concat [find_macros $sram u_store*] [find_macros $sram u_vcoord*]]
  foreach name $read_macros {
    foreach iterm [[$block findInst $name] getITerms] {
      if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [$iterm getBBox]
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} {
          set flop [$load getBBox]
          set distance [expr {(abs([$flop xMin] + [$flop xMax] - [$pin xMin] - [$pin xMax]) / 2.0 \
            + abs([$flop yMin] + [$flop yMax] - [$pin yMin] - [$pin yMax]) / 2.0) / $dbu}]
          set farthest [expr {max($farthest, $distance)}]
          incr captures
        }
      }
    }
  }
  judge regions [expr {$captures == 64 * [llength $read_macros] && $farthest <= 100.0}] \
    [format "%d capture flops for %d macros, the farthest %.1f um from its pin, at most 100" $captures \
      [llength $read_macros] $farthest]

  # The store's address multiplexers and enable gates stand within 100 um of their macro's pins, seen through the
  # buffers that repair put after them
  set farthest 0.0
  set gates 0
  foreach name [find_macros $sram u_store*] {
    foreach iterm [[$block findInst $name] getITerms] {
      if {![regexp {^A_(ADDR|MEN|WEN)} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set driver [net_driver [$iterm getNet]]
      while {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        set driver [net_driver [[[$driver getInst] findITerm A] getNet]]
      }
      if {$driver eq "NULL" || [[[$driver getInst] getMaster] isSequential]} {
        continue
      }
      set pin [$iterm getBBox]
      set gate [[$driver getInst] getBBox]
      set distance [expr {(abs([$gate xMin] + [$gate xMax] - [$pin xMin] - [$pin xMax]) / 2.0 \
        + abs([$gate yMin] + [$gate yMax] - [$pin yMin] - [$pin yMax]) / 2.0) / $dbu}]
      set farthest [expr {max($farthest, $distance)}]
      incr gates
    }
  }
  judge regions [expr {$gates > 0 && $farthest <= 100.0}] \
    [format "%d bank address and enable pins driven by gates, the farthest %.1f um from its pin, at most 100" \
      $gates $farthest]
}

# Keep-outs: no cell within the halo of a macro or block
set halo [expr {$::env(MACRO_HALO) * $dbu}]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout name x1 y1 x2 y2
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      if {$intruders < 5} {
        puts "  [$inst getName] lies within the keep-out of $name"
      }
      incr intruders
    }
  }
}
judge keepouts [expr {$intruders == 0}] "$intruders cells within $::env(MACRO_HALO) um of a macro or block"

# Keep-outs: no VDD metal over the partition
foreach partition [find_macros cscan] {
  set box [[$block findInst $partition] getBBox]
  set crossings 0
  foreach swire [[$block findNet VDD] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape xMin] < [$box xMax] && [$shape xMax] > [$box xMin] && [$shape yMin] < [$box yMax] && [$shape yMax] > [$box yMin]} {
        incr crossings
      }
    }
  }
  judge keepouts [expr {$crossings == 0}] "$crossings VDD shapes over the partition $partition"
}

# Edge that a box lies on, or none
proc edge_of {box} {
  global notch die_width die_height dbu
  set x1 [expr {[$box xMin] / double($dbu)}]
  set y1 [expr {[$box yMin] / double($dbu)}]
  set x2 [expr {[$box xMax] / double($dbu)}]
  set y2 [expr {[$box yMax] / double($dbu)}]
  if {$x1 == 0} {
    return west
  } elseif {$x2 == $die_width} {
    return east
  } elseif {$y1 == 0} {
    return south
  } elseif {$y2 == $die_height} {
    return north
  }
  if {$notch ne ""} {
    lassign $notch x y
    if {($y2 == $y && $x1 >= $x) || ($x2 == $x && $y1 >= $y)} {
      return notch
    }
  }
  return none
}

# Pin sides: every signal port is placed on its edge
set planned_ports {}
dict for {edge patterns} [dict get $target pins] {
  set wrong {}
  foreach name [port_names $patterns] {
    lappend planned_ports $name
    set bterm [$block findBTerm $name]
    set sides {}
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend sides [edge_of $box]
      }
    }
    if {$sides eq "" || [lsort -unique $sides] ne $edge} {
      lappend wrong "$name ([join [lsort -unique $sides] ,])"
    }
  }
  judge pins [expr {[llength $wrong] == 0}] "$edge edge: [llength [port_names $patterns]] ports, misplaced [lrange $wrong 0 4]"
}
set unplanned {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $planned_ports} {
    lappend unplanned [$bterm getName]
  }
}
judge pins [expr {[llength $unplanned] == 0}] "ports without a planned edge: [lrange $unplanned 0 4]"

# Top: streams leave the east edge below the notch, the C-scan stream below the pixel stream
if {$level eq "jojoba_dsc"} {
  lassign $notch notch_x notch_y
  proc pin_heights {patterns} {
    global block dbu
    lmap name [port_names $patterns] {
      set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
      expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}
    }
  }
  set pixel [lsort -real [pin_heights m_pix_*]]
  set cscan [lsort -real [pin_heights m_cs_*]]
  judge pins [expr {[lindex $pixel end] < $notch_y && [lindex $cscan end] < [lindex $pixel 0]}] \
    [format "pixel pins at y %.0f to %.0f, C-scan pins at y %.0f to %.0f, notch at y %.0f" \
      [lindex $pixel 0] [lindex $pixel end] [lindex $cscan 0] [lindex $cscan end] $notch_y]
}

# Macros: legal, never turned, pins toward their channel
if {[catch {check_macros} message]} {
  judge macros 0 $message
} else {
  judge macros 1 "every macro placed, unturned and inside the die"
}
set expected {}
if {$level eq "jojoba_dsc"} {
  set sram RM_IHPSG13_1P_512x64_c2_bm_bist
  set height 191.34
  set bank 0
  foreach channel_bottom {453.0 1026.0} {
    foreach {y orientation} [list [expr {$channel_bottom - $height}] MX [expr {$channel_bottom + 150.0}] R0] {
      foreach x {100 985} {
        lappend expected [lindex [find_macros $sram u_store*] $bank] $x $y $orientation
        incr bank
      }
    }
  }
  foreach name [find_macros $sram u_vcoord*] x {100 985} {
    lappend expected $name $x [expr {$die_height - 40.0 - $height}] R0
  }
  set partition_master [[ord::get_db] findMaster cscan]
  lappend expected [find_macros cscan] [expr {$die_width - 20.0 - [$partition_master getWidth] / double($dbu)}] 20.0 R0
} else {
  # Line 0 on the south edge facing up, line 1 facing down into the same channel, the table facing the north strip,
  # all 60 um short of the east edge
  foreach name [find_macros RM_IHPSG13_1P_64x64_c2_bm_bist] orientation {MX R0 MX} {
    lappend expected $name [expr {$die_width - 2.0 - 784.48 - 60.0}] {} $orientation
  }
}
foreach {name x y orientation} $expected {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    judge macros 0 "$name is missing"
    continue
  }
  set box [$inst getBBox]
  set actual_x [expr {[$box xMin] / double($dbu)}]
  set actual_y [expr {[$box yMin] / double($dbu)}]
  set ok [expr {[$inst getOrient] eq $orientation && abs($actual_x - $x) <= $tolerance && ($y eq "" || abs($actual_y - $y) <= $tolerance)}]
  set planned_y [expr {$y eq "" ? "any" : [format %.1f $y]}]
  judge macros $ok [format "%s at (%.1f, %.1f) %s, planned (%.1f, %s) %s" $name $actual_x $actual_y [$inst getOrient] \
    $x $planned_y $orientation]
}

# Supply taps: TopMetal2 block pins by edge at the top, TopMetal1 pins at the partition
dict for {name sides} [dict get $target taps] {
  set net [$block findNet $name]
  set count [dict create]
  set layers {}
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
        if {[[$box getTechLayer] getName] eq "TopMetal2"} {
          dict incr count [edge_of $box]
        }
      }
    }
  }
  if {$level eq "cscan"} {
    judge taps [expr {[llength $layers] > 0 && [lsort -unique $layers] eq "TopMetal1"}] \
      "$name: [llength $layers] supply pins on [lsort -unique $layers]"
  } else {
    judge taps [expr {[lsort -stride 2 $count] eq [lsort -stride 2 $sides]}] "$name: TopMetal2 taps $count, planned $sides"
  }
}
if {$level eq "jojoba_dsc"} {
  set partition_box [[$block findInst [find_macros cscan]] getBBox]
  foreach name {VDD VSS VDD_CS} {
    set inside 0
    set south 0
    foreach pin [[lindex [[$block findNet $name] getBTerms] 0] getBPins] {
      foreach box [$pin getBoxes] {
        if {[edge_of $box] eq "south"} {
          incr south
          incr inside [expr {[$box xMin] >= [$partition_box xMin] && [$box xMax] <= [$partition_box xMax]}]
        }
      }
    }
    set planned [expr {$name eq "VDD_CS" ? $south : 0}]
    judge taps [expr {$inside == $planned}] "$name: $inside of $south south taps within the partition's span, planned $planned"
  }
}

# Supply metal only on the grid's layers
set stray {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] ni [dict get $target supply_layers]} {
        lappend stray [[$shape getTechLayer] getName]
      }
    }
  }
}
judge grid [expr {[llength $stray] == 0}] "supply wires on [dict get $target supply_layers] only, others: [lsort -unique $stray]"

# TopMetal2 lines wider than 5 um keep 5 um from a neighbour beside them for over 50 um (TM2.bR)
set wide {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "TopMetal2"} {
        lappend wide [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [$net getName]]
      }
    }
  }
}
set close 0
set limit [expr {5 * $dbu}]
set run [expr {50 * $dbu}]
foreach a $wide {
  lassign $a ax1 ay1 ax2 ay2
  if {min($ax2 - $ax1, $ay2 - $ay1) <= $limit} {
    continue
  }
  foreach b $wide {
    lassign $b bx1 by1 bx2 by2
    set overlap_x [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
    set overlap_y [expr {min($ay2, $by2) - max($ay1, $by1)}]
    set gap_y [expr {max($by1 - $ay2, $ay1 - $by2)}]
    set gap_x [expr {max($bx1 - $ax2, $ax1 - $bx2)}]
    if {($gap_y > 0 && $gap_y < $limit && $overlap_x > $run) || ($gap_x > 0 && $gap_x < $limit && $overlap_y > $run)} {
      incr close
    }
  }
}
judge grid [expr {$close == 0}] "$close TopMetal2 pairs closer than 5 um beside a wide line for over 50 um"

# Signal pins and wires on Metal1 to Metal5
set high {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[lsearch $layer_order [[$box getTechLayer] getName]] > [lsearch $layer_order Metal5]} {
        lappend high [$bterm getName]
      }
    }
  }
}
judge layers [expr {[llength $high] == 0}] "signal pins above Metal5: [lrange $high 0 4]"

# Scan flops and output ports that a net reaches through buffers, hold-repair delay cells and the gates that hold the
# scan outputs low outside test mode, as {flop INSTANCE} and {port NAME}
proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|dlygate)} $master] || ([string match scan_out_gate_* [$inst getName]] \
      && [[$iterm getMTerm] getName] eq "A")} {
      lappend loads {*}[scan_loads [[$inst findITerm X] getNet]]
    } elseif {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SCD"} {
      lappend loads [list flop $inst]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads [list port [$bterm getName]]
    }
  }
  return $loads
}

# Scan chains: trace each from its scan input, and hold it to one clock, one supply and 500 flops
set chained [dict create]
dict for {chain clock} [dict get $target chains] {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  set ends 0
  while {[llength $flops] <= 2000} {
    set next ""
    foreach load [scan_loads $net] {
      lassign $load kind what
      if {$kind eq "flop"} {
        set next $what
      } elseif {$what eq "scan_out\[$chain\]"} {
        set ends 1
      }
    }
    if {$next eq "" || [dict exists $chained [$next getName]]} {
      break
    }
    lappend flops $next
    dict set chained [$next getName] $chain
    set net [[$next findITerm Q] getNet]
  }
  set clocks [lsort -unique [lmap flop $flops {clock_of $flop}]]
  set supplies [lsort -unique [lmap flop $flops {[[$flop findITerm VDD] getNet] getName}]]
  set enabled 0
  foreach flop $flops {
    incr enabled [expr {[trace_back [[$flop findITerm SCE] getNet]] eq {port scan_en}}]
  }
  set last_first [expr {[llength $flops] && [first_stage [lindex $flops end]]}]
  judge chains [expr {$ends && [llength $flops] > 0 && [llength $flops] <= 500 && $clocks eq $clock \
    && $supplies eq [dict get $target power] && $enabled == [llength $flops] && !$last_first}] \
    "chain $chain: [llength $flops] flops on $clocks and $supplies, planned $clock and [dict get $target power],\
 [expr {$ends ? "ends" : "does not end"}] at scan_out, $enabled on scan_en[expr {$last_first ? ", ends on a first stage" : ""}]"
}
set loose 0
set plain 0
set gates 0
set gated 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[is_scan_flop $inst] && ![dict exists $chained [$inst getName]]} {
    incr loose
  }
  if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![is_scan_flop $inst] && $master ne $::env(CLOCK_GATE)} {
    incr plain
  }
  if {$master eq $::env(CLOCK_GATE)} {
    incr gates
    incr gated [expr {[trace_back [[$inst findITerm SCE] getNet]] eq {port scan_en}}]
  }
}
judge chains [expr {$loose == 0 && $plain == 0}] "$loose scan flops on no chain, $plain flops without scan"

# Clock gates take their test enable from scan_en
judge chains [expr {$gated == $gates}] "$gated of $gates clock gates take their test enable from scan_en"

# Waive the misses that signoff/pending lists for this level, each as LEVEL.floorplan_ITEM with its reason
# A row whose item passes fails the check, so that no waiver outlives its miss.
set pending [open $::env(FLOW_ROOT)/signoff/pending]
foreach line [split [read $pending] "\n"] {
  if {![regexp "^$level\\.floorplan_(\\S+)\\s+(.*)\$" $line -> item reason]} {
    continue
  }
  if {$item in $failures} {
    set failures [lsearch -all -inline -not -exact $failures $item]
    puts "waived $item: $reason"
  } else {
    judge waivers 0 "signoff/pending waives $item, which passes or is no item of this check"
  }
}
close $pending

# Verdict
# A test case names the items that it breaks, and its run still fails.
if {[info exists expected_failures]} {
  set outcome [expr {[lsort -unique $failures] eq [lsort $expected_failures] ? "as expected" : "NOT as expected"}]
  puts "check_floorplan: the case breaks [lsort $expected_failures], which failed $outcome"
}
if {[llength $failures]} {
  puts "FLOORPLAN CHECK FAIL: [lsort -unique $failures]"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
