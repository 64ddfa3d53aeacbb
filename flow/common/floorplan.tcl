# Floorplan
source $::env(FLOW_ROOT)/flow/common/checks.tcl
source $::env(FLOW_ROOT)/flow/common/query.tcl
source $::env(FLOW_ROOT)/flow/common/libraries.tcl
set_thread_count $::env(NUM_CORES)

# Read netlist
read_verilog $::env(RESULTS_DIR)/1_2_yosys.v
link_design $::env(DESIGN_NAME)
set block [ord::get_db_block]

# Remove synthesis buffers
if {$::env(REMOVE_ABC_BUFFERS)} {
  remove_buffers
}

# Swap flops for their scan twins
# This comes before the power grid, since scan_replace crashes on an IHP database that has one.
scan_replace
puts "scan flops: [llength [get_cells -filter "ref_name == $::env(SCAN_FLOP)"]]"

# Sum the areas that the outline must hold
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "cell area %.0f um2, macro and block area %.0f um2" $cell_area $macro_area]

# Draw outline
source $::env(FLOW_ROOT)/flow/$::env(DESIGN_NAME)/outline.tcl

# Align tracks to the cell grid
# The platform's tracks miss the cells' grid, which slows the router.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Place macros and pins
source $::env(FLOW_ROOT)/flow/$::env(DESIGN_NAME)/macros.tcl
source $::env(FLOW_ROOT)/flow/$::env(DESIGN_NAME)/pins.tcl

# Remove rows under macros and their keep-out
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# Check and save
check_macros
report_design_area
write_db $::env(RESULTS_DIR)/2_floorplan.odb
