# Outline of the partition

# Draw the frozen outline
# The partition is 1,100 x 435 um, as the specification derives it from the width east of the store and the
# utilization. The figures stay fixed, so that a later netlist cannot move the outline that the top plans with.
set margin $::env(CORE_MARGIN)
set die_width 1100
set die_height 435
puts [format "die %d x %d um, core utilization %.1f%%" $die_width $die_height \
  [expr {($cell_area + $macro_area) * 100.0 / (($die_width - 2 * $margin) * ($die_height - 2 * $margin))}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] -site $::env(PLACE_SITE)

# Keep the snapped core bounds for the macros
set core_box [[ord::get_db_block] getCoreArea]
lassign [lmap value [list [$core_box xMin] [$core_box yMin] [$core_box xMax] [$core_box yMax]] {expr {$value / 1000.0}}] \
  core_x1 core_y1 core_x2 core_y2
