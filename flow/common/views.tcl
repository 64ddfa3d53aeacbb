# Views of a level: the partition's for the top, the top's for chip integration
source $::env(FLOW_ROOT)/flow/common/checks.tcl
set corner $::env(VIEW_CORNER)
set suffix [dict get [string map {: " "} $::env(VIEW_CORNERS)] $corner]
set views $::env(RESULTS_DIR)/views
file mkdir $views

# Read one corner
# Each corner has a session of its own, since with several loaded every view gets the slow clock-to-output.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
set partition_libs [expr {[info exists ::env(PARTITION_[string toupper $corner]_LIBS)] ? \
  $::env(PARTITION_[string toupper $corner]_LIBS) : {}}]
foreach lib [concat $::env([string toupper $corner]_LIB_FILES) $partition_libs] {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/final.odb

# Read the flow constraints without their port drivers, against the built tree
# write_timing_model would count the driving cell into every arc of the view.
rename set_driving_cell set_driving_cell_skipped
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
rename set_driving_cell {}
rename set_driving_cell_skipped set_driving_cell
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/final_$corner.spef

# Cut the abstract's obstructions, which cover the die's bounding box, to an outline that is not a rectangle
# The top's notch belongs to the block beside it, and an obstruction over it would keep that block out.
proc fit_obstructions_to_outline {lef} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set points {}
  set corners [[$block getDieAreaPolygon] getPoints]
  for {set index 0} {$index < [$corners size]} {incr index} {
    set point [$corners get $index]
    lappend points [list [expr {[$point getX] / double($dbu)}] [expr {[$point getY] / double($dbu)}]]
  }
  if {[llength [lsort -unique $points]] <= 4} {
    return
  }

  # Cut the outline into horizontal slabs, each one interval wide
  set ys [lsort -real -unique [lmap point $points {lindex $point 1}]]
  set slabs {}
  for {set index 0} {$index < [llength $ys] - 1} {incr index} {
    set y1 [lindex $ys $index]
    set y2 [lindex $ys [expr {$index + 1}]]
    set middle [expr {($y1 + $y2) / 2}]
    set crossings {}
    for {set corner 0} {$corner < [llength $points]} {incr corner} {
      lassign [lindex $points $corner] xa ya
      lassign [lindex $points [expr {($corner + 1) % [llength $points]}]] xb yb
      if {$xa == $xb && (($ya < $middle && $yb > $middle) || ($yb < $middle && $ya > $middle))} {
        lappend crossings $xa
      }
    }
    if {[llength $crossings] != 2} {
      error "the outline is not one interval wide at y $middle"
    }
    lappend slabs [list [tcl::mathfunc::min {*}$crossings] $y1 [tcl::mathfunc::max {*}$crossings] $y2]
  }

  # Replace each obstruction over the whole bounding box by the slabs
  # An obstruction can reach past the die, as the top's reach 5 um below it.
  set box [$block getDieArea]
  set die [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
  lassign $die die_x1 die_y1 die_x2 die_y2
  set whole [format "RECT %.3f %.3f %.3f %.3f ;" {*}$die]
  puts "views: outline of [llength $points] corners, bounding box $whole"
  set input [open $lef]
  set lines [split [read $input] "\n"]
  close $input
  set replaced 0
  set output [open $lef w]
  foreach line $lines {
    if {[regexp {^(\s*)RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;\s*$} $line -> indent x1 y1 x2 y2]
        && $x1 <= $die_x1 && $y1 <= $die_y1 && $x2 >= $die_x2 && $y2 >= $die_y2} {
      foreach slab $slabs {
        puts $output [format "%sRECT %.3f %.3f %.3f %.3f ;" $indent {*}$slab]
      }
      incr replaced
    } else {
      puts $output $line
    }
  }
  close $output
  if {!$replaced} {
    error "no obstruction in $lef covers the bounding box $whole"
  }
  puts "views: $replaced obstructions cut to the outline's [llength $slabs] slabs"
}

# Write the timing view of the routed level
write_timing_model -library_name $::env(DESIGN_NAME)_$suffix $views/$::env(DESIGN_NAME)_$suffix.lib

# Write the abstract and the registers' insertion delay once, with the slow view
# The top clocks the partition's pin ahead of its own registers by this delay.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
  fit_obstructions_to_outline $views/$::env(DESIGN_NAME).lef

  # Add the gate and diffusion areas behind each pin, which the abstract leaves out
  exec $::env(OPENROAD_EXE) -python -exit $::env(FLOW_ROOT)/flow/common/abstract_antenna.py \
    --odb $::env(RESULTS_DIR)/final.odb --lef $views/$::env(DESIGN_NAME).lef >@ stdout 2>@ stderr
  set ::clock_tree_built 1
  set latency [mean_clock_arrival clk]
  set output [open $views/clock_latency.txt w]
  puts $output [format "%.3f" $latency]
  close $output
  puts [format "views: mean register insertion delay %.3f ns at the slow corner" $latency]
}
