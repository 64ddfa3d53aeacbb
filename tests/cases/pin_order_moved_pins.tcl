# Pins moved off their edges
# The encoder step goes to the west edge and a C-scan pin onto the notch's east face, above the pixel pins, so
# the south and east items must fail and nothing else.
set expected_failures {south east}

# Move one pin, keeping its layer and size
proc move_pin {name x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bterm [$block findBTerm $name]
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  set width [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  odb::dbBPin_destroy $bpin
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] \
    [expr {round($x * $dbu) + $height}] [expr {round($y * $dbu) + $width}]
  $bpin setPlacementStatus PLACED
  puts "pin order case: moved $name to ($x, $y)"
}

# Encoder step on the west edge
move_pin enc_step 0.0 1000.0

# C-scan valid on the notch's east face, the outline's one vertical edge between the die's west and east edges
# A pin 2 um west of that face lies off the outline, which the outline item then finds as well.
set xs [lsort -real -unique [lmap {x y} [die_points] {set x}]]
if {[llength $xs] != 3} {
  error "pin order case: the outline has [llength $xs] distinct x values, not the L's three"
}
move_pin m_cs_tvalid [lindex $xs 1] 1500.0
