# Placement regions of the top

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
set halo $::env(MACRO_HALO)

# Box of an instance in um
proc inst_box {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / 1000.0}}
}

# Find the floorplan's landmarks
set banks [find_macros $sram u_store*]
set grids [find_macros $sram u_vcoord*]
set partition [find_macros cscan]
lassign [inst_box [lindex $banks 0]] store_x1 store_y1 west_x2
lassign [inst_box [lindex $banks 7]] east_x1 - store_x2 store_y2
lassign [inst_box [lindex $grids 0]] - grid_y1
lassign [inst_box $partition] partition_x1 - - partition_y2
set core_box [$block getCoreArea]
lassign [lmap value [list [$core_box xMin] [$core_box yMin] [$core_box xMax] [$core_box yMax]] {expr {$value / 1000.0}}] \
  core_x1 core_y1 core_x2 core_y2
set notch_y $core_y2
foreach {x y} [polygon_points [$block getCoreAreaPolygon]] {
  if {$x > $core_x1 && $x < $core_x2 && $y > $core_y1 && $y < $core_y2} {
    set notch_y $y
  }
}

# Sizes
# The lane region leaves a gap beside the store, where the channels' buses leave for the lanes.
set channel_mouth 10.0
set capture_depth 20.0
set clamp_width 640.0
set clamp_depth 100.0

# Plan regions, each one box in um, since the placer holds a group to the bounding box of its region
# The write buffer stands in the gap between the store columns. Its choice of word depends on the banks that the
# issue stage reads in the same cycle and drives the banks' enables, so it must lie between the lanes and the banks,
# and its words reach both channels through the gap, since no vertical wire crosses a macro.
# The clamps and the C-scan slice stand at the partition's outputs and the C-scan pins, at the east end.
# The generator stops short of the grid macros, where their capture flops stand.
set clamps_y2 [expr {$partition_y2 + $halo + $clamp_depth}]
set plan_regions [dict create \
  ingest [list $core_x1 [expr {$store_y1 - $halo}] [expr {$store_x1 - $halo}] $store_y2] \
  write_buffer [list [expr {$west_x2 + $halo}] [expr {$store_y1 - $halo}] [expr {$east_x1 - $halo}] \
    [expr {$store_y2 + $halo}]] \
  south [list $core_x1 $core_y1 [expr {$partition_x1 - $halo}] [expr {$store_y1 - $halo}]] \
  clamps [list [expr {$core_x2 - $clamp_width}] [expr {$partition_y2 + $halo}] $core_x2 $clamps_y2] \
  lanes [list [expr {$store_x2 + $halo + $channel_mouth}] $clamps_y2 $core_x2 $notch_y] \
  generator [list $store_x1 [expr {$store_y2 + $halo}] $store_x2 [expr {$grid_y1 - $halo - $capture_depth}]]]

# Stop here when only the plan is wanted, as the floorplan check does
if {[info exists plan_only]} {
  return
}

source $::env(FLOW_ROOT)/flow/common/pin_cells.tcl

# Place each capture flop in front of the macro pin that drives it, in the order of the pins
set taken [dict create]
set group_of [dict create]
set capture_count 0
foreach macro [concat $banks $grids] {
  set rows [pin_rows $macro]
  set flops {}
  foreach iterm [[$block findInst $macro] getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} {
        lappend flops [list [pin_x $iterm] [$load getInst]]
      }
    }
  }
  foreach entry [lsort -integer -index 0 $flops] {
    lassign $entry x flop
    place_at_pin $flop $rows $x
    dict set group_of $flop ""
    incr capture_count
  }
}

# Give each store macro its own copy of a gate that drives its address or enables
# Synthesis shares the address multiplexer of banks b and b + 4, which lie a row of macros apart, so no single
# place is near both. Each copy stands in front of its macro's pin, and a gate left without loads is removed.
set copies 0
foreach macro $banks {
  set inst [$block findInst $macro]
  set rows [pin_rows $macro]
  foreach iterm [$inst getITerms] {
    if {![regexp {^A_(ADDR|MEN|WEN|REN)} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [net_driver [$iterm getNet]]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isSequential] || [[[$driver getInst] getMaster] isBlock]} {
      continue
    }
    set gate [$driver getInst]
    set name "[$gate getName]_bank[lsearch -exact $banks $macro]"
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    foreach input [$gate getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        [$copy findITerm [[$input getMTerm] getName]] connect [$input getNet]
      }
    }
    set net [odb::dbNet_create $block "${name}_net"]
    [$copy findITerm [[$driver getMTerm] getName]] connect $net
    set old_net [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    place_at_pin $copy $rows [pin_x $iterm]
    dict set group_of $copy ""
    incr copies

    # Remove the shared gate once its last load has a copy
    set loads 0
    foreach load [$old_net getITerms] {
      incr loads [$load isInputSignal]
    }
    if {$loads == 0 && [llength [$old_net getBTerms]] == 0} {
      odb::dbInst_destroy $gate
      odb::dbNet_destroy $old_net
    }
  }
}
puts "regions: $capture_count capture flops and $copies bank control gates placed in front of their pins"

