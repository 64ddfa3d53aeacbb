# Outline of the top

# Size the L for the target utilization, counting the partition at its outline
# The core is the die, a 1.5:1 rectangle less its northeast corner (35% of the width by 40% of the height),
# inset by the margin on every edge. Its area, (1.5 H - 2 m) (H - 2 m) - 0.21 H^2, is solved for the die height H.
set margin $::env(CORE_MARGIN)
set core_target [expr {($cell_area + $macro_area) * 100.0 / $::env(CORE_UTILIZATION)}]
set a 1.29
set b [expr {-5.0 * $margin}]
set c [expr {4.0 * $margin * $margin - $core_target}]
set die_height [expr {ceil((-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a))}]
set die_width [expr {round(1.5 * $die_height)}]
set notch_x [expr {round(0.65 * $die_width)}]
set notch_y [expr {round(0.6 * $die_height)}]
puts "die $die_width x $die_height um, notch at x > $notch_x, y > $notch_y"

# Draw die and core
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
