# Power grid of the top
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set partition [find_macros cscan]
set partition_box [[$block findInst $partition] getBBox]

# Connect cells and SRAMs to VDD, and the partition to VDD_CS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD_CS -inst_pattern "^[string map {[ \\[ ] \\] . \\.} $partition]$" -pin_pattern {^VDD_CS$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_CS

# Cell rails under TopMetal1 straps, with TopMetal2 straps across the die for the west taps
# TopMetal2 pairs stand 20 um apart, well over the 5 um that lines wider than 5 um need (TM2.bR). The straps are 20 um
# wide, since the sustained workload's power put VDD at 1.06% against the top's 1.2% with straps of 10 um, the
# worst drop at the east edge below the notch, 1,000 um from the nearest tap (layout of top-r18).
define_pdn_grid -name core -voltage_domains CORE -pins {}
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -spacing 14.0 -pitch 60.0 -offset 10.0 -nets {VDD VSS}
add_pdn_stripe -grid core -layer TopMetal2 -width 20.0 -spacing 20.0 -pitch 120.0 -offset 60.0 -nets {VDD VSS}
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Cross the SRAMs' Metal4 supply pins with Metal5 straps, joined up to TopMetal1
# Four pairs over each 191 um macro leave about nine Metal5 tracks in ten to the buses.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 6.0 -pitch 48.0 -offset 12.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Join the partition's TopMetal1 supply pins from TopMetal2, in line with the core's straps so that VSS can be bridged
# VDD_CS runs where VDD runs outside, and no VDD metal crosses the partition.
define_pdn_grid -name partition -macro -instances $partition -grid_over_boundary -starts_with POWER
add_pdn_stripe -grid partition -layer TopMetal2 -width 20.0 -spacing 20.0 -pitch 120.0 -offset 60.0 -nets {VDD_CS VSS}
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

pdngen

# Supply taps
# Each tap is a TopMetal2 block pin on the die edge. A south tap of VDD or VSS lands on a TopMetal1 strap, which a
# TopMetal1 stub extends to the edge, and a VDD_CS tap runs on TopMetal2 up to the partition's lowest strap.
set tm1 [$tech findLayer TopMetal1]
set tm2 [$tech findLayer TopMetal2]

# Straps of a net on a layer, as {x1 y1 x2 y2} in database units
proc straps {net layer} {
  set result {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer} {
        lappend result [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $result
}

# Via that the grid drew between TopMetal1 and TopMetal2 on a net
proc top_via {net} {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] && [$box getBlockVia] ne "NULL" && [[[$box getBlockVia] getTopLayer] getName] eq "TopMetal2"} {
        return [$box getBlockVia]
      }
    }
  }
  error "no TopMetal1 to TopMetal2 via on [$net getName]"
}

# Lowest and highest y of a via's shapes about its origin, in database units
proc via_extent {via} {
  set low {}
  set high {}
  foreach box [$via getBoxes] {
    lappend low [$box yMin]
    lappend high [$box yMax]
  }
  if {$low eq ""} {
    error "via [$via getName] has no shapes"
  }
  list [tcl::mathfunc::min {*}$low] [tcl::mathfunc::max {*}$high]
}

# Draw a tap: its shapes on the net and a block pin on its TopMetal2 shape
proc add_tap {net shapes pin_rect} {
  set swire [odb::dbSWire_create $net ROUTED]
  foreach shape $shapes {
    lassign $shape kind what x1 y1 x2 y2
    if {$kind eq "wire"} {
      odb::dbSBox_create $swire $what $x1 $y1 $x2 $y2 STRIPE
    } else {
      odb::dbSBox_create $swire $what $x1 $y1 STRIPE
    }
  }
  set bterm [$net getBTerms]
  if {$bterm eq ""} {
    set bterm [odb::dbBTerm_create $net [$net getName]]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
  }
  set pin [odb::dbBPin_create [lindex $bterm 0]]
  odb::dbBox_create $pin $::tm2 {*}$pin_rect
  $pin setPlacementStatus FIRM
}

# Straps nearest to some coordinates, one each
proc nearest {candidates index targets} {
  set chosen {}
  foreach target $targets {
    set best [lindex [lsort -real -index 0 [lmap strap $candidates {
      list [expr {abs(([lindex $strap $index] + [lindex $strap [expr {$index + 2}]]) / 2.0 - $target)}] $strap
    }]] 0 1]
    lappend chosen $best
  }
  return $chosen
}

set dbu [$block getDbUnitsPerMicron]
set tap_width [expr {20 * $dbu}]

# South pads of VDD and VSS sit on TopMetal1 straps 20 um apart, so they are narrower than the straps' pitch
# Pads of 20 um touched their neighbours of the other net, a short that signoff found in run top-r16. Each pad is as
# tall as the grid's TopMetal1 to TopMetal2 via, whose lowest shape sits on the die edge: a via centred on a pad of
# 10 um reached 5 um below the die in top-r23 (make views-check-top).
set pad_width [expr {10 * $dbu}]
set die_height_dbu [[$block getDieArea] yMax]
set partition_west [$partition_box xMin]