# Assign the units by their hierarchical names
set unit_regions {
  u_store.u_wbuf.* write_buffer
  u_ingest.* ingest
  u_imaging.* lanes
  u_vcoord.* generator
  u_ring.* south
  u_regs.* south
  u_pwr.* south
  u_clamp.* clamps
  u_csout.* clamps
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [dict exists $group_of $inst]} {
    continue
  }
  foreach {pattern region} $unit_regions {
    if {[string match $pattern [$inst getName]]} {
      dict set group_of $inst $region
      break
    }
  }
}

# Group of two cells together, "" for none, * for groups that lie apart
proc merge_groups {first second} {
  if {$first eq "" || $first eq $second} {
    return $second
  }
  if {$second eq ""} {
    return $first
  }
  return *
}

# Group that every load of a cell reaches through logic, "" for none, * for several
# Synthesis leaves the logic without hierarchical names, so a gate or clock gate joins the region of the flops
# that it drives. Other flops, macros, ports and the partition stop the search.
proc fanout_group {inst} {
  global group_of
  if {[dict exists $group_of $inst]} {
    return [dict get $group_of $inst]
  }
  dict set group_of $inst ""
  set master [$inst getMaster]
  if {[$master isBlock] || ([$master isSequential] && [$master getName] ne $::env(CLOCK_GATE))} {
    return ""
  }
  set result ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        set result [merge_groups $result [fanout_group [$load getInst]]]
      }
    }
  }
  dict set group_of $inst $result
  return $result
}
foreach inst [$block getInsts] {
  fanout_group $inst
}

# Let logic whose loads reach no region join the region of all its drivers that have one, as a unit's output
# multiplexers do, and repeat while cells join
# Logic whose loads lie in several regions stays free, so that it settles between them.
set joined 1
while {$joined} {
  set joined 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict get $group_of $inst] ne "" || [$master isBlock] || [$master isSequential]} {
      continue
    }
    set result ""
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [set driver [net_driver [$iterm getNet]]] eq "NULL"} {
        continue
      }
      set group [dict get $group_of [$driver getInst]]
      if {$group ne "*"} {
        set result [merge_groups $result $group]
      }
    }
    if {$result ni {"" *}} {
      dict set group_of $inst $result
      incr joined
    }
  }
}

# Create the fences, each an exclusive region with its group
dict for {name box} $plan_regions {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
  odb::dbGroup_create $region $name
}

# Keep the strip between the two middle rows of banks free of cells, beside the write buffer's gap
# Every pin of those banks faces a channel, so a cell in the strip joins both channels with wires that go round the
# macros: in top-r16 its clock nets were routed four to eight times their span.
lassign [inst_box [lindex $banks 2]] - - - strip_y1
lassign [inst_box [lindex $banks 4]] - strip_y2
set keepouts [list [list $store_x1 $strip_y1 $west_x2 $strip_y2] [list $east_x1 $strip_y1 $store_x2 $strip_y2]]


# Fill the groups
set free_cells 0
set free_area 0.0
dict for {inst name} $group_of {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getPlacementStatus] eq "FIRM"} {
    continue
  }
  if {$name in {"" *}} {
    incr free_cells
    set free_area [expr {$free_area + [$master getWidth] * [$master getHeight] / 1e6}]
  } else {
    [$block findGroup $name] addInst $inst
  }
}

# Report each region's fill
dict for {name box} $plan_regions {
  lassign $box x1 y1 x2 y2
  set area [expr {($x2 - $x1) * ($y2 - $y1)}]
  set cells 0.0
  set count 0
  foreach inst [[$block findGroup $name] getInsts] {
    set cells [expr {$cells + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / 1e6}]
    incr count
  }
  puts [format "region %-12s %6d cells, %8.0f um2 in %8.0f um2, %5.1f%%" $name $count $cells $area \
    [expr {100.0 * $cells / $area}]]
}
puts [format "region %-12s %6d cells, %8.0f um2" none $free_cells $free_area]
