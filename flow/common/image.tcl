# Picture of a placed level
read_db $::env(RESULTS_DIR)/3_place.odb
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

# Show macros, pins and the cells' density in 20 um bins, without the power grid
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_heatmap Placement GridX 20
gui::set_heatmap Placement GridY 20
gui::set_heatmap Placement rebuild
gui::set_display_controls "Heat Maps/Placement Density" visible true
save_image -area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]] -width 800 $::env(IMAGE)
exit
