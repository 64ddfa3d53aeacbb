# Macros of the partition
set sram RM_IHPSG13_1P_64x64_c2_bm_bist
set sram_master [[ord::get_db] findMaster $sram]
set sram_width [expr {[$sram_master getWidth] / 1000.0}]
set sram_height [expr {[$sram_master getHeight] / 1000.0}]

# Stack the table and line macros against the east edge, each flipped (MX) so that its pins face up into a logic channel
# The logic sits west of the stack and in the channels, near the pins from the top on the west and north edges.
set macros [find_macros $sram]
if {[llength $macros] != 3} {
  error "expected 3 macros, found [llength $macros]"
}
set x [expr {$core_x2 - $sram_width}]
set channel [expr {($core_y2 - $core_y1 - 3 * $sram_height) / 3}]
set y $core_y1
foreach name $macros {
  place_macro -macro_name $name -location [list $x $y] -orientation MX
  set y [expr {$y + $sram_height + $channel}]
}
