# Outline of the top

# Draw the frozen outline
# The die is 3,045 x 2,030 um less its northeast corner above x = 1,979 um and y = 1,218 um, as the specification
# derives it. The figures stay fixed, so that a later netlist cannot move the outline that integration plans with.
set margin $::env(CORE_MARGIN)
set die_width 3045
set die_height 2030
set notch_x 1979
set notch_y 1218
set core_area [expr {($die_width - 2 * $margin) * ($die_height - 2 * $margin)
  - ($die_width - $notch_x) * ($die_height - $notch_y)}]
puts [format "die %d x %d um, notch at x > %d, y > %d, core utilization %.1f%%" $die_width $die_height $notch_x \
  $notch_y [expr {($cell_area + $macro_area) * 100.0 / $core_area}]]
set die [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]
set core_east [expr {$die_width - $margin}]
set core_north [expr {$die_height - $margin}]
set core [list $margin $margin $core_east $margin $core_east [expr {$notch_y - $margin}] \
  [expr {$notch_x - $margin}] [expr {$notch_y - $margin}] [expr {$notch_x - $margin}] $core_north $margin $core_north]
initialize_floorplan -die_area $die -core_area $core -site $::env(PLACE_SITE)

# Keep the snapped core bounds for the macros
set core_box [[ord::get_db_block] getCoreArea]
lassign [lmap value [list [$core_box xMin] [$core_box yMin] [$core_box xMax] [$core_box yMax]] {expr {$value / 1000.0}}] \
  core_x1 core_y1 core_x2 core_y2
