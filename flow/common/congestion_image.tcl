# Picture of a level's global-route congestion
read_db $::env(RESULTS_DIR)/5_groute.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

# Show macros and pins without cells, routes or the power grid
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false

# Mark the routing grid's cells that overflow, from the router's own markers
set markers [$block findMarkerCategory "Global route"]
if {$markers ne "NULL"} {
  gui::select_marker_category $markers
}

# Shade the horizontal usage from 50% of capacity
# Horizontal, since vertical wires cannot cross the macros and the partition at all.
gui::set_heatmap Routing ShowLegend 1
gui::set_heatmap Routing Direction Horizontal
gui::set_heatmap Routing DisplayMin 50
gui::set_heatmap Routing rebuild
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
save_image -area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]] -width 800 $::env(IMAGE)
exit
