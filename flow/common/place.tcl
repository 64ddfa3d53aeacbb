# Placement
source $::env(FLOW_ROOT)/flow/common/checks.tcl
source $::env(FLOW_ROOT)/flow/common/query.tcl
source $::env(FLOW_ROOT)/flow/common/libraries.tcl
source $::env(FLOW_ROOT)/flow/common/reset_tree.tcl
set_thread_count $::env(NUM_CORES)
read_db $::env(RESULTS_DIR)/3_pdn.odb

# Read the flow constraints, with scan_en and test_mode free
read_constraints $::env(SDC_FILE)
source $::env(FLOW_ROOT)/flow/common/parasitics.tcl
set_corner_rc
source $::env(FLOW_ROOT)/flow/common/routing.tcl

# Fence the plan's regions, where the level has them
set regions $::env(FLOW_ROOT)/flow/$::env(DESIGN_NAME)/regions.tcl
if {[file exists $regions]} {
  source $regions
}

# Place globally, for timing
# With fences, the placer counts the sites outside an L-shaped die against every fence and stops, so it sees the
# die's bounding rectangle for this step. The notch has no rows, so no cell enters it. Its timing repair stopped
# inside fences with RSZ-2008 on long high-fanout nets, so fenced cells are placed for wire length, and the timing
# repair that follows placement sees them.
set block [ord::get_db_block]
set die_polygon [$block getDieAreaPolygon]
if {[llength [$block getGroups]]} {
  $block setDieArea [$block getDieArea]
  global_placement -density $::env(PLACE_DENSITY)
} elseif {[info exists ::env(PLACE_ROUTABILITY)] && $::env(PLACE_ROUTABILITY)} {
  global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)
} else {
  global_placement -timing_driven -density $::env(PLACE_DENSITY)
}
$block setDieArea $die_polygon

# Lift the fences once the cells stand in them
# Repair and clock buffers join no group, so legalization would push every buffer inside a fence out of it.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Block the level's keep-out boxes from legalization on
# The global placer counts a blockage's whole area against every fence, so the boxes are blocked only after it, and
# legalization moves the cells that it placed there.
if {[info exists keepouts]} {
  set dbu [$block getDbUnitsPerMicron]
  foreach box $keepouts {
    odb::dbBlockage_create $block {*}[lmap value $box {expr {round($value * $dbu)}}]
    puts "place: no cells in [join $box {, }] um"
  }
}

# Free the cells that stood fixed for global placement, so that legalization may move them
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}

# Stitch the scan chains by location
source $::env(FLOW_ROOT)/flow/common/scan.tcl

# Place each partition output's clamp just outside the partition's pin
# The placer stood the clamp of cso_tdata[46] 350 um from its pin in top-r23, and the stricter antenna deck found the
# clamp's input at a ratio of 372 on the Metal3 wire between them, since the partition's driver joins that wire only
# on a higher metal (make physical-antenna-strict). Legalization then finds each clamp a site beside its pin.
set clamps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $::env(PARTITION_MASTERS)} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    foreach load [[$iterm getNet] getITerms] {
      set cell [$load getInst]
      if {![$load isInputSignal] || [[$cell getMaster] isBlock]} {
        continue
      }
      set width [[$cell getMaster] getWidth]
      set height [[$cell getMaster] getHeight]
      set gap [expr {2 * $::env(MACRO_HALO) * [$block getDbUnitsPerMicron]}]
      set x [expr {$pin_x - $width / 2}]
      set y [expr {$pin_y - $height / 2}]
      set edges [list [list north [expr {[$box yMax] - $pin_y}]] [list south [expr {$pin_y - [$box yMin]}]] \
        [list west [expr {$pin_x - [$box xMin]}]] [list east [expr {[$box xMax] - $pin_x}]]]
      switch [lindex [lsort -integer -index 1 $edges] 0 0] {
        north {set y [expr {[$box yMax] + $gap}]}
        south {set y [expr {[$box yMin] - $gap - $height}]}
        west {set x [expr {[$box xMin] - $gap - $width}]}
        east {set x [expr {[$box xMax] + $gap}]}
      }
      $cell setLocation $x $y
      incr clamps
    }
  }
}
puts "place: $clamps partition output loads moved beside their pins"

