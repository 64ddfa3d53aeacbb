# Pin order of the top
set root $::env(HANDOFF_ROOT)
source $root/flow/common/checks.tcl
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

# Load the final layout
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "pin order: [$block getName] from $::env(ODB)"

# Apply a test case, which moves some pins on purpose
if {$::env(CASE) ne "none"} {
  puts "pin order: applying $::env(CASE)"
  source $::env(CASE)
}

# Walk the die counterclockwise from its southwest corner
# The outline may come clockwise, so the signed area decides the direction.
set points [die_points]
set count [expr {[llength $points] / 2}]
if {[lindex $points 0] == [lindex $points end-1] && [lindex $points 1] == [lindex $points end]} {
  set points [lrange $points 0 end-2]
  incr count -1
}
set area 0.0
for {set i 0} {$i < $count} {incr i} {
  set j [expr {($i + 1) % $count}]
  set area [expr {$area + [lindex $points [expr {2 * $i}]] * [lindex $points [expr {2 * $j + 1}]] \
    - [lindex $points [expr {2 * $j}]] * [lindex $points [expr {2 * $i + 1}]]}]
}
set corners {}
foreach {x y} $points {
  lappend corners [list $x $y]
}
if {$area < 0} {
  set corners [lreverse $corners]
}
set start 0
for {set i 1} {$i < $count} {incr i} {
  lassign [lindex $corners $i] x y
  lassign [lindex $corners $start] best_x best_y
  if {$x + $y < $best_x + $best_y} {
    set start $i
  }
}
set corners [concat [lrange $corners $start end] [lrange $corners 0 [expr {$start - 1}]]]

# Name each edge by the way it faces, and the edges off the bounding box as the notch's
set die_box [$block getDieArea]
set die_width [expr {[$die_box xMax] / double($dbu)}]
set die_height [expr {[$die_box yMax] / double($dbu)}]
set edges {}
set walked 0.0
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $corners $i] x1 y1
  lassign [lindex $corners [expr {($i + 1) % $count}]] x2 y2
  if {$y1 == $y2} {
    set faces [expr {$x2 > $x1 ? "south" : "north"}]
    set outer [expr {$y1 == 0 || $y1 == $die_height}]
  } else {
    set faces [expr {$y2 > $y1 ? "east" : "west"}]
    set outer [expr {$x1 == 0 || $x1 == $die_width}]
  }
  set name [expr {$outer ? $faces : "notch $faces"}]
  set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
  lappend edges [list $name $x1 $y1 $x2 $y2 $walked]
  set walked [expr {$walked + $length}]
}
set notch_y $die_height
foreach edge $edges {
  lassign $edge name x1 y1 x2 y2
  if {$name eq "notch north"} {
    set notch_y $y1
  }
}
puts "pin order: die $die_width x $die_height um, edges [join [lmap edge $edges {lindex $edge 0}] {, }]"

# Edge that a pin shape touches, and its distance along the walk, or none
proc locate {x1 y1 x2 y2} {
  global edges
  set centre_x [expr {($x1 + $x2) / 2.0}]
  set centre_y [expr {($y1 + $y2) / 2.0}]
  foreach edge $edges {
    lassign $edge name ex1 ey1 ex2 ey2 walked
    if {$ey1 == $ey2 && ($y1 == $ey1 || $y2 == $ey1) && $centre_x >= min($ex1, $ex2) && $centre_x <= max($ex1, $ex2)} {
      return [list $name [expr {$walked + abs($centre_x - $ex1)}]]
    }
    if {$ex1 == $ex2 && ($x1 == $ex1 || $x2 == $ex1) && $centre_y >= min($ey1, $ey2) && $centre_y <= max($ey1, $ey2)} {
      return [list $name [expr {$walked + abs($centre_y - $ey1)}]]
    }
  }
  return [list none 0.0]
}

