# Macros of the top
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
set sram_height [expr {[[[ord::get_db] findMaster $sram] getHeight] / 1000.0}]
set channel_height 150.0

# Leave 100 um between the columns for the write buffer, which stands in that gap
set columns {100 985}

# Place the store
# Bank b = (law mod 4) + 4 (word mod 2), so channel A (y 453) holds banks 0 to 3 and channel B (y 1,026) banks 4 to 7.
# The lower macro of each channel is flipped (MX) so that its pins face up into the channel, and the upper one faces down.
set banks [find_macros $sram u_store*]
if {[llength $banks] != 8} {
  error "expected 8 store macros, found [llength $banks]"
}
set bank 0
set channels {453.0 1026.0}
foreach channel_bottom $channels {
  set lower [expr {$channel_bottom - $sram_height}]
  set upper [expr {$channel_bottom + $channel_height}]
  foreach {y orientation} [list $lower MX $upper R0] {
    foreach x $columns {
      place_macro -macro_name [lindex $banks $bank] -location [list $x $y] -orientation $orientation
      incr bank
    }
  }
}

# Place the grid macros along the north edge, pins down toward the generator
set grids [find_macros $sram u_vcoord*]
if {[llength $grids] != 2} {
  error "expected 2 grid macros, found [llength $grids]"
}
set grid_y [expr {$core_y2 - $margin - $sram_height}]
foreach name $grids x $columns {
  place_macro -macro_name $name -location [list $x $grid_y] -orientation R0
}

# Place the partition in the southeast corner, flush with the core so that no row strip is left beside it
set partition [find_macros cscan]
set partition_width [expr {[[[ord::get_db] findMaster cscan] getWidth] / 1000.0}]
set partition_x [expr {$core_x2 - $partition_width}]
place_macro -macro_name $partition -location [list $partition_x $core_y1] -orientation R0