# Hold the partitions' output nets from every repair
# A buffer between a partition's output and its clamp stands on VDD with a floating input while VDD_CS is off, and
# the hold repair of top-r22 put 26 delay cells there (make upf-check).
set partition_nets [partition_output_nets]
foreach net $partition_nets {
  $net setDoNotTouch 1
}
puts "place: [llength $partition_nets] partition output nets held from repair"

# Buffer ports and repair slew, capacitance and fanout
estimate_parasitics -placement
buffer_ports

# Give every group of up to 8 neighbouring constant loads its own tie cell
# One tie cell drove over a thousand pins, past IHP's fanout limit of 8, and one tie for each load took 8,047 cells and
# 58,400 um2 at the top (runs/top-r16.rst). After buffer_ports, constant outputs count among the loads through their
# buffers.
group_tie_loads 8 20

# Build the asynchronous resets as trees of clusters, then buffer every wire longer than the level's limit
# Where the level asks for it, the clock nets are held for the tree builder: repair buffers on them stood up to
# 1,297 um from their loads at the top (layout of top-r18).
build_reset_trees $::env(RESET_TREE_BUFFER) 8
set clock_nets [expr {$::env(PLACE_HOLD_CLOCK_NETS) ? [clock_network_nets] : {}}]
foreach net $clock_nets {
  $net setDoNotTouch 1
}
repair_design {*}[expr {$::env(PLACE_WIRE_LENGTH_REPAIR) ? [list -max_wire_length $::env(MAX_WIRE_LENGTH)] : {}}]
foreach net $clock_nets {
  $net setDoNotTouch 0
}
puts "place: [llength $clock_nets] clock nets held from repair"

# Legalize
legalize

# Repair setup on the legal placement, where the level asks for it, and legalize the changed cells
# Repair of slew and fanout leaves every gate at its smallest size, which a level with long buses cannot afford.
# A pass gives up once its worst path stops improving and leaves the paths behind it, and legalizing its new cells
# in a crowded region has cost a path up to a nanosecond, so each further pass repairs the legal placement again.
if {[info exists ::env(PLACE_REPAIR_TIMING)] && $::env(PLACE_REPAIR_TIMING)} {
  foreach pass {first second third} {
    estimate_parasitics -placement
    repair_timing -setup -verbose {*}[pin_swap]

    # Shorten each chain of single-load buffers that the repair strung, keeping its last buffer
    # The repair stacks such chains in one spot, and a chain of 30 cost a C-scan path 2.6 ns once legalized.
    set chained {}
    foreach inst [$block getInsts] {
      if {![string match rebuffer* [$inst getName]]} {
        continue
      }
      set loads {}
      foreach load [[[$inst findITerm X] getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend loads [$load getInst]
        }
      }
      if {[llength $loads] == 1 && [string match rebuffer* [[lindex $loads 0] getName]]} {
        lappend chained [$inst getName]
      }
    }
    puts "repair: $pass pass, [llength $chained] chained buffers removed"
    if {[llength $chained]} {
      remove_buffers {*}$chained
    }
    legalize
  }
}

# Rename a tie cell's net that carries the name of a port it does not drive
# A constant output kept the name of a scan output after the chains took that port, which reads as a false crossing.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni [list [lindex $::env(TIELO_CELL_AND_PORT) 0] [lindex $::env(TIEHI_CELL_AND_PORT) 0]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      set port [$block findBTerm [$net getName]]
      if {$port ne "NULL" && [$port getNet] ne $net} {
        $net rename "constant_[$inst getName]"
      }
    }
  }
}

# Connect the new cells' supplies
optimize_mirroring
check_placement -verbose
global_connect

# Check and save
check_macros
check_supplies
check_constrained flow
report_design_area
write_db $::env(RESULTS_DIR)/3_place.odb