# Collect every pin shape
set pins {}
foreach bterm [$block getBTerms] {
  set name [string map {\\ {}} [$bterm getName]]
  set kind [expr {[$bterm getSigType] in {POWER GROUND} ? "supply" : "signal"}]
  set direction [string tolower [$bterm getIoType]]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x1 [expr {[$box xMin] / double($dbu)}]
      set y1 [expr {[$box yMin] / double($dbu)}]
      set x2 [expr {[$box xMax] / double($dbu)}]
      set y2 [expr {[$box yMax] / double($dbu)}]
      lassign [locate $x1 $y1 $x2 $y2] side position
      lappend pins [list $position $name $direction $side [[$box getTechLayer] getName] \
        [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}] $kind $x1 $x2]
    }
  }
}
set pins [lsort -real -index 0 [lsort -dictionary -index 1 $pins]]
puts "pin order: [llength $pins] pin shapes of [llength [$block getBTerms]] ports"

# Pins whose names match patterns, as {name side layer x y x1 x2}
proc pins_of {patterns} {
  global pins
  set found {}
  foreach pin $pins {
    lassign $pin position name direction side layer x y kind x1 x2
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found [list $name $side $layer $x $y $x1 $x2]
        break
      }
    }
  }
  return $found
}

# Hold a group of pins to one edge, and below a height where one is given
proc hold_to_edge {item patterns edge {below ""}} {
  set found [pins_of $patterns]
  set wrong {}
  foreach pin $found {
    lassign $pin name side layer x y
    if {$side ne $edge || ($below ne "" && $y >= $below)} {
      lappend wrong "$name ($side, y [format %.1f $y])"
    }
  }
  set where [expr {$below eq "" ? "the $edge edge" : "the $edge edge below y [format %.3f $below]"}]
  judge $item [expr {[llength $found] > 0 && [llength $wrong] == 0}] \
    "[llength $found] pins of $patterns on $where[expr {[llength $wrong] ? ", misplaced [llength $wrong]: [lrange $wrong 0 4]" : ""}]"
}

# Hold the signal pins to the specification's edges
hold_to_edge west {s_beam_*} west
hold_to_edge east {m_pix_* m_cs_*} east $notch_y
hold_to_edge south {ring_* enc_step cs_pwr_good} south
hold_to_edge south {test_mode scan_en scan_in* scan_out*} south
hold_to_edge notch {clk rst_n} {notch north}

# Keep the C-scan pins below the pixel pins
set pixel [lsort -real [lmap pin [pins_of m_pix_*] {lindex $pin 4}]]
set cscan [lsort -real [lmap pin [pins_of m_cs_*] {lindex $pin 4}]]
judge east [expr {[llength $pixel] && [llength $cscan] && [lindex $cscan end] < [lindex $pixel 0]}] \
  [format "C-scan pins at y %.3f to %.3f, pixel pins at y %.3f to %.3f" \
    [lindex $cscan 0] [lindex $cscan end] [lindex $pixel 0] [lindex $pixel end]]

# Find pins off the outline
set loose {}
foreach pin $pins {
  lassign $pin position name direction side
  if {$side eq "none"} {
    lappend loose $name
  }
}
judge outline [expr {[llength $loose] == 0}] "[llength $loose] pin shapes off the die outline[expr {[llength $loose] ? ": [lrange $loose 0 4]" : ""}]"

# Keep signal pins on Metal1 to Metal5
set high {}
foreach pin $pins {
  lassign $pin position name direction side layer x y kind
  if {$kind eq "signal" && $layer ni {Metal1 Metal2 Metal3 Metal4 Metal5}} {
    lappend high "$name ($layer)"
  }
}
judge layers [expr {[llength $high] == 0}] "[llength $high] signal pins above Metal5[expr {[llength $high] ? ": [lrange $high 0 4]" : ""}]"

