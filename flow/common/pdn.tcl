# Power grid
source $::env(FLOW_ROOT)/flow/common/checks.tcl
source $::env(FLOW_ROOT)/flow/common/query.tcl
source $::env(FLOW_ROOT)/flow/common/libraries.tcl
set_thread_count $::env(NUM_CORES)
read_db $::env(RESULTS_DIR)/2_floorplan.odb

# Build the level's grid
source $::env(FLOW_ROOT)/flow/$::env(DESIGN_NAME)/pdn.tcl

# Check that every supply reaches the grid
check_supplies
foreach net $::env(SUPPLY_NETS) {
  check_power_grid -net $net
}
write_db $::env(RESULTS_DIR)/3_pdn.odb
