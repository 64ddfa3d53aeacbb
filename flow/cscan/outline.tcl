# Outline of the partition

# Size the rectangle for the target utilization at the width that the top's floorplan leaves east of the store
set margin $::env(CORE_MARGIN)
set die_width $::env(DIE_WIDTH)
set core_target [expr {($cell_area + $macro_area) * 100.0 / $::env(CORE_UTILIZATION)}]
set die_height [expr {ceil($core_target / ($die_width - 2 * $margin) + 2 * $margin)}]
puts "die $die_width x $die_height um"

# Draw die and core
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] -site $::env(PLACE_SITE)

# Keep the snapped core bounds for the macros
set core_box [[ord::get_db_block] getCoreArea]
lassign [lmap value [list [$core_box xMin] [$core_box yMin] [$core_box xMax] [$core_box yMax]] {expr {$value / 1000.0}}] \
  core_x1 core_y1 core_x2 core_y2