# Count the supply taps on TopMetal2 by edge, with VDD_CS within the partition's span
set partition [$block findInst u_cscan]
if {$partition eq "NULL"} {
  judge taps 0 "no partition instance u_cscan to hold the VDD_CS taps to"
  set span {0 0}
} else {
  set span [list [expr {[[$partition getBBox] xMin] / double($dbu)}] [expr {[[$partition getBBox] xMax] / double($dbu)}]]
}
foreach {name planned} {VDD {south 3 west 2} VSS {south 3 west 2} VDD_CS {south 4}} {
  set taps [dict create]
  set outside 0
  foreach pin [pins_of $name] {
    lassign $pin pin_name side layer x y x1 x2
    if {$layer eq "TopMetal2"} {
      dict incr taps $side
      set within [expr {$x1 >= [lindex $span 0] && $x2 <= [lindex $span 1]}]
      incr outside [expr {$name eq "VDD_CS" ? !$within : ($side eq "south" && $within)}]
    }
  }
  judge taps [expr {[lsort -stride 2 $taps] eq [lsort -stride 2 $planned] && $outside == 0}] \
    "$name TopMetal2 taps $taps, planned $planned, $outside on the wrong side of the partition's span"
}

# Write the table, one section per edge
set output [open $::env(OUT) w]
set source [expr {$::env(RUN) eq "" ? "the layout in $::env(ODB_SHOWN)" : "the layout of $::env(RUN)"}]
puts $output ".. Generated by scripts/handoff/pin_order.tcl from $source. Do not edit."
puts $output ""
puts $output "Pin order"
puts $output "========="
puts $output ""
puts $output "The tables give the pins of ``[$block getName]`` in the order in which they meet the edges of"
puts $output "the die, as ``make pin-order`` read them from $source. Coordinates are"
puts $output "the centre of each pin shape in um, with the origin at the southwest corner of the die"
puts $output "([format %.3f $die_width] x [format %.3f $die_height] um). The outline is walked counterclockwise from the"
puts $output "southwest corner, so you read the south edge from west to east, the east edge from south to north,"
puts $output "the notch's north face from east to west, its east face from south to north, the north edge from"
puts $output "east to west and the west edge from north to south. A supply has one row for each of its taps."
foreach edge $edges {
  lassign $edge edge_name x1 y1 x2 y2
  set rows [lmap pin $pins {expr {[lindex $pin 3] eq $edge_name ? $pin : [continue]}}]
  set heading [format "%s, from (%.3f, %.3f) to (%.3f, %.3f)" [expr {[string match notch* $edge_name] ? \
    "Notch, [lindex $edge_name 1] face" : "[string totitle $edge_name] edge"}] $x1 $y1 $x2 $y2]
  puts $output ""
  puts $output $heading
  puts $output [string repeat - [string length $heading]]
  puts $output ""
  if {![llength $rows]} {
    puts $output "No pins lie on this edge."
    continue
  }
  set width [tcl::mathfunc::max 20 {*}[lmap pin $rows {expr {[string length [lindex $pin 1]] + 4}}]]
  set rule [format "===== %s ====== ====== ========= ========== ==========" [string repeat = $width]]
  puts $output $rule
  puts $output [format "%-5s %-*s %-6s %-6s %-9s %-10s %s" Order $width Pin Dir Kind Layer "x (um)" "y (um)"]
  puts $output $rule
  set order 0
  foreach pin $rows {
    lassign $pin position name direction side layer x y kind
    incr order
    puts $output [string trimright [format "%-5d %-*s %-6s %-6s %-9s %-10.3f %.3f" $order $width "``$name``" \
      [dict get {input in output out inout inout} $direction] $kind $layer $x $y]]
  }
  puts $output $rule
}
set stray [lmap pin $pins {expr {[lindex $pin 3] eq "none" ? [lindex $pin 1] : [continue]}}]
if {[llength $stray]} {
  puts $output ""
  puts $output "These pin shapes lie off the outline: [join [lmap name $stray {format ``%s`` $name}] {, }]."
}
close $output
puts "pin order: table written to $::env(OUT)"

# Verdict
# A test case names the items that it breaks, and its run still fails.
if {[info exists expected_failures]} {
  set outcome [expr {[lsort -unique $failures] eq [lsort $expected_failures] ? "as expected" : "NOT as expected"}]
  puts "pin order: the case breaks [lsort $expected_failures], which failed $outcome"
}
if {[llength $failures]} {
  puts "PIN ORDER FAIL: [lsort -unique $failures]"
  exit 1
}
puts "PIN ORDER PASS: [llength $pins] pin shapes on the specification's edges"