foreach name {VDD VSS} {
  set net [$block findNet $name]

  # Two west taps, extending TopMetal2 straps to the west edge at a third and two thirds of the height
  set west [lsort -integer -index 1 [straps $net $tm2]]
  foreach strap [nearest $west 1 [list [expr {$die_height_dbu / 3}] [expr {2 * $die_height_dbu / 3}]]] {
    lassign $strap x1 y1 x2 y2
    set rect [list 0 $y1 [expr {$x1 + $tap_width}] $y2]
    add_tap $net [list [list wire $tm2 {*}$rect]] $rect
  }

  # Three south taps west of the partition, on TopMetal1 straps at a sixth, a half and five sixths of its offset
  set south {}
  foreach strap [straps $net $tm1] {
    if {[lindex $strap 2] < $partition_west && [lindex $strap 1] < [$partition_box yMax]} {
      lappend south $strap
    }
  }
  set via [top_via $net]
  lassign [via_extent $via] via_low via_high
  set pad_height [expr {max(10 * $dbu, $via_high - $via_low)}]
  foreach strap [nearest $south 0 [list [expr {$partition_west / 6}] [expr {$partition_west / 2}] [expr {5 * $partition_west / 6}]]] {
    lassign $strap x1 y1 x2 y2
    set middle [expr {($x1 + $x2) / 2}]
    set pad [list [expr {$middle - $pad_width / 2}] 0 [expr {$middle + $pad_width / 2}] $pad_height]
    add_tap $net [list [list wire $tm1 $x1 0 $x2 [expr {$y1 + $pad_height}]] [list wire $tm2 {*}$pad] \
      [list via $via $middle [expr {-$via_low}]]] $pad
  }
}

# Join the partition's TopMetal1 supply pins to the TopMetal2 straps above them
# pdngen draws no via there, because the partition's abstract blocks TopMetal1 over its whole area.
set inst [$block findInst $partition]
lassign [$inst getOrigin] origin_x origin_y
set via [top_via [$block findNet VSS]]
foreach name {VDD_CS VSS} {
  set net [$block findNet $name]
  set swire [odb::dbSWire_create $net ROUTED]
  set joins 0
  foreach mpin [[[$inst getMaster] findMTerm $name] getMPins] {
    foreach pin [$mpin getGeometry] {
      if {[[$pin getTechLayer] getName] ne "TopMetal1"} {
        continue
      }
      set x [expr {$origin_x + ([$pin xMin] + [$pin xMax]) / 2}]
      foreach strap [straps $net $tm2] {
        lassign $strap x1 y1 x2 y2
        if {$x > $x1 && $x < $x2 && $y1 >= $origin_y + [$pin yMin] && $y2 <= $origin_y + [$pin yMax]} {
          odb::dbSBox_create $swire $via $x [expr {($y1 + $y2) / 2}] STRIPE
          incr joins
        }
      }
    }
  }
  puts "partition $name: $joins vias to TopMetal2"
}

# Bridge each partition VSS strap to the core strap in line with it on the west
set net [$block findNet VSS]
set swire [odb::dbSWire_create $net ROUTED]
set bridges 0
set vss_straps [straps $net $tm2]
foreach strap $vss_straps {
  lassign $strap x1 y1 x2 y2
  if {$x1 < $partition_west - 50 * $dbu} {
    continue
  }
  foreach core_strap $vss_straps {
    lassign $core_strap cx1 cy1 cx2 cy2
    if {$cy1 == $y1 && $cy2 == $y2 && $cx2 < $x1 && $cx2 > $partition_west - 100 * $dbu} {
      odb::dbSBox_create $swire $tm2 [expr {$cx2 - $dbu}] $y1 [expr {$x1 + $dbu}] $y2 STRIPE
      incr bridges
    }
  }
}
puts "partition VSS: $bridges bridges to the core straps"

# Four VDD_CS taps on the south edge within the partition's span, up to its lowest VDD_CS strap
set net [$block findNet VDD_CS]
set lowest [lindex [lsort -integer -index 1 [straps $net $tm2]] 0]
set span [expr {[$partition_box xMax] - $partition_west}]
foreach fraction {0.125 0.375 0.625 0.875} {
  set middle [expr {$partition_west + int($fraction * $span)}]
  set rect [list [expr {$middle - $tap_width / 2}] 0 [expr {$middle + $tap_width / 2}] [lindex $lowest 3]]
  add_tap $net [list [list wire $tm2 {*}$rect]] [list [lindex $rect 0] 0 [lindex $rect 2] [expr {10 * $dbu}]]
}
