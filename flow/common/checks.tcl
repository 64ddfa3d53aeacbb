# Flow checks

# Points of an outline polygon in um
proc polygon_points {polygon} {
  set points [$polygon getPoints]
  set result {}
  for {set i 0} {$i < [$points size]} {incr i} {
    set point [$points get $i]
    lappend result [expr {[$point getX] / 1000.0}] [expr {[$point getY] / 1000.0}]
  }
  return $result
}

# Points of the die outline in um
proc die_points {} {
  polygon_points [[ord::get_db_block] getDieAreaPolygon]
}

# Tell whether a point lies inside an orthogonal polygon, edges included
proc point_inside {x y polygon} {
  set inside 0
  set count [expr {[llength $polygon] / 2}]
  for {set i 0} {$i < $count} {incr i} {
    set j [expr {($i + 1) % $count}]
    lassign [lrange $polygon [expr {2 * $i}] [expr {2 * $i + 1}]] x1 y1
    lassign [lrange $polygon [expr {2 * $j}] [expr {2 * $j + 1}]] x2 y2
    if {$x1 == $x2 && $x == $x1 && $y >= min($y1, $y2) && $y <= max($y1, $y2)} {
      return 1
    }
    if {$y1 == $y2 && $y == $y1 && $x >= min($x1, $x2) && $x <= max($x1, $x2)} {
      return 1
    }
    if {$x1 == $x2 && $x1 > $x && $y >= min($y1, $y2) && $y < max($y1, $y2)} {
      set inside [expr {!$inside}]
    }
  }
  return $inside
}

# Tell whether a rectangle lies inside an orthogonal polygon
# Its corners must be inside, and no corner of the polygon may lie strictly within it.
proc rect_inside {x1 y1 x2 y2 polygon} {
  foreach {x y} [list $x1 $y1 $x2 $y1 $x2 $y2 $x1 $y2] {
    if {![point_inside $x $y $polygon]} {
      return 0
    }
  }
  foreach {x y} $polygon {
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
      return 0
    }
  }
  return 1
}

# Fail on a macro that is unplaced, turned, off grid, outside the die or overlapping another
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set die [die_points]
  set boxes {}
  set errors {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED COVER}} {
      lappend errors "$name is not placed"
      continue
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
      lappend errors "$name is turned to [$inst getOrient]"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend errors "$name is off the manufacturing grid"
    }
    set box [$inst getBBox]
    set rect [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] \
      [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
    if {![rect_inside {*}$rect $die]} {
      lappend errors "$name lies outside the die"
    }
    foreach {other other_rect} $boxes {
      lassign $other_rect ox1 oy1 ox2 oy2
      lassign $rect x1 y1 x2 y2
      if {$x1 < $ox2 && $ox1 < $x2 && $y1 < $oy2 && $oy1 < $y2} {
        lappend errors "$name overlaps $other"
      }
    }
    lappend boxes $name $rect
  }
  foreach error $errors {
    puts "illegal macro: $error"
  }
  if {[llength $errors]} {
    error "[llength $errors] illegal macro placements"
  }
  puts "macros: [expr {[llength $boxes] / 2}] legal"
}

# Fail on a supply pin that no supply net reaches
proc check_supplies {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
        if {$count < 20} {
          puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
        }
        incr count
      }
    }
  }
  if {$count} {
    error "$count supply pins are not connected"
  }
  puts "supplies: every supply pin connected"
}

# Fail on a signal input of a cell that no net reaches
# A repair that stops part-way can leave a pin it had taken off its net: in top-r25 the setup repair at global route
# stopped on ODB-0373 while it swapped the pins of two scan_out clamps, whose enables stayed undriven.
proc check_inputs {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal] || [$iterm getNet] ne "NULL"} {
        continue
      }
      if {$count < 20} {
        puts "unconnected input: [$inst getName]/[[$iterm getMTerm] getName]"
      }
      incr count
    }
  }
  if {$count} {
    error "$count cell inputs are not connected"
  }
  puts "inputs: every cell input connected"
}

# Read SDC files in order and fail on a name that matches nothing
proc read_constraints {files} {
  foreach file $files {
    sta::redirect_string_begin
    set status [catch {read_sdc $file} message]
    set report [sta::redirect_string_end]
    puts -nonewline $report
    if {$status} {
      error "$file: $message"
    }
    set misses [regexp -all -line {not found|matches nothing} $report]
    if {$misses} {
      error "$file: $misses names match nothing"
    }
  }
}

# Fail on an endpoint that no constraint reaches
# check_setup also lists a pin that only an asynchronous port reaches, although
# its set_max_delay bounds it, so such a pin is accepted when a path delay
# constraint ends on it.
proc check_constrained {mode} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock
  set report [split [string trim [sta::redirect_string_end]] "\n"]
  set open {}
  set bounded 0
  foreach line $report {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning*" $name]} {
      continue
    }
    set pins [get_pins -quiet $name]
    if {![llength $pins]} {
      set pins [get_ports -quiet $name]
    }
    set path_delay 0
    if {[llength $pins]} {
      foreach path [find_timing_paths -to $pins -path_delay max] {
        if {[$path is_path_delay]} {
          set path_delay 1
        }
      }
    }
    if {$path_delay} {
      incr bounded
    } else {
      lappend open $name
    }
  }
  if {[llength $open]} {
    puts [join [lrange $report 0 40] "\n"]
    error "mode $mode has [llength $open] unconstrained endpoints or unclocked registers"
  }
  puts "constraints: mode $mode reaches every endpoint ($bounded bounded by set_max_delay alone)"
}
